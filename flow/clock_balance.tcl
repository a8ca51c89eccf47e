# ----------------------------------------------------------------
# clock_balance.tcl
# Branch balance and root delay of the clock trees
# ----------------------------------------------------------------

# Procedures for post_cts.tcl and eco.tcl. A group is the set of sinks
# under one branch buffer or one clock gate, and each macro is a group of
# its own. Arrivals are the late rising arrivals of the timer as it
# stands, so the caller decides on estimated or extracted wires.

# Branch buffer or clock gate above a sink, walking up its drivers
proc clock_group_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 60 && $net ne "NULL"} {incr depth} {
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq "NULL"} {
      return "NULL"
    }
    set inst [$driver getInst]
    if {[string match *_branch [$inst getName]] || [string match *_branch_copy* [$inst getName]]} {
      return [$inst findITerm A]
    }
    if {[string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
      return [$inst findITerm CLK]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return "NULL"
    }
    set net [$input getNet]
  }
  return "NULL"
}

# Groups of a clock: name -> {root iterm, sink pins}
proc clock_groups {clock} {
  set block  [ord::get_db_block]
  set groups [dict create]
  foreach pin [all_registers -clock_pins -clock $clock] {
    set inst  [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    if {[[$inst getMaster] isBlock]} {
      set root $iterm
      set name macro:[$inst getName]
    } else {
      set root [clock_group_root $iterm]
      if {$root eq "NULL"} {
        error "clock_balance.tcl: [get_full_name $pin] is under no branch or gate"
      }
      set name [[$root getInst] getName]
    }
    if {![dict exists $groups $name]} {
      dict set groups $name [list $root {}]
    }
    dict set groups $name [list $root [concat [lindex [dict get $groups $name] 1] [list $pin]]]
  }
  return $groups
}

# Clock nets with more loads than the Liberty fanout limit, which the
# builder leaves where a net has ten sinks or so, are split into groups of
# up to limit loads, in the order of their places along the row. Where
# the net's driver is a buffer whose input net has room, each further
# group gets a copy of that buffer beside it, on the same input, so that
# the split adds no level to the tree. A copy of a branch buffer is the
# root of its own group. Else each group gets a buffer of
# its own behind the driver.
proc split_clock_nets {limit} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set loads {}
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $iterm $x $y]
      } elseif {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {[llength $loads] <= $limit} continue
    set loads  [lsort -real -index 1 $loads]
    set groups [expr {([llength $loads] + $limit - 1) / $limit}]
    set size   [expr {([llength $loads] + $groups - 1) / $groups}]

    set input "NULL"
    if {$driver ne "NULL" && [$driver findITerm A] ne "NULL" && ![$driver isDoNotTouch]} {
      set input [[$driver findITerm A] getNet]
    }
    if {$input ne "NULL" && [llength [$input getITerms]] - 1 + $groups - 1 <= $limit} {
      set master [$driver getMaster]
      lassign [$driver getLocation] driver_x driver_y
      for {set index 1} {$index < $groups} {incr index} {
        set copy [odb::dbInst_create $block $master [$driver getName]_copy$index]
        $copy setLocation $driver_x $driver_y
        $copy setPlacementStatus PLACED
        [$copy findITerm A] connect $input
        set copy_net [odb::dbNet_create $block [$net getName]_copy${index}_net]
        $copy_net setSigType CLOCK
        [$copy findITerm X] connect $copy_net
        foreach load [lrange $loads [expr {$index * $size}] [expr {($index + 1) * $size - 1}]] {
          set iterm [lindex $load 0]
          $iterm disconnect
          $iterm connect $copy_net
        }
      }
      puts "clock_balance: [$net getName] split into $groups groups of [llength $loads] loads, [expr {$groups - 1}] copies of [$driver getName]"
      continue
    }

    for {set first 0} {$first < [llength $loads]} {incr first $size} {
      set group [lrange $loads $first [expr {$first + $size - 1}]]
      set pins [lmap load $group {
        get_pins "[[[lindex $load 0] getInst] getName]/[[[lindex $load 0] getMTerm] getName]"
      }]
      set x [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / [llength $group] / double($dbu)}]
      set y [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 2 }]] / [llength $group] / double($dbu)}]
      insert_buffer -load_pins $pins -buffer_cell sg13g2_buf_8 -location [list $x $y] \
        -buffer_name [$net getName]_split -net_name [$net getName]_split_net
    }
    puts "clock_balance: [$net getName] split into $groups groups of [llength $loads] loads"
  }
}

