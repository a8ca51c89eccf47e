# ----------------------------------------------------------------
# eco.tcl
# Clock balance, root delays and repair on extracted wires
# ----------------------------------------------------------------
#
# Run in the router's session on the routed database. The settings come
# from the environment, as flow.mk passes them.

source [file join [file dirname [info script]] clock_balance.tcl]

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "eco.tcl: $name is not set"
  }
  return $::env($name)
}

# ----------------------------------------------------------------
# Corners, layout and constraints
# ----------------------------------------------------------------

define_corners slow fast
foreach liberty [setting SLOW_LIBERTY] {
  read_liberty -corner slow $liberty
}
foreach liberty [setting FAST_LIBERTY] {
  read_liberty -corner fast $liberty
}
read_db [setting ODB]
set block [ord::get_db_block]
set_dont_use [setting DONT_USE]

# ----------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------

# The kit's extraction rules, with each corner's capacitance scaled as
# sign-off scales it (CAP_SCALE), so that the repairs below judge what
# sign-off measures.
source [file join [file dirname [info script]] .. scripts extraction.tcl]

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
      puts [format "eco: %-6s %-4s %-5s %7.3f ns" $stage $corner $check [tcl::mathfunc::min {*}$slack]]
    }
  }
}

extract_corners routed

# The port delays count from the register nearest the mean clock arrival,
# which the constraints choose as they are read. They are read on the
# extracted wires, as sign-off reads them, because a choice made without
# wires can stand 0.02 ns off the mean.
set ::clock_tree_built 1
read_sdc [setting SDC]
set_propagated_clock [all_clocks]
report_slack routed

# Fill cells by the masters that the layout already uses
set ::fill_masters [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    dict set ::fill_masters [$master getName] 1
  }
}
if {[dict size $::fill_masters] == 0} {
  error "eco.tcl: the layout holds no fill cells"
}

# A round of repair begins with the cells as they stand and ends with the
# changed nets routed again. Every cell that stood keeps its place, so
# that only new and resized ones move.
proc eco_begin {} {
  set ::eco_before [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set ::eco_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  set ::clock_touched_nets {}
  set ::touched_nets {}
  remove_fillers
  global_route -start_incremental
}

proc eco_finish {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[dict exists $::eco_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }

  # Nets whose cells changed or moved are routed again
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $::eco_before $name] &&
        [dict get $::eco_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach name [concat $::clock_touched_nets $::touched_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      dict set touched $name $net
    }
  }
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [dict size $touched] nets routed again"

  global_route -end_incremental
  detailed_route
  filler_placement [dict keys $::fill_masters]
  global_connect
  check_placement
}

eco_begin

# ----------------------------------------------------------------
# Clock balance and root delays
# ----------------------------------------------------------------

# Clock nets over the fanout limit are split first. The branches are then
# balanced again on extracted wires, and the delay cells
# ahead of each root centre the port registers and the latest sink in the
# neighbours' insertion window (slow corner). A port register still early
# gets a delay cell of its own.
if {[setting ECO_ROUND] == 1} {
  split_clock_nets 8
  foreach clock {clk reg_clk} {
    balance_clock $clock [setting CLOCK_BALANCE_CELLS] [setting CLOCK_MACRO_ADVANCE] none mean
  }
  foreach {clock ports} $::clock_port_groups {
    root_delay $clock $ports [setting CLOCK_PORT_WINDOW] [setting CLOCK_BALANCE_CELLS]
    port_register_delays $clock $ports [setting CLOCK_PORT_WINDOW] [setting CLOCK_BALANCE_CELLS] 0.03
  }
}

# ----------------------------------------------------------------
# Root delays on the routed chain
# ----------------------------------------------------------------

# Round 1 chooses the root delays on nets that the timer reads without
# wires: each trial takes a root cell out and puts it back as a new
# cell, so most of the chain is read unrouted. That read reg_clk's port
# registers 0.12 ns early at the slow corner (compact-24: 2.596 ns by
# the ECO, 2.716 ns on sign-off's parasitics), and the same trials run
# again in round 2 read them 0.12 ns early once more (compact-25). Where
# ECO_ROOT_RECENTRE is set, round 2 reads the routed chain once, works
# out the moves from the delay of each root cell as it stands, and only
# then makes them (compact-26: 2.486 ns expected, 2.488 ns after).

