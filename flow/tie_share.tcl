# ----------------------------------------------------------------
# tie_share.tcl
# Tie cells shared by nearby tied pins
# ----------------------------------------------------------------

# Tied pins of one kind are gathered into groups of at most
# TIE_MAX_LOADS within a span, each driven by one of the tie cells that
# the floorplan and resizing left, and the other tie cells are deleted.
# The span of a group is the half-perimeter of the box around its tie
# output and load pins. Every kept tie cell is put on free sites near its
# loads.

# The flow sources this file inside a procedure, so the names that the
# procedures below share are made global first.
global core_x0 core_y0 dbu groups keep_out occupied row_height row_orient row_spans site_width span_limit \
  tie_master tie_port

# ----------------------------------------------------------------
# Settings
# ----------------------------------------------------------------

foreach name {TIE_MAX_LOADS TIE_SPAN_MACRO TIE_SPAN_LOGIC TIE_SPAN_MARGIN TIE_KEEP_OUT TIE_HIGH TIE_LOW} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "tie_share.tcl: $name is not set"
  }
}
set max_loads $::env(TIE_MAX_LOADS)
if {![string is integer -strict $max_loads] || $max_loads < 1} {
  error "tie_share.tcl: TIE_MAX_LOADS is $max_loads, not a count"
}
foreach name {TIE_SPAN_MACRO TIE_SPAN_LOGIC TIE_SPAN_MARGIN} {
  if {![string is double -strict $::env($name)] || $::env($name) < 0} {
    error "tie_share.tcl: $name is $::env($name), not a length in um"
  }
}

# The keep-out is given x y, as the macro halo, and the tie cells stand
# above or below the macros.
set keep_out [lindex $::env(TIE_KEEP_OUT) end]
if {![string is double -strict $keep_out] || $keep_out < 0} {
  error "tie_share.tcl: TIE_KEEP_OUT is $::env(TIE_KEEP_OUT), not a length in um"
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
# Cells move a little in the later legalizations, so groups are formed
# TIE_SPAN_MARGIN inside the span that the final check holds.
set span_limit(sram)  [expr {round(($::env(TIE_SPAN_MACRO) - $::env(TIE_SPAN_MARGIN)) * $dbu)}]
set span_limit(logic) [expr {round(($::env(TIE_SPAN_LOGIC) - $::env(TIE_SPAN_MARGIN)) * $dbu)}]
foreach kind {sram logic} {
  if {$span_limit($kind) <= 0} {
    error "tie_share.tcl: TIE_SPAN_MARGIN leaves no span"
  }
}
set keep_out [expr {round($keep_out * $dbu)}]

# Tie cells of the platform: cell and output pin
foreach {kind setting} {tiehi TIE_HIGH tielo TIE_LOW} {
  lassign $::env($setting) cell port
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL" || [$master findMTerm $port] eq "NULL"} {
    error "tie_share.tcl: $setting names $cell $port, which the libraries lack"
  }
  set tie_master($kind) $master
  set tie_port($kind)   $port
  set kind_of($cell)    $kind
}

# Row grid and row orientations
set core       [$block getCoreArea]
set core_x0    [$core xMin]
set core_y0    [$core yMin]
set site       [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  set row_orient($y) [$row getOrient]
  lappend row_spans($y) [list $x [expr {$x + [$row getSiteCount] * [$row getSpacing]}]]
}

# ----------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------

proc box_centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Span of a group: points are {x y}, the tie output pin first
proc group_span {points} {
  lassign [lindex $points 0] x0 y0
  set x1 $x0
  set y1 $y0
  foreach point $points {
    lassign $point x y
    set x0 [expr {min($x0, $x)}]
    set x1 [expr {max($x1, $x)}]
    set y0 [expr {min($y0, $y)}]
    set y1 [expr {max($y1, $y)}]
  }
  expr {$x1 - $x0 + $y1 - $y0}
}