# Worst rising or falling edge at the loads of a clock buffer
proc clock_load_slew {inst} {
  set worst 0.0
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  return $worst
}

# A clock buffer that drives registers or macros
proc is_leaf_buffer {inst} {
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {[get_property $pin is_register_clock] && ![string match sg13g2_slgcp* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Sizes the leaf buffers of the clock trees to the smallest of masters
# (smallest first) whose edges at the registers stay within limit. The
# levels above keep the builder's sizes: sized the same way, they left up
# to 0.14 ns of skew inside a tree that the builder had balanced to
# 0.03 ns.
proc size_clock_leaves {masters limit} {
  set block [ord::get_db_block]
  set leaves {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $masters [[$inst getMaster] getName]] < 0 || [$inst isDoNotTouch]} continue
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || ![is_leaf_buffer $inst]} continue
    lappend leaves $inst
  }

  set counts [dict create]
  foreach inst $leaves {
    foreach master $masters {
      replace_cell [$inst getName] $master
      if {[clock_load_slew $inst] <= $limit} break
    }
    dict incr counts [[$inst getMaster] getName]
  }
  puts "clock_balance: [llength $leaves] leaf buffers sized to $limit ns: $counts"
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc insert_clock_cell {iterm master name} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  lassign [$iterm getAvgXY] found x y
  set cell [insert_buffer -load_pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] \
    -buffer_cell $master -buffer_name $name -net_name ${name}_net \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]]
  set_dont_touch $cell
  return $cell
}