# Delay that a root cell adds, from its input to that of the cell it
# drives, wire included
proc root_cell_delay {inst} {
  set next ""
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set next [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  return [expr {[get_property $next arrival_max_rise] - [get_property [get_pins [$inst getName]/A] arrival_max_rise]}]
}

proc root_recentre {clock patterns window} {
  set block [ord::get_db_block]
  lassign $window low high
  set earliest [tcl::mathfunc::min {*}[lmap pin [port_register_pins $clock $patterns] { get_property $pin arrival_max_rise }]]
  set latest [tcl::mathfunc::max {*}[lmap pin [all_registers -clock_pins -clock $clock] { get_property $pin arrival_max_rise }]]
  set chain [dict create]
  foreach inst [$block getInsts] {
    if {[string match ${clock}_root_balance* [$inst getName]]} {
      dict lappend chain [[$inst getMaster] getName] [list $inst [root_cell_delay $inst]]
    }
  }

  # A new cell is taken to add the mean delay of its master's cells in
  # the chain, and a cell taken out to remove its own. A move must widen
  # the smaller margin by 5 ps, so that no cell is spent on a rounding.
  set left $chain
  set shift 0.0
  set moves {}
  for {set count 0} {$count < 8} {incr count} {
    set margin [expr {min($earliest + $shift - $low, $high - $latest - $shift)}]
    set best ""
    dict for {master cells} $chain {
      set mean [expr {[tcl::mathop::+ {*}[lmap cell $cells { lindex $cell 1 }]] / [llength $cells]}]
      set trials [list add $mean]
      if {[llength [dict get $left $master]]} {
        lappend trials remove [expr {-[lindex [dict get $left $master] 0 1]}]
      }
      foreach {move delay} $trials {
        set trial [expr {min($earliest + $shift + $delay - $low, $high - $latest - $shift - $delay)}]
        if {$trial > $margin + 0.005} {
          set best [list $move $master $delay]
          set margin $trial
        }
      }
    }
    if {$best eq ""} break
    lassign $best move master delay
    set shift [expr {$shift + $delay}]
    if {$move eq "add"} {
      lappend moves add $master
    } else {
      lappend moves remove [lindex [dict get $left $master] 0 0]
      dict set left $master [lrange [dict get $left $master] 1 end]
    }
  }

  set root [[$block findInst ${clock}_root] findITerm A]
  foreach {move item} $moves {
    if {$move eq "add"} {
      insert_clock_cell $root $item ${clock}_root_balance
    } else {
      remove_clock_cell $item
    }
  }
  puts [format "eco: %s port registers from %.3f ns, latest sink %.3f ns on routed wires; %d root cell moves, expected from %.3f ns, latest %.3f ns" \
    $clock $earliest $latest [expr {[llength $moves] / 2}] [expr {$earliest + $shift}] [expr {$latest + $shift}]]
}

if {[setting ECO_ROUND] == 2 && [info exists ::env(ECO_ROOT_RECENTRE)] && $::env(ECO_ROOT_RECENTRE) ne ""} {
  foreach {clock ports} $::clock_port_groups {
    root_recentre $clock $ports [setting CLOCK_PORT_WINDOW]
  }
}

# ----------------------------------------------------------------
# Repair
# ----------------------------------------------------------------

# The repairs after the tree and after global routing buffer hold against
# a tree that this round changes (the macros move about 0.1 ns earlier at
# the fast corner), and no repair takes a buffer out. Once the tree is
# final their buffers are taken out, and hold is repaired again below.
if {[setting ECO_ROUND] == 1} {
  set hold_buffers [lmap inst [$block getInsts] {
    expr {[string match hold* [$inst getName]] ? $inst : [continue]}
  }]
  foreach inst $hold_buffers {
    foreach term {A X} {
      lappend ::touched_nets [[[$inst findITerm $term] getNet] getName]
    }
  }
  # An empty list would take out every buffer, the clock trees' too
  if {[llength $hold_buffers]} {
    remove_buffers {*}[lmap inst $hold_buffers { $inst getName }]
  }
  puts "eco: [llength $hold_buffers] hold buffers taken out"
}

# Slew and capacitance with the margins of the slow corner, then setup,
# and hold at the fast corner with a margin over sign-off's zero. A
# second round, in a session of its own on the first one's database,
# repairs what the routes of the new and moved cells broke: in one trial
# a buffer added for capacitance drove 312 fF once its output was
# routed, against a limit of 300 fF, and hold buffers on one branch of a
# write data net took 0.04 ns of hold from the macro pins on the other.
# The router's own hold options come from the tool settings
# (ECO_HOLD_OPTIONS). Without them the router also pads ends that
# already meet the margin, which doubled the buffers in a trial (1,717
# against 859).
set hold_options [expr {[info exists ::env(ECO_HOLD_OPTIONS)] ? $::env(ECO_HOLD_OPTIONS) : ""}]
repair_design -slew_margin 15 -cap_margin 15
if {[setting ECO_ROUND] == 1} {
  repair_timing -setup
}
repair_timing -hold -hold_margin [setting ECO_HOLD_MARGIN] {*}$hold_options

# The repair gives every tied SRAM pin its own tie cell again,
# so the tie cells are shared once more and every tie net is routed anew.
source [file join [file dirname [info script]] tie_share.tcl]
foreach net [[ord::get_db_block] getNets] {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      lappend ::touched_nets [$net getName]
    }
  }
}

eco_finish
write_db [setting OUT]

# ----------------------------------------------------------------
# Slack after the ECO
# ----------------------------------------------------------------

# The database is written first, because extraction drops the router's
# patches.
extract_corners final
report_slack final

# Port registers and latest sink of each clock on the final wires
foreach {clock ports} $::clock_port_groups {
  set arrivals [lmap pin [port_register_pins $clock $ports] { get_property $pin arrival_max_rise }]
  set latest [tcl::mathfunc::max {*}[lmap pin [all_registers -clock_pins -clock $clock] { get_property $pin arrival_max_rise }]]
  puts [format "eco: final  %-7s port registers %.3f to %.3f ns, latest sink %.3f ns" $clock \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $latest]
}
