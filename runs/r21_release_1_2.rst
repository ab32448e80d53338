.. ===========================================================================
.. r21_release_1_2.rst : release 1.2 closed, runs r21 to r24
.. ===========================================================================

==========================================
r21 to r24: release 1.2 closed
==========================================

Run r17 of release 1.2 missed the port skew at SS (49.1 ps against
45.45 ps) and the own skew check (80.6 ps against 80 ps), and run r20
mended both with a move of the register tree's far buffers but missed
setup by 5.8 ps from ``cf_index[1]`` (record ``r16_release_1_2.rst``).
Runs r21 to r23 took that move into the flow, mended the setup path in
the RTL and gave the tree and the global-routing repair more margin. Run
r23 passed the whole sign-off, and its release run r24 ended
``SIGNOFF PASS``.

1. Configuration read select
============================

In r20 the one setup miss ran from ``cf_index[1]`` through three buffers
onto 77 loads, 203 ps from the register's output to the last buffer,
then through the read mux into ``u_cfg.rsp_spare_data[31]``::

  cf_index[1]$_SDFFE_PP0P_/QN  (SDFHx1)         0.3598
  place9378/Y  (BUFx3)      6 loads 15.9 fF    0.4090
  place9377/Y  (BUFx6f)    44 loads 44.5 fF    0.4722
  place9376/Y  (BUFx6f)    77 loads 62.6 fF    0.5630
  ...
  u_cfg.rsp_spare_data[31]$_SDFF_PN0_/D        1.0548 arrival, 1.0490 required
  slack (VIOLATED) -0.0058

``cf_index`` also drives every bank's address and request decode, so
commit bb76017 gives the read mux a register of its own. ``lmse_cfg``
loads ``cf_read_sel``, the source of the read data as a one-hot of
14 bits (ten map banks, four context words), together with ``cf_index``,
and ``lmse_table`` ORs the sources under it. The register holds bank 0
after reset, as ``cf_index`` 0 selected. The lock, design and bench
groups passed (15 of 15 bench items), and so did mutants and coverage,
with the same four surviving mutants (the two in ``lmse_table.sv`` one
line further down).
Synthesis gives 52,182 cells against 52,629.

2. Run r21
==========

Run r21 built commit bb76017 (the RTL above and r20's move of the
register tree's far buffers) from an empty folder with 12 threads. At
global routing the routed estimate put the sinks at 245.7 to 330.1 ps.
The latest were the restore queue's flops below the gated tree's
``clkbuf_4_11_0_clk``, which stood 39 um outside its loads' box and took
107 ps to its leaf buffer. The other gated-tree buffer
``clkbuf_4_10_0_clk`` stood 73 um outside. The move was therefore
widened to both trees (commit ec4ea2e), the run was stopped in detailed
routing and its global-routing stage was run again from the same clock
stage::

  global_route: clock buffer clkbuf_4_10_0_clk moved from 91.4, 129.7
    to 56.0, 167.7, 73.3 um outside its loads
  global_route: clock buffer clkbuf_4_11_0_clk moved from 91.4, 130.3
    to 90.9, 168.8, 38.9 um outside its loads
  global_route: clock buffer clkbuf_4_8_0_clk_regs moved from 92.5, 146.2
    to 53.9, 134.7, 50.1 um outside its loads
  global_route: clock buffer clkbuf_4_9_0_clk_regs moved from 97.9, 146.2
    to 56.5, 146.2, 41.4 um outside its loads
  global_route: setup WNS 20.2 ps, TNS 0.0 ps
  global_route: hold WNS 3.9 ps

The routed estimate then read 246.9 to 312.9 ps, with the port
registers within 35.8 ps above and 29.7 ps below their mean. r21 went on
to GDS and views with 0 routing markers, but lost 29 ps of setup from
global routing to extraction and missed the own skew check again::

  eco_before: setup WNS -8.7 ps, TNS -17.9 ps
  eco: setup WNS -20.2 ps, TNS -42.5 ps
  eco: hold WNS 23.4 ps at SS, 5.7 ps at FF
  CHECK clock: skew 81.1 ps over flops, latches and macro pins (limit 80 ps)

The worst path ran from ``u_restore.position[1]``, which selects the
restore parser's byte funnel, to ``u_restore.slot_row[0]``. It was
launched at 269.6 ps and captured at 211.9 ps, and the ECO stage's slew
repair split its 100-load net with a buffer whose wires read 132.5 and
151.5 ps once routed, against +7.5 ps of slack on the stage's estimate.
The sign-off command was not run on r21.

3. Run r22
==========

Run r22 took r21's clock-stage database through global routing with a
setup margin of 35 ps, which the stage reached (+35.1 ps, hold +3.9 ps).
Its detailed routing ran with 3 threads beside r23's and was stopped,
because the two routers held 43 GB of the machine's 47 GB.

4. Run r23
==========

Commit 514a85a balances the clock groups to within 50 ps of the latest
sink, against 60 ps, and repairs setup to 35 ps at global routing,
against 20 ps. Runs r17 and r21 had read 80.6 and 81.1 ps of skew from
the 60 ps goal, and r20 and r21 had lost 21 and 29 ps of setup between
global routing and extraction. Run r23 started from r21's placement,
whose inputs its commit leaves unchanged, with 12 threads. Its stage
lines are listed below::

  clock balance: 94 buffers ahead of 662 gates and macro branches,
    sinks 253.7 to 306.8 ps
  cts: setup WNS -27.0 ps, TNS -151.8 ps
  global_route: setup WNS 35.0 ps, TNS 0.0 ps
  global_route: hold WNS -0.9 ps
  route: 0 markers after detailed routing
  eco_before: setup WNS 18.2 ps, TNS 0.0 ps
  eco: setup WNS 18.2 ps, TNS 0.0 ps
  eco: hold WNS 17.2 ps at SS, 5.5 ps at FF

Global routing ended with no overflow and added 1,430 hold buffers. On
the routed estimate the sinks lay at 242.6 to 304.3 ps. The whole
sign-off run with 6 jobs and the own scripts gave the result below::

  FAIL  rebuilt      2 of 9 items passed
  FAIL  clocks       10 of 11 items passed
        fail pending/port_skew/func/SS/clk: nothing fails under the
          pending row dambulla_lmse:clocks:port_skew/func/SS/clk
  SIGNOFF FAIL dambulla_lmse (not signed off): 27 passed; failed:
    clocks, rebuilt
  dambulla_lmse own scripts: 0 failed, 0 open

``rebuilt`` failed because ``views/`` still held r17's views, and
``clocks`` only on the pending row, so both rows came out of
``signoff/pending`` and r23's views and record were committed (commit
0ca8bd7). Every other group passed, rtl, equiv, gatesim (24 of 24),
mutants, drc and lvs among them, and every own script, check-views
included.

