.. ===========================================================================
.. r05_clean_signoff.rst : split clock gates, denser grid, clean-checkout run
.. ===========================================================================

=====================================================================
r05: split clock gates, denser power grid and a clean-checkout run
=====================================================================

1. Runs
=======

Every run below was made by ``make signoff NUM_THREADS=12 RECORD=--record``
in a fresh clone of the repository with a build folder that began empty
on a new machine, on the frozen RTL (commit 9715038). The clone was moved
forward with ``git pull`` as the fixes below landed, and ``make`` then made
again each stage whose inputs had changed in content.

========= ======================= ============================================
Run       Commits                 What it was for
========= ======================= ============================================
r05a      4fc632d, 9123c37        First pass with the gap between stacked
                                  banks and the macro M5 straps; stopped after
                                  detailed routing, since its clock tree was
                                  already 50 ps over the insertion limit at
                                  placement
r05b      4d05372                 Split clock gates, in a copy of r05a's folder
                                  from placement on; taken through the whole
                                  sign-off run
r05       66b6dd3 to 8dc7381      The clean-checkout run, in its own clone and
                                  build folder: synthesis and floorplan at
                                  66b6dd3, power grid and placement at
                                  8fa2d23, global routing onwards at 8dc7381.
                                  Its clock stage was made at 04d4d44 in a
                                  copy of the folder and copied back with its
                                  stamp; the stage's inputs are the same at
                                  8dc7381, and made again in the folder
                                  afterwards (``make cts``, 12 threads) it
                                  gave a database of the same SHA-256
========= ======================= ============================================

Stage times of r05 with 12 threads, from an empty folder: synthesis
1.5 minutes, floorplan and power grid under a minute, placement 6.5, the
clock stage about 5, global routing 20, detailed routing 20, fill and GDS
under a minute, and the sign-off run 15 with 12 jobs: about 70 minutes in
all. The ``make`` of r05b was stopped once by mistake during global
routing; that stage finished and wrote its database, and ``make`` went on
from detailed routing. The figures of each stage of r05::

  place: worst slack max -1.6 tns max -1.6
  clock gates: 103 gates on ICGx4_ASAP7_75t_SL, 324 copies added, at most 20 flops a gate
  clock balance: 9 buffers ahead of 579 gates and macro branches, sinks 242.9 to 304.4 ps
  cts: setup WNS 1.2 ps, TNS 0.0 ps
  cts: hold WNS 8.4 ps
  global_route_before_repair: setup WNS -214.0 ps, TNS -36459.4 ps
  global_route_before_repair: hold WNS -86.0 ps
  global_route: setup WNS 20.2 ps, TNS 0.0 ps
  global_route: hold WNS -22.3 ps
  route: 0 markers after detailed routing (14,948 -> 1,418 -> 697 -> 12 -> 0)

Global routing had no overflow; hold repair there inserted 1,768 delay
cells with the 15 ps margin (4 in r05b with 5 ps).

2. Floorplan: gap between stacked banks
=======================================

Run r04's six M4 spacing markers were each at the ``rd_out[0]`` pin of a
device-ID bank, 48 nm above the bank's bottom edge and so 48 nm from the
obstruction of the bank stacked flush below it, where the M4 spacing table
asks 72 nm next to wide metal. The stacks now leave 0.096 um (two M4
tracks) between macros (``flow/lib/floorplan.tcl``, ``stack_gap`` in
``setup.tcl``); the core outline is unchanged. Detailed routing then ended
with no marker in all three runs::

  r05a  15,121 -> 1,438 -> 700 -> 19 -> 2 -> 2 -> 0 markers, 34 min 40 s
  r05b  0 markers, 22 min 0 s

3. Clock tree
=============

r05a rebuilt r04's tree on a placement of the new floorplan and reached
327.5 to 399.6 ps at placement, 45 ps worse than r04's on the old one. The
tree was then studied on that one placed database, with the clock stage's
own script cut after its balancing step (2 threads, placement parasitics,
clock wires on M5). The figures are the balanced sinks (flops and macro
clock pins) and the clock cells (tree, balance and branch buffers):

============================================== =============== ====== ======
Tree                                           Sinks (ps)      Skew   Cells
============================================== =============== ====== ======
r04's settings (one gate for each enable)      327.3 to 397.9  70.6   1,123
Leaf clusters of 30 flops within 80 um         309.2 to 376.5  67.4   932
Same with BUFx16f and BUFx24 in the list       311.6 to 401.4  89.9   1,140
``-no_insertion_delay``, not balanced          205.5 to 410.6  205.0  817
Gates split into copies of at most 24 flops,   268.1 to 338.6  70.6   722
tree built on the clock net alone
Same with the copies on ICGx4                  245.8 to 316.4  70.6   389
Same with ``-no_insertion_delay``              237.3 to 391.0  153.8  1,207
Copies of at most 20 flops, every leaf group   255.6 to 316.5  60.8   426
balanced
Same with leaf clusters within 40 um           244.7 to 302.5  57.8   322
============================================== =============== ====== ======

