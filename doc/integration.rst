.. ===========================================================================
.. integration.rst : notes for chip integration of the block
.. ===========================================================================

=================================
Dambulla-LMSE integration notes
=================================

Dambulla-LMSE is the live-migration snapshot engine of one IOMMU, delivered
as one hardened ASAP7 block, ``dambulla_lmse``. It holds 20 SRAM macros and
about 59,000 standard cells, runs from one clock, ``clk``, at 1.1 GHz, and
has two synchronous resets and eight scan chains. The chip receives the
GDS, a LEF abstract, the scan-inserted netlist, Liberty timing models at SS
and FF, an SDC file for each mode, a pin order table and a clock report.
These notes give what the chip needs beyond the port contract of the
Dambulla-LMSE interface specification.

Limits and rules below come from the constraints, the sign-off limits and
the flow settings of the block, and each table names its source. Figures
measured on a layout are those of run r23 of release 1.2, and they stand
in section 9 so that a later run can replace them there. Facts of the
outline, pins and macro places that name run r13 of release 1.0 hold for
release 1.2 too, since both are built from the same floorplan script.
The sign-off of release 1.2 is described in section 10. Every figure that
rests on the SRAM macros' timing views is an estimate, because those views
are typical only (section 7).

1. Outline and abutment
=======================

1.1 Outline
-----------

The block is a rectangle with its origin at the lower left corner. The die
is the core plus a margin of 2.16 um on each side, and the core is sized
from the cell area of the frozen RTL at 53% utilization (block
specification, section 8.1). The outline and its grid are listed below,
from ``flow/dambulla_lmse/setup.tcl`` and the final database of run r13
(read with ``doc/integration_figures.tcl``).

============================ ================================================
Quantity                     Value
============================ ================================================
Die                          158.112 x 205.200 um, (0, 0) to
                             (158.112, 205.200)
Core                         153.792 x 200.880 um, (2.160, 2.160) to
                             (155.952, 203.040)
Die area                     32,444.6 um2
Site                         ``asap7sc7p5t``, 0.054 x 0.270 um
Die in sites and rows        2,928 sites x 760 rows
First row                    At (2.160, 2.160), orientation R0
============================ ================================================

The die spans a whole number of sites and rows, and the core starts 40
sites and 8 rows from the origin. An origin placed on the chip site grid
at a multiple of 0.054 um in x and of 0.540 um (two rows) in y keeps the
rows of block and chip in phase. The signal pins are centred on tracks of
the platform track grid, whose pitch is 0.048 um on M4 and M5 and
0.064 um on M6 and M7. With the chip tracks drawn by the same grid from
the chip origin, an origin at a multiple of 1.728 um in x and 8.640 um in
y keeps both the rows and every pin on the chip grid.

1.2 Macros and keep-outs
------------------------

The macros stand against the west, north and south edges and in the east
column, with their pins facing 14 um channels (block specification,
section 8.2). Their places in the final database of run r13 are listed
below.

====================== ======================== ==================== ================== ======
Instances              Macro                    x (um)               y (um)             Turn
====================== ======================== ==================== ================== ======
``u_dev_bank[0..3]``   ``fakeram7_256x32``      2.160 to 10.520      34.752 to 203.040  MY
``u_dev_bank[4..7]``   ``fakeram7_256x32``      24.520 to 32.880     34.752 to 203.040  R0
``u_qctx[0..1]``       ``fakeram_256x128``      32.880 to 49.600,    119.040 to 203.040 MY, R0
                                                63.600 to 80.320
``u_dom_bank[0..1]``   ``fakeram7_256x32``      80.320 to 88.680,    161.040 to 203.040 MY, R0
                                                102.680 to 111.040
``u_filter_way[0..3]`` ``fakeregfile_128x64``   48.336 to 109.776    2.160 to 35.760    MY, R0
``u_stage[0..3]``      ``fakeregfile_64x64``    125.232 to 133.592,  74.640 to 130.768  MY, R0
                                                147.592 to 155.952
====================== ======================== ==================== ================== ======

