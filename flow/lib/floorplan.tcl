# ============================================================================
# floorplan.tcl : macro, blockage and pin procs
# ============================================================================

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

# Macros of one master named PATTERN[i], in index order
proc find_macros {master_name pattern count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    if {[regexp "${pattern}\\\\?\\\[(\\d+)\\\\?\\\]" [$inst getName] -> index]} {
      lappend found [list $index $inst]
    }
  }
  if {[llength $found] != $count} {
    fail "expected $count $master_name macros named $pattern\[i\], found [llength $found]"
  }
  return [lmap item [lsort -integer -index 0 $found] {lindex $item 1}]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

# Stack macros upward from (x, y) in core coordinates; each bottom edge is
# raised onto the M4 track grid so the pins on the left edge sit on track.
# Stacked macros stand stack_gap apart: a device-ID bank's rd_out[0] pin
# lies 48 nm above its bottom edge, and flush on the bank below it no wire
# could reach the pin at the 72 nm that M4 keeps from the obstruction
# (six spacing markers in run r04)
proc place_stack {insts x y orient} {
  global core_x core_y track_grid stack_gap
  foreach inst $insts {
    lassign [macro_size $inst] width height
    set bottom [snap_up [expr {$core_y + $y}] $track_grid]
    place_macro -macro_name [$inst getName] -location [list [expr {$core_x + $x}] $bottom] \
      -orientation $orient
    $inst setPlacementStatus FIRM
    set y [expr {$bottom + $height + $stack_gap - $core_y}]
  }
}

# Two stacks whose pins face one channel: the west one mirrored
proc place_facing_pair {west east x y} {
  global channel
  lassign [macro_size [lindex $west 0]] width
  place_stack $west $x $y MY
  place_stack $east [expr {$x + $width + $channel}] $y R0
}