The table below sets r23 against r17.

=============================== ================ ================ =========
Figure                          Run r17          Run r23          Limit
=============================== ================ ================ =========
Setup WNS at SS                 +8.2 ps          +18.2 ps         0
Hold WNS at SS, TT, FF          +24.3, +18.6,    +18.2, +14.2,    0
                                +6.7 ps          +5.5 ps
Port skew at SS, TT, FF         49.1, 44.5,      32.4, 25.9,      45.45 ps
                                42.5 ps          24.2 ps
Skew (own check)                80.6 ps          73.4 ps          80 ps
Insertion (own check)           222.0 to         190.7 to         350 ps
                                302.6 ps         291.2 ps
Clock pin slew at TT            47.8 ps          49.9 ps          60 ps
Hold cells                      2.34%            2.83%            10%
SLVT cells                      1.90%            2.27%            25%
Drop VDD, VSS at SS             2.14%, 2.47%     2.14%, 2.47%     3%
Power at SS                     145.0 mW         145.2 mW
Cell area                       8,613 um2        8,641 um2
Cells after synthesis           52,629           52,182
=============================== ================ ================ =========

The final layout and the clock tree of r23 are shown below.

.. image:: r23_final.png
   :width: 300
   :alt: Final layout of run r23

.. image:: r23_clock_tree.png
   :width: 300
   :alt: Clock tree of run r23

5. Release run r24
==================

Run r24 is ``make signoff NUM_THREADS=12 SIGNOFF_JOBS=6 RELEASE=--release``
from a clean clone of commit 0ca8bd7 with an empty build folder. It built
the design to GDS and views in about 55 minutes and ran the sign-off
command and the own scripts in about 25 minutes more, beside a CI run of
commit 750169f for its first 11 minutes. Every stage line equalled r23's,
and so did every figure::

  global_route: setup WNS 35.0 ps, TNS 0.0 ps
  eco: setup WNS 18.2 ps, TNS 0.0 ps
  eco: hold WNS 17.2 ps at SS, 5.5 ps at FF
  PASS  lock         2 of 2 items passed
  PASS  rebuilt      9 of 9 items passed
  PASS  clocks       10 of 10 items passed
  PASS  record       17 of 17 items passed
  SIGNOFF PASS dambulla_lmse: 30 passed; not applicable: frozen,
    antenna, levels, faults
  CHECK clock: skew 73.4 ps over flops, latches and macro pins (limit 80 ps)
  CHECK sdc: WNS: setup 18.2 ps (block 18.2 ps), hold 18.7 ps (block 18.2 ps)
  dambulla_lmse own scripts: 0 failed, 0 open

Release 1.2 is signed off with r24.

6. Not done
===========

- The Murphi model of the queue-control link still models a request and
  its transfer as one step, so it does not cover messages taken between
  the two.
- Four of the five setup paths nearest the limit in r23 (+18.2 to
  +22.1 ps) start at ``u_restore.position``, whose funnel select fans out
  across the restore engine. Its fanout was not split.
