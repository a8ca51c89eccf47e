# ----------------------------------------------------------------
# scan_swap.tcl
# Full scan: flops swapped to scan flops
# ----------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]

# Scan twin of each flop master: the same name with an s before the d,
# holding every pin of the plain flop plus SCD and SCE
set twins {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {![regsub {^(sg13g2_)(d[a-z]*_\d+)$} $name {\1s\2} twin_name]} continue
    if {[$master findMTerm CLK] eq "NULL" || [$master findMTerm D] eq "NULL"} continue
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} continue
    if {[$twin findMTerm SCD] eq "NULL" || [$twin findMTerm SCE] eq "NULL"} continue
    foreach mterm [$master getMTerms] {
      if {[$twin findMTerm [$mterm getName]] eq "NULL"} {
        error "scan_swap.tcl: $twin_name lacks pin [$mterm getName] of $name"
      }
    }
    dict set twins $name $twin
  }
}
if {![dict size $twins]} {
  error "scan_swap.tcl: no scan flop found in the libraries"
}

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# Each flop is rebuilt under its own name with the scan master, since the
# masters differ in pin count. Scan data are stitched after placement.
set swapped 0
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![dict exists $twins [$master getName]]} {
    if {[$master findMTerm CLK] ne "NULL" && [$master findMTerm D] ne "NULL" && [$master findMTerm SCD] eq "NULL"} {
      lappend plain [$inst getName]
    }
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [dict get $twins [$master getName]] $name]
  foreach {pin net} $connections {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SCE] connect $scan_enable
  incr swapped
}
if {[llength $plain]} {
  error "scan_swap.tcl: flops without a scan twin: [lrange $plain 0 9]"
}
puts "scan_swap: $swapped flops swapped to scan flops"