# Tie cell of a kind with its lower-left corner at x, y: the orientation
# of the row there and the centre of its output pin
proc tie_plan {kind x y} {
  global tie_master tie_port row_orient core_x0 site_width
  set x      [expr {$core_x0 + round(($x - $core_x0) / double($site_width)) * $site_width}]
  set orient [expr {[info exists row_orient($y)] ? $row_orient($y) : "R0"}]
  set master $tie_master($kind)
  lassign [box_centre [[$master findMTerm $tie_port($kind)] getBBox]] pin_x pin_y
  if {$orient eq "MX"} {
    set pin_y [expr {[$master getHeight] - $pin_y}]
  }
  list $x $y $orient [expr {$x + $pin_x}] [expr {$y + $pin_y}]
}

# Tie cell just outside the keep-out of a macro on the side of its pins,
# with its output at about position x
proc macro_tie_plan {kind macro side x} {
  global tie_master tie_port keep_out core_y0 row_height
  set box    [$macro getBBox]
  set master $tie_master($kind)
  lassign [box_centre [[$master findMTerm $tie_port($kind)] getBBox]] pin_x
  if {$side eq "N"} {
    set rows [expr {int(ceil(([$box yMax] + $keep_out - $core_y0) / double($row_height)))}]
  } else {
    set rows [expr {int(floor(([$box yMin] - $keep_out - $row_height - $core_y0) / double($row_height)))}]
  }
  tie_plan $kind [expr {$x - $pin_x}] [expr {$core_y0 + $rows * $row_height}]
}

# Tie cell in the row that holds point x, y, output about there
proc logic_tie_plan {kind x y} {
  global tie_master tie_port core_y0 row_height
  lassign [box_centre [[$tie_master($kind) findMTerm $tie_port($kind)] getBBox]] pin_x
  set rows [expr {int(floor(($y - $core_y0) / double($row_height)))}]
  tie_plan $kind [expr {$x - $pin_x}] [expr {$core_y0 + $rows * $row_height}]
}

proc centroid {loads} {
  set x 0
  set y 0
  foreach load $loads {
    incr x [lindex $load 1]
    incr y [lindex $load 2]
  }
  list [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]
}

# Plan and span of a group of loads {name x y ...}
proc plan_group {kind type macro side loads} {
  if {$type eq "sram"} {
    set x0 [lindex $loads 0 1]
    set x1 [lindex $loads end 1]
    set plan [macro_tie_plan $kind $macro $side [expr {($x0 + $x1) / 2}]]
  } else {
    set plan [logic_tie_plan $kind {*}[centroid $loads]]
  }
  set points [list [lrange $plan 3 4]]
  foreach load $loads {
    lappend points [lrange $load 1 2]
  }
  list $plan [group_span $points]
}

# Room taken in the rows that a box covers
proc take_room {x0 y0 x1 y1} {
  global occupied core_y0 row_height
  set first [expr {int(floor(($y0 - $core_y0) / double($row_height)))}]
  set last  [expr {int(ceil(($y1 - $core_y0) / double($row_height))) - 1}]
  for {set row $first} {$row <= $last} {incr row} {
    lappend occupied([expr {$core_y0 + $row * $row_height}]) [list $x0 $x1]
  }
}

# Site of row y nearest to x, within reach of it, where a cell of the
# width fits between the cells placed so far
proc free_site {y x width reach} {
  global row_spans occupied site_width
  if {![info exists row_spans($y)]} {
    return {}
  }
  set window_x0 [expr {$x - $reach}]
  set window_x1 [expr {$x + $reach + $width}]
  set taken {}
  if {[info exists occupied($y)]} {
    foreach interval $occupied($y) {
      if {[lindex $interval 1] > $window_x0 && [lindex $interval 0] < $window_x1} {
        lappend taken $interval
      }
    }
  }
  set best {}
  foreach span $row_spans($y) {
    lassign $span row_x0 row_x1
    set start [expr {max($row_x0, $window_x0)}]
    set end   [expr {min($row_x1, $window_x1)}]
    foreach interval [concat [lsort -integer -index 0 $taken] [list [list $end $end]]] {
      lassign $interval busy_x0 busy_x1
      set low  [expr {$row_x0 + int(ceil(($start - $row_x0) / double($site_width))) * $site_width}]
      set last [expr {min($busy_x0, $end) - $width}]
      set high [expr {$row_x0 + int(floor(($last - $row_x0) / double($site_width))) * $site_width}]
      if {$low <= $high} {
        set site [expr {$row_x0 + round(($x - $row_x0) / double($site_width)) * $site_width}]
        set site [expr {min(max($site, $low), $high)}]
        if {$best eq "" || abs($site - $x) < abs($best - $x)} {
          set best $site
        }
      }
      set start [expr {max($start, $busy_x1)}]
      if {$start >= $end} break
    }
  }
  return $best
}

