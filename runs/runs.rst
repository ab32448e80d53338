.. ===========================================================================
.. runs.rst : table of implementation runs
.. ===========================================================================

=====================
Dambulla-LMSE runs
=====================

Each run below was made with ``make`` from the commit it names, r01 to r03
with 8 threads, r04 with 14 (its clock stage with 2) and r05 to r24 with
12, except r22's stopped detailed routing, which ran with 3.
Timing is at SS
in the func mode with 5% OCV, 10% derate on the SRAM macros and 27 ps of
setup uncertainty, from placement parasitics, or from the global-route
estimate where the stage is global routing; r04's comes from the whole
sign-off run on extracted parasitics, as do r05b's and r05's; r05a's are
those of its global-route stage. Hold is at FF. The SRAM macros have
a typical view only, so every figure that rests on them is an estimate.

The runs are listed below. Stage is the last stage reached. Overflow is
that of global routing and DRC the router's marker count. Both are blank
where routing has not been run. WNS, TNS and hold of r03 are those of the
global-route stage, since detailed routing did not finish. r09's timing
figures were not kept, and its marker count stayed between 417 and 474
over five detailed-routing iterations (the table gives the highest). r10's machine was stopped during its sign-off
run, so its figures are those of its global-route stage. r12 remade
r11's folder from the ECO stage on. r14, the release run of release 1.1,
was stopped in release 1.0's detailed routing; its ECO figures come from
the stage's own runs (record ``r14_eco1.rst``). r15, a release run of
both releases, built release 1.0 and ECO 1 but neither sign-off ran (the
ECO's build raced release 1.0's sign-off over stage stamps, and the
command refuses to record in a release run); its figures are the ECO's
splice extraction, hold at FF (record ``r15_release_1_1.rst``). r16 to
r19 are runs of the RTL of release 1.2, timed with the 55 ps macro checks
(record ``r16_release_1_2.rst``). r16's figures come from the sign-off
command's slack and drop groups, and it failed the drop at SS. r17's come
from its whole sign-off run, which failed the port skew of the clocks
group. r18 remade r17's folder from global routing on with the far clock
buffers moved, and its figures are those of the ECO stage's splice
extraction with a 5 ps setup margin; with 15 ps its ECO routing kept 4
markers in its second round. r19, a release run of 45012b1, was stopped in
detailed routing. r20 remade r17's folder from global routing on with an
uncommitted variant of the move, described in its record, and passed the
clocks group while one setup endpoint missed. r21 to r24 are recorded in
``r21_release_1_2.rst``. r21's figures are those of its ECO stage and the
own clock check, and the sign-off command was not run on it. r22 remade
r21's folder from global routing on with an uncommitted setup margin of
35 ps, and its figures are those of that stage. r23 remade r21's folder
from the clock stage on, and its figures come from its whole sign-off
run. r24, the release run of r23's record from a clean clone, ended
``SIGNOFF PASS`` with the same figures and is release 1.2.

===== ======== ============ ========= ========== ====== ======== ===== ==========
Run   Commit   Stage        WNS (ps)  TNS (ns)   Hold   Overflow DRC   Cell area
===== ======== ============ ========= ========== ====== ======== ===== ==========
r01   6685b62  placement    -415.4    -86.2      n/a                   7,656 um2
r02   ee1e02a  placement    -0.7      -0.0007    n/a                   8,083 um2
r03   b931d20  detailed     -44.2     -0.87      -45.4  0        6     8,640 um2
               routing,
               stopped
r04   a02d635  sign-off     -6.9      -0.018     -21.9  0        6     8,680 um2
r05a  9123c37  detailed     -0.1      -0.0001    -23.1  0        0
               routing,
               stopped
