# ----------------------------------------------------------------
# read_mux.tcl
# Read selects of split SRAMs as multiplexer cells
# ----------------------------------------------------------------

# Synthesis maps the read select of each data bit to an AND2 or NOR2B
# with an A21O behind it, 21.77 um2, where one sg13g2_mux2_1 takes
# 18.14 um2 and one select load. Before global placement each bit's pair
# is replaced by a multiplexer on the SRAM's select register, macro 0 on
# A0 and macro 1 on A1, as the wrapper's RTL reads. The select buffers
# and inverters that then drive nothing are deleted.
#
# Each multiplexer stands FIRM beside its bit's pins, where
# read_select.tcl puts it before detailed placement, so that global
# placement draws the capture registers to it. Placed freely, the
# multiplexers of buffer B's east SRAM drew their neighbours east of the
# column gap, and global routing overflowed there by 136 tracks (trial
# lp-20).
set block  [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_mux2_1]
if {$master eq "NULL"} {
  error "read_mux.tcl: no sg13g2_mux2_1 in the libraries"
}

proc only_load {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || [llength [$net getBTerms]] != 0} {
    error "read_mux.tcl: [$net getName] has [llength $loads] cell loads, not one"
  }
  return [lindex $loads 0]
}

# The cell that a net reaches through a chain of single-load buffers,
# which earlier repairs put on the read data; the buffers are listed
proc first_gate {net buffers_name} {
  upvar $buffers_name buffers
  while {1} {
    set inst [[only_load $net] getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return $inst
    }
    lappend buffers $inst
    set net [output_net $inst]
  }
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc pin_net {inst name} {
  set net [[$inst findITerm $name] getNet]
  if {$net eq "NULL"} {
    error "read_mux.tcl: [$inst getName]/$name is not connected"
  }
  return $net
}

# ----------------------------------------------------------------
# Replace each bit's pair
# ----------------------------------------------------------------

set srams {}
foreach inst [$block getInsts] {
  if {[regexp {^(.*)\.u_macro_0$} [$inst getName] -> sram]} {
    lappend srams $sram
  }
}

set replaced 0
set freed_nets {}
foreach sram $srams {
  set macro   [$block findInst ${sram}.u_macro_0]
  set partner [$block findInst ${sram}.u_macro_1]
  set select  [$block findNet ${sram}.read_select_q]
  if {$partner eq "NULL" || $select eq "NULL"} {
    error "read_mux.tcl: $sram has no second macro or no select register"
  }
  set lower  [expr {min([[$macro getBBox] yMax], [[$partner getBBox] yMax])}]
  set upper  [expr {max([[$macro getBBox] yMin], [[$partner getBBox] yMin])}]
  set middle [expr {($lower + $upper) / 2}]

  for {set bit 0} {$bit < 64} {incr bit} {
    set data0 [pin_net $macro "A_DOUT\[$bit\]"]
    set data1 [pin_net $partner "A_DOUT\[$bit\]"]
    set buffers {}
    set cell0 [first_gate $data0 buffers]
    set cell1 [first_gate $data1 buffers]

    # The A21O is the cell whose output leaves the pair, and the AND2 or
    # NOR2B drives it
    set or_cell  "NULL"
    set and_cell "NULL"
    foreach {first second} [list $cell0 $cell1 $cell1 $cell0] {
      if {![string match sg13g2_a21o_* [[$first getMaster] getName]]
          || ![regexp {^sg13g2_(and2|nor2b)_} [[$second getMaster] getName]]} continue
      set chain {}
      if {[first_gate [output_net $second] chain] eq $first} {
        set or_cell  $first
        set and_cell $second
        lappend buffers {*}$chain
        break
      }
    }
    if {$or_cell eq "NULL"} {
      error "read_mux.tcl: bit $bit of $sram is not an A21O pair ([[$cell0 getMaster] getName],\
        [[$cell1 getMaster] getName])"
    }

    # Every net inside the pair goes with its cells
    set out    [output_net $or_cell]
    set inner  {}
    foreach cell [list $and_cell {*}$buffers] {
      lappend inner [output_net $cell]
    }
    set box [[$partner findITerm "A_DOUT\[$bit\]"] getBBox]
    set x   [expr {([$box xMin] + [$box xMax] - [$master getWidth]) / 2}]
    foreach cell [list $or_cell $and_cell] {
      foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $net ne "NULL" && $net ni [list $data0 $data1 {*}$inner]} {
          lappend freed_nets [$net getName]
        }
      }
    }
    foreach cell [list $or_cell $and_cell {*}$buffers] {
      odb::dbInst_destroy $cell
    }
    foreach net [lsort -unique $inner] {
      odb::dbNet_destroy $net
    }

    set mux [odb::dbInst_create $block $master ${sram}.read_mux_$bit]
    [$mux findITerm A0] connect $data0
    [$mux findITerm A1] connect $data1
    [$mux findITerm S] connect $select
    [$mux findITerm X] connect $out
    $mux setLocation $x $middle
    $mux setPlacementStatus FIRM
    incr replaced
  }
}
if {$replaced == 0} {
  error "read_mux.tcl: no read select replaced"
}
global_connect

# ----------------------------------------------------------------
# Select logic left without loads
# ----------------------------------------------------------------

# Buffers and inverters on the select side of the old pairs whose
# outputs now drive nothing, followed back along each chain
set deleted 0
set freed_nets [lsort -unique $freed_nets]
while {[llength $freed_nets]} {
  set net [$block findNet [lindex $freed_nets 0]]
  set freed_nets [lrange $freed_nets 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
  set driver "NULL"
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0 || $driver eq "NULL"} continue
  if {![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} continue
  set input [pin_net $driver A]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  lappend freed_nets [$input getName]
  incr deleted
}
puts "read_mux: $replaced read selects replaced by sg13g2_mux2_1, $deleted select buffers and inverters deleted"
