# ============================================================================
# clock.tcl : dambulla_lmse clock tree, macro branches, setup and hold repair
# ============================================================================

source flow/dambulla_lmse/setup.tcl
source flow/lib/flow.tcl
source flow/lib/timing.tcl
source flow/lib/clock_balance.tcl
source flow/lib/clock_gates.tcl
set_thread_count $num_threads

open_clocked_stage place 0
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
set_dont_use $dont_use
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Macro clock pins off the register tree
# ----------------------------------------------------------------------------

# The tree builder would put the 20 macros on a tree of their own, balanced
# apart from the flops, so their clock pins are taken off and hung back on
# the register tree below
set macro_clock_pins {clk rclk wclk}
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getName] ni $macro_clock_pins} {
      continue
    }
    if {[$pin getNet] eq "NULL"} {
      fail "macro clock pin [$inst getName]/[[$pin getMTerm] getName] is unconnected"
    }
    $pin disconnect
    lappend macro_pins $pin
  }
}
if {[llength $macro_pins] == 0} {
  fail "no macro clock pins found"
}
puts "clock: [llength $macro_pins] macro clock pins taken off the tree"

# ----------------------------------------------------------------------------
# Register tree
# ----------------------------------------------------------------------------

# SLVT buffers and clock gates: with the LVT tree and RVT gates of run r04
# the flops' insertion reached 433 ps at placement, against 355 ps with
# SLVT (1,450 cells, about 2.5% of all cells, against the 25% SLVT limit)
set clock_buffer           BUFx12_ASAP7_75t_SL
set clock_cluster_size     20

# Leaf clusters of up to 60 um left a leaf net of 20 flops over 26 x 40 um,
# whose flops saw 80.8 ps of clock slew at TT (limit 60 ps). With 40 um the
# balanced sinks also lay earlier at placement (245 to 303 ps against 256
# to 317 ps) and took 9 balance buffers against 115
set clock_cluster_diameter 40

# Each clock gate is split into copies of at most 20 flops, placed amid
# them, and the tree is built on the clock net alone, so that each copy
# drives its flops without buffers. With one gate for each enable the tree
# builder hung a tree of up to three levels below each gate and balanced
# the gates with delay buffers: from one placement the balanced sinks lay
# between 327 and 400 ps, against 256 to 317 ps with copies of at most 20
# flops (278 to 340 ps with 24, 255 to 316 ps with 16)
set gate_master            ICGx4_ASAP7_75t_SL
set gate_group             20

# Copies of 16 flops over up to 62 um (half perimeter) gave 6 flops 63.7 ps
# of clock slew at TT after routing (limit 60 ps), so a copy's flops are
# also kept within 36 um
set gate_span              36
set gate_cluster_size      4
set gate_cluster_diameter  20

split_clock_gates $block $gate_group $gate_span $gate_master

clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer -clk_nets clk \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -macro_clustering_size $gate_cluster_size -macro_clustering_max_diameter $gate_cluster_diameter \
  -repair_clock_nets

# ----------------------------------------------------------------------------
# Macro branches
# ----------------------------------------------------------------------------

