.. ===========================================================================
.. r16_release_1_2.rst : release 1.2, a new run of the mended RTL
.. ===========================================================================

=================================================
r16 to r19: release 1.2, a new run of the RTL
=================================================

Release 1.2 is a new layout of the RTL in ``rtl/``, which now carries
functional ECO 1's write guard and the mends below. Run r16 built commit
b522a38 and failed the static drop at SS. Run r17 built commit b808e2b,
with wider M8 and M9 straps, and failed only the port skew of its clock
tree and the own skew check. Run r18 tried a move of the far clock
buffers, the release run r19 was stopped, and run r20 tried a milder
move. Release 1.2 is not signed off.

1. Change
=========

The RTL and constraint changes against release 1.0 and ECO 1 are listed
below.

============================ ==================================================
Item                         Change
============================ ==================================================
Write guard                  ECO 1's ``rtl.patch`` and ``tb.patch`` applied to
                             ``rtl/`` and ``tb/`` (unit ``lmse_write_guard``,
                             runs ``test=restore_window`` and
                             ``test=log_window``)
Quiesce, late tracker        The tracker of owed messages is loaded only for a
                             stop that was offered on the link. A QUIESCE
                             that timed out while it waited behind an earlier
                             stop's owed messages used to overwrite it, and
                             the link then held every later request
Quiesce, answers             A request counts as sent one cycle after its
                             transfer (the message register is one cycle
                             behind the pins), and a timed-out stop's late
                             messages count only after that stop's own
                             transfer. Messages taken before or at the
                             transfer used to answer the request
SAVE_SCAN_CYCLES             Counted in $clog2(9 x 2,048 / SCAN_WIDTH + 1)
                             bits: 12 at width 8, 13 at width 4 (was 12 and
                             saturating at 4,095)
Macro checks                 ``set_timing_derate -early 1.10 -cell_check`` and
                             ``-late 1.10 -cell_check`` on the four masters in
                             both modes, so the 50 ps setup and hold are timed
                             as 55 ps
Drop analysis                ``[power] corner = "SS"`` in the sign-off
                             configuration
M8 and M9 straps             2.0 um wide and 1.0 um apart (were 1.6 and 0.8),
                             from run r16
============================ ==================================================

Each quiesce test failed on the old quiesce unit with the state or the
protocol error flag, for example::

  late message of guest 70 in: QUIESCE_RESULT state 5 protocol error 1,
    expected state 5 protocol error 0
  resume of guest 79 not offered within 50 cycles
  QUIESCE_RESULT state 3 protocol error 0, expected state 1 protocol error 1

``make check-scan-width4-bad`` shows the old 12-bit count failing the
width-4 run::

  ERROR cycle 8274 test scan_cycles_under_swinging_lookups: SAVE_SCAN_CYCLES
    4095, lookups held back over 4582 cycles
  CHECK scan width 4: the 12-bit count fails test=scan_load

The new block reads 4,596 cycles against a held-back span of 4,582 at
width 4, and 1,148 at width 8, where banks 3 and 7 are read by separate
lanes and each waits only during its own bank's run of lookups. The bench
passes its twelve runs, the mutants score 29 of 30 and 17 of 20, and
coverage is 99.4% of lines and 98.5% of branches.

2. Run r16
==========

Run r16 built commit b522a38 with ``make all NUM_THREADS=12`` in a fresh
clone. Its stage lines::

  synth: 52649 cells, chip area 15394.1 um2
  cts: setup WNS -19.2 ps, TNS -58.7 ps
  global_route: setup WNS 20.1 ps, TNS 0.0 ps
  global_route: hold WNS 14.2 ps
  route: 0 markers after detailed routing
  eco: 3 new, resized or moved cells; 5 of 60193 nets to route again
  eco: setup WNS 9.8 ps, TNS 0.0 ps
  eco: hold WNS 23.9 ps at SS, 6.0 ps at FF

