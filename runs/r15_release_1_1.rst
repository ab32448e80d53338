.. ===========================================================================
.. r15_release_1_1.rst : functional ECO 1 closed, and release run r15
.. ===========================================================================

================================================
r15: functional ECO 1 closed, and release 1.1
================================================

The third netlist of functional ECO 1 (``eco/eco1/README.rst``), its
layout on release 1.0's final database, and the release run r15 of
releases 1.0 and 1.1. The netlists before it, their routing rounds and the
stopped release run r14 are in ``r14_eco1.rst``.

1. Change
=========

The netlist change against release 1.0, by ``eco/eco1/eco1_patch.v`` and
``eco1_bind.txt`` (commit fb464f8)::

  + 80 gates eco1_cell_* (10 request decode, 2 restore window,
    62 log window, 6 refusal and status bit), 80 new nets eco1_*
  + loads on 82 frozen nets: 13 request and status decode outputs,
    cmd_restore, restore_busy, e2_valid, e2_enabled, log_accept,
    log_reserve[31:0], log_tail[31:0] (QN of each register)
  ~ _68737_/B and _47546_/C moved from the BUSY bit (driven by _47545_)
    to eco1_status_busy
  - nothing removed, nothing resized; no register added

The second netlist (81 gates, ``r14_eco1.rst``, section 4) missed setup
by 251.9 ps at SS after routing. Its path ran from a log tail register
through the pointer compare, a NOR3 with the filter's pending event, and
four more gates of the refusal into the BUSY bit. The compare's NOR3 stood
at the centre of its pins, pulled 30 um south by the pending event's gate
beside the filter, and the stages drove 5 to 8 fF each. Three changes,
each from that path:

- the refusal is reordered so that the decode, the restore window, the
  pending event and the old BUSY bit meet first in an AOI211, and the
  compare's last four signals reach the BUSY bit through an OAI21 (with
  the log register's write) and the final NAND3: 7 stages from the pointer
  register instead of 11. A yosys miter with the cells' Liberty functions
  proved the new gates equal to the old ones, and failed on a copy with
  one input of the final NAND3 changed;
- ``eco1_place.txt`` sets six gates beside named frozen cells: the final
  NAND3, the AOI211 and the two OAI21 beside the BUSY bit's loads and its
  old driver, and the pending event's OAI21 and a new BUFx4f beside the
  filter's three registers, from where the buffer drives the 120 um wire
  to the configuration unit;
- the patch stage reads release 1.0's extraction and estimates the change's
  nets from placement, so that the placed gates are timed with wires (the
  earlier stage timed them with none and read +80 ps).

A first version of this netlist, with the AOI211 merge but without the
buffer and the placement file, was routed once (round 1, with its
markers) and timed by a separate extraction of that database. It missed
by 115.1 ps through the AOI211, which stood 22 um from the BUSY bit's
loads, by 101.2 ps through the pending event's single OAI21 on the 120 um
wire, and by 26.0 ps through the pointer compare.

2. Layout
=========

The ECO stage ran at 12 threads on release 1.0's final database rebuilt
from the frozen scripts (``make eco1 NUM_THREADS=12``, commit fb464f8):

================================ =========================================
Step                             Result
================================ =========================================
Gates                            80 added, 6 of them beside named frozen
                                 cells; 2 pins moved; 82 frozen nets read
Fill                             103 fill cells under new gates replaced
                                 by 234 of the same flavour
Placed, estimated                through the new BUSY bit: setup +51.5 ps
                                 at SS, hold +77.2 ps at FF
Routing round 1                  162 nets, 15 markers in the session,
                                 9 in the splice's check (5 shorts, 1
                                 end-of-line spacing, 3 end-of-line
                                 keep-out); 43 held nets freed (39 around
                                 4 markers between the change's own nets)
Routing round 2                  205 nets, 1 marker in the session, 0 in
                                 the splice's check (35 windows; 4 on one
                                 net of the change alone, which pass)
Held nets                        60,391 keep their routing, 535,793.4 um of
                                 wire before and after
Rerouted nets (sign-off count)   202, bound 242
================================ =========================================

Extracted timing of the splice (functional mode), before and after:

=========================== ======================= =======================
Figure                      Release 1.0             ECO 1
=========================== ======================= =======================
Setup WNS at SS             +11.0 ps                +10.9 ps
Setup TNS at SS             0                       0
Hold WNS at SS              +14.2 ps                +14.3 ps
Hold WNS at FF              +1.0 ps                 +0.9 ps
=========================== ======================= =======================

The worst setup and hold paths are release 1.0's own (the setup path
inside the restore engine, the hold path from ``rst_n`` to
``rst_pin_q``). The paths through the new BUSY bit, from a separate
extraction of the ECO's final database: setup +25.0 ps at SS (from the
read pointer through the old BUSY bit, the AOI211 and the NAND3 to a
``log_enable`` register), +38.0 ps through the pointer compare (from
``log_tail[28]`` to ``cf_index[2]``), +386.5 ps at FF; hold +103.6 ps at
FF and +228.1 ps at SS. No path needed repair, so none ran.

``r15_eco1_gates.png`` shows the 80 gates in red on the die, drawn from
the ECO's final database of this build by the commands of
``make eco1-image``: the compare tree in a column beside the log's pointer
registers, the decode and the BUSY bit's gates in the configuration unit,
and the pending event's two gates beside the filter at the south.

3. Views
========

