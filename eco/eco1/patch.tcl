# ============================================================================
# patch.tcl : ECO 1 gates put into the frozen final database
# ============================================================================

source flow/dambulla_lmse/setup.tcl
source flow/lib/flow.tcl
source flow/lib/timing.tcl
source flow/lib/eco.tcl
set_thread_count $num_threads

set eco_dir    eco/eco1
set start      $::env(ECO1_START)
set placed     [expr {![info exists ::env(ECO1_NETLIST_ONLY)]}]
set bind_file  [expr {[info exists ::env(ECO1_BIND)] ? $::env(ECO1_BIND) : "$eco_dir/eco1_bind.txt"}]
set patch_file $eco_dir/eco1_patch.v
file mkdir $build_dir/reports

if {$placed} {
  read_corner_libraries
  if {![file readable $start]} {
    fail "cannot read $start"
  }
  read_db $start
  set ::clock_tree_built 1
  read_sdc $sdc_func
  source $platform/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set_wire_rc -clock -layer M5

  # The start's extracted parasitics, and placement estimates for each net
  # that the change makes or reconnects, so that the placed gates are timed
  # with their wires
  # (the final stage adds only fill to the database that eco.spef extracts)
  set start_spef [file join [file dirname $start] eco.spef]
  if {![file readable $start_spef]} {
    fail "cannot read $start_spef"
  }
  read_spef -corner ss $start_spef
  read_spef -corner ff $start_spef
  est::set_parasitics_src placement
} else {
  # Netlist alone, for the equivalence proof before layout
  read_libraries
  read_physical
  read_verilog $start
  link_design $design
}
set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# State of the start
# ----------------------------------------------------------------------------

proc cell_states {block} {
  set states {}
  foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    dict set states [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
  }
  return $states
}

proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

if {$placed} {
  write_def $build_dir/eco_before.def
}
set cells_before [cell_states $block]
set nets_before  [net_pins $block]

# A name from synthesis is stored with its brackets escaped
proc find_inst {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

proc find_iterm {block pin} {
  set at [string last / $pin]
  set inst [find_inst $block [string range $pin 0 [expr {$at - 1}]]]
  if {$inst eq "NULL"} {
    fail "no instance for $pin"
  }
  set iterm [$inst findITerm [string range $pin [expr {$at + 1}] end]]
  if {$iterm eq "NULL"} {
    fail "no pin $pin"
  }
  return $iterm
}

# ----------------------------------------------------------------------------
# Frozen nets that the gates read
# ----------------------------------------------------------------------------

if {![file readable $bind_file]} {
  fail "cannot read $bind_file"
}
set channel [open $bind_file]
set bind_lines [split [read $channel] \n]
close $channel

set port_nets [dict create]
set loads {}
foreach line $bind_lines {
  set line [string trim $line]
  if {$line eq "" || [string match #* $line]} {
    continue
  }
  set fields [regexp -all -inline {\S+} $line]
  switch -- [lindex $fields 0] {
    read {
      lassign $fields kind port driver pin pattern
      set inst [find_inst $block $driver]
      if {$inst eq "NULL"} {
        fail "binding $port: no instance $driver"
      }
      set master [[$inst getMaster] getName]
      if {![string match $pattern $master]} {
        fail "binding $port: $driver is $master, not $pattern"
      }
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || ![$iterm isOutputSignal]} {
        fail "binding $port: $driver/$pin drives no net"
      }
      dict set port_nets $port [$iterm getNet]
    }
    load {
      lassign $fields kind from to pin
      lappend loads [list $from $to $pin]
    }
    default {
      fail "unreadable line in $bind_file: $line"
    }
  }
}

# ----------------------------------------------------------------------------
# Gates
# ----------------------------------------------------------------------------

if {![file readable $patch_file]} {
  fail "cannot read $patch_file"
}
set channel [open $patch_file]
set text [read $channel]
close $channel

set outputs [regexp -all -inline {output\s+logic\s+(?:\[\d+:\d+\]\s+)?(\w+)} $text]
set cells   [regexp -all -inline {\n\s+(\w+_ASAP7_75t_\w+)\s+(\w+)\s+\(([^;]*)\);} $text]
if {[llength $cells] == 0} {
  fail "no gates in $patch_file"
}

# A signal of the patch is a bound port, or a new net named eco1_<signal>
proc patch_net {block signal} {
  global port_nets
  if {[dict exists $port_nets $signal]} {
    return [dict get $port_nets $signal]
  }
  set name "eco1_[string map {[ _ ] {}} $signal]"
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

set added {}
foreach {all master_name name pins} $cells {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    fail "no master $master_name for $name"
  }
  if {[$block findInst $name] ne "NULL"} {
    fail "$name is already in the database"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin_all pin signal} [regexp -all -inline {\.(\w+)\(([^)]*)\)} $pins] {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      fail "$name has no pin $pin"
    }
    $iterm connect [patch_net $block [string trim $signal]]
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[[$inst findITerm [$mterm getName]] getNet] eq "NULL"} {
      fail "$name/[$mterm getName] is not connected"
    }
  }
  lappend added $inst
}

