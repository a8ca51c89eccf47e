# ----------------------------------------------------------------
# common.tcl
# Queries and edits shared by the ECO layout steps
# ----------------------------------------------------------------

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "eco: $name is not set"
  }
  return $::env($name)
}

proc block {} { return [ord::get_db_block] }

# Instances by name without the escapes, read once
proc find_inst {pattern} {
  if {![info exists ::inst_index]} {
    set ::inst_index [dict create]
    foreach inst [[block] getInsts] {
      dict set ::inst_index [string map {\\ {}} [$inst getName]] $inst
    }
  }
  set found [dict values [dict filter $::inst_index key $pattern]]
  if {[llength $found] > 1} {
    set found [lmap inst $found { expr {[is_flop $inst] ? $inst : [continue]} }]
  }
  if {[llength $found] != 1} {
    error "eco: [llength $found] instances match $pattern"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: [$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc sinks {net} {
  return [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
}

proc is_flop {inst} {
  return [expr {[[$inst getMaster] findMTerm CLK] ne "NULL" && [[$inst getMaster] findMTerm D] ne "NULL"}]
}

proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc mean_point {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  set count [llength $points]
  return [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
}

# Every net whose pins change is listed, so that its wires are taken out
# before the incremental route.
set ::touched_nets [dict create]

proc touch {net} {
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set ::touched_nets [$net getName] $net
  }
}

proc new_inst {name master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no cell $master_name"
  }
  # A net and an instance of one name lose the net's wires in the SPEF
  # readers, so the two name spaces are kept apart.
  if {[[block] findNet $name] ne "NULL"} {
    error "eco: a net is named $name already"
  }
  set inst [odb::dbInst_create [block] $master $name]
  if {$inst eq "NULL"} {
    error "eco: instance $name exists already"
  }
  lappend ::new_insts $inst
  return $inst
}

proc new_net {name} {
  if {[[block] findInst $name] ne "NULL"} {
    error "eco: an instance is named $name already"
  }
  set net [odb::dbNet_create [block] $name]
  if {$net eq "NULL"} {
    error "eco: net $name exists already"
  }
  return $net
}

proc attach {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [[$inst getMaster] getName] has no pin $pin"
  }
  touch [$iterm getNet]
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  $iterm connect $net
  touch $net
}

# Cells of release 1.1 locked while new cells are legalized
proc legalize {} {
  set locked {}
  foreach inst [[block] getInsts] {
    if {[lsearch -exact $::new_insts $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Fill cells are taken out for legalization and put back where no new
# cell landed, under their own names. The gaps left are filled anew.
proc save_fill {} {
  set ::saved_fill {}
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE_SPACER"} continue
    set box [$inst getBBox]
    lappend ::saved_fill [list [$inst getName] [$master getName] [$inst getLocation] [$inst getOrient] \
      [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    dict set ::fill_masters [$master getName] 1
  }
  remove_fillers
}

proc restore_fill {prefix} {
  set boxes [lmap inst $::new_insts {
    set box [$inst getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }]
  set removed {}
  foreach fill $::saved_fill {
    lassign $fill name master_name location orient box
    lassign $box x0 y0 x1 y1
    set hit 0
    foreach other $boxes {
      lassign $other a0 b0 a1 b1
      if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} { set hit 1; break }
    }
    if {$hit} {
      lappend removed $name
      continue
    }
    set inst [odb::dbInst_create [block] [[ord::get_db] findMaster $master_name] $name]
    $inst setOrient $orient
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
  }
  filler_placement -prefix $prefix [dict keys $::fill_masters]
  global_connect
  return $removed
}

proc wires_out {} {
  foreach net [dict values $::touched_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

proc route_changed {drc_report} {
  wires_out
  global_route -end_incremental
  detailed_route -output_drc $drc_report -verbose 1
  return [drc_count $drc_report]
}

# A report that is not empty must hold countable violations
proc drc_count {drc_report} {
  if {![file exists $drc_report]} {
    error "eco: the router wrote no report $drc_report"
  }
  set handle [open $drc_report]
  set text [read $handle]
  close $handle
  set violations [regexp -all -line {^\s*violation type} $text]
  if {$violations == 0 && [string trim $text] ne ""} {
    error "eco: no violation counted in the report $drc_report, which is not empty"
  }
  return $violations
}

# Loads over the fanout limit on the nets that the ECO touched
proc fanout_misses {limit} {
  set misses {}
  foreach net [dict values $::touched_nets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set count [llength [sinks $net]]
    if {$count > $limit} { lappend misses "[$net getName] $count" }
  }
  return $misses
}
