# ----------------------------------------------------------------
# clock_tree.tcl
# Trunks and branches of the clock trees
# ----------------------------------------------------------------

source [file join [file dirname [info script]] macro_rows.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]

# Each tree is built in two parts. This script lays the trunk: a root
# buffer at the clock pin, and for each region of sinks a region buffer
# that drives the region's branch buffers and clock gates. The registers
# that the clk ports reach, or that reach them, have branches of their
# own, so that their insertion can be set apart from the rest, and so do
# the macros, which are clocked ahead of their capture registers. The tree
# builder then builds the leaf levels under each branch net and under
# each gated net, and post_cts.tcl balances branches, gates and macros
# against each other.

set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
if {$buffer_master eq "NULL"} {
  error "clock_tree.tcl: sg13g2_buf_8 is not in the libraries"
}

proc place_buffer {block master name x y input output} {
  set dbu  [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  return $inst
}

proc clock_net_create {block name} {
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  return $net
}

proc is_clock_gate {iterm} {
  string match sg13g2_slgcp* [[[$iterm getInst] getMaster] getName]
}

# ----------------------------------------------------------------
# Regions
# ----------------------------------------------------------------

# clk enters on the east edge beside the macro stack. Its sinks belong to
# the channel of their rows, up to the middle of each back-to-back gap,
# and those above the stack to the north region. The branch buffers stand
# in the east column, where the channels open and the north region
# begins.
set trunk_x [expr {$east_x + $macro_width + 20.0}]
set branch_y [dict create]
foreach name $channel_names band $channels {
  dict set branch_y $name [expr {([lindex $band 0] + [lindex $band 1]) / 2.0}]
}
dict set branch_y north [expr {$north_y + 20.0}]

proc clk_region {y} {
  foreach name [lrange $::clock_channel_names 0 end-1] limit $::clock_back_gaps {
    if {$y < $limit} {
      return $name
    }
  }
  if {$y < $::clock_north_y} {
    return [lindex $::clock_channel_names end]
  }
  return north
}
set ::clock_channel_names $channel_names
set ::clock_back_gaps     $back_gaps
set ::clock_north_y       $north_y

# reg_clk enters on the north edge, and all its sinks lie in the north
# region, so it has one branch, beside its pin.
proc reg_clk_region {y} {
  return north
}

# ----------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------

# The placer puts most clock gates beside the registers that they drive,
# but some beside their enable logic, in another region than the bank. A
# gate joins the region that holds most of its registers, and one that
# stands outside it moves to the centre of those registers, kept inside
# the region's band of rows. A gate is never moved to the centre of a
# bank that spans two regions, which lies in the macro gaps, where its
# tree would take the vertical tracks.
proc region_band {region} {
  if {[dict exists $::clock_channel_bands $region]} {
    return [dict get $::clock_channel_bands $region]
  }
  return [list $::clock_north_y $::clock_core_y1]
}
set ::clock_stack_x1      [expr {$east_x + $macro_width}]
set ::clock_channel_bands [dict create {*}[concat {*}[lmap name $channel_names band $channels { list $name $band }]]]
set ::clock_core_y1       $core_y1

set gated_nets {}
set gate_region [dict create]
set gate_index 0
foreach clock {clk reg_clk} {
  foreach iterm [[[$block findBTerm $clock] getNet] getITerms] {
    if {[$iterm isOutputSignal] || ![is_clock_gate $iterm]} continue
    set inst  [$iterm getInst]
    set gated [[$inst findITerm GCLK] getNet]
    lappend gated_nets [$gated getName]
    set loads [dict create]
    foreach load [$gated getITerms] {
      if {[$load isOutputSignal]} continue
      lassign [$load getAvgXY] found x y
      dict lappend loads [${clock}_region [expr {$y / double($dbu)}]] [list $load $x $y]
    }
    set region ""
    set most 0
    dict for {name members} $loads {
      if {[llength $members] > $most} {
        set region $name
        set most [llength $members]
      }
    }
    if {$region eq ""} continue
    dict set gate_region [$inst getName] $region
    incr gate_index

    # A gate whose whole bank lies in one region but far from the gate
    # moves to the bank's centre too: the clipper's gate stood 300 um from
    # its 570 registers beside its enable logic, and the builder spent two
    # stages on the way, which made that bank the latest group by 0.19 ns
    # and set the balance aim of every other group (run final-7).
    lassign [$iterm getAvgXY] found x y
    set members [dict get $loads $region]
    set centre_x [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 1 }]] / $most}]
    set centre_y [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 2 }]] / $most}]
    set distance [expr {(abs($centre_x - $x) + abs($centre_y - $y)) / double($dbu)}]
    if {[${clock}_region [expr {$y / double($dbu)}]] ne $region
        || ([dict size $loads] == 1 && $distance > $::env(CLOCK_GATE_DISTANCE))} {
      set x [expr {$centre_x / $dbu}]
      set y [expr {$centre_y / $dbu}]
      lassign [region_band $region] low high
      set y [expr {min(max($y, $low + 5.0), $high - 5.0)}]
      $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      $inst setPlacementStatus PLACED
      puts [format "clock_tree.tcl: %s moved to (%.1f, %.1f) in %s" [$inst getName] $x $y $region]
    }

    # A bank that spans two regions gets a branch buffer for each, so that
    # the builder's tree under the gate never crosses a macro row twice.
    # The branch buffers stand beside the gate, and the gated net stays out
    # of the builder's list: built by the builder, that net of two loads
    # took three levels of its own (about 0.5 ns), and the largest bank
    # behind it set the aim of the balance for every other group.
    if {[dict size $loads] < 2} continue
    set gated_nets [lrange $gated_nets 0 end-1]
    lassign [$inst getLocation] gate_x gate_y
    set offset 0
    dict for {name members} $loads {
      set x [expr {double($gate_x) / $dbu + $offset}]
      set y [expr {double($gate_y) / $dbu}]

      # East of the macro stack no macro row lies between the regions, so
      # the branch of a region away from the gate stands at the centre of
      # its registers there. Beside the gate, the compact derivative's
      # clipper branch for the north band reached its registers, 340 um
      # away, 0.13 to 0.23 ns after the other groups on extracted wires.
      if {$x > $::clock_stack_x1 && $name ne $region} {
        set x [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 1 }]] / double([llength $members]) / $dbu}]
        set y [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 2 }]] / double([llength $members]) / $dbu}]
      }
      set net [clock_net_create $block ${clock}_gate${gate_index}_$name]
      place_buffer $block $buffer_master ${clock}_gate${gate_index}_${name}_branch $x $y $gated $net
      foreach member $members {
        set load [lindex $member 0]
        $load disconnect
        $load connect $net
      }
      lappend gated_nets [$net getName]
      puts [format "clock_tree.tcl: %s branch for %s at (%.1f, %.1f) drives %d sinks" [$inst getName] $name $x $y \
        [llength $members]]
      set offset [expr {$offset + 10.0}]
    }
  }
}