Inside the block each macro keeps a halo of 1.0 um from tap cells and from
the core's power straps (``macro_halo`` in ``setup.tcl``). Stacked banks
stand 0.096 um apart so that M4 can reach a bank's lowest pin. Gaps
narrower than a 14 um channel carry hard placement blockages, and the
mouths of the channels carry soft ones (8 hard and 7 soft in r13's
database). The margin between core and die holds no instance, only the
pins and the wires that reach them.

The south edge has no pins, so another block or chip cells may
abut it there. The west, north and east edges carry pins, and the chip
must leave room outside them for the wires that reach those pins.

1.3 Layers
----------

Signals are routed on M2 to M7, and M8 and M9 carry power only
(``signoff/dambulla_lmse.limits.toml``, ``max_layer`` in ``setup.tcl``).
The use of each layer and what the chip may do over the block are listed
below, from ``flow/dambulla_lmse/pdn.tcl`` and the pin script.

======== ================================================= =====================
Layer    Use in the block                                  Chip over the block
======== ================================================= =====================
M1, M2   Cell rails at 0.54 um, signals on M2              No routing
M3       Signals                                           No routing
M4       Signals, west and east pins, macro pins and       No routing
         macro obstructions (M1 to M4)
M5       Signals, power straps at 5.4 um (2.16 um over     No routing
         macros), north pins
M6       Signals, power straps at 2.7 um, west and east    No routing
         pins where a macro lies behind the edge
M7       Signals, power straps at 5.4 um, north pins       No routing
         where a macro lies behind the edge
M8       Power mesh at 10.8 um                             No routing
M9       Power mesh at 10.8 um, the ``VDD`` and ``VSS``    Connection to the
         pins                                              supply pins only
Pad      Not used                                          Free
======== ================================================= =====================

Every layer from M1 to M9 is used across the whole core, so the chip may
route signals over the block only on the Pad layer, and its supplies reach
the M9 supply pins from above (section 6).

2. Pins
=======

2.1 Pins by interface
---------------------

Pins are placed by script from the port groups
(``flow/dambulla_lmse/floorplan.tcl``). Each pin is a rectangle on the die
edge, ten wire widths long and centred on a track of its layer
(0.024 x 0.240 um on M4 and M5, 0.032 x 0.320 um on M6 and M7). The
interfaces are listed below, with the ports of the interface
specification, section 1.

================= ============================== ========================= =====
Interface         Ports                          Edge and position         Pins
================= ============================== ========================= =====
Clock             ``clk``                        West, middle (y 102.608   1
                                                 um, M6)
Lookup            ``lkup_*``                     West, upper half          48
Dirty events      ``dirty_*``                    West, lower half          50
Configuration     ``cfg_*``                      North                     132
Queue control     ``qctl_*``                     North                     24
Reset and test    ``rst_n``, ``dft_scan_en``,    North, scan pins above    18
                  ``dft_scan_in[7:0]``,          their chains (section 5)
                  ``dft_scan_out[7:0]``
AXI4 manager      ``axi_*`` and ``axi_aresetn``  East, read channel low,   673
                                                 write channel high
Total                                                                      946
================= ============================== ========================= =====

The pin layers and the closest spacing of pin centres on each edge are
listed below, from the final database of run r13.

====== ===== ====================== ================
Edge   Pins  Layers                 Closest spacing
====== ===== ====================== ================
West   99    18 on M4, 81 on M6     1.920 um
North  174   99 on M5, 75 on M7     0.832 um
East   673   485 on M4, 188 on M6   0.256 um
South  0
====== ===== ====================== ================

The exact place of every pin is in the pin order table of the hand-off
views (section 8). Eighteen outputs are constant zero, because bursts hold
at most 16 beats and start on a 32-byte beat: ``axi_awlen[7:4]``,
``axi_arlen[7:4]``, ``axi_awaddr[4:0]`` and ``axi_araddr[4:0]``
(``signoff/dambulla_lmse.toml``).

2.2 Budgets, drive and load
---------------------------

Every port except ``clk`` has a delay budget from its edge group. The
budgets count from the mean clock arrival at the port registers, not from
the ``clk`` pin, so the clock of section 3 must be matched for them to
hold. The share of the chip in each cycle is the input or output delay of
the SDC. The share of the block is about the rest after uncertainty, setup
and the port registers' spread, as derived in the block specification,
section 7. The budgets, drivers and loads are listed below, from
``constraints/dambulla_lmse.func.sdc`` and
``signoff/dambulla_lmse.limits.toml``. The shift mode has the same ones.