r05b  4d05372  sign-off     -13.6     -0.050     -4.8   0        0     8,554 um2
r05   8dc7381  sign-off     +1.3      0          -40.6  0        0     8,624 um2
r06   acc4f0a  sign-off     +12.9     0          +1.5   0        0     8,566 um2
r07   549712b  sign-off     +2.0      0          -10.9  0        0     8,617 um2
r08   4b119de  sign-off     +10.3     0          -9.8   0        0     8,563 um2
r09   0feabab  detailed                                 0        474
               routing,
               stopped
r10   bfdbbd8  sign-off,    +20.1     0          +8.4   0        0
               cut off
r11   b0f9b14  sign-off     +11.0     0          +3.7   0        0     8,627 um2
r12   ac7c029  sign-off     +11.0     0          +4.6   0        0     8,627 um2
r13   38572d3  sign-off     +11.0     0          +4.6   0        0     8,627 um2
r14   70eb4cb  detailed
               routing,
               stopped
r15   fb464f8  ECO 1        +10.9     0          +0.9   0        0     8,637 um2
               routing,
               failed
r16   b522a38  sign-off     +9.8      0          +6.3   0        0     8,613 um2
               groups,
               drop failed
r17   b808e2b  sign-off,    +8.2      0          +6.7   0        0     8,613 um2
               clocks
               failed
r18   45012b1  ECO          -4.9      -0.019     +5.5   0        4
               routing,
               failed
r19   45012b1  detailed
               routing,
               stopped
r20   b808e2b  clocks and   -5.8      -0.006     +5.2   0        0
      variant  slack
               groups
r21   ec4ea2e  ECO,         -20.2     -0.043     +5.7   0        0
               skew
               failed
r22   ec4ea2e  detailed     +35.1     0          +3.9   0
      variant  routing,
               stopped
r23   57a2da3  sign-off     +18.2     0          +5.5   0        0     8,641 um2
r24   0ca8bd7  release      +18.2     0          +5.5   0        0     8,641 um2
               run, PASS
===== ======== ============ ========= ========== ====== ======== ===== ==========

1. Records
==========

- ``r01_first_placement.rst``: first synthesis and placement of the full RTL
- ``r02_repair_and_rtl_depth.rst``: placement after the RTL depth fixes and
  setup repair
- ``r03_first_full_pass.rst``: clock tree, global and detailed routing, the
  sign-off groups that need no routed layout, and the own scripts
- ``r04_routed_signoff.rst``: SLVT tree with balanced gated branches,
  routing to GDS and the first whole sign-off run
- ``r05_clean_signoff.rst``: gap between stacked banks, split clock gates,
  denser power grid, and the whole run from a clean checkout
- ``r06_clock_routing.rst``: the late west branch of the routed clock tree
  traced to the power grid, the global-routing reserve on M6 and M7, runs
  r06 and r07, and the ECO stage that keeps the wires
- ``r08_release.rst``: a release attempt from a clean checkout that
  failed sign-off; release 1.0 is r13
- ``r08_eco.rst``: the ECO stage's corner-spacing and parasitics faults
  fixed, and the stage run on the release run's routed database
- ``r09_clock_trunks.rst``: the trunk into the west column rerouted in
  global routing, wide trunk wires (r09), the tree held through routing
  (r10, r11), slew repaired by the ECO stage on the routed database (r12)
  and the closing run r13, which is release 1.0
- ``r14_eco1.rst``: functional ECO 1 on release 1.0's layout, its
  reference netlist, routing rounds and the stopped release run r14
- ``r15_release_1_1.rst``: ECO 1's third netlist, which meets timing, its
  layout and views, and the release run r15 of releases 1.0 and 1.1
- ``r16_release_1_2.rst``: the RTL of release 1.2, the drop at SS and the
  wider M8 and M9 straps (r16, r17), the far clock buffers (r17, r18, r20)
  and the stopped release run r19
- ``r21_release_1_2.rst``: the configuration read select, the far
  buffers of both clock trees, the tighter balance goal and repair margin
  (r21 to r23), and the release run r24 of release 1.2
- ``views_r05.rst``: hand-off views built from r05's final database and
  read back in a top level
