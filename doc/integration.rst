.. ===========================================================================
.. integration.rst : notes for chip integration of the block
.. ===========================================================================

=================================
Dambulla-LMSE integration notes
=================================

Dambulla-LMSE is delivered as one hardened ASAP7 block, ``dambulla_lmse``,
with one clock, two synchronous resets and eight scan chains. These notes
give what the chip integrator needs beyond the port contract in the
Dambulla-LMSE interface specification. Figures that rest on the abstract
SRAM views are estimates.

1. Outline and pins
===================

The block is a rectangle about 1.3 times taller than wide. The die is the
core plus a margin of 2.16 um on each side. Pins are on the west, north
and east edges only, as the block specification gives in its section on
pins. No pin lies on the south edge, so the block may abut another block
there.

2. Supply bumps
===============

The block is fed from the chip's bump array through M9. Each rail has its
bumps on a 40 um square pitch, and the VSS array is offset from the VDD
array by half a pitch in both directions, so that the two rails together
form a checkerboard at 28.3 um. Each bump lands on a 12 um pad over the
block's M9 straps.

For sign-off the two arrays are centred on the block together, which puts
20 bumps of each rail over the die. The feed points given to the static
IR analysis are three points along each M9 strap of the rail under each
pad. They are generated from the power grid by ``make power-sources``
into ``signoff/dambulla_lmse.power.toml``, and ``make signoff`` fails when
the committed file differs from the grid. An array placed differently at
the chip level changes the drop, and the block must then be analysed
again with the chip's bump positions.

The M8 and M9 mesh has a pitch of 10.8 um. Straps are 1.6 um wide on M8
and M9 and 0.544 um on M7. The block's own M9 straps carry power only and
may be crossed by the chip's redistribution layer wherever it keeps to the
pad positions above.

3. Clock
========

``clk`` enters at the middle of the west edge and must be driven by a
cell no weaker than ``BUFx4_ASAP7_75t_R``. The port budgets count from the
mean clock arrival at the block's port registers, so the chip's tree must
deliver ``clk`` at the block's pin early by that mean insertion delay. The
clock report of the final run lists the insertion delay at every macro
clock pin and the mean at the port registers (``make check-clock``,
report ``build/checks/final/clock/clock_tree.rpt``).

4. Hand-off views
=================

The views listed below are built by ``make`` from the committed sources.
The LEF abstract and the two Liberty timing models come from ``make
views`` (``flow/dambulla_lmse/views.tcl``), one OpenROAD session a corner
with the routed wires extracted: with both corners loaded in one session,
the fast model would take the slow corner's clock-to-output delays and
hide hold misses at the top level. The models are written from the
functional constraints without their ``set_driving_cell`` lines, since the
timing-model writer counts the clock port's driver into every arc; the
chip applies its own drivers. The macros have a typical view only, so both
models carry the same macro delays (block specification, section 5).

========================= =====================================================
View                      File
========================= =====================================================
GDS                       ``build/dambulla_lmse/final.gds``
Scan-inserted netlist     ``build/dambulla_lmse/final.v`` (with supplies:
                          ``final_pg.v``)
DEF                       ``build/dambulla_lmse/final.def``
Constraints               ``constraints/dambulla_lmse.func.sdc`` and
                          ``constraints/dambulla_lmse.shift.sdc``
SPEF                      extracted by the sign-off run, in its ``parasitics``
                          folder
LEF abstract              ``build/dambulla_lmse/views/dambulla_lmse.lef``
Liberty, SS and FF        ``build/dambulla_lmse/views/dambulla_lmse_ss.lib``,
                          ``dambulla_lmse_ff.lib``
Pin order                 ``flow/dambulla_lmse/floorplan.tcl`` (placed by
                          script from the port groups)
========================= =====================================================
