# ----------------------------------------------------------------
# patch.tcl
# Clipped-sample count added to the routed layout
# ----------------------------------------------------------------
#
# Run in the router's session. The settings come from the environment,
# as eco.mk passes them.

source [file join [file dirname [info script]] common.tcl]

read_db [setting ODB]
set dbu   [[block] getDbUnitsPerMicron]
set ::new_insts {}
set report [open [setting REPORT] w]

# Cells of release 1.1 and their places, for the moved-cell count
set before [dict create]
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    dict set before [$inst getName] [$inst getLocation]
  }
}

save_fill
global_route -start_incremental

# ----------------------------------------------------------------
# Taps of release 1.1
# ----------------------------------------------------------------

set clock_gate [find_inst {u_clipper.u_clock_gate.*}]
set gated_clock [pin_net $clock_gate GCLK]
set valid_flop [find_inst {u_clipper.valid_q\[5\]$*}]
set taps [dict create \
  valid   [pin_net $valid_flop Q] \
  start   [pin_net [find_inst {u_clipper.start_q\[5\]$*}] Q] \
  clip\[0\] [pin_net [find_inst {u_clipper.g_lane\[0\].u_lane.clip_s5$*}] Q] \
  clip\[1\] [pin_net [find_inst {u_clipper.g_lane\[1\].u_lane.clip_s5$*}] Q]]
set core_reset [pin_net $valid_flop RESET_B]

# residue_done is the D input of its flop, ahead of any hold buffer
set residue_done [pin_net [find_inst {u_loop.residue_done_q$*}] D]
while {[set source [driver $residue_done]] ne "NULL" && [is_buffer [$source getInst]]} {
  set residue_done [pin_net [$source getInst] A]
}
set iterations_left [lmap bit {0 1} { pin_net [find_inst "u_loop.iterations_left_q\\\[$bit\\\]\$*"] Q }]

set read_flops [lmap bit {0 1 2 3 4 5 6 7 8 9 10 11 12 13} {
  find_inst "u_regs.u_file.read_data_q\\\[$bit\\\]\$*"
}]
set address [lmap bit {0 1 2 3 4 5 6 7 8 9 10 11} {
  pin_net [find_inst "u_regs.u_front_end.address_q\\\[$bit\\\]\$*"] Q
}]

# The address bits must reach the read data flops through logic alone
proc fanin_nets {net depth} {
  set found [dict create [$net getName] 1]
  set source [driver $net]
  if {$depth == 0 || $source eq "NULL" || [is_flop [$source getInst]]} { return $found }
  foreach iterm [[$source getInst] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      set found [dict merge $found [fanin_nets [$iterm getNet] [expr {$depth - 1}]]]
    }
  }
  return $found
}
set cone [dict create]
foreach flop $read_flops {
  set cone [dict merge $cone [fanin_nets [pin_net $flop D] 12]]
}
foreach flop $read_flops {
  if {[dict exists [fanin_nets [pin_net $flop D] 12] [[pin_net $flop Q] getName]]} {
    error "eco: [$flop getName] holds its value through its D input, so an OR there would set it"
  }
}
foreach net $address {
  if {![dict exists $cone [$net getName]]} {
    error "eco: [$net getName] does not reach the read data flops"
  }
}
puts $report "taps: clock [$gated_clock getName], reset [$core_reset getName], residue_done [$residue_done getName]"

# ----------------------------------------------------------------
# Module cells
# ----------------------------------------------------------------

source [setting CELLS]

# The synthesized flops become the scan flops of the rest of the design
set scan_twin {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}
set nets [dict create]
set port_pins [dict create]
set module_flops {}
foreach cell $eco_cells {
  lassign $cell name master pins
  if {[dict exists $scan_twin $master]} {
    set master [dict get $scan_twin $master]
  }
  set inst [new_inst $name $master]
  if {[is_flop $inst]} { lappend module_flops $inst }
  foreach {pin net_name} $pins {
    if {[string match port:* $net_name]} {
      dict lappend port_pins [string range $net_name 5 end] [list $inst $pin]
      continue
    }
    if {![dict exists $nets $net_name]} {
      dict set nets $net_name [new_net $net_name]
    }
    attach $inst $pin [dict get $nets $net_name]
  }
}

