.. ===========================================================================
.. r04_routed_signoff.rst : SLVT balanced tree, routing and the whole sign-off
.. ===========================================================================

==================================================================
r04: balanced clock tree, detailed routing and the whole sign-off
==================================================================

1. Run
======

The frozen RTL (commit 9715038) was taken by ``make`` to GDS and through
the whole sign-off run with ``make signoff NUM_THREADS=14 RECORD=--record``
at commit a02d635. Synthesis, floorplan, power grid and placement are
those of the frozen RTL made at the start of the pass (placement WNS
-3.0 ps). The clock stage of commit 9308223 ran with 2 threads, global
and detailed routing with 14. The ECO stage was not in this run (section
6).

2. Clock tree
=============

The first tree of the frozen RTL, built as in r03 (LVT ``BUFx12``, RVT
clock gates), ended the clock stage at setup WNS -46.7 ps (TNS -1.70 ns).
From ``checks/clock_tree.tcl`` on it, placement parasitics and clock wires
on M5, the flops lay between 286.5 and 432.6 ps and the gates' groups
between 257 and 348 ps. A script that grouped every flop by the gate
above it showed each group within a few picoseconds, the groups spread
over 100 ps, and the free register tree nine buffers deep.

The trees below were built on the same placed database and measured with
the same clock script and placement parasitics; the first row is the first
tree's clock stage, the others the tree alone, and the last the new clock
stage with its repair:

============================================= ========== ========== =========
Tree                                          Flop min   Flop max   Skew
============================================= ========== ========== =========
r03 settings (LVT buffers, RVT gates)         286.5 ps   432.6 ps   146.0 ps
SLVT buffers and gates                        256.8 ps   354.8 ps   98.0 ps
SLVT, ``-balance_levels``                     256.8 ps   354.8 ps   98.0 ps
SLVT, default gate clustering                 245.5 ps   355.9 ps   110.4 ps
SLVT, ``-no_insertion_delay``                 221.0 ps   378.4 ps   171.7 ps
SLVT, then the balancing step                 295.5 ps   354.6 ps   59.5 ps
============================================= ========== ========== =========

The flow now builds the SLVT tree and then runs the balancing step
(``flow/lib/clock_balance.tcl``, block specification section 10), which
put 30 ``BUFx4`` buffers in front of 27 gates and one macro branch::

  clock balance: round 1 moved 27 gates, 21.9 ps a buffer, latest sink 354.7 ps
  clock balance: round 2 moved 1 gates, 23.9 ps a buffer, latest sink 354.7 ps
  clock balance: 30 buffers ahead of 123 gates and macro branches, sinks 295.4 to 354.9 ps
  cts_tree: setup WNS -171.8 ps, TNS -8823.5 ps
  cts_tree: hold WNS -63.5 ps
  cts: setup WNS -9.4 ps, TNS -13.8 ps
  cts: hold WNS 4.2 ps

Hold repair at the clock stage inserted 751 delay cells.

3. Global routing
=================

r03's first detailed pass left most of its markers on M2 and M3, where
global routing had used 34% and 43% of the tracks against 16% on M4. The
adjustment is now 0.5 on M2 and 0.4 on M3 (0.25 above), which moved the
longer wires up without overflow:

====== ============== ============== ===========
Layer  r03 demand     r04 demand     r04 usage
====== ============== ============== ===========
M2     205,328        161,316        39.9%
M3     354,040        300,334        47.3%
M4     98,782         134,204        21.1%
M5     153,190        198,358        28.2%
M6     88,302         95,356         18.1%
M7     34,258         51,522         9.7%
====== ============== ============== ===========