The clock paths showed why. Synthesis gives one clock gate to each
enable, some with 260 flops across the core; the tree builder hangs a tree
of up to three levels below each gate and balances the gates, as sinks
with an insertion delay, against the free register tree, which it delays
with four buffers (about 95 ps) ahead of its first level. The latest path
ran through three delay buffers on the gates' own tree, the gate and three
levels below it. Left unbalanced (``-no_insertion_delay``) the gated
groups still reached 398 to 411 ps through their deep subtrees.

The clock stage now splits every gate before the tree is built
(``flow/lib/clock_gates.tcl``): the gate's flops are cut across the longer
side of their spread into groups of at most 20, each group gets a copy of
the gate placed amid it with the same clock, enable and test-enable
inputs, and all gates become ``ICGx4`` SLVT. The tree is built on the
clock net alone (``-clk_nets clk``), so each copy drives its flops without
buffers. The balancing step now also takes the groups of the free tree's
leaf buffers, so that no group is left as one block.

That first version, at commit 4d05372, ran as r05b to the whole sign-off
run. Its tree after extraction (``checks/clock_tree.tcl`` on the final
database) passed the project's clock check for the first time::

  CHECK clock: flop           9868     234.6     254.2     296.5
  CHECK clock: skew 61.9 ps over flops, latches and macro pins (limit 80 ps)
  CHECK clock: insertion 200.9 to 296.5 ps (limit 350 ps)

and the sign-off command's port-skew items passed. It left two misses
that the clock stage made: the gate copies' test-enable pins hung on the
leaf of the scan-enable tree that fed the first gate, up to a dozen
copies across the core, and 207 of them saw up to 0.48 ns of slew at SS
(limit 0.32 ns; repair skips a net held by case analysis); and one leaf net
of 20 flops spread over 26 x 40 um gave 9 flops 80.8 ps of clock slew at
TT (limit 60 ps). The clock stage now repairs the scan-enable tree after
the split, with its case analysis lifted as at placement, and builds leaf
clusters within 40 um.

The split keeps each flop's gated clock: the sign-off command's
equivalence, gate-level simulation and clock-gate checks passed on r05b,
and so did the scan shift simulation through all eight chains and the
four-state reset check.

4. Power grid
=============

r05a and r05b had M5 straps over each macro at 2.16 um, twice the core's
density, since an 8.36 um wide macro met only one or two of the core's
straps of each supply. r05b's drop was 4.90% on VDD (r04: 4.77%) and
3.83% on VSS (r04: 4.50%), so the straps over the macros were not where
the VDD drop lay. The sign-off command's own drop analysis
(``ir/VDD.tcl`` of its run on r05b) was then run by hand on r05b's final
database with the power grid ripped up and made again in each variant
below; the variant files were not kept:

================================================ ========== ==========
Grid on r05b's layout                            VDD drop   VSS drop
================================================ ========== ==========
As built (reproduces the sign-off run)           4.90%
Macro M5 straps at 1.08 um                       4.62%
M6 straps at 2.7 um                              3.59%
M7 straps at 5.4 um                              2.81%      3.13%
M6 at 2.7 um and M7 at 5.4 um                    2.36%      2.66%
================================================ ========== ==========

The staging buffers (8.0 mW each at full activity) sit between M7 straps
10.8 um apart, so their current ran along the M6 straps to the next M7
strap. The grid now has M6 straps at 2.7 um and M7 straps at 5.4 um over
the whole core, keeping the macro M5 straps. The power feed points on M9
are unchanged (``make check-power-sources`` passed).

5. ECO stage
============

The ECO stage is not in the flow's path to the final database
(``FINAL_FROM`` stays ``route``). Two faults were found and one fixed:

- Extracted in memory in a session that holds both corners, the
  parasitics reached only one of them: on r05a's routed database the ECO
  read setup WNS +49.9 ps, and -32.3 ps when the same extraction was
  written out and read back for each corner. r04's ECO figures (setup
  +10.6 ps where sign-off read -6.9 ps) had the same cause. The stage
  now reads its extraction back for each corner, and on r05b's routed
  database it read setup -13.6 ps and hold -6.3 ps, the sign-off run's
  setup figure to the picosecond.
- On r05b's routed database the stage repaired to setup +10.3 ps and
  hold +5.9 ps at placement, removed every wire and routed the design
  again (0 markers, 21 min 52 s). After that routing it read setup WNS
  -70.1 ps (TNS -1.59 ns) and hold -5.3 ps, on paths that had met timing
  before: the new global routes changed long nets enough to undo the
  repair. That fault is open; keeping the old guides for the nets that
  the repair did not touch is the next thing to try.

