# ----------------------------------------------------------------
# read_select.tcl
# Read selects of split SRAMs beside their pins
# ----------------------------------------------------------------

# Where an SRAM is two macros across a channel, the placer draws the
# select of each read data bit, and the buffers in front of it, towards
# the column gap, so the 128 pin nets of an SRAM ran along its channel
# and overflowed global routing east of the gap. Before detailed
# placement each bit's cells move to the x of the bit's pins, in the
# channel between the two macros, and only the 64 select outputs run
# along it. Detailed placement legalizes them.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The read multiplexers stood FIRM at their pins through global placement
# (read_mux.tcl), and are moved and legalized here with the rest.
foreach inst [$block getInsts] {
  if {[string match *.read_mux_* [$inst getName]] && [$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
  }
}

# Cells of a pin net up to and including the first with more than one
# input: buffers and inverters, then the select
proc select_chain {net} {
  set chain {}
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] != 1} {
      return $chain
    }
    set inst [lindex $loads 0]
    if {[[$inst getMaster] isBlock] || [$inst isFixed]} {
      return $chain
    }
    lappend chain $inst
    set inputs 0
    set output "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        incr inputs
      } elseif {[$iterm isOutputSignal]} {
        set output [$iterm getNet]
      }
    }
    if {$inputs != 1 || $output eq "NULL"} {
      return $chain
    }
    set net $output
  }
}

set moved 0
foreach inst [$block getInsts] {
  if {![regexp {^(.*)[./]u_macro_0$} [$inst getName] -> sram]} continue
  set partner [$block findInst ${sram}.u_macro_1]
  if {$partner eq "NULL"} {
    set partner [$block findInst ${sram}/u_macro_1]
  }
  if {$partner eq "NULL"} {
    error "read_select.tcl: no second macro beside [$inst getName]"
  }
  set lower [expr {min([[$inst getBBox] yMax], [[$partner getBBox] yMax])}]
  set upper [expr {max([[$inst getBBox] yMin], [[$partner getBBox] yMin])}]
  set middle [expr {($lower + $upper) / 2}]
  foreach macro [list $inst $partner] {
    foreach iterm [$macro getITerms] {
      if {![string match A_DOUT* [[$iterm getMTerm] getName]]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      foreach cell [select_chain $net] {
        $cell setLocation [expr {$x - [[$cell getMaster] getWidth] / 2}] $middle
        $cell setPlacementStatus PLACED
        incr moved
      }
    }
  }
}
if {$moved == 0} {
  error "read_select.tcl: no read select moved"
}
puts "read_select: $moved cells moved beside their SRAM pins"