The sign-off command's slack, power, drop and constraint groups then ran
on its final database (``--only power,ir,slack,sdc``). Slack passed in
both modes at every corner, the worst hold at FF being +6.3 ps at a
staging buffer's data input against the 55 ps hold check. The drop failed
on ``VSS``::

  FAIL  ir           1 of 2 items passed, 372 s
        fail drop/VSS: 3.2806 % (at most 3), 20.7 mV at
          u_dirty_filter.u_filter_way[1].g_128x64.u_macro (74.876, 18.72)
  drop/VDD: 2.9073 % (at most 3), 18.3 mV at u_stage.u_stage[3]...

At TT the same grid of release 1.0 had read 2.66% of 0.70 V (18.6 mV).
The macros' power is fixed by the limits, so their current rises by
0.70 / 0.63 at SS, and the filter ways at the south edge lie 10 um below
the first row of ``VSS`` bumps.

3. Grid
=======

The sign-off command's own drop scripts (``build/signoff/.../ir/*.tcl``)
were run by hand on copies of r16's final database whose grid was ripped
up and built again with other straps, each with feed points taken afresh
from its M9 straps. The results are listed below.

================================== ============ ============
Grid                               VDD          VSS
================================== ============ ============
As built (M7 5.4 um, M8/M9 1.6 um) 2.91%        3.28%
M7 at 0.8 um wide                  2.72%        3.01%
M7 at a 2.7 um pitch               2.26%        2.81%
M7 at 2.7 um, M6 0.416 um wide     2.22%        2.66%
M7 at 2.7 um, 0.8 um wide          2.15%        2.53%
M8 and M9 2.0 um wide, 0.8 apart   2.17%        2.48%
M8 and M9 2.0 um wide, 1.0 apart   2.14%        2.48%
M7 at 2.7 um, M8/M9 2.0 um         1.97%        2.16%
================================== ============ ============

M8 and M9 carry power only, so widening them to the layers' maximum of
2.0 um leaves every signal layer as it was, where a denser M7 would take
half of M7's tracks. The straps are 1.0 um apart, as the technology LEF's
spacing table asks of wires over 1 um wide. ``flow/dambulla_lmse/pdn.tcl``
sets them, and ``make power-sources`` wrote the feed points again.

4. Run r17
==========

Run r17 built commit b808e2b with ``make gds views synth image
NUM_THREADS=12`` in a fresh clone. Placement, the clock tree and global
routing gave the same figures as r16, since M8 and M9 carry no signal, and
detailed routing ended with 0 markers::

  global_route: setup WNS 20.1 ps, TNS 0.0 ps
  eco_before: setup WNS 13.3 ps, TNS 0.0 ps
  eco_before: hold WNS 24.1 ps at SS, 5.4 ps at FF

A sign-off run with ``--record --only`` the groups that give the main
figures passed and wrote ``runs/signoff.csv`` (commit 859c152), with the
drop at 2.14% on ``VDD`` (13.5 mV) and 2.47% on ``VSS`` (15.5 mV) of
0.63 V. The whole sign-off run that followed (``make signoff-block``)
passed 28 groups, rtl, drc, lvs, gatesim and mutants among them, and
failed two items::

  FAIL  clocks       9 of 10 items passed, 656 s
        fail port_skew/func/SS/clk: 0.049074 ns (at most 0.04545),
          lk_index[9]$_DFF_P_/CLK at 0.2796, mean 0.2305;
          7 of 955 port registers over
  CHECK clock: skew 80.6 ps over flops, latches and macro pins (limit 80 ps)
  FAIL: skew 80.6 ps exceeds 80 ps (222.0 to 302.6 ps)

.. image:: r17_final.png
   :width: 300
   :alt: Final layout of run r17

.. image:: r17_clock_tree.png
   :width: 300
   :alt: Routed clock tree of run r17

The pictures are r17's final database after fill and its routed clock
tree (tree wires and buffers dark, leaf nets light). The latest flops all
hung below one level buffer of the register tree.
Its clock path at SS, extracted::

  clkbuf_2_2_0_clk_regs/Y   11   50.8 fF   30.9   1049.6
  clkbuf_4_9_0_clk_regs/Y    8   40.9 fF   31.6   1084.9
  clkbuf_leaf_10_clk_regs/A      slew 144.7  42.1   1127.0
  clkbuf_leaf_10_clk_regs/Y 20   14.1 fF   39.6   1166.6

