.. ===========================================================================
.. r14_eco1.rst : functional ECO 1 and release run r14 (release 1.1)
.. ===========================================================================

================================================
r14: functional ECO 1 and release 1.1
================================================

1. Change
=========

Functional ECO 1 refuses a ``REG_WRITE`` of ``RESTORE_BASE`` or
``RESTORE_LINES`` in the restore window and of ``LOG_BASE`` or
``LOG_SIZE`` in the log window (interface specification, section 7.3). It
is made on the final database of release 1.0 (run r13, commit 38572d3),
rebuilt from the frozen scripts, by the stages in ``eco/eco1/README.rst``.

The netlist change against release 1.0, by ``eco/eco1/eco1_patch.v`` and
``eco1_bind.txt``::

  + 81 gates eco1_cell_* (11 request decode, 1 restore window,
    64 log window, 5 refusal), 81 new nets eco1_*
  + loads on 82 frozen nets: 13 request and status decode outputs,
    cmd_restore, restore_busy, e2_valid, e2_enabled, log_accept,
    log_reserve[31:0], log_tail[31:0] (QN of each register)
  ~ _68737_/B and _47546_/C moved from the BUSY bit _13880_ (driven by
    _47545_) to eco1_status_busy
  - nothing removed; no register added

2. Reference netlist and equivalence
====================================

Three references were tried against the patched netlist, each with
``signoff run --only equiv``:

================================= ============================================
Reference                         Result
================================= ============================================
Whole patched copy, block         64 of 9,868 registers undecided (CRC-32C
synthesis                         of the scan and restore engines), 536 s
Whole patched copy, gates mapped  the same 64 undecided, 600 s
one to one without ABC
Guard synthesized alone, joined   all 6 items proved, 54 s (first netlist),
with release 1.0's synthesis      37 s (81-gate netlist)
================================= ============================================

A change of a few gates in the configuration unit remaps the whole block:
a structural comparison of the two syntheses found 4,946 of 9,868
register fan-in cones changed, both CRC engines among them. The prover
leaves the XOR trees of two different mappings of one CRC undecided, so
the reference keeps release 1.0's synthesis and adds the guard's own. The
sign-off command's ``rtl`` check compares the ECO's netlist with the
patched RTL, by proof except for 84 of 32,230 compare points (the CRC
registers among them), which rest on 20,000 random cycles.

3. Layout
=========

The first netlist read the log pointers through a tree of four-input ORs.
Routed and extracted, it reached the BUSY bit at 907 ps against 762 ps
needed by the register enables behind it (setup WNS -145.5 ps at SS,
TNS -58.3 ns), while the BUSY bit itself, through the new OR gate, kept
72.9 ps of slack. The pointer compare became a tree of two-input inverting
gates, with the refusal merged last, which brought the gate count from 59
to 81.

Routing the change's nets alone with every other net held left markers
that the router could not clear:

================================== ====== ======== ===========================
Routing                            Nets   Session  Splice's check
                                          markers
================================== ====== ======== ===========================
Nets of the change alone           141    30       26 (1 corner spacing,
                                                   3 end-of-line spacing,
                                                   12 end-of-line keep-out,
                                                   9 shorts, 1 spacing)
Held nets within 1 um of a new     2,381  13       9 (4 corner spacing, 5
gate or 0.5 um of a rerouted pin                   end-of-line keep-out)
also freed
Held nets named by the markers     153    5        4, all between two
freed (second round)                               abutted new gates
================================== ====== ======== ===========================

The routing session sees held wires as special wiring and obstructions,
so it checks corner spacing and end-of-line rules against them otherwise
than the splice's check, in which every net is regular. The stage
therefore frees the held nets that the splice's markers name and routes
again, and the new gates get two sites of room on each side, since the
last four markers lay between two abutted gates of the decode.

4. Second netlist
=================

With the 81-gate netlist and two sites of room beside each new gate, the
stage ran at 12 threads with the scripts of commit 8c02454 on release
1.0's final database rebuilt from the frozen scripts (round 1 gave the
same figures at 4 threads):

===== ====== ======== ===================================== ================
Round Nets   Session  Splice's check                        Freed for the
             markers                                        next round
===== ====== ======== ===================================== ================
1     163    17       9 (1 corner spacing, 4 shorts, 1      4 named, 67
                      end-of-line spacing, 3 end-of-line    around markers
                      keep-out)                             on one net
2     234    3        1 (corner spacing, _03941_ and        81 around
                      net10787 on M2)                       markers on one
                                                            net
3     315    5        0 in 54 windows (10 on one net       -
                      alone, which pass)
===== ====== ======== ===================================== ================

The widening script counted markers on one net alone, which the splice's
check passes, and freed the held nets around them (67 and 81 nets). It
now counts only the markers that the check counts; on the four markers of
an earlier second round it freed 39 nets. The bound of 244 rerouted nets
in the ECO's goals was derived before these rounds, and round 3 routes 315.
The frozen checks of an earlier first round's database passed (``signoff
run --only frozen``: 6 of 6, with 59 cells added, none removed, resized or
moved, and 141 nets rerouted, for the 59-gate netlist).

The third round closed the routing, and the splice's extraction timed the
ECO's database::

  eco: 0 markers between the ECO's nets and other shapes in 54 windows
  eco: setup WNS -251.9 ps, TNS -119758.7 ps
  eco: hold WNS 16.1 ps at SS, 2.2 ps at FF

Setup is missed through the log window, from a tail pointer register to a
configuration register enable::

  414.1 v log_tail[28]$_SDFFE_PP0P_/QN       (SDFHx1, 152.3 ps)
  499.3 ^ eco1_cell_pointer_diff_28/Y        (XOR2x2,  85.2 ps)
  705.1 ^ eco1_cell_diff_16_1/Y              (NAND2x1, 88.2 ps)
  808.9 v eco1_cell_log_window_n/Y           (NOR3x1, 103.8 ps)
 1002.8 ^ eco1_cell_status_busy/Y            (OR2x2)
 1356.5 ^ cf_index[2]$_SDFFE_PP0P_/D         slack -251.9 ps

``r14_eco1_gates.png`` (made by ``make eco1-image`` from the third
round's final database) shows the 81 gates in red: a column beside the
log's pointer registers, a group by the configuration unit, and a few
gates near the filter.

The gates of the compare stand at the centres of the pointer registers
that they read, which lie far apart, so single-drive gates drive long
wires (88 to 104 ps a stage), and each pointer register drives one more
load. Hold at FF fell from +4.6 to +2.2 ps. The next step is a compact
placement of the compare tree with stronger gates, and a repair stage
limited to the change's own cells and nets, timed on the extracted
database.

5. Release run r14
==================

Run r14 was ``make signoff NUM_THREADS=12 RECORD=--record
RELEASE=--release`` in a fresh clone of commit 70eb4cb with an empty build
folder. It was stopped after 90 minutes, in release 1.0's detailed
routing, because it could not end within the session and its cores were
needed for the ECO's routing rounds above. Neither sign-off ran, no
figures were recorded, and release 1.0 (run r13) stays the signed-off
release.

6. Not done
===========

The items below were left open by this record. The third netlist and the
release run that followed are in ``r15_release_1_1.rst``.

- The ECO's final database misses setup by 251.9 ps (section 4), so its
  sign-off run, its own scripts and its views have not been made
  (``signoff/pending``).
- The picture of the changed region needs an ECO final database
  (``make eco1-image``), so none is committed.
- The third round routed 315 nets, above the bound of 244 in the ECO's
  goals, because the widening then counted markers on one net alone.
