# ----------------------------------------------------------------
# scan_stitch.tcl
# Scan chains stitched by placed location
# ----------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Chains 0 to 6 shift on clk and chain 7 on reg_clk, so that no chain
# crosses a clock domain and no lockup latch is needed.
set chains_of {clk {0 1 2 3 4 5 6} reg_clk {7}}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# Clock port that reaches a clock pin, through buffers and clock gates
proc clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver [driver_of $net]
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set inputs [lmap candidate [$inst getITerms] {
        expr {[$candidate isInputSignal] ? $candidate : [continue]}
      }]
      if {[llength $inputs] != 1} { return "" }
      set iterm [lindex $inputs 0]
    }
  }
  return ""
}

# Scan flops by clock domain
set domains {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  set clock [clock_root [$inst findITerm CLK]]
  if {![dict exists $chains_of $clock]} {
    error "scan_stitch.tcl: [$inst getName] is clocked from '$clock', which has no chain"
  }
  dict set domain_of $inst $clock
  dict lappend domains $clock $inst
}

# A synchronizer first stage loads from another domain, a port or a
# constant. No chain may end on one, or the scan output would start a
# path from an unsynchronized flop.
proc first_stage {inst domain_of} {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} { return 1 }
    set driver [driver_of $net]
    if {$driver eq ""} { return 1 }
    set source [$driver getInst]
    # A flop that a macro feeds counts as well: the floorplan check does
    # not trace a macro's clock, and such a flop captures an unknown bit
    # in the scan test.
    if {[[$source getMaster] isBlock]} { return 1 }
    if {[dict exists $domain_of $source]} {
      return [expr {[dict get $domain_of $source] ne [dict get $domain_of $inst]}]
    }
    set inputs [lmap candidate [$source getITerms] {
      expr {[$candidate isInputSignal] ? $candidate : [continue]}
    }]
    if {[llength $inputs] == 0} { return 1 }
    if {[llength $inputs] != 1} { return 0 }
    set net [[lindex $inputs 0] getNet]
  }
  return 0
}

# Serpentine order in bands of 20 um, down the west half of a strip and
# back up its east half, so that a chain starts and ends near the north
# edge where the scan pins are.
proc serpentine {insts dbu} {
  set points [lmap inst $insts {
    set box [$inst getBBox]
    list $inst [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }]
  set points [lsort -real -index 1 $points]
  set half [expr {[llength $points] / 2}]
  set order {}
  foreach part [list [lrange $points 0 [expr {$half - 1}]] [lrange $points $half end]] direction {down up} {
    set keyed [lmap point $part {
      set band [expr {int(floor([lindex $point 2] / 20.0))}]
      set sweep [expr {($band % 2) ? -[lindex $point 1] : [lindex $point 1]}]
      list [lindex $point 0] [expr {$direction eq "down" ? -$band : $band}] $sweep
    }]
    foreach point [lsort -integer -index 1 [lsort -real -index 2 $keyed]] {
      lappend order [lindex $point 0]
    }
  }
  return $order
}

proc net_of {iterm block name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# Old port drivers (tie cells behind buffers) go once they drive nothing
proc remove_unloaded {net} {
  if {[llength [$net getBTerms]]} return
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
  }
  set driver [driver_of $net]
  if {$driver ne ""} {
    set inst [$driver getInst]
    set inputs [lmap candidate [$inst getITerms] {
      expr {[$candidate isInputSignal] && [$candidate getNet] ne "NULL" ? [$candidate getNet] : [continue]}
    }]
    odb::dbInst_destroy $inst
    foreach input $inputs { remove_unloaded $input }
  }
  odb::dbNet_destroy $net
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report [format "%-6s %-8s %7s  %s" chain clock length ends]
dict for {clock chains} $chains_of {
  if {![dict exists $domains $clock]} {
    error "scan_stitch.tcl: no scan flop on $clock"
  }

  # Strips of equal flop count, west to east, one per chain
  set flops [lsort -command {apply {{a b} {
    expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}
  }}} [dict get $domains $clock]]
  set count [llength $flops]
  set strips [llength $chains]
  foreach chain $chains strip [lsearch -all $chains *] {
    set first [expr {$strip * $count / $strips}]
    set last  [expr {($strip + 1) * $count / $strips - 1}]
    set order [serpentine [lrange $flops $first $last] $dbu]
    if {[llength $order] < 2} {
      error "scan_stitch.tcl: chain $chain on $clock has under two flops"
    }

    # Move the end off a synchronizer first stage
    for {set end [expr {[llength $order] - 1}]} {$end > 0} {incr end -1} {
      if {![first_stage [lindex $order $end] $domain_of]} break
    }
    if {$end == 0} { error "scan_stitch.tcl: chain $chain has only synchronizer first stages" }
    set order [concat [lreplace $order $end $end] [list [lindex $order $end]]]

    # Stitch scan_in, flop to flop, scan_out
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set source [$scan_in getNet]
    if {$source eq "NULL"} {
      set source [odb::dbNet_create $block "scan_in\[$chain\]"]
      $scan_in connect $source
    }
    foreach inst $order {
      [$inst findITerm SCD] connect $source
      set source [net_of [$inst findITerm Q] $block "[$inst getName]_scan"]
    }
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set old [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $source
    if {$old ne "NULL"} { remove_unloaded $old }

    puts $report [format "%-6d %-8s %7d  %s %s" $chain $clock [llength $order] \
      [[lindex $order 0] getName] [[lindex $order end] getName]]
  }
}
close $report
puts "scan_stitch: [dict size $domain_of] scan flops in [llength [concat {*}[dict values $chains_of]]] chains"
