# ----------------------------------------------------------------
# model.tcl
# Liberty timing model of the final layout, one corner
# ----------------------------------------------------------------
#
# Run in the router's session with ODB, LIBERTY, SPEF, SDC, LIBRARY,
# PORT_REGISTERS (clock and port patterns), RAW_MODEL, IDEAL_MODEL and
# MODEL in the environment. Only one corner is loaded, because with
# several the fast model takes the slow corner's clock-to-output.

source [file join [file dirname [info script]] layout.tcl]
source [file join [file dirname [info script]] .. clock_balance.tcl]

write_timing_model -library_name $::env(LIBRARY) $::env(RAW_MODEL)

# ----------------------------------------------------------------
# Clock-crossing arcs
# ----------------------------------------------------------------

# An input with its delay on one clock that reaches registers of the
# other is bound by the crossing exception, which ignores clock latency.
# The router writes such a check with the capture insertion taken off,
# so the chip's timer, applying the same bound, would gain that whole
# insertion. These arcs are written a second time with the capture clock
# ideal, at the slew that the built tree gives at their registers, and
# replace those of the first model. A crossing output would need the
# same on its launch side, which is not done, so the run stops on one.
set crossings [dict create]
set crossing_slews [dict create]
set clock_sources [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $clock_sources} continue
  set input [expr {[get_property $port direction] eq "input"}]
  foreach clock [all_clocks] {
    if {$input} {
      set ends [find_timing_paths -from $port -to $clock -path_delay max -group_path_count 100 -endpoint_path_count 1]
    } else {
      set ends [find_timing_paths -from $clock -to $port -path_delay max]
    }
    foreach end $ends {
      set launch [get_name [get_property $end startpoint_clock]]
      set capture [get_name [get_property $end endpoint_clock]]
      if {$launch eq $capture} continue
      if {!$input} {
        error "model.tcl: output $name is launched on $launch and captured on $capture, which the model cannot carry"
      }
      dict set crossings $name $capture $launch
      set slew [get_property [get_property $end endpoint_clock_pin] slew_max_rise]
      if {![dict exists $crossing_slews $capture] || $slew > [dict get $crossing_slews $capture]} {
        dict set crossing_slews $capture $slew
      }
    }
  }
}

if {[dict size $crossings]} {
  set ideal [get_clocks [dict keys $crossing_slews]]
  unset_propagated_clock $ideal
  dict for {clock slew} $crossing_slews {
    set_clock_transition $slew [get_clocks $clock]
  }
  write_timing_model -library_name $::env(LIBRARY) $::env(IDEAL_MODEL)
  set_propagated_clock $ideal
}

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
  "Every other arc is as the router wrote it, crossing inputs aside." \
  "Delays and clock latency carry no derate, and setup and hold include" \
  "the derates of the block's constraints." \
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

# ----------------------------------------------------------------
# Crossing arcs from the ideal model
# ----------------------------------------------------------------

# Position of the brace that closes the group opened at start
proc group_end {text start} {
  set depth 0
  set length [string length $text]
  for {set at $start} {$at < $length} {incr at} {
    switch -- [string index $text $at] {
      "\{" { incr depth }
      "\}" {
        incr depth -1
        if {$depth == 0} { return $at }
      }
    }
  }
  error "model.tcl: a group opened at $start is not closed"
}

# Start and end of each timing group of a pin related to a clock
proc related_groups {text pin clock} {
  set start [string first "pin(\"$pin\") \{" $text]
  if {$start < 0} {
    error "model.tcl: no pin $pin in the model"
  }
  set end [group_end $text [string first "\{" $text $start]]
  set found {}
  foreach match [regexp -all -inline -indices -start $start {timing\(\) \{} $text] {
    lassign $match open
    if {$open > $end} break
    set close [group_end $text [expr {[string first "\{" $text $open]}]]
    if {[string first "related_pin : \"$clock\";" [string range $text $open $close]] >= 0} {
      lappend found [list $open $close]
    }
  }
  return $found
}

if {[dict size $crossings]} {
  set input [open $::env(IDEAL_MODEL)]
  set ideal_text [read $input]
  close $input

  # Groups replaced from the end of the text, so that positions ahead stay
  set templates [dict create]
  set replaced {}
  set crossing_note {}
  dict for {pin captures} $crossings {
    dict for {clock launch} $captures {
      set old [related_groups $text $pin $clock]
      set new [lmap span [related_groups $ideal_text $pin $clock] { string range $ideal_text {*}$span }]
      if {[llength $old] == 0 || [llength $old] != [llength $new]} {
        error "model.tcl: $pin has [llength $old] arcs on $clock in the model and [llength $new] in the ideal one"
      }
      foreach template [regexp -all -inline {\((template_\d+)\)} [join $new]] {
        if {[string match template_* $template]} {
          dict set templates $template 1
        }
      }
      set new [regsub -all {\((template_\d+)\)} [join $new "\n      "] {(crossing_\1)}]
      foreach span $old {
        lappend replaced [list {*}$span $new]
        set new ""
      }
      lappend crossing_note [format "  %-16s %-8s %s" $pin $launch $clock]
    }
  }
  foreach item [lsort -decreasing -integer -index 0 $replaced] {
    lassign $item start end new
    set text [string replace $text $start $end $new]
  }

  # Templates of the replaced arcs, renamed, after the model's own
  set definitions {}
  foreach template [dict keys $templates] {
    set start [string first "lu_table_template($template) \{" $ideal_text]
    if {$start < 0} {
      error "model.tcl: no template $template in the ideal model"
    }
    lappend definitions "  [string map [list "($template)" "(crossing_$template)"] \
      [string range $ideal_text $start [group_end $ideal_text [string first "\{" $ideal_text $start]]]]"
  }
  set last [lindex [regexp -all -inline -indices {\n  lu_table_template\(} $text] end 0]
  set after [group_end $text [string first "\{" $text $last]]
  set text [string replace $text $after $after "\}\n[join $definitions \n]"]

  set note [list \
    "The arcs below are written with the capture clock ideal, so that the" \
    "crossing bound of the model's constraints, which ignores clock" \
    "latency, times them as in the block:" \
    [format "  %-16s %-8s %s" pin from to] {*}$crossing_note]
  set close [string first "\n */\n" $text]
  set text [string replace $text $close $close "\n[join [lmap line [linsert $note 0 ""] { string trimright " * $line" }] \n]\n"]
}

set output [open $::env(MODEL) w]
puts -nonewline $output $text
close $output