# Free sites for a plan, in its row or up to four rows off (at a macro,
# only away from it): smallest span within the limit, then least move
proc free_plan {kind type side members plan} {
  global tie_master span_limit row_height
  lassign $plan plan_x plan_y
  set width [$tie_master($kind) getWidth]
  set rows [list $plan_y]
  for {set step 1} {$step <= 4} {incr step} {
    set offset [expr {$step * $row_height}]
    if {$type eq "sram"} {
      lappend rows [expr {$side eq "N" ? $plan_y + $offset : $plan_y - $offset}]
    } else {
      lappend rows [expr {$plan_y + $offset}] [expr {$plan_y - $offset}]
    }
  }
  set points {}
  foreach load $members {
    lappend points [lrange $load 1 2]
  }
  set best {}
  foreach y $rows {
    set x [free_site $y $plan_x $width $span_limit($type)]
    if {$x eq ""} continue
    set candidate [tie_plan $kind $x $y]
    set span [group_span [concat [list [lrange $candidate 3 4]] $points]]
    set move [expr {abs($x - $plan_x) + abs($y - $plan_y)}]
    if {$span <= $span_limit($type) && ($best eq "" || $span < [lindex $best 1]
        || ($span == [lindex $best 1] && $move < [lindex $best 2]))} {
      set best [list $candidate $span $move]
    }
  }
  return $best
}

# ----------------------------------------------------------------
# Tie cells, their nets and loads
# ----------------------------------------------------------------

# A load is {kind type name x y iterm macro side}; SRAM loads name their
# macro and the edge of their pin.
set ties {}
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {[info exists kind_of($cell)]} {
    lappend ties [list [$inst getName] $inst $kind_of($cell)]
  }
}
set ties [lsort -index 0 $ties]

foreach kind {tiehi tielo} {
  foreach type {sram logic port none mixed} {
    set before($kind,$type) 0
    set loads_before($kind,$type) 0
  }
  set pool($kind) {}
}
set loads {}
set port_ties {}
set load_count 0

foreach entry $ties {
  lassign $entry name inst kind
  set net [[$inst findITerm $tie_port($kind)] getNet]
  set tie_loads {}
  set ports {}
  if {$net ne "NULL"} {
    if {[$net getSigType] ne "SIGNAL"} {
      error "tie_share.tcl: $name drives [$net getSigType] net [$net getName]"
    }
    foreach iterm [$net getITerms] {
      set load_inst [$iterm getInst]
      set pin       [[$iterm getMTerm] getName]
      if {$load_inst eq $inst} {
        continue
      }
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
        error "tie_share.tcl: tie net [$net getName] is driven by [$load_inst getName]/$pin besides $name"
      }
      if {![$load_inst isPlaced]} {
        error "tie_share.tcl: [$load_inst getName]/$pin cannot be grouped, its cell is not placed"
      }
      lassign [box_centre [$iterm getBBox]] x y
      set load_master [$load_inst getMaster]
      if {[$load_master isBlock]} {
        set box [$load_inst getBBox]
        set to_north [expr {[$box yMax] - $y}]
        set to_south [expr {$y - [$box yMin]}]
        if {min($to_north, $to_south) > $dbu} {
          error "tie_share.tcl: [$load_inst getName]/$pin cannot be grouped, it is on no north or south edge"
        }
        set side [expr {$to_north < $to_south ? "N" : "S"}]
        lappend tie_loads [list sram [$load_inst getName]/$pin $x $y $iterm $load_inst $side]
      } else {
        lappend tie_loads [list logic [$load_inst getName]/$pin $x $y $iterm {} {}]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] ne "OUTPUT"} {
        error "tie_share.tcl: tie net [$net getName] is driven by port [$bterm getName] besides $name"
      }
      lappend ports [$bterm getName]
    }
  }

  set types [lsort -unique [lmap load $tie_loads {lindex $load 0}]]
  if {[llength $ports]} {
    set type port
  } elseif {[llength $types] == 0} {
    set type none
  } elseif {[llength $types] == 1} {
    set type [lindex $types 0]
  } else {
    set type mixed
  }
  incr before($kind,$type)
  foreach load $tie_loads {
    incr loads_before($kind,[lindex $load 0])
  }
  incr loads_before($kind,port) [llength $ports]
  incr load_count [expr {[llength $tie_loads] + [llength $ports]}]

  # A tie on a port keeps its cell and net, and gives up its other loads
  if {[llength $ports]} {
    lappend port_ties $inst
    puts "tie_share: $name drives port [join $ports {, }] and is kept"
  } else {
    lappend pool($kind) $inst
  }
  foreach load $tie_loads {
    lappend loads [linsert $load 0 $kind]
  }
}
if {[llength $ties] == 0} {
  error "tie_share.tcl: no tie cells in the design"
}