proc macro_boxes {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

proc add_blockage {box soft} {
  lassign $box x0 y0 x1 y1
  set blockage [odb::dbBlockage_create [ord::get_db_block] $x0 $y0 $x1 $y1]
  if {$soft} {
    $blockage setSoft
  }
}

# Any gap under one channel between two macros, or between a macro and the
# core edge, gets a hard blockage: its rows would be too short for taps
proc block_narrow_gaps {limit} {
  set core [[ord::get_db_block] getCoreArea]
  set edges [list [list [$core xMin] [$core yMin] [$core xMin] [$core yMax]] \
                  [list [$core xMax] [$core yMin] [$core xMax] [$core yMax]] \
                  [list [$core xMin] [$core yMin] [$core xMax] [$core yMin]] \
                  [list [$core xMin] [$core yMax] [$core xMax] [$core yMax]]]
  set limit [expr {int($limit * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  set boxes [macro_boxes]
  set count 0
  foreach a $boxes {
    foreach b [concat $boxes $edges] {
      lassign $a ax0 ay0 ax1 ay1
      lassign $b bx0 by0 bx1 by1
      set y0 [expr {max($ay0, $by0)}]
      set y1 [expr {min($ay1, $by1)}]
      set x0 [expr {max($ax0, $bx0)}]
      set x1 [expr {min($ax1, $bx1)}]
      if {$bx0 >= $ax1 && $bx0 - $ax1 > 0 && $bx0 - $ax1 < $limit && $y1 > $y0} {
        add_blockage [list $ax1 $y0 $bx0 $y1] 0
        incr count
      } elseif {$bx0 == $bx1 && $ax0 >= $bx1 && $ax0 - $bx1 > 0 && $ax0 - $bx1 < $limit && $y1 > $y0} {
        add_blockage [list $bx1 $y0 $ax0 $y1] 0
        incr count
      } elseif {$by0 >= $ay1 && $by0 - $ay1 > 0 && $by0 - $ay1 < $limit && $x1 > $x0} {
        add_blockage [list $x0 $ay1 $x1 $by0] 0
        incr count
      } elseif {$by0 == $by1 && $ay0 >= $by1 && $ay0 - $by1 > 0 && $ay0 - $by1 < $limit && $x1 > $x0} {
        add_blockage [list $x0 $by1 $x1 $ay0] 0
        incr count
      }
    }
  }
  puts "floorplan: $count narrow gaps blocked"
}

# Soft blockage across each open end of a channel between two stacks
proc block_channel_mouths {west east depth} {
  set core [[ord::get_db_block] getCoreArea]
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set depth [expr {int($depth * $units)}]
  set x0 [[[lindex $west 0] getBBox] xMax]
  set x1 [[[lindex $east 0] getBBox] xMin]
  set bottom [tcl::mathfunc::min {*}[lmap inst [concat $west $east] {[$inst getBBox] yMin}]]
  set top    [tcl::mathfunc::max {*}[lmap inst [concat $west $east] {[$inst getBBox] yMax}]]
  if {$bottom > [$core yMin]} {
    add_blockage [list $x0 $bottom $x1 [expr {$bottom + $depth}]] 1
  }
  if {$top < [$core yMax]} {
    add_blockage [list $x0 [expr {$top - $depth}] $x1 $top] 1
  }
}

# Ports whose names match any of the patterns, in bus order
proc ports_matching {patterns {exclude {}}} {
  set found {}
  foreach port [[ord::get_db_block] getBTerms] {
    set name [$port getName]
    if {$name in $exclude || [$port getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        regexp {^(.*?)(?:\[(\d+)\])?$} $name -> base bit
        lappend found [list $name $base [expr {$bit eq "" ? -1 : $bit}]]
        break
      }
    }
  }
  set found [lsort -index 1 [lsort -integer -index 2 $found]]
  return [lmap item $found {lindex $item 0}]
}

# True where a macro touches the given die edge at this coordinate; the
# macro outlines are collected once per edge by place_edge_pins
proc over_macro {side position} {
  set core [[ord::get_db_block] getCoreArea]
  foreach box $::macro_box_cache {
    lassign $box x0 y0 x1 y1
    switch $side {
      west  { if {$x0 == [$core xMin] && $position >= $y0 && $position <= $y1} { return 1 } }
      east  { if {$x1 == [$core xMax] && $position >= $y0 && $position <= $y1} { return 1 } }
      north { if {$y1 == [$core yMax] && $position >= $x0 && $position <= $x1} { return 1 } }
    }
  }
  return 0
}

# Place pins one by one between two points of an edge, on track; the upper
# of the two layers is used where the pin would cross a macro
proc place_edge_pins {side names from to layers} {
  set ::macro_box_cache [macro_boxes]
  set count [llength $names]
  if {$count == 0} {
    return
  }
  lassign $layers lower upper
  set step [expr {double($to - $from) / $count}]
  set index 0
  foreach name $names {
    set position [expr {$from + ($index + 0.5) * $step}]
    set layer [expr {[over_macro $side $position] ? $upper : $lower}]
    place_port $side $name $layer $position
    incr index
  }
}

# A pin ten widths long on the die edge, centred on the nearest track
proc place_port {side name layer position} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set half [expr {[$tech_layer getWidth] / 2}]
  set length [expr {10 * [$tech_layer getWidth]}]
  lassign [track_grid $layer [expr {$side eq "north" ? "x" : "y"}]] origin pitch
  set centre [expr {$origin + round(double($position - $origin) / $pitch) * $pitch}]
  switch $side {
    west  { set box [list [$die xMin] [expr {$centre - $half}] [expr {[$die xMin] + $length}] [expr {$centre + $half}]] }
    east  { set box [list [expr {[$die xMax] - $length}] [expr {$centre - $half}] [$die xMax] [expr {$centre + $half}]] }
    north { set box [list [expr {$centre - $half}] [expr {[$die yMax] - $length}] [expr {$centre + $half}] [$die yMax]] }
  }
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    fail "no port $name"
  }
  set pin [odb::dbBPin_create $port]
  odb::dbBox_create $pin $tech_layer {*}$box
  $pin setPlacementStatus PLACED
}

# First track and pitch of a layer along one axis, in database units
proc track_grid {layer axis} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set lines [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  return [list [lindex $lines 0] [expr {[lindex $lines 1] - [lindex $lines 0]}]]
}