======= ========================== ======== ======== =========== ======================= =====
Edge    Ports                      Input    Output   Block's     Driver of the inputs    Load
                                   delay    delay    share, in                           (fF)
                                   (ps)     (ps)     and out
                                                     (ps)
======= ========================== ======== ======== =========== ======================= =====
West    ``lkup_*``, ``dirty_*``    0 to 365 0 to 365 455, 490    ``BUFx2_ASAP7_75t_R``   3
North   ``cfg_*``, ``qctl_*``,     0 to 410 0 to 410 410, 445    ``BUFx2_ASAP7_75t_R``   5
        ``rst_n``, ``dft_*``
East    ``axi_*``                  0 to 500 0 to 500 320, 355    ``BUFx2_ASAP7_75t_R``   8
======= ========================== ======== ======== =========== ======================= =====

An input must arrive at its pin at most the input delay after the clock
edge at the port registers, and an output leaves the block early enough to
give the chip the output delay before the next edge, including the setup of
the capturing register. The minimum delays are 0 ps. The hold checks of the
block therefore assume that an input changes no earlier than the edge at
its port registers, and that the register which captures an output needs no
hold time after that edge. Hold across the boundary must be closed at the
chip level with the FF model.

A chip driver weaker than ``BUFx2_ASAP7_75t_R``, or an output load above
the table's, is outside the conditions the block was signed off at, and
the path must be timed again at the chip level.

3. Clock
========

``clk`` enters on M6 at the middle of the west edge. It drives the free
register tree, 103 clock gates split into copies of at most 20 flops,
and a branch buffer of its own for each macro (block specification,
section 10). The requirements on the clock are listed below.

======================================== ======================= ===========================
Requirement                              Value                   Source
======================================== ======================= ===========================
Period, func mode                        909 ps (1.1 GHz)        ``dambulla_lmse.func.sdc``
Period, shift mode                       10 ns (100 MHz)         ``dambulla_lmse.shift.sdc``
Uncertainty, setup and hold              27 ps and 8 ps          Both SDC files
Driver of ``clk``                        ``BUFx4_ASAP7_75t_R``   Both SDC files and the
                                         or stronger             sign-off limits
Insertion delay to every flop and macro  350 ps at most          Block specification,
clock pin, at SS                                                 section 10
Skew over all flop and macro clock pins  80 ps at most           Block specification,
                                                                 section 10
Port registers from their mean arrival,  45.5 ps at most         Sign-off ``clocks``
func mode, every corner                  (5% of 909 ps)          check
Clock pin slew at TT                     60 ps at most           Sign-off ``clocks``
                                                                 check
======================================== ======================= ===========================

The chip tree must match the insertion delay of the block. Because the
port budgets count from the mean clock arrival at the port registers, the
chip must deliver ``clk`` at the pin early by that mean arrival, so that
the port registers are clocked together with the chip registers they
exchange data with. The 350 ps cap keeps the block tree within the
insertion of the translation pipeline's tree, so the chip can always
balance the block by taking ``clk`` from an earlier point of its own tree.
The figure to match is the mean arrival at the port registers at SS. The
clock report of the hand-off views (section 8) holds the clock figures of
the delivered build, and those of run r23 are in sections 9.1 and 9.2.

4. Resets
=========

Both resets are active low and synchronous. No reset in the block is
asynchronous, because the ASAP7 scan flop has no reset pin (block
specification, section 6.2). The block contains no reset synchroniser, so
each reset must be asserted and released in step with ``clk`` by a
synchroniser in the ``clk`` domain of the chip, and ``clk`` must run while
it is low. The two resets are listed below, from the interface
specification, section 2, and the block specification, section 6.2.

=============== ==================== ========================================== =========
Port            Timed as             Inside the block                           Low for
                                                                                at least
=============== ==================== ========================================== =========
``rst_n``       North input, 410 ps  Registered at the pin, then one stage for  16 cycles
                                     each region, so the internal reset lags
                                     the pin by two cycles. The ready and valid
                                     outputs sample the pin itself.