# ----------------------------------------------------------------
# Trunks
# ----------------------------------------------------------------

# The trunk joins the root to one region buffer for each region. Under a
# region buffer stand the branch buffer of the region's registers and
# macros, and the clock gates of the region, so that a gate's own delay
# stands for the branch buffer and its tree for the branch's. The trunk's
# loads all stand in the east column, so its tree stays there.
set tree_nets {}
foreach clock {clk reg_clk} {
  set pin_net [[$block findBTerm $clock] getNet]
  set box     [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
  set pin_x   [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set pin_y   [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set root_x  [expr {min(max($pin_x, $core_x0 + 10.0), $core_x1 - 10.0)}]
  set root_y  [expr {min(max($pin_y, $core_y0 + 10.0), $core_y1 - 10.0)}]

  set port_registers [dict create]
  if {$clock eq "clk"} {
    foreach pin [port_register_pins $clock [dict get $::clock_port_groups clk]] {
      dict set port_registers [[$block findInst [get_full_name [get_cells -of_objects $pin]]] getName] 1
    }
  }

  set sinks [dict create]
  set gates [dict create]
  foreach iterm [$pin_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    set region [${clock}_region [expr {$y / double($dbu)}]]
    set name [[$iterm getInst] getName]
    if {[is_clock_gate $iterm]} {
      if {[dict exists $gate_region $name]} {
        set region [dict get $gate_region $name]
      }
      dict lappend gates $region $iterm
    } elseif {[[[$iterm getInst] getMaster] isBlock]} {
      dict lappend sinks ${region}_macros $iterm
    } elseif {[dict exists $port_registers $name]} {
      dict lappend sinks ${region}_ports $iterm
    } else {
      dict lappend sinks $region $iterm
    }
  }

  set trunk_net [clock_net_create $block ${clock}_trunk]
  place_buffer $block $buffer_master ${clock}_root $root_x $root_y $pin_net $trunk_net
  lappend tree_nets [$trunk_net getName]

  foreach region [lsort -unique [lmap key [concat [dict keys $sinks] [dict keys $gates]] { regsub {_(ports|macros)$} $key {} }]] {
    if {$clock eq "clk"} {
      set x $trunk_x
      set y [dict get $branch_y $region]
    } else {
      set x $root_x
      set y [expr {$root_y - 20.0}]
    }
    set region_net [clock_net_create $block ${clock}_${region}_feed]
    place_buffer $block $buffer_master ${clock}_${region}_region $x $y $trunk_net $region_net
    lappend tree_nets [$region_net getName]
    foreach branch [list $region ${region}_ports ${region}_macros] {
      if {![dict exists $sinks $branch]} continue
      set net [clock_net_create $block ${clock}_$branch]
      place_buffer $block $buffer_master ${clock}_${branch}_branch [expr {$x - 10.0}] $y $region_net $net
      foreach iterm [dict get $sinks $branch] {
        $iterm disconnect
        $iterm connect $net
      }
      lappend tree_nets [$net getName]
      puts [format "clock_tree.tcl: %s branch %-15s at (%.1f, %.1f) drives %d sinks" $clock $branch $x $y \
        [llength [dict get $sinks $branch]]]
    }
    set region_gates [expr {[dict exists $gates $region] ? [dict get $gates $region] : {}}]
    foreach iterm $region_gates {
      $iterm disconnect
      $iterm connect $region_net
    }
    puts "clock_tree.tcl: $clock region $region drives [llength $region_gates] clock gates"
  }
}

# The builder buffers the trunks and builds the leaves under each region,
# branch and gate. Its other options stay as the flow gives them.
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {$tree_nets $gated_nets}"