``clkbuf_4_9_0_clk_regs`` stood at x 97.5 um, at its tree's tap, beside a
dummy load that the tree builder had added to slow the branch, and drove
five leaf buffers between x 14 and 55 um: 42 ps of wire and 145 ps of
slew. The port registers of the lookup port (``lk_index``) are on that
branch. Of the tree's buffers, four lay more than 25 um outside the box of
their loads (29.6 to 53.9 um).

5. Fix
======

Placement estimates of r17's routed database, with the clock wires on M5,
gave the latest arrivals below when those buffers were moved by hand.

======================================================== ============ ==========
Change                                                   Latest flop  lk_index
======================================================== ============ ==========
None                                                     305.6 ps     303.3 ps
Dummy load removed                                       302.7 ps     300.4 ps
clkbuf_4_9_0 half way to its loads                       296.8 ps     294.5 ps
clkbuf_4_9_0 to the centre of its loads                  295.1 ps     292.8 ps
Both register-tree buffers (4_8_0 and 4_9_0) moved,      295.3 ps     293.0 ps
with their dummy loads
======================================================== ============ ==========

With clkbuf_4_9_0 alone moved, the latest sinks became the lookup
response registers below ``clkbuf_4_8_0_clk_regs`` (301.2 ps), the other
far buffer of the register tree. Moving all four far buffers gave the
same extremes as moving the two of the register tree.

A first try moved the four buffers in the ECO stage on the routed
database. Repair there kept the extracted parasitics of the moved nets,
so it did not see the new clock, and after routing the splice read setup
WNS +2.9 ps and hold -6.9 ps at FF. The move was therefore put at the
start of the global-routing stage (``flow/dambulla_lmse/global_route.tcl``),
before the tree is routed: each tree buffer more than 25 um outside the
box of its loads moves to the box's centre with its net's dummy loads,
and only those cells are legalised. Repair of that stage then times the
new tree on the routed estimate. There the latest sink moved from 317.4
to 305.6 ps and ``lk_index[9]`` from 313.7 to 299.1 ps, while the earliest
pin (a device-ID bank) moved from 243.8 to 246.3 ps::

  global_route: clock buffer clkbuf_4_8_0_clk moved from 91.8, 156.2 to
    37.9, 137.7, 29.6 um outside its loads
  global_route: clock buffer clkbuf_4_10_0_clk moved from 97.2, 161.1 to
    37.7, 180.6, 40.5 um outside its loads
  global_route: clock buffer clkbuf_4_8_0_clk_regs moved from 97.9, 143.5
    to 37.1, 157.8, 39.1 um outside its loads
  global_route: clock buffer clkbuf_4_9_0_clk_regs moved from 97.9, 144.6
    to 34.7, 121.4, 53.9 um outside its loads
  global_route_before_repair: setup WNS -36.9 ps, TNS -1500.0 ps
  global_route: setup WNS 20.0 ps, TNS 0.0 ps
  global_route: hold WNS 13.1 ps

6. Run r18
==========

Commit 45012b1 carried the move and remade r17's folder from the
global-routing stage on (run r18). Detailed routing ended with 0 markers,
but the ECO stage then read on the extraction::

  eco_before: setup WNS -10.7 ps, TNS -20.9 ps
  eco_before: hold WNS 4.2 ps at SS, -1.5 ps at FF

The worst path ran from ``cf_index[1]`` through a 62-load buffer to
``u_cfg.rsp_spare_data[27]``. Its launch clock passed the moved
``clkbuf_4_8_0_clk_regs``, whose output now stood 76.9 ps after its input
against 30 to 40 ps for the other level buffers, since its input wire from
``clkbuf_2_2_0_clk_regs`` had grown by some 60 um; the launch came at
280.4 ps and the capture at 208.2 ps. The ECO stage's repair to a 5 ps
setup margin read +6.9 ps on its estimate and -4.9 ps after routing. With
a 15 ps margin it read +16.2 ps, but its routing left a corner-spacing
marker between two of its own nets on M5, then, after the held nets
around it were freed, four markers (one metal spacing against a held
net, three end-of-line keep-outs on one net of the change)::

  FAIL: 4 markers on the ECO's nets, 1 Metal Spacing, 3 Lef58EolKeepOut