# clip_load from the loop controller
set iterations_zero [new_net eco_iterations_zero_net]
set zero [new_inst eco_iterations_zero sg13g2_nor2_1]
attach $zero A [lindex $iterations_left 0]
attach $zero B [lindex $iterations_left 1]
attach $zero Y $iterations_zero
dict set taps load [new_net eco_clip_load_net]
set load [new_inst eco_clip_load sg13g2_and2_1]
attach $load A $iterations_zero
attach $load B $residue_done
attach $load X [dict get $taps load]

foreach port [dict keys $port_pins] {
  if {$port in {clk rst_n}} continue
  if {![dict exists $taps $port]} {
    error "eco: nothing drives port $port of the module"
  }
  foreach pin [dict get $port_pins $port] {
    attach {*}$pin [dict get $taps $port]
  }
}

# ----------------------------------------------------------------
# Read multiplexer case at 0x050
# ----------------------------------------------------------------

# 0x050 has address bits 4 and 6 set. Two copies of the select share the
# 14 OR gates within the fanout limit.
proc gate {name master inputs} {
  set inst [new_inst $name $master]
  foreach {pin net} $inputs { attach $inst $pin $net }
  set net [new_net ${name}_net]
  attach $inst [expr {[[$inst getMaster] findMTerm Y] ne "NULL" ? "Y" : "X"}] $net
  return $net
}
lassign $address a0 a1 a2 a3 a4 a5 a6 a7 a8 a9 a10 a11
set low   [gate eco_read_low  sg13g2_nor4_1 [list A $a0 B $a1 C $a2 D $a3]]
set mid   [gate eco_read_mid  sg13g2_nor4_1 [list A $a5 B $a7 C $a8 D $a9]]
set high  [gate eco_read_high sg13g2_nor2_1 [list A $a10 B $a11]]
set ones  [gate eco_read_ones sg13g2_and2_1 [list A $a4 B $a6]]
set select [lmap copy {0 1} {
  gate eco_read_select_$copy sg13g2_and4_1 [list A $low B $mid C $high D $ones]
}]
foreach flop $read_flops bit {0 1 2 3 4 5 6 7 8 9 10 11 12 13} {
  set old [pin_net $flop D]
  set clipped [dict get $nets "u_clipper.u_clip_count.clipped_q\\\[$bit\\\]"]
  set merged [gate eco_read_data_$bit sg13g2_a21o_1 \
    [list A1 [lindex $select [expr {$bit / 7}]] A2 $clipped B1 $old]]
  attach $flop D $merged
}

# ----------------------------------------------------------------
# First places
# ----------------------------------------------------------------

# Each new cell goes to the centre of the pins that it connects, new
# cells counting at their current guess. The read multiplexer gates are
# left out of the flops' centres, so that clipped_q stays beside the
# clipper on its clock branches and the read wires run to the register
# file.
proc neighbours {inst} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[llength [$net getITerms]] > 12} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst} continue
      if {[is_flop $inst] && [string match eco_read_* [$neighbour getName]]} continue
      lappend points [center $neighbour]
    }
  }
  return $points
}
set anchor [mean_point [lmap net [dict values $taps] { center [[driver $net] getInst] }]]
foreach inst $::new_insts {
  $inst setLocation {*}$anchor
  $inst setPlacementStatus PLACED
}
for {set round 0} {$round < 30} {incr round} {
  foreach inst $::new_insts {
    set points [neighbours $inst]
    if {[llength $points]} { $inst setLocation {*}[mean_point $points] }
  }
}

# ----------------------------------------------------------------
# Clock, reset and scan enable of the new flops
# ----------------------------------------------------------------

# Sinks in groups of up to 7 by position
proc groups_of {iterms size} {
  set sorted [lsort -command {apply {{a b} {
    expr {[lindex [center [$a getInst]] 0] - [lindex [center [$b getInst]] 0]}
  }}} $iterms]
  set count [expr {([llength $sorted] + $size - 1) / $size}]
  set per [expr {([llength $sorted] + $count - 1) / $count}]
  set groups {}
  for {set first 0} {$first < [llength $sorted]} {incr first $per} {
    lappend groups [lrange $sorted $first [expr {$first + $per - 1}]]
  }
  return $groups
}