# Each macro gets a clock buffer of its own beside its clock pins, fed from
# the net above the nearest ungated leaf's parent buffer, so it is clocked
# about one buffer ahead of the flops around it. A macro clock pin loads
# 25 fF, about twenty flops, and hung straight on a tree net it slowed that
# branch by 220 ps. Fed from the leaf level, the branches loaded the west
# column's long level-4 net and reached the macros 59 ps after the flops.
proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A net is ungated when the buffers above it lead to the clock port
proc ungated {net} {
  while {1} {
    set driver NULL
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq "NULL"} {
      return [expr {[llength [$net getBTerms]] > 0}]
    }
    if {![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
}

set leaves {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_buffer} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  set input  [[$inst findITerm A] getNet]
  if {$output eq "NULL" || $input eq "NULL" || ![ungated $input]} {
    continue
  }
  foreach sink [$output getITerms] {
    if {[[$sink getMTerm] getName] eq "CLK" && [string match SDF* [[[$sink getInst] getMaster] getName]]} {
      set parent NULL
      foreach pin [$input getITerms] {
        if {[$pin isOutputSignal]} {
          set parent [$pin getInst]
        }
      }
      if {$parent ne "NULL" && [string match BUF* [[$parent getMaster] getName]]} {
        lappend leaves [list {*}[centre [$parent getBBox]] [[$parent findITerm A] getNet]]
      }
      break
    }
  }
}
if {[llength $leaves] == 0} {
  fail "no ungated leaf buffers of $clock_buffer found in the tree"
}

set branch_master [[ord::get_db] findMaster $clock_buffer]
set macros {}
foreach pin $macro_pins {
  dict lappend macros [[$pin getInst] getName] $pin
}
set index 0
dict for {name pins} $macros {
  lassign [centre [[lindex $pins 0] getBBox]] x y
  set best {}
  foreach leaf $leaves {
    lassign $leaf leaf_x leaf_y net
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $net]
    }
  }
  set buffer [odb::dbInst_create $block $branch_master clkbuf_macro_$index]
  set branch [odb::dbNet_create $block clknet_macro_$index]
  $branch setSigType CLOCK
  [$buffer findITerm A] connect [lindex $best 1]
  [$buffer findITerm Y] connect $branch
  foreach pin $pins {
    $pin connect $branch
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr index
}
puts "clock: [dict size $macros] macro branches on [llength $leaves] ungated leaf nets"

# ----------------------------------------------------------------------------
# Balance of the groups
# ----------------------------------------------------------------------------

# The builder leaves the groups of flops behind each gate copy and each leaf
# buffer, each tight in itself, spread over 60 to 70 ps at placement.
# Buffers in front of the early groups and macro branches lift every group
# to within the goal of the latest sink, which is never moved.
# The goal leaves 30 ps of the 80 ps skew limit to routing: with a goal of
# 60 ps, runs r17 and r21 read 80.6 and 81.1 ps once routed and extracted.
set_propagated_clock [all_clocks]
set balance_goal  50
set balance_cell  BUFx4_ASAP7_75t_SL
clock_balance $block $macro_clock_pins $balance_goal $balance_cell 4

# Each gate copy takes its test enable from the net of the gate it copies,
# one leaf of the scan-enable tree, which then drove up to a dozen gates
# across the core: 207 test-enable pins saw up to 0.48 ns of slew at SS
# (limit 0.32 ns). Repair skips a net held by case analysis, so the scan
# enable is freed while its tree is repaired, as at placement.
unset_case_analysis [get_ports dft_scan_en]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports dft_scan_en]

# The branch, balance and repair buffers are legalised here
detailed_placement
global_connect

# ----------------------------------------------------------------------------
# Timing with the built tree
# ----------------------------------------------------------------------------

# Sourcing the SDC again budgets the ports from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_corner_timing cts_tree

# ----------------------------------------------------------------------------
# Setup and hold repair
# ----------------------------------------------------------------------------

repair_timing -setup -max_iterations $repair_iterations

# The scan enable is freed, so the shift paths get hold repair as well.
# Delay cells are allowed for hold alone, since the platform bars them. The
# two larger ones (120 to 190 ps at SS) broke setup where they landed on a
# net shared with a long path, so only HB1 and HB2 are used.
set hold_cells          {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R}
set hold_margin         10
set hold_buffer_percent 15

unset_case_analysis [get_ports dft_scan_en]
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set_dont_use [get_lib_cells $hold_cells]
set_case_analysis 0 [get_ports dft_scan_en]

# No mirroring here: the next legalisation, in global routing, sets every
# cell back to its row's orientation, and each net of a flipped cell is
# then routed again among the new hold buffers. In run r07 that flipped
# five of the ten cells of the trunk into the west column's channel, and
# the rerouted trunk ran 207 um with 64 um on M4 against 176 um and 14 um.
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_corner_timing cts

save_stage cts