A first try of this stage, on the first tree, ended at setup WNS
-179.2 ps after hold repair: a ``HB2xp67`` hold cell drove 22.9 fF with
532 ps of slew once legalisation and the incremental route had moved it
from its load. The stage now repairs slew and setup once more after that
legalisation, without removing buffers. On the balanced tree::

  global_route_before_repair: setup WNS -219.6 ps, TNS -55641.3 ps
  global_route_before_repair: hold WNS -108.9 ps
  global_route: setup WNS 0.5 ps, TNS 0.0 ps
  global_route: hold WNS -21.3 ps

Repair inserted 137 buffers and 1,033 hold cells. The estimate before
repair differs from the clock stage's by 200 ps between some flop pairs:
the global-route estimate of one leaf net of the free tree gave its
buffer 118.7 ps against 63.2 ps at placement. That was read on one path
and not traced further.

4. Detailed routing
===================

Detailed routing took 1 hour 2 minutes (r03: stopped after 2 hours 20
minutes), 27.4 GB at peak:

========== ============ ==========
Pass       Markers      Minutes
========== ============ ==========
0          15,599       20
1          1,432        23
2          746          10
3          17           4
4          7            1
5 to 9     6            0.3 to 2.4
========== ============ ==========

The six markers left are the ones that r03 could not clear, now located
(``build/dambulla_lmse/reports/route_drc.rpt``)::

  violation type: Metal Spacing
    srcs: inst:u_table.u_dev_bank\[1\].g_256x32.u_macro net:u_table.u_dev_bank\[0\].rdata\[0\]
    bbox = (10.4960, 161.0400) - (10.5200, 161.0880) on Layer M4

Each is the ``rd_out[0]`` pin of one device-ID bank against the M4
obstruction of the bank stacked on it. The pin lies 48 nm from the
macro's edge and the floorplan stacks the four banks of each column flush,
so no wire can reach the pin at legal spacing. The fix is a gap between
the stacked banks in the floorplan, which reruns every stage.

5. Sign-off
===========

``make signoff`` ran end to end from the routed database: fill, GDS, the
committed power feed points against the grid, the whole sign-off command
(33 minutes with 14 jobs) and the own scripts beside it. Fill first
stopped with DPL-0050, since only RVT fillers were listed and the
placer matches each gap's filler to the LVT and SLVT cells beside it;
commit a02d635 lists all three flavours. The command's verdict::

  SIGNOFF FAIL dambulla_lmse (not signed off): 24 passed; failed: ir, clocks;
  open: routing, slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

The failing and open items, as the command gave them::

  fail setup/func/SS: -0.006875 ns (at least 0), u_restore.intake_index[2]$_DFF_P_/QN to
       u_table.u_qctx[0].g_256x128.u_macro/wd_in[15]; 6 of 21094 endpoints miss, by 0.01838 ns in all
  fail hold/func/FF: -0.021911 ns (at least 0), u_dirty_log.g_line[1].data[112]$_DFF_P_/QN to
       lg_w_data[112]$_DFF_P_/D; 77 of 21094 endpoints miss, by 0.7092 ns in all
  fail hold/func/TT: -0.005813 ns (at least 0), 8 of 21094 endpoints miss
  fail port_skew/func/SS/clk: 0.062629 ns (at most 0.04545), lk_index[0]$_DFF_P_/CLK at 0.3547,
       mean 0.2921; 6 of 953 port registers over
  fail slew/func/TT: 114.72 ps (at most 60), cf_wdata[45]$_DFF_P_/CLK; 3 of 9868 pins over
  fail drop/VDD: 4.769 % (at most 3), 33.4 mV at u_stage.u_stage[3].g_64x64.u_macro (151.772, 116.592)
  fail drop/VSS: 4.501 % (at most 3), 31.5 mV at u_dirty_filter.u_filter_way[2].g_128x64.u_macro (83.236, 18.72)
  fail rules/Metal_Spacing/M4: 6 in routing/violations.txt (the six markers of section 4)

