# ----------------------------------------------------------------
# hold.tcl
# Hold of the new ends on extracted wires
# ----------------------------------------------------------------
#
# Run in the router's session on the database of patch.tcl. The settings
# come from the environment, as eco.mk passes them.

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] .. .. scripts extraction.tcl]

define_corners slow fast
foreach liberty [setting SLOW_LIBERTY] { read_liberty -corner slow $liberty }
foreach liberty [setting FAST_LIBERTY] { read_liberty -corner fast $liberty }
read_db [setting ODB]
set ::new_insts {}
set report [open [setting REPORT] w]

proc extract_corners {name} {
  set scales [dict filter [setting CAP_SCALE] key slow fast]
  extract_scaled [setting TECH_LEF] [setting EXTRACTION_RULES] \
    [file join [file dirname [setting OUT]] $name.spef] $scales
}

proc report_slack {stage} {
  foreach corner {slow fast} {
    foreach {check min_max} {setup max hold min} {
      set slack [lmap path [find_timing_paths -path_delay $min_max -scenes $corner -group_path_count 1] {
        get_property $path slack
      }]
      puts $::report [format "%-8s %-4s %-5s %7.3f ns" $stage $corner $check [tcl::mathfunc::min {*}$slack]]
    }
  }
}

proc end_slack {pin min_max corner} {
  set paths [find_timing_paths -path_delay $min_max -to [get_pins $pin] -scenes $corner -group_path_count 1]
  if {![llength $paths]} { return "" }
  return [get_property [lindex $paths 0] slack]
}

extract_corners patched
set ::clock_tree_built 1
read_sdc [setting SDC]
set_propagated_clock [all_clocks]
report_slack patched

# ----------------------------------------------------------------
# New ends
# ----------------------------------------------------------------

# D and SCD of the new flops, D of the read data flops, and the SCD of
# the flop after the new scan bits
set ends {}
set module_flops [lmap inst [[block] getInsts] {
  expr {[string match u_clipper.u_clip_count.* [$inst getName]] && [is_flop $inst] ? $inst : [continue]}
}]
foreach flop $module_flops {
  lappend ends "[$flop getName]/D" "[$flop getName]/SCD"
  foreach sink [sinks [pin_net $flop Q]] {
    if {[[$sink getMTerm] getName] eq "SCD" && [lsearch -exact $module_flops [$sink getInst]] < 0} {
      lappend ends "[[$sink getInst] getName]/SCD"
    }
  }
}
foreach bit {0 1 2 3 4 5 6 7 8 9 10 11 12 13} {
  lappend ends "[[find_inst "u_regs.u_file.read_data_q\\\[$bit\\\]\$*"] getName]/D"
}
if {[llength $ends] != 71} {
  error "eco: [llength $ends] new ends found, 71 expected"
}

# ----------------------------------------------------------------
# Delay cells
# ----------------------------------------------------------------

# Each end under the margin at the fast corner gets a delay cell on its
# pin, and another while it stays under, as long as the slow corner
# keeps 1 ns of setup slack there.
set margin [setting ECO_HOLD_MARGIN]
set delay_cell [setting HOLD_CELL]
set inserted 0
set short {}
for {set round 0} {$round < 3} {incr round} {
  set added 0
  foreach pin $ends {
    set hold [end_slack $pin min fast]
    if {$hold eq "" || $hold >= $margin} continue
    set setup [end_slack $pin max slow]
    if {$setup ne "" && $setup < 1.0} {
      lappend short "$pin hold $hold setup $setup"
      continue
    }
    set load [[[block] findInst [file dirname $pin]] findITerm [file tail $pin]]
    touch [$load getNet]
    set inst [insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $pin] \
      -buffer_name eco_hold_$inserted -net_name eco_hold_net_$inserted]
    if {![catch {get_full_name $inst} name]} { set inst [[block] findInst $name] }
    lappend ::new_insts $inst
    touch [$load getNet]
    incr inserted
    incr added
  }
  if {!$added} break
}
puts $report "delay cells added: $inserted"
foreach miss [lsort -unique $short] { puts $report "  left under the margin: $miss" }

if {$inserted} {
  save_fill
  global_route -start_incremental
  legalize
  set removed [restore_fill ECO_HOLD_FILLER_]
  check_placement
  puts $report "fill cells removed: [llength $removed]"
  foreach name $removed { puts $report "  $name" }
  puts $report "nets rerouted: [dict size $::touched_nets]"
  puts $report "router DRC violations: [route_changed [file rootname [setting OUT]].drc.rpt]"
  set misses [fanout_misses 8]
  if {[llength $misses]} { error "eco: nets over the fanout limit: $misses" }
}

# The whole layout is checked again by the router
set check [file rootname [setting OUT]].check.rpt
drt::check_drc -output_file $check
set violations [drc_count $check]
puts $report "router DRC check of the final layout: $violations violations"
if {$violations} { error "eco: the router finds $violations violations in the layout" }

# Without new cells the routed database goes on as it was, since the
# extraction above dropped the router's patches from this session's copy.
if {$inserted} {
  write_db [setting OUT]
} else {
  file copy -force [setting ODB] [setting OUT]
}

# ----------------------------------------------------------------
# Slack after the stage
# ----------------------------------------------------------------

# The database is written first, because extraction drops the router's
# patches.
extract_corners final
report_slack final
foreach pin $ends {
  puts $report [format "end %-60s hold fast %7.3f setup slow %7.3f" $pin [end_slack $pin min fast] [end_slack $pin max slow]]
}
close $report