``axi_aresetn`` East input, 500 ps   Registered at the pin, then one stage.     16 cycles
                                     ``axi_bready`` and ``axi_rready`` sample
                                     the pin itself.
=============== ==================== ========================================== =========

``rst_n`` comes from the IOMMU's reset synchroniser and resets the block
but not its AXI interface, which drains every open burst after it.
``axi_aresetn`` is the AXI interface's own reset, shared with the fabric,
and clears the AXI unit alone. The effects of each reset alone are given
in the interface specification, sections 2.1 and 2.2.

At power-on the resets follow the sequence below, from the interface
specification, section 2.

1. At power-on, both resets are asserted together with ``clk`` running.
   The flops hold unknown values until then.
2. Both stay low for at least 16 cycles of ``clk``.
3. Both are released, in the same cycle or in either order.
4. Every ready output stays low until the initialization sweep of 256
   cycles and the AXI drain have finished. The ports are then open.

During operation either reset may be asserted alone, for at least 16
cycles.

After reset only the control outputs (valid, ready and ``axi_wlast``) are
defined, as the project's four-state reset check shows on the final
netlist. Data outputs may stay unknown until first written, and are
meaningful only while their valid is high.

5. Scan
=======

Every flop is a scan flop, ``SDFHx1_ASAP7_75t_R``, swapped in after
synthesis. The chains are stitched by placement. The flops are cut into
eight vertical strips of equal count, chain 0 the westmost, and each strip
is walked from the north edge down in rows of alternating direction
(``flow/lib/scan.tcl``). The chain ports stand on the north edge above
their own strips. The chains are listed below, with the length and
polarity of run r23 from the project's scan shift check.

===== ===================== ====================== ============ ============
Chain Scan input            Scan output            Flops (r23)  Polarity
                                                                (r23)
===== ===================== ====================== ============ ============
0     ``dft_scan_in[0]``    ``dft_scan_out[0]``    1,235        Inverting
1     ``dft_scan_in[1]``    ``dft_scan_out[1]``    1,236        True
2     ``dft_scan_in[2]``    ``dft_scan_out[2]``    1,236        True
3     ``dft_scan_in[3]``    ``dft_scan_out[3]``    1,236        True
4     ``dft_scan_in[4]``    ``dft_scan_out[4]``    1,235        Inverting
5     ``dft_scan_in[5]``    ``dft_scan_out[5]``    1,236        True
6     ``dft_scan_in[6]``    ``dft_scan_out[6]``    1,236        True
7     ``dft_scan_in[7]``    ``dft_scan_out[7]``    1,236        True
===== ===================== ====================== ============ ============

The scan flop has only an inverting output, so every flop inverts the
shifted bit and a chain of odd length inverts from scan input to scan
output.

``dft_scan_en`` is the scan enable. It drives the enable of every scan
flop and the test enable of every clock gate, so all gates pass the clock
while it is high. It is 0 in functional operation.

The shift mode (``constraints/dambulla_lmse.shift.sdc``) holds
``dft_scan_en`` at 1 by case analysis and shifts at 10 ns (100 MHz). Its
uncertainty, derates, port budgets, drivers and loads are those of the
func mode, and the scan ports are timed as north ports with the 410 ps
budget. Capture cycles are timed by the func mode, which holds
``dft_scan_en`` at 0. Because both modes fix the scan enable by case
analysis, neither times its own switching. The test controller must
change ``dft_scan_en`` with enough margin to the next edge of ``clk`` for
its tree to settle, and the chip timing must cover that path.

6. Supplies
===========

6.1 Supply pins and grid
------------------------

``VDD`` and ``VSS`` are pins on M9 only, each rail on 14 vertical straps
2.0 um wide at a pitch of 10.8 um that run from y 2.151 to 203.049 um.
The first ``VSS`` strap starts at x 4.160 um and the first ``VDD`` strap at
x 7.160 um. The straps of the grid are
listed below, from ``flow/dambulla_lmse/pdn.tcl``.

====== ================ ============ =======================================
Layer  Width (um)       Pitch (um)   Extent
====== ================ ============ =======================================
M1, M2 0.018            0.54         Cell rails, every row
M5     0.12             5.4          Whole core, 2.16 um over each macro
M6     0.288            2.7          Whole core
M7     0.544            5.4          Whole core
M8     2.0              10.8         Whole core, power only
M9     2.0              10.8         Whole core, power only, the supply pins
====== ================ ============ =======================================