proc buffer_group {name master source group} {
  set inst [new_inst $name $master]
  attach $inst A $source
  set net [new_net ${name}_net]
  attach $inst X $net
  foreach iterm $group { attach [$iterm getInst] [[$iterm getMTerm] getName] $net }
  $inst setLocation {*}[mean_point [lmap iterm $group { center [$iterm getInst] }]]
  $inst setPlacementStatus PLACED
  return $inst
}

# Clock leaves as the tree's own, on the branch nets of the gate that are
# nearest and below the fanout limit
set clock_pins [lmap flop $module_flops { $flop findITerm CLK }]
proc branch_nets {net} {
  set found {}
  foreach sink [sinks $net] {
    set inst [$sink getInst]
    if {[is_flop $inst] || ![is_buffer $inst]} continue
    set below [pin_net $inst X]
    set leaf 1
    foreach next [sinks $below] {
      if {![is_flop [$next getInst]]} { set leaf 0 }
    }
    if {$leaf} {
      lappend found $net
    } else {
      lappend found {*}[branch_nets $below]
    }
  }
  return [lsort -unique $found]
}
set branches [branch_nets $gated_clock]
set leaf 0
foreach group [groups_of $clock_pins 7] {
  set middle [mean_point [lmap iterm $group { center [$iterm getInst] }]]
  set best ""
  foreach net $branches {
    if {[llength [sinks $net]] >= 8} continue
    set gap [distance $middle [center [[driver $net] getInst]]]
    if {$best eq "" || $gap < $best_gap} { set best $net; set best_gap $gap }
  }
  if {$best eq ""} {
    error "eco: no branch of [$gated_clock getName] has room for a leaf"
  }
  set buffer [buffer_group eco_clknet_leaf_$leaf sg13g2_buf_2 $best $group]
  [[$buffer findITerm X] getNet] setSigType CLOCK
  puts $report "clock leaf eco_clknet_leaf_$leaf: [llength $group] flops on [$best getName]"
  incr leaf
}

# Reset and scan enable from a tap with room, through a root buffer
# where the tap has too little
proc spread {prefix source iterms} {
  set groups [groups_of $iterms 7]
  set room [expr {8 - [llength [sinks $source]]}]
  if {[llength $groups] > $room} {
    set root [new_inst ${prefix}_root sg13g2_buf_4]
    attach $root A $source
    set source [new_net ${prefix}_root_net]
    attach $root X $source
  }
  set index 0
  foreach group $groups {
    buffer_group ${prefix}_$index sg13g2_buf_2 $source $group
    incr index
  }
  if {[info exists root]} {
    $root setLocation {*}[mean_point [lmap iterm [sinks $source] { center [$iterm getInst] }]]
    $root setPlacementStatus PLACED
  }
}
spread eco_reset $core_reset [lmap flop $module_flops { $flop findITerm RESET_B }]

set middle [mean_point [lmap flop $module_flops { center $flop }]]
set enable ""
foreach iterm [[block] getITerms] {
  if {[[$iterm getMTerm] getName] ne "SCE" || [$iterm getNet] eq "NULL"} continue
  set net [$iterm getNet]
  if {[llength [sinks $net]] >= 8 || [driver $net] eq "NULL"} continue
  set gap [distance $middle [center [[driver $net] getInst]]]
  if {$enable eq "" || $gap < $enable_gap} { set enable $net; set enable_gap $gap }
}
spread eco_scan_enable $enable [lmap flop $module_flops { $flop findITerm SCE }]

# ----------------------------------------------------------------
# Scan
# ----------------------------------------------------------------