# Takes a balance cell out of the clock, its loads onto its input net.
# Both nets are listed in ::clock_touched_nets for routing.
proc remove_clock_cell {inst} {
  set input  [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  foreach iterm [$output getITerms] {
    set load [$iterm getInst]
    if {$load eq $inst} continue
    # A load may be another balance cell, which is dont_touch
    set kept [$load isDoNotTouch]
    $load setDoNotTouch 0
    $iterm disconnect
    $iterm connect $input
    $load setDoNotTouch $kept
  }
  lappend ::clock_touched_nets [$input getName]
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# Balance cell that drives a group root directly, if any
proc balance_cell_above {iterm} {
  set net [$iterm getNet]
  foreach candidate [$net getITerms] {
    if {[$candidate isOutputSignal] && [string match *_balance* [[$candidate getInst] getName]]} {
      return [$candidate getInst]
    }
  }
  return "NULL"
}

# Brings every group of a clock to a common aim, the macros to that less
# their advance. With aim latest, the aim is the latest group's mean of
# the first round, and groups are only delayed. With aim mean, it is the
# mean over all register sinks, and a group that lies later than that by
# a cell's worth loses the balance cell above it as well. A group that
# lies a delay cell's worth behind gets one, and one a buffer's worth
# behind a buffer. With estimate set to placement, parasitics are
# estimated again each round; with none, new nets keep what the timer
# gives them.
proc balance_clock {clock cells macro_advance estimate aim_rule} {
  set groups [clock_groups $clock]
  set target ""
  set added 0
  set removed 0
  for {set round 1} {$round <= 10} {incr round} {
    if {$estimate ne "none"} {
      estimate_parasitics -$estimate
    }
    set means [dict create]
    set register_pins {}
    dict for {name group} $groups {
      dict set means $name [mean_arrival [lindex $group 1]]
      if {![string match macro:* $name]} {
        lappend register_pins {*}[lindex $group 1]
      }
    }
    if {$target eq ""} {
      if {$aim_rule eq "latest"} {
        set target [tcl::mathfunc::max {*}[dict values $means]]
      } else {
        set target [mean_arrival $register_pins]
      }
    }
    set changes 0
    dict for {name mean} $means {
      set aim $target
      if {[string match macro:* $name]} {
        set aim [expr {$target - $macro_advance}]
      }
      set action ""
      set root [lindex [dict get $groups $name] 0]
      foreach {master behind} $cells {
        if {$aim - $mean >= $behind} {
          insert_clock_cell $root $master ${clock}_balance
          set action "+$master"
          incr added
          break
        }
      }
      set above [balance_cell_above $root]
      if {$action eq "" && $aim_rule eq "mean" && $above ne "NULL"} {
        set master [[$above getMaster] getName]
        set smallest [lindex $cells end-1]
        if {$mean - $aim >= [dict get $cells $master] * 0.8} {
          remove_clock_cell $above
          set action "-$master"
          incr removed
        } elseif {$master ne $smallest && $mean - $aim >= [dict get $cells $smallest] * 1.3} {
          # A delay cell that puts the group late by more than a buffer
          # gives way to a buffer.
          remove_clock_cell $above
          insert_clock_cell $root $smallest ${clock}_balance
          set action "-$master +$smallest"
          incr removed
          incr added
        }
      }
      puts [format "clock_balance: %s round %d %-40s %4d sinks mean %.3f ns %s" \
        $clock $round $name [llength [lindex [dict get $groups $name] 1]] $mean $action]
      if {$action ne ""} {
        incr changes
      }
    }
    if {$changes == 0} break
  }
  puts [format "clock_balance: %s aim %.3f ns, %d cells added, %d removed" $clock $target $added $removed]
}

# Ports of each clock whose registers the neighbours' trees are balanced
# to, as the integration notes name them
set ::clock_port_groups {clk {cell_* loop_*} reg_clk {reg_*}}

# Registers that a port of the given patterns reaches or that reach one
proc port_register_pins {clock patterns} {
  set pins [dict create]
  foreach port [get_ports $patterns] {
    if {[get_property $port direction] eq "input"} {
      foreach end [get_fanout -from $port -endpoints_only] {
        foreach pin [get_pins -quiet -of_objects [get_cells -of_objects $end] -filter "is_register_clock==1"] {
          dict set pins [get_full_name $pin] $pin
        }
      }
    } else {
      foreach start [get_fanin -to $port -startpoints_only] {
        if {![get_property $start is_port] && [get_property $start is_register_clock]} {
          dict set pins [get_full_name $start] $start
        }
      }
    }
  }
  set clocked [dict create]
  foreach pin [all_registers -clock_pins -clock $clock] {
    dict set clocked [get_full_name $pin] 1
  }
  return [lmap name [dict keys $pins] { expr {[dict exists $clocked $name] ? [dict get $pins $name] : [continue]} }]
}

# Smaller of the two margins of the port window
proc window_margin {pins sinks low high} {
  set earliest [tcl::mathfunc::min {*}[lmap pin $pins { get_property $pin arrival_max_rise }]]
  set latest [tcl::mathfunc::max {*}[lmap pin $sinks { get_property $pin arrival_max_rise }]]
  return [expr {min($earliest - $low, $high - $latest)}]
}

# A delay cell of the given master ahead of a clock's root, if any
proc root_cell {clock master} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ${clock}_root_balance* [$inst getName]] && [[$inst getMaster] getName] eq $master} {
      return $inst
    }
  }
  return "NULL"
}