# ----------------------------------------------------------------
# Groups of SRAM pins along each macro edge
# ----------------------------------------------------------------

# Pins are taken in their order along the edge, and a group closes when
# the next pin would break the load count or the span.
set groups {}
array set sram_loads {}
array set logic_loads {}
foreach load $loads {
  lassign $load kind type name x y iterm macro side
  if {$type eq "sram"} {
    lappend sram_loads([list [$macro getName] $kind $side]) [lrange $load 2 end]
  } else {
    lappend logic_loads($kind) [lrange $load 2 end]
  }
}

proc close_group {kind type macro side members} {
  global groups span_limit dbu
  lassign [plan_group $kind $type $macro $side $members] plan span
  if {$span > $span_limit($type)} {
    set distance [expr {$span / double($dbu)}]
    error "tie_share.tcl: [lindex $members 0 0] cannot be grouped, it lies $distance um from its tie cell"
  }
  lappend groups [list $kind $type $members $plan $span]
}

foreach key [lsort [array names sram_loads]] {
  lassign $key macro_name kind side
  set macro [$block findInst $macro_name]
  set members {}
  foreach load [lsort -integer -index 1 [lsort -index 0 $sram_loads($key)]] {
    set trial [concat $members [list $load]]
    if {[llength $members] > 0 && ([llength $trial] > $max_loads
        || [lindex [plan_group $kind sram $macro $side $trial] 1] > $span_limit(sram))} {
      close_group $kind sram $macro $side $members
      set trial [list $load]
    }
    set members $trial
  }
  close_group $kind sram $macro $side $members
}

# ----------------------------------------------------------------
# Groups of logic pins by location
# ----------------------------------------------------------------

# From the lowest unassigned pin in x, then y, the group takes in turn
# the pin that keeps its span smallest, until it is full or no pin keeps
# the span within the limit. Pins are binned by the span limit, so only
# the 3 x 3 bins round the first pin can join it.
foreach kind [lsort [array names logic_loads]] {
  set pins [lsort -integer -index 1 [lsort -integer -index 2 [lsort -index 0 $logic_loads($kind)]]]
  array unset bin
  array unset taken
  set bin_size $span_limit(logic)
  for {set i 0} {$i < [llength $pins]} {incr i} {
    lassign [lindex $pins $i] name x y
    lappend bin([expr {$x / $bin_size}],[expr {$y / $bin_size}]) $i
  }

  for {set i 0} {$i < [llength $pins]} {incr i} {
    if {[info exists taken($i)]} continue
    set taken($i) 1
    set seed [lindex $pins $i]
    lassign $seed name seed_x seed_y
    set members [list $seed]
    set candidates {}
    for {set bx -1} {$bx <= 1} {incr bx} {
      for {set by -1} {$by <= 1} {incr by} {
        set key [expr {$seed_x / $bin_size + $bx}],[expr {$seed_y / $bin_size + $by}]
        if {[info exists bin($key)]} {
          foreach j $bin($key) {
            if {![info exists taken($j)]} {
              lappend candidates $j
            }
          }
        }
      }
    }
    set candidates [lsort -integer $candidates]

    while {[llength $members] < $max_loads && [llength $candidates]} {
      set best {}
      foreach j $candidates {
        set trial [concat $members [list [lindex $pins $j]]]
        set span [lindex [plan_group $kind logic {} {} $trial] 1]
        if {$span <= $span_limit(logic) && ($best eq "" || $span < [lindex $best 1])} {
          set best [list $j $span]
        }
      }
      if {$best eq ""} break
      set j [lindex $best 0]
      set taken($j) 1
      lappend members [lindex $pins $j]
      set candidates [lsearch -all -inline -not -exact $candidates $j]
    }
    close_group $kind logic {} {} $members
  }
}