# The link cut is the nearest whose both ends are flops of the gated
# clock, so the new bits shift on the same clock, and neither is a
# synchronizer stage.
proc on_gate_tree {flop} {
  set net [pin_net $flop CLK]
  set source [driver $net]
  while {$source ne "NULL" && [is_buffer [$source getInst]]} {
    if {$net eq $::gated_clock} { return 1 }
    set net [pin_net [$source getInst] A]
    set source [driver $net]
  }
  return [expr {$net eq $::gated_clock}]
}
proc scan_source {net} {
  set source [driver $net]
  while {$source ne "NULL" && [is_buffer [$source getInst]]} {
    set source [driver [pin_net [$source getInst] A]]
  }
  return [expr {$source eq "NULL" ? "NULL" : [$source getInst]}]
}
set link ""
foreach iterm [[block] getITerms] {
  if {[[$iterm getMTerm] getName] ne "SCD" || [$iterm getNet] eq "NULL"} continue
  set next [$iterm getInst]
  if {[lsearch -exact $module_flops $next] >= 0} continue
  set previous [scan_source [$iterm getNet]]
  if {$previous eq "NULL" || ![is_flop $previous]} continue
  if {[string match -nocase *sync* [$next getName]] || [string match -nocase *sync* [$previous getName]]} continue
  set gap [distance $middle [center $next]]
  if {$link ne "" && $gap >= $link_gap} continue
  if {![on_gate_tree $next] || ![on_gate_tree $previous]} continue
  set link $iterm
  set link_gap $gap
}
if {$link eq ""} {
  error "eco: no scan link found"
}
set scan_in [$link getNet]

# Nearest neighbour order from the cut
set order {}
set left $module_flops
set here [center [scan_source $scan_in]]
while {[llength $left]} {
  set best [lindex $left 0]
  foreach flop $left {
    if {[distance $here [center $flop]] < [distance $here [center $best]]} { set best $flop }
  }
  lappend order $best
  set left [lsearch -all -inline -not -exact $left $best]
  set here [center $best]
}
set shift $scan_in
foreach flop $order {
  attach $flop SCD $shift
  set shift [pin_net $flop Q]
}
attach [$link getInst] SCD $shift
puts $report "scan: [llength $order] flops between [[scan_source $scan_in] getName] and [[$link getInst] getName]"

# ----------------------------------------------------------------
# Legalization and fill
# ----------------------------------------------------------------

set targets [dict create]
foreach inst $::new_insts {
  $inst setOrient R0
  $inst setPlacementStatus PLACED
  dict set targets $inst [$inst getLocation]
}
legalize

set shifts [lmap inst $::new_insts { distance [dict get $targets $inst] [$inst getLocation] }]
set farthest [lindex $::new_insts [lsearch -exact $shifts [tcl::mathfunc::max {*}$shifts]]]
puts $report [format "legalization: new cells moved %.1f um on average, %.1f um at most (%s)" \
  [expr {[tcl::mathop::+ {*}$shifts] / double([llength $shifts]) / $dbu}] \
  [expr {[tcl::mathfunc::max {*}$shifts] / double($dbu)}] [$farthest getName]]

set moved 0
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] ne [$inst getLocation]} { incr moved }
}
set removed [restore_fill ECO_FILLER_]
check_placement

puts $report "cells_moved: $moved"
puts $report "fill cells removed: [llength $removed]"
foreach name $removed { puts $report "  $name" }

# ----------------------------------------------------------------
# Routing
# ----------------------------------------------------------------

set misses [fanout_misses 8]
puts $report "nets over the fanout limit: [llength $misses] $misses"
puts $report "nets rerouted: [dict size $::touched_nets]"
set violations [route_changed [file rootname [setting OUT]].drc.rpt]
puts $report "router DRC violations: $violations"

set kinds [dict create]
foreach inst $::new_insts { dict incr kinds [[$inst getMaster] getName] }
puts $report "cells added: [llength $::new_insts]"
foreach kind [lsort [dict keys $kinds]] { puts $report [format "  %-24s %3d" $kind [dict get $kinds $kind]] }
close $report
write_db [setting OUT]

if {$moved} { error "eco: $moved cells of release 1.1 moved" }
if {$violations} { error "eco: the router left $violations violations" }
if {[llength $misses]} { error "eco: nets over the fanout limit: $misses" }
