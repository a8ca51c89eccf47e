# ----------------------------------------------------------------
# gate_copies.tcl
# A clock gate for each region of its bank
# ----------------------------------------------------------------

# The macro rows part the banks of the mapper, the projector, the loop
# and the clipper over channels B to D and the north band.
# clock_tree.tcl gives such a bank a branch buffer for each region beside
# its one gate, so the far branches reach their registers across one to
# three macro rows, arrive up to 0.6 ns after the local groups, and set
# the aim to which the balance delays every other group. Here each
# region of such a bank gets a copy of the gate, on the same clock,
# enable and test enable, at the centre of that region's registers. The
# gate keeps the region that holds most of them, and clock_tree.tcl runs
# after it.
source [file join [file dirname [info script]] macro_rows.tcl]

# The flow sources this file inside a procedure, so the procedures below
# read the stack from global names.
set ::gate_channel_names $channel_names
set ::gate_channels      $channels
set ::gate_back_gaps     $back_gaps
set ::gate_north_y       $north_y
set ::gate_core_y1       $core_y1

# Regions as clock_tree.tcl takes them: the channel of a row up to the
# middle of each back-to-back gap, and the north band above the stack
proc gate_region {y} {
  foreach name [lrange $::gate_channel_names 0 end-1] limit $::gate_back_gaps {
    if {$y < $limit} {
      return $name
    }
  }
  if {$y < $::gate_north_y} {
    return [lindex $::gate_channel_names end]
  }
  return north
}

proc gate_band {region} {
  foreach name $::gate_channel_names band $::gate_channels {
    if {$name eq $region} {
      return $band
    }
  }
  return [list $::gate_north_y $::gate_core_y1]
}

set copies 0
set clock_net [[$block findBTerm clk] getNet]
set gates {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isOutputSignal] && [string match sg13g2_slgcp* [[[$iterm getInst] getMaster] getName]]} {
    lappend gates [$iterm getInst]
  }
}

foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  set loads [dict create]
  foreach load [$gated getITerms] {
    if {[$load isOutputSignal]} continue
    lassign [$load getAvgXY] found x y
    dict lappend loads [gate_region [expr {$y / double($dbu)}]] [list $load $x $y]
  }
  if {[dict size $loads] < 2} continue

  set home ""
  set most 0
  dict for {region members} $loads {
    if {[llength $members] > $most} {
      set home $region
      set most [llength $members]
    }
  }

  dict for {region members} $loads {
    if {$region eq $home} continue
    set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_$region]
    foreach pin {CLK GATE SCE} {
      set net [[$gate findITerm $pin] getNet]
      if {$net ne "NULL"} {
        [$copy findITerm $pin] connect $net
      }
    }
    set net [odb::dbNet_create $block [$gated getName]_$region]
    $net setSigType [$gated getSigType]
    [$copy findITerm GCLK] connect $net
    foreach member $members {
      set load [lindex $member 0]
      $load disconnect
      $load connect $net
    }

    set count [llength $members]
    set x [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 1 }]] / double($count) / $dbu}]
    set y [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 2 }]] / double($count) / $dbu}]
    lassign [gate_band $region] low high
    set y [expr {min(max($y, $low + 5.0), $high - 5.0)}]
    $copy setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $copy setPlacementStatus PLACED
    puts [format "gate_copies: %s copied for %d sinks in %s at (%.1f, %.1f)" [$gate getName] $count $region $x $y]
    incr copies
  }
}
global_connect
puts "gate_copies: $copies clock gate copies"

source [file join [file dirname [info script]] clock_tree.tcl]