# ----------------------------------------------------------------
# One tie cell per group
# ----------------------------------------------------------------

# Every load is first taken off its net, so that no net keeps a load of
# another group. The groups then take the tie cells of their kind in
# order of name.
set regrouped 0
foreach group $groups {
  foreach load [lindex $group 2] {
    [lindex $load 3] disconnect
    incr regrouped
  }
}
if {$regrouped != [llength $loads]} {
  error "tie_share.tcl: [llength $loads] loads found, $regrouped in groups"
}

# Room of every placed cell but the regrouped tie cells, and of the
# placement blockages. Before detailed placement the cells still overlap
# and stand off the rows, so the legalizer can still move a tie cell.
foreach inst [$block getInsts] {
  if {[lsearch -exact $port_ties $inst] < 0 && [info exists kind_of([[$inst getMaster] getName])]} continue
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  take_room [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  take_room [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# A group that finds no free site within its span is split in two, and a
# single load without one keeps the plan for the legalizer to settle.
set added 0
set kept {}
set split 0
set on_free 0
set moved_total 0
set moved_most 0
set next(tiehi) 0
set next(tielo) 0
set queue $groups
while {[llength $queue]} {
  lassign [lindex $queue 0] kind type members plan span
  set queue [lrange $queue 1 end]
  set free [free_plan $kind $type [lindex $members 0 5] $members $plan]
  if {$free eq "" && [llength $members] > 1} {
    set half [expr {[llength $members] / 2}]
    set parts {}
    foreach part [list [lrange $members 0 $half-1] [lrange $members $half end]] {
      lappend parts [list $kind $type $part {*}[plan_group $kind $type [lindex $part 0 4] [lindex $part 0 5] $part]]
    }
    set queue [concat $parts $queue]
    incr split
    continue
  }
  if {$free ne ""} {
    lassign $free plan span move
    incr on_free
    incr moved_total $move
    set moved_most [expr {max($moved_most, $move)}]
  }

  if {$next($kind) < [llength $pool($kind)]} {
    set inst [lindex $pool($kind) $next($kind)]
    incr next($kind)
  } else {
    set inst [odb::dbInst_create $block $tie_master($kind) tie_share_${kind}_$added]
    incr added
  }
  set output [$inst findITerm $tie_port($kind)]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$inst getName]_net]
    $output connect $net
  }
  foreach load $members {
    [lindex $load 3] connect $net
  }

  lassign $plan x y orient
  take_room $x $y [expr {$x + [$tie_master($kind) getWidth]}] [expr {$y + $row_height}]
  $inst setOrient $orient
  $inst setLocation 0 0
  set box [$inst getBBox]
  $inst setLocation [expr {$x - [$box xMin]}] [expr {$y - [$box yMin]}]
  $inst setPlacementStatus PLACED
  lappend kept [list $inst $kind $type $net]
}

# Surplus tie cells and their nets
set deleted 0
foreach inst [concat [lrange $pool(tiehi) $next(tiehi) end] [lrange $pool(tielo) $next(tielo) end]] {
  set name [$inst getName]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    $iterm disconnect
    if {[llength [$net getITerms]] || [llength [$net getBTerms]]} {
      error "tie_share.tcl: net [$net getName] of surplus tie $name still has pins"
    }
    odb::dbNet_destroy $net
  }
  odb::dbInst_destroy $inst
  incr deleted
}

