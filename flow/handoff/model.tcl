# ----------------------------------------------------------------
# model.tcl
# Liberty timing model of the final layout, one corner
# ----------------------------------------------------------------
#
# Run in the router's session with ODB, LIBERTY, SPEF, SDC, LIBRARY,
# PORT_REGISTERS (clock and port patterns), RAW_MODEL and MODEL in the
# environment. Only one corner is loaded, because with several the fast
# model takes the slow corner's clock-to-output.

source [file join [file dirname [info script]] layout.tcl]
source [file join [file dirname [info script]] .. clock_balance.tcl]

write_timing_model -library_name $::env(LIBRARY) $::env(RAW_MODEL)

# ----------------------------------------------------------------
# Clock latency at the port registers
# ----------------------------------------------------------------

# The router writes min_clock_tree_path and max_clock_tree_path over
# every sink, macros and gated banks included. The neighbors' trees are
# balanced to the port registers, so those tables are measured again
# over them, at the tables' own input slews and without derates, as the
# router writes them. The sink tables are measured the same way first,
# and the run stops if one differs by more than 1 ps from the model.

set input [open $::env(RAW_MODEL)]
set text [read $input]
close $input

set slews [dict create]
foreach {match template index} [regexp -all -inline \
    {lu_table_template\((\w+)\) \{\s*variable_1 : input_net_transition;\s*index_1\("([^"]*)"\);} $text] {
  dict set slews $template [split $index ,]
}

# Latency tables of each clock pin: clock, side, edge, template and the
# position of its values in the text
set latency_table {timing_type : (min|max)_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([^"]*)"\);\s*\}}
append latency_table {\s*cell_fall\((\w+)\) \{\s*values\("([^"]*)"\);}
set tables {}
set clock_ports {}
foreach {clock patterns} $::env(PORT_REGISTERS) {
  set port [get_full_name [get_property [get_clocks $clock] sources]]
  lappend clock_ports $port
  set start [string first "\n    pin(\"$port\") \{" $text]
  set end [string first "\n    \}\n" $text $start]
  if {$start < 0 || $end < 0} {
    error "model.tcl: no pin $port in the model"
  }
  set found 0
  foreach {match side rise_template rise_values fall_template fall_values} \
      [regexp -all -inline -indices -start $start $latency_table $text] {
    if {[lindex $match 0] > $end} break
    set side [string range $text {*}$side]
    foreach edge {rise fall} template [list $rise_template $fall_template] values [list $rise_values $fall_values] {
      set template [string range $text {*}$template]
      if {![dict exists $slews $template]} {
        error "model.tcl: the latency of $port uses $template, which is not indexed by input slew"
      }
      lappend tables [list $clock $side $edge $template $values]
      incr found
    }
  }
  if {$found != 4} {
    error "model.tcl: pin $port has $found clock latency tables, not 4"
  }
  dict set pins $clock sinks [all_registers -clock_pins -clock $clock]
  dict set pins $clock ports [port_register_pins $clock $patterns]
  if {[llength [dict get $pins $clock ports]] == 0} {
    error "model.tcl: no port registers found on $clock"
  }
}

# Arrivals count from time zero and latency from the clock's edge. The
# waveform is given in seconds.
unset_timing_derate
set measured [dict create]
foreach slew [lsort -unique -real [concat {*}[dict values $slews]]] {
  set_input_transition $slew [get_ports $clock_ports]
  dict for {clock sets} $pins {
    lassign [lmap edge [[lindex [get_clocks $clock] 0] waveform] { expr {$edge * 1e9} }] rise_edge fall_edge
    dict for {set list} $sets {
      foreach side {min max} {
        foreach edge {rise fall} {
          set values [lmap pin $list { get_property $pin arrival_${side}_$edge }]
          set latency [expr {[tcl::mathfunc::$side {*}$values] - [set ${edge}_edge]}]
          dict set measured $clock $set $side $edge $slew $latency
        }
      }
    }
  }
}

# Values replaced from the end of the text, so that positions ahead stay
set summary {}
foreach table [lsort -decreasing -integer -index {4 0} $tables] {
  lassign $table clock side edge template position
  set written [split [string range $text {*}$position] ,]
  set sinks {}
  set ports {}
  foreach slew [dict get $slews $template] value $written {
    set sink [dict get $measured $clock sinks $side $edge $slew]
    if {abs($sink - $value) > 0.001} {
      error [format "model.tcl: %s %s %s latency at slew %s measured %.5f ns over the sinks, model %s ns" \
        $clock $side $edge $slew $sink $value]
    }
    lappend sinks $sink
    lappend ports [format %.6g [dict get $measured $clock ports $side $edge $slew]]
  }
  set text [string replace $text {*}$position [join $ports ,]]
  dict set summary $clock $side $edge [list [lindex $sinks 0] [lindex $ports 0]]
}

# ----------------------------------------------------------------
# Model with its note
# ----------------------------------------------------------------

set note [list \
  "Clock latency (min_clock_tree_path and max_clock_tree_path) is the" \
  "insertion at the port registers, the registers that the clock's ports" \
  "reach or are reached from, to which the neighbors' trees are balanced." \
  "The router wrote it over every sink, macros and gated banks included." \
  "Every other arc is as the router wrote it. Delays and clock latency" \
  "carry no derate, and setup and hold include the derates of the block's" \
  "constraints." \
  "" \
  "Rising edge at zero input slew (ns):" \
  [format "  %-8s %-20s %-20s" clock "port registers" "every sink"]]
foreach clock [dict keys $pins] {
  lassign [dict get $summary $clock min rise] early_sinks early_ports
  lassign [dict get $summary $clock max rise] late_sinks late_ports
  lappend note [format "  %-8s %.3f to %-11.3f %.3f to %.3f" $clock $early_ports $late_ports $early_sinks $late_sinks]
}
set newline [string first "\n" $text]
set text [string replace $text $newline $newline "\n/*\n[join [lmap line $note { string trimright " * $line" }] \n]\n */\n"]

set output [open $::env(MODEL) w]
puts -nonewline $output $text
close $output