6.2 Bumps
---------

The block is fed from the chip bump array through its M9 pins. Each rail
has bumps on a 40 um square pitch, and the ``VSS`` array is offset from the
``VDD`` array by half a pitch in both directions, so the two rails form a
checkerboard at 28.3 um. Each bump lands on a 12 um pad over the M9
straps. For sign-off the two arrays are centred on the block together,
which puts 20 bumps of each rail over the die
(``flow/power_sources.tcl``). The bump centres, in block coordinates, are
listed below.

====== ======================================= ===================================
Rail   x (um)                                  y (um)
====== ======================================= ===================================
VDD    29.056, 69.056, 109.056, 149.056        12.6, 52.6, 92.6, 132.6, 172.6
VSS    9.056, 49.056, 89.056, 129.056          32.6, 72.6, 112.6, 152.6, 192.6
====== ======================================= ===================================

The static IR analysis feeds each rail at three points along every M9 strap
of the rail under each pad, 60 points on ``VDD`` and 75 on ``VSS`` (five
``VSS`` pads span two straps). The points are generated from the power grid
by ``make power-sources`` into ``signoff/dambulla_lmse.power.toml``, and
``make signoff`` fails when the committed file differs from the grid. The
limit is a static drop of 3% on each rail
(``signoff/dambulla_lmse.limits.toml``), 19 mV at the SS corner's 0.63 V,
and the sign-off command analyses it with the currents at SS. The drop of
run r23 is in section 9.3. The drop rests on the macros' estimated power
(section 7). A bump array placed differently at the chip level changes the
drop, and the block must then be analysed again with the bump positions of
the chip.

7. SRAM macros
==============

The 20 macros are the platform's abstract ``fakeram`` and ``fakeregfile``
views, which have a typical timing view only and no layout, so their cells
in the GDS of the block are empty. Both SDC files derate their cell delays
by 10% early and late, against 5% on everything else, and time their setup
and hold checks of 50 ps as 55 ps (block specification, section 7). The masters and the full-activity power that the IR analysis
takes for each are listed below (``signoff/dambulla_lmse.limits.toml``).

====================== ===== ============= ========== ========================
Macro                  Count Size (um)     Power (mW) Use
====================== ===== ============= ========== ========================
``fakeram7_256x32``    10    8.36 x 42.0   2.0        Device-ID and domain-ID
                                                      maps
``fakeram_256x128``    2     16.72 x 84.0  4.5        Queue context
``fakeregfile_64x64``  4     8.36 x 28.0   2.0        Staging buffer
``fakeregfile_128x64`` 4     8.36 x 33.6   3.0        Dirty filter ways
====================== ===== ============= ========== ========================

The following rest on the typical views and are estimates:

- every path into or out of a macro (the read time of 218 ps is taken as
  240 ps, the setup and hold of 50 ps as 55 ps, block specification,
  section 7), and the hold cells on the macro inputs,
- the SS and FF Liberty models of the block, which carry the same macro
  delays at both corners,
- the macros' share of the workload power, and with it the static IR drop
  of section 6.2 and section 9.3.

The 10% derate is the margin held against the missing corners. No figure
of the macros at SS or FF has been compared with it.

8. Hand-off views
=================

The views are built by ``make`` from the committed sources and the final
database. ``make views`` writes every view into ``build/dambulla_lmse/views/``,
and ``make views-commit`` copies the small ones into the folder ``views/``,
whose own README describes them. The sign-off command compares each
committed view with the one just built. The views are listed below.

========================= ==================================================
View                      File
========================= ==================================================
GDS                       ``dambulla_lmse.gds`` in the build folder, a link
                          to ``final.gds``. The four macro cells in it are
                          empty
Scan-inserted netlist     ``dambulla_lmse.v``, and with supplies
                          ``dambulla_lmse_pg.v``, in the build folder
Parasitics, SS and FF     ``dambulla_lmse_ss.spef`` and
                          ``dambulla_lmse_ff.spef`` in the build folder,
                          extracted by the flow