# ----------------------------------------------------------------
# Checks and counts
# ----------------------------------------------------------------

foreach kind {tiehi tielo} {
  foreach type {sram logic port} {
    set after($kind,$type) 0
    set loads_after($kind,$type) 0
  }
}
set load_count_after 0
set largest_span  0
set largest_loads 0
set over_span     0
foreach entry $kept {
  lassign $entry inst kind type net
  set output [$inst findITerm $tie_port($kind)]
  set points [list [box_centre [$output getBBox]]]
  foreach iterm [$net getITerms] {
    if {$iterm eq $output} continue
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
      error "tie_share.tcl: net [$net getName] has driver [[$iterm getInst] getName] besides [$inst getName]"
    }
    lappend points [box_centre [$iterm getBBox]]
  }
  set count [expr {[llength $points] - 1}]
  if {$count > $max_loads} {
    error "tie_share.tcl: [$inst getName] drives $count loads"
  }
  set span [group_span $points]
  if {$span > $span_limit($type)} {
    incr over_span
  }
  set largest_span  [expr {max($largest_span, $span)}]
  set largest_loads [expr {max($largest_loads, $count)}]
  incr after($kind,$type)
  incr loads_after($kind,$type) $count
  incr load_count_after $count
}
foreach inst $port_ties {
  set kind $kind_of([[$inst getMaster] getName])
  set net  [[$inst findITerm $tie_port($kind)] getNet]
  incr after($kind,port)
  incr loads_after($kind,port) [llength [$net getBTerms]]
  incr load_count_after [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
}
if {$load_count_after != $load_count} {
  error "tie_share.tcl: $load_count tied loads before, $load_count_after after"
}

# No signal pin may be left on a supply net
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      error "tie_share.tcl: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is tied to rail [$net getName]"
    }
  }
}

puts "tie_share: max $max_loads loads, span $::env(TIE_SPAN_MACRO) um at macros and $::env(TIE_SPAN_LOGIC) um in logic"
puts [format "tie_share: %-8s %-6s %6s %6s %6s %6s %6s %8s %8s %8s" \
  stage kind cells SRAM logic port other "SRAM in" "logic in" "port in"]
foreach kind {tiehi tielo} {
  set cells 0
  foreach type {sram logic port none mixed} {
    incr cells $before($kind,$type)
  }
  puts [format "tie_share: %-8s %-6s %6d %6d %6d %6d %6d %8d %8d %8d" before $kind $cells \
    $before($kind,sram) $before($kind,logic) $before($kind,port) \
    [expr {$before($kind,none) + $before($kind,mixed)}] \
    $loads_before($kind,sram) $loads_before($kind,logic) $loads_before($kind,port)]
}
foreach kind {tiehi tielo} {
  puts [format "tie_share: %-8s %-6s %6d %6d %6d %6d %6d %8d %8d %8d" after $kind \
    [expr {$after($kind,sram) + $after($kind,logic) + $after($kind,port)}] \
    $after($kind,sram) $after($kind,logic) $after($kind,port) 0 \
    $loads_after($kind,sram) $loads_after($kind,logic) $loads_after($kind,port)]
}
set moved_average [expr {$on_free ? $moved_total / double($on_free * $dbu) : 0}]
puts [format "tie_share: %d of %d tie cells on free sites, moved %.2f um on average and %.2f um at most from plan" \
  $on_free [llength $kept] $moved_average [expr {$moved_most / double($dbu)}]]
puts "tie_share: $split groups split for want of a free site,\
  [expr {[llength $kept] - $on_free}] tie cells left to the legalizer"
puts "tie_share: $deleted tie cells deleted with their nets, $added added, [llength $port_ties] kept on ports"
puts [format "tie_share: largest span %.2f um, largest load count %d, %d tie nets over their span limit" \
  [expr {$largest_span / double($dbu)}] $largest_loads $over_span]
