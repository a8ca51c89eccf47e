# ----------------------------------------------------------------
# global_route.tcl
# Macro pin diodes and routing capacity before global route
# ----------------------------------------------------------------

source [file join [file dirname [info script]] macro_rows.tcl]

# ----------------------------------------------------------------
# Diodes at the macro pins
# ----------------------------------------------------------------

# A diode is placed beside every macro input that logic drives and beside
# every gate on a macro output net, tie-cell nets aside, where
# MACRO_PIN_DIODES is 1. The kit's macro LEFs give their pins' gate and
# diffusion areas, so the antenna repair and check of the router and of
# sign-off judge these nets without them too.
if {$::env(MACRO_PIN_DIODES)} {
  set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
  if {$diode_master eq "NULL"} {
    error "global_route.tcl: sg13g2_antennanp is not in the libraries"
  }
  set diode_pin [lindex [lmap mterm [$diode_master getMTerms] {
    expr {[$mterm getSigType] eq "SIGNAL" ? [$mterm getName] : [continue]}
  }] 0]

  proc is_tied {net} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
        return 1
      }
    }
    return 0
  }

  proc add_diode {block master pin_name iterm index} {
    set box [$iterm getBBox]
    set inst [odb::dbInst_create $block $master "macro_diode_$index"]
    $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $inst setPlacementStatus PLACED
    # The SRAM read data nets are dont_touch (post_cts.tcl)
    set net  [$iterm getNet]
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$inst findITerm $pin_name] connect $net
    $net setDoNotTouch $kept
  }

  set diodes 0
  foreach entry $buffer_macros {
    foreach iterm [[lindex $entry 2] getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [is_tied $net]} continue
      if {[$iterm isInputSignal]} {
        add_diode $block $diode_master $diode_pin $iterm [incr diodes]
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
            add_diode $block $diode_master $diode_pin $load [incr diodes]
          }
        }
      }
    }
  }
  puts "global_route.tcl: $diodes diodes at macro pins"
}

global_connect
detailed_placement
check_placement

# ----------------------------------------------------------------
# Routing capacity
# ----------------------------------------------------------------

# Every vertical wire between the north region and the channels passes
# the macro rows in the west column, the column gap (MACRO_ROWS) or the
# east column.
# Metal2 is derated for the cell pins only where cells stand, so the gaps
# keep all of their tracks. The other layers lose little, since the
# detailed router was seen to close these settings in a few passes.
set_global_routing_layer_adjustment Metal2 0.0
set_global_routing_layer_adjustment Metal3 0.1
set_global_routing_layer_adjustment Metal4 0.0
set_global_routing_layer_adjustment Metal5 0.1

set gap_x0 [expr {$west_x + $macro_width}]
set gap_x1 $east_x

# The router derates a whole gcell that an area touches. The cells
# beside the gap keep 5 um off the macros (macro_place.tcl), so in the
# rows the gcells that the gap's edges cut hold no cell pins, and the
# areas beside the gap stop at the last whole gcell before it. The grid
# is the router's default of 15 Metal3 pitches.
set metal3    [[ord::get_db_tech] findLayer Metal3]
set gcell     [expr {15 * [$metal3 getPitch] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
set west_edge [expr {floor($gap_x0 / $gcell) * $gcell - 0.01}]
set east_edge [expr {ceil($gap_x1 / $gcell) * $gcell + 0.01}]
set cell_areas [list [list $core_x0 $core_y0 $west_edge $core_y1] [list $east_edge $core_y0 $core_x1 $core_y1]]

# The column gap holds no rows, and so no pins or rails, up to the top
# of its mouth above the stack (macro_rows.tcl), where the area starts.
lappend cell_areas [list $gap_x0 [expr {$mouth_y + 0.01}] $gap_x1 $core_y1]
# The via stacks of a core strap already block about ten of the 15
# Metal2 tracks of its gcells at every rail, and the derate came on top,
# which left 4 to 6 tracks there: four of the five small overflows of
# trials gap-5 to gap-9 stood in a strap's gcell column. Those columns
# keep their Metal2.
set strap_columns {}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} continue
      if {[$box yMax] - [$box yMin] < ($core_y1 - $core_y0) * $dbu / 2} continue
      lappend strap_columns [list [expr {floor([$box xMin] / $dbu / $gcell) * $gcell}] \
        [expr {ceil([$box xMax] / $dbu / $gcell) * $gcell}]]
    }
  }
}
if {[llength $strap_columns] == 0} {
  error "global_route.tcl: no core strap on TopMetal1"
}
set strap_columns [lsort -real -index 0 -unique $strap_columns]

foreach area $cell_areas {
  lassign $area x0 y0 x1 y1
  foreach column $strap_columns {
    lassign $column left right
    if {$right <= $x0 || $left >= $x1} continue
    if {$left - 0.01 > $x0} {
      set_global_routing_region_adjustment [list $x0 $y0 [expr {$left - 0.01}] $y1] -layer Metal2 -adjustment 0.65
    }
    set x0 [expr {max($x0, $right + 0.01)}]
  }
  if {$x1 > $x0} {
    set_global_routing_region_adjustment [list $x0 $y0 $x1 $y1] -layer Metal2 -adjustment 0.65
  }
}
puts "global_route.tcl: Metal2 kept whole in [llength $strap_columns] strap columns"