LEF abstract              ``views/dambulla_lmse.lef``
Liberty, late (setup)     ``views/dambulla_lmse_ss.lib`` and
                          ``views/dambulla_lmse_ff.lib``
Liberty, early (hold)     ``views/dambulla_lmse_ss_early.lib`` and
                          ``views/dambulla_lmse_ff_early.lib``
SDC, func and shift       ``views/dambulla_lmse.func.sdc`` and
                          ``views/dambulla_lmse.shift.sdc``
Pin order table           ``views/dambulla_lmse.pins``
Clock report              ``views/dambulla_lmse.clock``
========================= ==================================================

Each corner has a late and an early Liberty view, since one arc holds one
delay and the block's clock-to-output delays differ between the two
analyses. Both carry the block's own 5% derate (10% on the macros), so the
chip must not derate the instance again. The port delays of the SDC files
count from a named port register through ``-reference_pin``, so that one
file holds at both corners. The views of run r23 were read back in a
small top level that instantiates the block by its Liberty views, and
their 1,852 port checks agreed with the block's own timing within 5 ps at
SS and at FF (``make check-views``, one of the own scripts that
``make signoff`` runs). The stand-alone SDC of the func mode, read with
the netlist and SPEF, agreed within 2 ps at both corners. The method is
that of run record "Views r05", section 4.

9. Figures of run r23
=====================

The figures below are those of run r23 (commit 57a2da3), the layout of
release 1.2. They are taken from the whole sign-off run on its final
database, or from the project's own checks on the same database. Timing
is on parasitics extracted from the routed wires, at SS with 5% OCV, the
10% macro derate and the 55 ps macro checks unless a corner is named.

9.1 Timing and clock
--------------------

The timing and clock figures are listed below. "Sign-off" is the sign-off
command, "own" is ``checks/clock_tree.tcl``.

========================================== ============ ============================ ========
Figure                                     Limit        Run r23                      Source
========================================== ============ ============================ ========
Setup WNS, func                            0 ps         +18.2 ps                     Sign-off
Setup WNS, shift                           0 ps         +9,109 ps                    Sign-off
Hold WNS at SS                             0 ps         +18.2 ps                     Sign-off
Hold WNS at TT                             0 ps         +14.2 ps                     Sign-off
Hold WNS at FF                             0 ps         +5.5 ps                      Sign-off
Mean clock arrival at the port registers   None         237.0 ps at SS, 180.4 ps at  Sign-off
                                                        TT, 150.7 ps at FF
Port registers from the mean arrival       45.5 ps      32.4 ps at SS (0 of 954      Sign-off
                                                        registers over), 25.9 ps at
                                                        TT, 24.2 ps at FF
Insertion at flops (min, mean, max)        350 ps       217.8, 254.0, 291.2 ps       Own
Insertion at clock gates (min, mean, max)               190.7, 221.8, 254.5 ps       Own
Insertion at macro clock pins (min, mean,  350 ps       242.3, 256.9, 277.5 ps       Own
max)
Skew over flops, latches and macro pins    80 ps        73.4 ps                      Own
Clock pin slew at TT                       60 ps        49.9 ps                      Sign-off
Slew at SS                                 320 ps       283.2 ps, 0 pins over        Sign-off
Clock tree                                              487 buffers and inverters,   Own
                                                        510 clock gates
========================================== ============ ============================ ========

The hold figures are the same in the shift mode.

9.2 Macro clock insertion
-------------------------

The insertion at each macro clock pin is listed below, at SS for the late
rising edge with 5% OCV. It comes from the own clock check,
``checks/clock_tree.tcl``, on the final database of run r23. The register
files have separate read and write clocks.

===================== ======================== =============== ==========
Instance              Macro                    ``clk`` or      ``wclk``
                                               ``rclk`` (ps)   (ps)