The LEF and pin order built from the ECO's final database equal release
1.0's. The timing models, constraints and clock report differ by the
coupling of the new wires: the clock report's latest flop moved from
247.5 to 246.2 ps at SS and from 175.8 to 174.7 ps at FF, and the
constraints only in the register arrivals quoted in their comments. They
are committed in ``views/eco1`` (``make eco1-views-commit``).

4. Sign-off of the trial build
==============================

Before the release run, ``signoff run signoff/dambulla_lmse_eco1.toml -j 4``
ran on this build (the ECO stage of commit fb464f8 on the release 1.0
database of this session's build folder). 30 checks passed, antenna,
levels and faults were not applicable, and record failed because
``runs/signoff.csv`` had no row for ``dambulla_lmse_eco1`` yet, which a
run with ``--record`` writes. Some of its figures:

================================ ======================= ==================
Figure                           ECO 1 (trial build)     Check
================================ ======================= ==================
Setup WNS, func, SS / TT / FF    +10.9 / +143.6 /        slack
                                 +198.3 ps
Hold WNS, func, SS / TT / FF     +20.1 / +14.8 / +4.8 ps slack
Equivalence with the reference   6 of 6 items, 547 s     equiv
Patched RTL against the netlist  7 of 7 items, 3,112 s   rtl
Gate-level bench                 24 of 24 items          gatesim
Frozen items                     6 of 6                  frozen
Goals                            80 cells added, 0       goals
                                 moved, 0 removed, 0
                                 resized, 202 nets
                                 rerouted
Views against the committed      9 of 9                  rebuilt
DRC deck, LVS                    clean                   drc, lvs
Static IR drop                   2.36% VDD, 2.66% VSS    ir
Power at the workload            146.5 mW                power
================================ ======================= ==================

The own scripts ran on the same build: scan shift and four-state reset
passed; insertion 223.1 to 287.5 ps at flops and 228.4 to 275.4 ps at
macros, skew 64.5 ps; hold cells 2.55% of the cell area, SLVT 3.10% of
the cells, utilization 55.1%.

5. Release run r15
==================

Run r15 was ``make signoff NUM_THREADS=12 RECORD=--record RELEASE=--release``
in a fresh clone of commit fb464f8 with an empty build folder. It failed
as a release run:

- release 1.0 rebuilt to GDS and views as before: its routed database's
  DEF after the ECO stage equalled, byte for byte, the one rebuilt earlier
  in the session from the same scripts, and the splice read setup WNS
  +11.0 ps, hold +14.2 ps at SS and +1.0 ps at FF;
- release 1.0's sign-off stopped before it began. ``make signoff`` starts
  it beside the ECO's build, and both makes went over release 1.0's stage
  stamps at once, since the patch stage's new input (the start's
  extraction, ``eco.spef``) had a rule through release 1.0's routed
  database. One make removed the stamp file that the other was about to
  move (``mv: cannot stat 'build/dambulla_lmse/floorplan.stamp.new'``).
  Commit 386312c gives that rule the final database, which the ECO's make
  takes as built, and ``make -n`` of the ECO's targets then lists no stamp
  of release 1.0;
- the sign-off command refuses ``--record`` together with ``--release``
  (``SIGNOFF ERROR: CI and releases compare figures with the record; write
  it in a run of your own``), which a by-hand start of release 1.0's
  sign-off in the same clone showed. The Makefile now stops on the two
  variables together. The ECO's figures were recorded in
  ``runs/signoff.csv`` by a run of their own on the trial build (section 6),
  so that a release run compares them;
- the ECO's build in the clone went through both routing rounds with the
  same figures as the trial build (round 1: 9 markers, 43 held nets freed;
  round 2: 205 nets, 0 markers in 35 windows). Its final DEF equalled the
  trial build's byte for byte, its LEF and pin file equalled release 1.0's
  committed ones, and its timing models, constraints and clock report
  equalled those in ``views/eco1``. Its sign-off then stopped on the same
  refusal of ``--record`` with ``--release``, while the four own scripts
  (scan shift, four-state reset, clock tree, cell shares) passed on it.

Release 1.1 is therefore not signed off, and release 1.0 (run r13) stays
the signed-off release. The release run is to be made again with
``make signoff NUM_THREADS=12 RELEASE=--release`` from a clean checkout.

6. The ECO's record
===================

``signoff run signoff/dambulla_lmse_eco1.toml -j 8 --record`` on the trial
build (section 4; the clone's build equalled it, section 5) ended
``SIGNOFF PASS dambulla_lmse_eco1: 30 passed; not applicable: antenna,
levels, faults, record``, and wrote the ECO's 15 main figures to
``runs/signoff.csv``: among them setup slack +10.9 ps, hold slack +4.8 ps,
cell area 8,637.47 um2, power 146.5 mW and 539,655 um of wire. The longest
checks were ``rtl`` (2,574 s), ``drc`` (1,700 s) and ``routing``
(1,316 s). This run is not a release run: it was not made from a clean
checkout in one go with release 1.0's, and it did not pass ``--release``.

7. Not done
===========

- The release run of releases 1.0 and 1.1 in one go,
  ``make signoff NUM_THREADS=12 RELEASE=--release`` from a clean checkout
  with an empty build folder, has not been made with the fixes of
  section 5, so release 1.1 is not signed off.
- Release 1.0's own sign-off did not run in r15; its last whole run is
  r13.
- No repair stage runs after the ECO's routing (``eco/eco1/README.rst``,
  section 4); none was needed here.