Instead, global routing now repairs with margins (setup 20 ps, hold
15 ps), since r05b ended that stage at setup +0.8 ps and hold -17.7 ps on
the routed estimate and read -13.6 ps and -4.8 ps at sign-off.

6. Sign-off of r05
==================

``make signoff`` ended with the command's verdict and the own scripts::

  SIGNOFF FAIL dambulla_lmse (not signed off): 22 passed; failed: routing, ir, electrical;
  open: slack, clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  check-scan: PASS
  check-reset: PASS
  check-clock: FAIL, listed in signoff/pending
  check-cells: PASS

``routing`` and ``ir`` failed only because their pending rows from r04 no
longer had anything to cover ("nothing fails under the pending row ...:
remove the row"): no routing marker, and the drop is within 3% on both
rails. Those rows are removed, and ``electrical`` is now listed. With that
``signoff/pending``, the five groups concerned were run again on the same
final database (``--only routing,ir,electrical,slack,clocks``, its own
output folder)::

  PASS  routing      5 of 5 items passed
  PASS  ir           2 of 2 items passed
  OPEN  electrical, slack, clocks (each miss under its pending row)

The drop there is 2.36% on VDD and 2.66% on VSS (18.6 mV at worst), the
figures that the hand analysis of section 4 gave for this grid on r05b's
layout, and the worst clock-pin slew at TT is 53.9 ps (limit 60 ps).

The misses, as the command gave them::

  fail hold/func/FF: -0.040559 ns, u_table.g_bank[3].inv_state[3]$_DFF_P_/QN to
       u_table.g_bank[3].inv_state[0]$_DFF_P_/D; 55 of 21418 endpoints miss, by 0.669 ns in all
  fail hold/func/TT: -0.017447 ns; 6 of 21418 endpoints miss
  fail port_skew/func/SS/clk: 0.10375 ns (at most 0.04545), lkup_req_ready$_DFF_P_/CLK at 0.3397,
       mean 0.236; 48 of 953 port registers over
  fail slew/func/SS: 40 pins over; worst place10030/A 0.3668 ns (at most 0.32),
       clkbuf_leaf_15_clk_regs/A 0.3547 ns

Setup is met (+1.3 ps at SS). The own clock check on the final database::

  CHECK clock: flop           9868     228.4     252.8     370.3
  CHECK clock: clock gate      427     199.7     215.5     278.2
  CHECK clock: macro            28     231.1     249.4     274.3
  FAIL: 132 clock pins exceed the 350 ps insertion limit, latest u_scan.device_finished$_SDFFE_PP0P_/CLK 370.3 ps
  FAIL: skew 142.0 ps exceeds 80 ps (228.4 to 370.3 ps)

and the cells: hold cells 2.77% of the cell area (3,276), SLVT 3.48% of
the cells, utilization 55.0%.

All three clock misses and the hold miss come from one place. At the
clock stage r05's tree met both limits (217.3 to 300.2 ps, skew 56.7 ps,
from the clock script on the clock-stage database); after routing, the
leaf buffers of the free tree in the west column's channel (lookup port,
scan read registers, table bank control) were fed by long tree wires
whose input slew reached 0.355 ns, and their flops came 70 ps later than
at the clock stage. r05b, with the same split gates but 60 um leaf
clusters and the sparser M6 and M7 straps, routed its tree within 61.9 ps
and passed the port-skew items. Whether the denser M6 and M7 straps,
which take upper-layer tracks over the device-ID stacks, or the smaller
leaf clusters made the west column's branch late was not traced.

Two fixes were tried in this pass and not kept:

- Balancing the groups again on the global routes (commit 04d4d44): one
  round moved 568 of the 579 groups and lifted the latest sink from about
  349 to 382.1 ps on the routed estimate, so the stage was stopped and the
  step taken out (8dc7381). The buffer insertion after global routing
  also stopped with signal 8 in the detailed placer until a
  ``detailed_placement`` run had set it up (1cfdcd6).
- The ECO stage (section 5).

The hand-off views were made again from r05's final database
(``make views``)::

  views: ff setup WNS 248.3 ps, hold WNS -16.0 ps with the views' constraints
  views: ss setup WNS -14.7 ps, hold WNS -21.6 ps with the views' constraints

The picture ``r05_final.png`` is r05's final database (cells and macros
after fill; wires are not drawn).

7. Not run or not checked
=========================

- The ECO stage's full reroute undid its own repair (section 5); no ECO
  ran on r05.
- The cause of the west column's late clock branch after routing is not
  traced (section 6).
- The views were not read back into a top-level timing run.
- The drop analysis variants of section 4 were run on r05b's layout; r05's
  own grid was judged only by the sign-off run above.
- The DRC deck ran on 68 of the die's 336 windows, as drawn by the
  command.