# Delay cells ahead of the root buffer, each beside the root so that it
# drives a short wire. With a window of one value, cells are added until
# the earliest port register reaches it. With a window of two, the
# earliest port register and the latest sink are centred in it: each
# cell is tried ahead of the root, and each cell already there is tried
# without, and the move that widens the smaller of the two margins most
# is made. Taking the first cell that widened it put a delay cell of
# 0.22 ns where a buffer of 0.06 ns served, and the latest sink 14 ps
# past the window (run gates-4). The tree stage fills the root on
# estimated wires, which read up to 0.3 ns early, so a cell may also
# have to go.
proc root_delay {clock patterns window cells} {
  set block [ord::get_db_block]
  set pins  [port_register_pins $clock $patterns]
  if {[llength $pins] == 0} {
    error "clock_balance.tcl: no port registers on $clock"
  }
  set sinks [all_registers -clock_pins -clock $clock]
  set root  [[$block findInst ${clock}_root] findITerm A]
  lassign $window low high
  set added 0
  set removed 0
  set masters [dict keys $cells]
  for {set count 0} {$count < 24} {incr count} {
    set earliest [tcl::mathfunc::min {*}[lmap pin $pins { get_property $pin arrival_max_rise }]]
    if {$high eq ""} {
      if {$earliest >= $low} break
      set chosen [lindex $masters end]
      foreach {master behind} $cells {
        if {$low - $earliest >= $behind} {
          set chosen $master
          break
        }
      }
      insert_clock_cell $root $chosen ${clock}_root_balance
      incr added
      continue
    }
    set latest [tcl::mathfunc::max {*}[lmap pin $sinks { get_property $pin arrival_max_rise }]]
    set margin [expr {min($earliest - $low, $high - $latest)}]
    set best ""
    foreach master $masters {
      set cell [insert_clock_cell $root $master ${clock}_root_balance]
      set trial [window_margin $pins $sinks $low $high]
      remove_clock_cell [$block findInst [get_full_name $cell]]
      if {$trial > $margin} {
        set best [list add $master]
        set margin $trial
      }
    }
    foreach master $masters {
      set cell [root_cell $clock $master]
      if {$cell eq "NULL"} continue
      remove_clock_cell $cell
      set trial [window_margin $pins $sinks $low $high]
      insert_clock_cell $root $master ${clock}_root_balance
      if {$trial > $margin} {
        set best [list remove $master]
        set margin $trial
      }
    }
    if {$best eq ""} break
    lassign $best move master
    if {$move eq "add"} {
      insert_clock_cell $root $master ${clock}_root_balance
      incr added
    } else {
      remove_clock_cell [root_cell $clock $master]
      incr removed
    }
  }
  set earliest [tcl::mathfunc::min {*}[lmap pin $pins { get_property $pin arrival_max_rise }]]
  set latest [tcl::mathfunc::max {*}[lmap pin $sinks { get_property $pin arrival_max_rise }]]
  puts [format "clock_balance: %s %d root delay cells added, %d removed, port registers from %.3f ns, latest sink %.3f ns" \
    $clock $added $removed $earliest $latest]
}

# A port register that the root delays leave early, because the latest
# sink bars more delay at the root, gets a delay cell of its own at its
# clock pin: the smallest of CELLS (master, delay) that brings it to the
# window's low edge plus a guard, which covers sign-off's extraction
# reading up to 14 ps earlier than the flow's (compact-15).
proc port_register_delays {clock patterns window cells guard} {
  set block [ord::get_db_block]
  lassign $window low high
  set by_delay [lsort -real -index 1 [lmap {master behind} $cells { list $master $behind }]]
  set added 0
  foreach pin [port_register_pins $clock $patterns] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival >= $low + $guard} continue
    set chosen [lindex $by_delay end 0]
    foreach entry $by_delay {
      lassign $entry master behind
      if {$arrival + $behind >= $low + $guard && $arrival + $behind <= $high} {
        set chosen $master
        break
      }
    }
    set inst  [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    insert_clock_cell $iterm $chosen ${clock}_port_delay_$added
    puts [format "clock_balance: %s %s at %.3f ns takes %s" $clock [get_full_name $pin] $arrival $chosen]
    incr added
  }
  puts "clock_balance: $clock $added port registers delayed into the window"
}

