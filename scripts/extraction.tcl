# ----------------------------------------------------------------
# extraction.tcl
# Extraction with the kit's rules, scaled per corner
# ----------------------------------------------------------------

# Cut resistances of the technology LEF, which the flow's own RC settings
# replace in the database
proc lef_cut_resistances {lef_path} {
  set ohms [dict create]
  set lef [open $lef_path]
  set layer ""
  set is_cut 0
  foreach line [split [read $lef] "\n"] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
      set is_cut 0
    } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set is_cut 1
    } elseif {$is_cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> value]} {
      dict set ohms $layer $value
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
      set layer ""
      set is_cut 0
    }
  }
  close $lef
  if {[dict size $ohms] == 0} {
    error "extraction.tcl: no cut resistance in $lef_path"
  }
  return $ohms
}

# Extracts the layout and reads the SPEF back for each corner, with the
# capacitance scaled as sign-off scales it (the C_UNIT of the file).
# scales is a list of corner and factor; a corner named "" reads the
# file for all corners.
proc extract_scaled {tech_lef rules spef scales} {
  dict for {layer ohms} [lef_cut_resistances $tech_lef] {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  write_spef $spef
  set source [open $spef]
  set text [read $source]
  close $source
  if {![regexp {\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)} $text -> unit unit_name]} {
    error "extraction.tcl: $spef has no C_UNIT line"
  }
  foreach {corner scale} $scales {
    set scaled [file rootname $spef]_[expr {$corner eq "" ? "scaled" : $corner}].spef
    set target [open $scaled w]
    puts -nonewline $target [regsub {\*C_UNIT\s+\S+\s+\S+} $text "*C_UNIT [format %g [expr {$unit * $scale}]] $unit_name"]
    close $target
    if {$corner eq ""} {
      read_spef $scaled
    } else {
      read_spef -corner $corner $scaled
    }
  }
}