===================== ======================== =============== ==========
``u_dev_bank[0]``     ``fakeram7_256x32``      247.8
``u_dev_bank[1]``     ``fakeram7_256x32``      257.6
``u_dev_bank[2]``     ``fakeram7_256x32``      277.5
``u_dev_bank[3]``     ``fakeram7_256x32``      248.5
``u_dev_bank[4]``     ``fakeram7_256x32``      247.5
``u_dev_bank[5]``     ``fakeram7_256x32``      256.9
``u_dev_bank[6]``     ``fakeram7_256x32``      277.2
``u_dev_bank[7]``     ``fakeram7_256x32``      247.7
``u_dom_bank[0]``     ``fakeram7_256x32``      259.4
``u_dom_bank[1]``     ``fakeram7_256x32``      259.0
``u_qctx[0]``         ``fakeram_256x128``      242.3
``u_qctx[1]``         ``fakeram_256x128``      264.9
``u_stage[0]``        ``fakeregfile_64x64``    265.7           265.6
``u_stage[1]``        ``fakeregfile_64x64``    260.8           261.7
``u_stage[2]``        ``fakeregfile_64x64``    264.2           263.2
``u_stage[3]``        ``fakeregfile_64x64``    261.5           262.4
``u_filter_way[0]``   ``fakeregfile_128x64``   252.0           251.0
``u_filter_way[1]``   ``fakeregfile_128x64``   251.1           251.0
``u_filter_way[2]``   ``fakeregfile_128x64``   250.3           249.3
``u_filter_way[3]``   ``fakeregfile_128x64``   249.0           248.3
===================== ======================== =============== ==========

9.3 Supplies, layout and size
-----------------------------

The supply, layout and size figures are listed below. "Own" is
``checks/cell_share.tcl``.

=============================== ================== ============================= ========
Figure                          Limit              Run r23                       Source
=============================== ================== ============================= ========
Static IR drop, ``VDD``, SS     3% (19 mV)         2.14% (13.5 mV) of 0.63 V     Sign-off
Static IR drop, ``VSS``, SS     3% (19 mV)         2.47% (15.5 mV) of 0.63 V     Sign-off
Power at the workload, SS       None               145.2 mW, of which the        Sign-off
                                                   macros 134.4 mW from their
                                                   Liberty
Routing markers                 0                  0                             Sign-off
DRC deck                        Clean              Clean on 68 of the die's 336  Sign-off
                                                   windows, macros as black
                                                   boxes
LVS                             Clean              Clean, metal traced to the    Sign-off
                                                   cells' pins
Cells after synthesis                              52,182                        Sign-off
Standard cells after layout                        59,051, taps, fill and        Own
                                                   decaps aside
Flops                                              9,886                         Sign-off
Cell area                                          8,641.2 um2                   Own
Utilization, cells and macros   53% planned        55.1%                         Own
over the core
Hold cells                      Under 10% of the   2.83% (3,353 cells)           Own
                                cell area
SLVT cells                      25% of the cells   2.27%                         Own
=============================== ================== ============================= ========

10. Sign-off and open items
===========================

Release 1.2 replaces release 1.0 (run r13, commit 38572d3). It is the
layout of run r23, whose figures are given in section 9. It carries
functional ECO 1's refused register writes (interface specification,
section 7.3), the quiesce, scan count, macro check and drop mends of the
overview, section 1 Status, and a one-hot select register for the
configuration read mux (``cf_read_sel``). Its LEF differs from release
1.0's only in the M9 supply pins, now 2.0 um wide, and its pin order is
the same.

Release 1.2 is signed off. Its release run r24 built commit 0ca8bd7 from
a clean clone and ended ``SIGNOFF PASS`` with every own script passing,
with the figures of section 9. ``signoff/pending`` is empty. The items
below remain open.

- The restore engine is about 7,800 cells above the plan's estimate
  (Dambulla-LMSE overview, section 1 Status). The outline of section 1
  already includes them.
- Four mutants survive the testbench. Each has no effect at the ports
  under legal inputs (Dambulla-LMSE overview, section 1 Status).
- The hand-off views have not been read back into a timing run at the
  chip level.
- The DRC deck ran on 68 of the die's 336 windows, as drawn by the
  sign-off command. ASAP7 has no LVS deck, so LVS traced the GDS's metal
  and vias to the cells' pins and extracted no device.
- The GDS holds the 20 macros as empty cells, because their views have
  no layout. DRC and LVS took them as black boxes with their LEF pins.
- The SRAM macros have a typical view only, so every figure that rests on
  them is an estimate (section 7).
- The IR drop was analysed with the bump arrays of section 6.2 centred on
  the block, and must be analysed again for the bump positions of the chip.