# Pins moved to the patch's outputs
foreach load $loads {
  lassign $load from to pin
  set iterm [find_iterm $block $pin]
  if {[$iterm getNet] ne [dict get $port_nets $from]} {
    fail "$pin is not on the net of $from"
  }
  $iterm disconnect
  $iterm connect [patch_net $block $to]
}

# Every new net has one driver and at least one load
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![string match eco1_* [$net getName]]} {
      continue
    }
    set drivers 0
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        incr drivers
      }
    }
    if {$drivers != 1 || [llength [$net getITerms]] < 2} {
      fail "net [$net getName] has $drivers drivers and [llength [$net getITerms]] pins"
    }
  }
}
puts "eco1: [llength $added] gates added, [llength $loads] pins moved, [dict size $port_nets] frozen nets read"

# Gates that eco1_place.txt sets beside named frozen cells, read before
# the netlist is written so that a wrong name stops either mode
set new_names [dict create]
foreach inst $added {
  dict set new_names [$inst getName] 1
}
set place_file [expr {[info exists ::env(ECO1_PLACE)] ? $::env(ECO1_PLACE) : "$eco_dir/eco1_place.txt"}]
if {![file readable $place_file]} {
  fail "cannot read $place_file"
}
set channel [open $place_file]
set place_lines [split [read $channel] \n]
close $channel
set anchored [dict create]
foreach line $place_lines {
  set line [string trim $line]
  if {$line eq "" || [string match #* $line]} {
    continue
  }
  set fields [regexp -all -inline {\S+} $line]
  if {[lindex $fields 0] ne "near" || [llength $fields] < 3} {
    fail "unreadable line in $place_file: $line"
  }
  set gate [lindex $fields 1]
  if {![dict exists $new_names $gate]} {
    fail "$place_file names $gate, which is no gate of the patch"
  }
  set insts {}
  foreach name [lrange $fields 2 end] {
    set inst [find_inst $block $name]
    if {$inst eq "NULL" || [dict exists $new_names $name]} {
      fail "$place_file places $gate beside $name, which is no frozen cell"
    }
    lappend insts $inst
  }
  dict set anchored $gate $insts
}
puts "eco1: [dict size $anchored] gates placed beside named frozen cells"

if {!$placed} {
  write_verilog $build_dir/patched_netlist.v
  write_db $build_dir/patched_netlist.odb
  exit
}

# ----------------------------------------------------------------------------
# Placement beside the loads
# ----------------------------------------------------------------------------

# Each new gate starts at the centre of the frozen pins that it reaches,
# through other new gates where it has none of its own
set units [$block getDbUnitsPerMicron]
proc pin_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set centres [dict create]
dict for {gate insts} $anchored {
  set sum_x 0
  set sum_y 0
  foreach inst $insts {
    set box [$inst getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  dict set centres $gate [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

for {set round 0} {$round < 8} {incr round} {
  foreach inst $added {
    if {[dict exists $anchored [$inst getName]]} {
      continue
    }
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        set other_name [$other_inst getName]
        if {$other_inst eq $inst} {
          continue
        }
        if {[dict exists $new_names $other_name]} {
          if {![dict exists $centres $other_name]} {
            continue
          }
          lassign [dict get $centres $other_name] x y
        } else {
          lassign [pin_centre $other] x y
        }
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    if {$count > 0} {
      dict set centres [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}

# Fill is taken out, and put back after placement wherever no new gate
# stands, under its own name
set fill {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {CORE_SPACER CORE_ANTENNACELL} ||
      [string match {DECAP*} [[$inst getMaster] getName]] ||
      [string match {FILLER*} [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend fill [list [$inst getName] [$inst getMaster] $x $y [$inst getOrient] [$inst getPlacementStatus]]
    odb::dbInst_destroy $inst
  }
}

foreach inst $added {
  if {![dict exists $centres [$inst getName]]} {
    fail "[$inst getName] reaches no frozen pin"
  }
  lassign [dict get $centres [$inst getName]] x y
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# Two sites of room on each side of a new gate: abutted, the gates of one
# decode left pins that the router could not reach within the end-of-line
# rules, with held wires all round
set_placement_padding -instances [get_cells eco1_cell_*] -left 2 -right 2

set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $new_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# The fill put back where no new gate stands. A gate takes the threshold
# flavour of the fill under it, and the rest of that fill's place gets new
# fill of the same flavour, so that no narrow implant strip appears.
proc flavour {master_name} {
  return [lindex [regexp -inline {_ASAP7_75t_(\w+)$} $master_name] 1]
}

set fill_widths {}
foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
  set master [$db findMaster ${cell}_ASAP7_75t_R]
  lappend fill_widths [list $cell [$master getWidth]]
}

set kept 0
set dropped {}
set holes {}
foreach entry $fill {
  lassign $entry name master x y orient status
  set x2 [expr {$x + [$master getWidth]}]
  set y2 [expr {$y + [$master getHeight]}]
  set covers {}
  foreach inst $added {
    set box [$inst getBBox]
    if {[$box xMin] < $x2 && [$box xMax] > $x && [$box yMin] < $y2 && [$box yMax] > $y} {
      lappend covers [list [$box xMin] [$box xMax] $inst]
    }
  }
  if {[llength $covers] == 0} {
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
    incr kept
    continue
  }
  lappend dropped $name
  set vt [flavour [$master getName]]
  set start $x
  foreach cover [lsort -integer -index 0 $covers] {
    lassign $cover left right inst
    set gate [$inst getMaster]
    set twin [$db findMaster [regsub {_ASAP7_75t_\w+$} [$gate getName] _ASAP7_75t_$vt]]
    if {$twin eq "NULL"} {
      fail "no $vt flavour of [$gate getName]"
    }
    $inst swapMaster $twin
    if {$left > $start} {
      lappend holes [list $start $left $y $orient $vt]
    }
    set start [expr {max($start, $right)}]
  }
  if {$start < $x2} {
    lappend holes [list $start $x2 $y $orient $vt]
  }
}

set new_fill 0
foreach hole $holes {
  lassign $hole left right y orient vt
  while {$left < $right} {
    set placed_one 0
    foreach pair $fill_widths {
      lassign $pair cell width
      if {$left + $width <= $right} {
        set inst [odb::dbInst_create $block [$db findMaster ${cell}_ASAP7_75t_$vt] eco1_fill_$new_fill]
        $inst setOrient $orient
        $inst setLocation $left $y
        $inst setPlacementStatus PLACED
        incr new_fill
        set left [expr {$left + $width}]
        set placed_one 1
        break
      }
    }
    if {!$placed_one} {
      fail "a gap of [expr {$right - $left}] database units at y $y takes no fill cell"
    }
  }
}
global_connect
check_placement -verbose

set file [open $build_dir/reports/eco1_fill_removed.txt w]
puts $file [join $dropped \n]
close $file
puts "eco1: [llength $fill] fill cells taken out, $kept put back, [llength $dropped] under new gates\
  replaced by $new_fill new ones"

# ----------------------------------------------------------------------------
# Frozen cells
# ----------------------------------------------------------------------------

# No cell of the start may move, change or go, fill under the new gates aside
set cells_after [cell_states $block]
set dropped_names [dict create]
foreach name $dropped {
  dict set dropped_names $name 1
}
set changed {}
dict for {name state} $cells_before {
  if {[dict exists $dropped_names $name]} {
    continue
  }
  if {![dict exists $cells_after $name] || [dict get $cells_after $name] ne $state} {
    lappend changed $name
  }
}
if {[llength $changed] > 0} {
  fail "[llength $changed] frozen cells moved, changed or removed, [lrange $changed 0 4]"
}

# ----------------------------------------------------------------------------
# Nets routed again
# ----------------------------------------------------------------------------

# A net is routed again when its pins changed or it reaches a new gate; fill
# has no signal pins, so every other net keeps its wires
set nets_after [net_pins $block]
set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [dict get $nets_after $name]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend touched $name
  }
}

set held [def_net_routing $build_dir/eco_before.def]
foreach name $touched {
  dict unset held $name
}
dict for {name routing} $held {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  encode_def_routing $block $net $routing
}
puts "eco1: [llength $touched] nets to route, [dict size $held] held nets get their wires back"

set file [open $build_dir/eco_nets.txt w]
puts $file [join $touched \n]
close $file

report_corner_timing eco1_placed

# The paths through the change, which all end through the new BUSY bit
set through [get_pins eco1_cell_status_busy/Y]
report_checks -path_delay max -corner ss -through $through -group_path_count 5 -fields {slew cap fanout} \
  -digits 1 > $build_dir/reports/eco1_placed.change.txt
report_checks -path_delay min -corner ff -through $through -group_path_count 5 -fields {slew cap fanout} \
  -digits 1 >> $build_dir/reports/eco1_placed.change.txt
set slacks {}
foreach {kind corner} {max ss min ff} {
  set ends [find_timing_paths -through $through -path_delay $kind -corner $corner]
  if {[llength $ends] == 0} {
    fail "no $kind path through the new BUSY bit at [string toupper $corner]"
  }
  lappend slacks [format "%s %.1f ps at %s" [expr {$kind eq "max" ? "setup" : "hold"}] \
    [get_property [lindex $ends 0] slack] [string toupper $corner]]
}
puts "eco1_placed: through the new BUSY bit, [join $slacks {, }]"
save_stage eco_repair
write_def $build_dir/eco_repair.def