The third round was stopped by hand. The routing rounds of the ECO stage
stay in the Makefile (``flow/dambulla_lmse/eco_widen.tcl``), and with r17's
database, which routes clean in its first round, they give the same final
database. The move and the 15 ps margin were taken out again, so the flow
of the tree is that of r17.

7. Release run r19
==================

``make signoff NUM_THREADS=12 RELEASE=--release`` started in a fresh clone
of 45012b1 with an empty build folder. It was stopped by hand in detailed
routing once r18 had shown that commit's ECO stage failing. No release run
of release 1.2 has been made.

8. Run r20
==========

Run r20 remade r17's folder from global routing on with a variant of the
move that is not committed: only the register tree's buffers
(``clkbuf_*_clk_regs``) more than 25 um outside their loads' box move, and
to the point of that box nearest to them rather than its centre, with
their dummy loads. In ``flow/dambulla_lmse/global_route.tcl`` of commit
45012b1 that is the name pattern ``clkbuf_*_clk_regs`` and a target of
``min(max(x, x_low), x_high)`` and likewise in y; the ECO stage was that
of r17 (5 ps setup margin) with the routing rounds. Its lines::

  global_route: clock buffer clkbuf_4_8_0_clk_regs moved from 97.9, 143.5
    to 58.8, 143.5, 39.1 um outside its loads
  global_route: clock buffer clkbuf_4_9_0_clk_regs moved from 97.9, 144.6
    to 55.2, 133.4, 53.9 um outside its loads
  global_route: setup WNS 20.1 ps, TNS 0.0 ps
  eco_before: setup WNS -0.9 ps, TNS -0.9 ps
  eco: 1 markers between the ECO's nets and other shapes in 22 windows
  (rounds 1 and 2; round 3 clean)
  eco: setup WNS -5.8 ps, TNS -5.8 ps
  eco: hold WNS 18.4 ps at SS, 5.2 ps at FF

The sign-off command's clocks and slack groups and the own clock check
on its final database gave::

  PASS  clocks       10 of 10 items passed
        port_skew/func/SS/clk: 0.038424 ns (at most 0.04545),
          lk_index[9]$_DFF_P_/CLK at 0.2696, mean 0.2312
  FAIL  slack        35 of 36 items passed
        fail setup/func/SS: -0.005829 ns, cf_index[1]$_SDFFE_PP0P_/QN to
          u_cfg.rsp_spare_data[31]$_SDFF_PN0_/D; 1 of 21490 endpoints miss
  CHECK clock: skew 69.0 ps over flops, latches and macro pins (limit 80 ps)
  CHECK clock: insertion 194.0 to 291.2 ps (limit 350 ps)

Both clock misses of r17 are gone, and one setup endpoint misses by
5.8 ps on the same path family as in r18: ``cf_index`` drives the
configuration read mux through a 62-load buffer tree, is launched on the
register tree's moved branch and captured on an early gated branch. The
other groups were not run on r20.

9. Not done
===========

- Release 1.2 is not signed off. The port skew at SS (49.1 ps against
  45.45 ps) and the own skew check (80.6 ps against 80 ps) of r17 stand in
  ``signoff/pending``. The next attempt is r20's move, committed, with the
  ``cf_index`` path mended: its register fans out to 62 loads through
  three buffers, so a copy of the register for the configuration read mux,
  or a larger setup margin for that path in the global-routing repair, is
  the first thing to try.
- ``make check-views`` was not run on r17's views.
- The Murphi model of the queue-control link was not changed: it models a
  request and its transfer as one step, so it does not cover messages taken
  between the two.
