# ============================================================================
# eco_widen.tcl : held nets at the ECO's markers freed for routing
# ============================================================================

source flow/dambulla_lmse/setup.tcl
source flow/lib/flow.tcl
source flow/lib/timing.tcl
set_thread_count $num_threads

# The routing session sees held wires as special wiring, against which the
# router checks no corner spacing, and as obstructions, against which its
# end-of-line rules differ. The splice's check, with every net regular,
# names both nets of each marker. Every held signal net that such a marker
# names with a net of the change is routed again in the next session. A
# marker on one net alone passes that check and frees nothing.
# Clock nets stay held, so the tree stays as built.
open_clocked_stage eco_repair
set block [ord::get_db_block]

set channel [open $build_dir/eco_nets.txt]
set touched [split [string trim [read $channel]] \n]
close $channel
set routed [dict create]
foreach name $touched {
  dict set routed $name 1
}

set reports [glob -nocomplain $build_dir/reports/eco_check_*.rpt]
if {[llength $reports] == 0} {
  fail "no marker reports of the splice's check in $build_dir/reports"
}
set freed [dict create]
set markers 0
set clocked 0
set crowded {}
set units  [$block getDbUnitsPerMicron]
set margin [expr {$units / 2}]
foreach report $reports {
  set channel [open $report]
  set text [read $channel]
  close $channel
  set entries [regexp -all -inline {violation type: [^\n]*\n\s*srcs: ([^\n]*)\n\s*bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\)} $text]
  if {[llength $entries] != 6 * [regexp -all {violation type} $text]} {
    fail "unreadable marker in $report"
  }
  foreach {all sources x1 y1 x2 y2} $entries {
    set nets {}
    foreach source [regexp -all -inline {\S+} $sources] {
      if {[string match net:* $source]} {
        lappend nets [string range $source 4 end]
      }
    }
    set ours 0
    foreach name $nets {
      if {[dict exists $routed $name]} {
        set ours 1
      }
    }
    if {!$ours || [llength [lsort -unique [regexp -all -inline {\S+} $sources]]] < 2} {
      continue
    }
    incr markers

    # Between two nets of the change, the held nets around both are freed
    set held_named 0
    foreach name $nets {
      if {![dict exists $routed $name]} {
        set held_named 1
      }
    }
    if {!$held_named} {
      lappend crowded [list [expr {round($x1 * $units) - $margin}] [expr {round($y1 * $units) - $margin}] \
        [expr {round($x2 * $units) + $margin}] [expr {round($y2 * $units) + $margin}]]
    }
    foreach name $nets {
      if {[dict exists $routed $name] || [dict exists $freed $name]} {
        continue
      }
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        fail "marker net $name is not in the database"
      }
      if {[$net getSigType] eq "CLOCK"} {
        incr clocked
        continue
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      dict set freed $name 1
    }
  }
}
set around 0
if {[llength $crowded] > 0} {
  set path  [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL" || [$net getSigType] eq "CLOCK"
        || [dict exists $routed [$net getName]] || [dict exists $freed [$net getName]]} {
      continue
    }
    set near 0
    set walker [odb::dbWirePathItr]
    $walker begin $wire
    while {!$near && [$walker getNextPath $path]} {
      while {!$near && [$walker getNextShape $shape]} {
        set box [$shape cget -shape]
        foreach zone $crowded {
          lassign $zone zx1 zy1 zx2 zy2
          if {[$box xMin] < $zx2 && [$box xMax] > $zx1 && [$box yMin] < $zy2 && [$box yMax] > $zy1} {
            set near 1
            break
          }
        }
      }
    }
    if {$near} {
      odb::dbWire_destroy $wire
      dict set freed [$net getName] 1
      incr around
    }
  }
}
puts "eco: $markers markers on the change's nets, [dict size $freed] held nets freed for routing\
  ($around of them around [llength $crowded] markers between the change's own nets), $clocked clock nets kept"

set channel [open $build_dir/eco_nets.txt w]
puts $channel [join [concat $touched [dict keys $freed]] \n]
close $channel
foreach report $reports {
  file delete $report
}
save_stage eco_repair
write_def $build_dir/eco_repair.def