The shift mode gives the same hold misses as func. The worst hold path
runs between two gated branches whose clocks arrive 68 ps apart at FF, a
spread that the balancing at placement did not foresee. Passed: lock,
placement, size, structure, design, grid, bench, equiv, macros, coverage,
crossings, electrical, parasitics, corners, lvs (metal and vias traced to
the cells' pins; the kit has no LVS deck), gatesim, exceptions,
constrained, sdc, power (145.2 mW at the workload, 134.4 mW of it in the
macros), drc (the deck on 68 of 336 windows), mutants, rtl and goals. The
command wrote 15 figures to ``runs/signoff.csv``.

The IR drop is worst at macro supply pins, where the macros' full-activity
power enters the grid; the average drop on VDD is 6.2 mV (0.9%). Which
part of the path (M4 pins, M4 to M5 vias, M5 straps over the macros)
takes most of the 33 mV was not traced. The grid gives the macros the same
M5 straps as the cells, 0.12 um wide at a 5.4 um pitch
(``flow/dambulla_lmse/pdn.tcl``), so a macro's current climbs through the
few straps that cross it; a denser strap pattern over the macros is the
first change to try.

The own scripts, from the summary of ``make signoff``::

  check-scan: FAIL
  check-reset: FAIL
  check-clock: FAIL, listed in signoff/pending
  check-cells: PASS

The scan and reset checks failed to compile the netlist: fill now
includes LVT and SLVT fill and decap cells, and the cell models had empty
modules for the RVT ones only. ``checks/reset_x/cell_models.sh`` now
repeats them for every flavour, and both checks were run again by hand
on the same final netlist: ``SCAN PASS`` (8 chains) and ``RESET PASS``
(625 cycles, 0 unknown control values). The clock and cell checks, on
the final database with extracted parasitics:

========================= ======= ===============================================
Script                    Result  Figures
========================= ======= ===============================================
``check-scan``            PASS    rerun after the cell-model fix
``check-reset``           PASS    rerun after the cell-model fix
``check-clock``           FAIL    flops 280.3 to 378.2 ps, mean 311.7 ps; skew
                                  97.9 ps; 154 pins over 350 ps; macros 290.8
                                  to 322.6 ps
``check-cells``           PASS    hold cells 2.84% of area (3,380 cells), SLVT
                                  3.44% of cells, utilization 55.2%
========================= ======= ===============================================

Routing moved the balanced groups apart: at placement the sinks lay
within 59.5 ps and the latest at 354.6 ps, after extraction within
97.9 ps and the latest at 378.2 ps, on the free register tree's branch
that also clocks the lookup port registers.

6. Not run or not checked
=========================

The ECO stage did not complete. On the routed database its repair, on
extracted parasitics, read setup WNS +10.6 ps and hold WNS -26.5 ps and
changed 370 nets. Its incremental global route then ended with GRT-0116
(congestion). With ``-allow_congestion`` and the global-routing stage's
layer adjustments, the router's track assignment took about 490,000 wires,
the whole design rather than the 370 nets, and the first pass reached
765,815 markers at 40%: in a session opened from the routed database, the
incremental global route gave every net new guides, which the detailed
router routed again on top of the old wires. This matches an OpenROAD report
(issue 5980, "grt: ensure only modified nets are rerouted", pull request
5997): when a database is loaded for post-route repair, the incremental
global router takes every net as modified. That try was stopped after
15 minutes and not committed. The next try keeps the old wires and guides
apart as the sign-off command's closing notes describe (``signoff help
closing``, ECOs) (destroying the wires and
keeping the guides, or marking only the changed nets for routing).
The hand-off views were built after the run from its final database
(``make views``: 948 pins, 1,344 timing arcs in each Liberty model)::

  views: ff setup WNS 245.6 ps, hold WNS -25.5 ps with the views' constraints
  views: ss setup WNS 18.0 ps, hold WNS -23.6 ps with the views' constraints

These slacks come from the constraints without driving cells, so they
differ from the sign-off run's; the models were not read back into a
top-level timing run. The picture is of the final
database's cells and macros; wires are not drawn.
