.. ===========================================================================
.. README.rst : functional ECO 1 on release 1.0's layout
.. ===========================================================================

=========================================
Functional ECO 1: refused register writes
=========================================

These files are the record of functional ECO 1. Its stages, checks and
sign-off configuration (``dambulla_lmse_eco1.toml``) run at commit 2465bb1,
on release 1.0's layout. Release 1.2 carries the same change in ``rtl/``
and ``tb/`` and is laid out by a run of its own, so neither ``make`` nor CI
runs anything in this folder. The views of the ECO's build, which were
``views/eco1`` at that commit, are kept in ``views/`` here.

ECO 1 makes the block refuse, with status BUSY, a ``REG_WRITE`` of
``RESTORE_BASE`` or ``RESTORE_LINES`` in the restore window and of
``LOG_BASE`` or ``LOG_SIZE`` in the log window (interface specification,
section 7.3 Register writes during an operation). Release 1.0 took those
writes, and one of them could overwrite other guests' map entries, leave a
restore pass running until ABORT, lose log entries without counting them,
or send every later log line to the address of the line before it. The
change is made on release 1.0's signed-off layout. The frozen RTL, bench,
constraints and flow scripts stay as they are, so ``make`` still rebuilds
release 1.0's database.

1. Sources
==========

``rtl.patch`` and ``tb.patch`` apply to copies of ``rtl/`` and ``tb/``,
which ``make eco1-src`` writes to ``build/eco1/src``. The RTL patch adds the
unit ``lmse_write_guard``, which decodes the request at the configuration
unit's read pointer and, for a refused write, sets the BUSY bit of the
decoded status. Every later use of the status (the response header and the
OK decode that enables the register write) then sees BUSY. The guard reads
registers only: the two request words' opcode and address bits, the read
pointer, the RESTORE start pulse and busy flag, the filter's compare-stage
valid and enable flags, its way-update flag, and the log's reserve and tail
pointers. The bench patch brings the reference model and the existing
tests to sections 7.3 and 7.4 and adds the runs ``test=restore_window`` and
``test=log_window``.

2. Netlist change
=================

The change to the frozen netlist is written out by hand in
``eco1_patch.v``: 80 gates, each with a new output net. They read 82 nets
of the frozen netlist, named in ``eco1_bind.txt`` by the cell that drives
each one, and the new BUSY bit takes the place of the old one at its two
loads. No frozen cell is moved, changed or removed, and no register is
added, so the clock tree stays as signed off.

============================== ====== =======================================
Group                          Gates  Cells
============================== ====== =======================================
Request decode                 10     NOR2, NAND3, NOR3, NAND2, AND2, INV,
                                      AO22
Restore window                 2      NAND2, NAND3 (window and register)
Log window                     62     OAI21 and BUFx4f (the filter's pending
                                      event), 32 XNOR2, 28 NAND2/NOR2 in a
                                      tree down to four signals
Refusal and status bit         6      2 NOR3, AOI211, 2 OAI21, NAND3
============================== ====== =======================================

The pointer compare is the late input: the pointer registers' outputs
arrive some 400 ps into the cycle at the slow corner, and the register
enables behind the BUSY bit need it about 350 ps later. So the decode, the
restore window, the filter's pending event and the old BUSY bit are merged
first (AOI211), and the compare's last four signals enter the BUSY bit
through two gates only (OAI21 with the log register's write, then NAND3).

3. Reference netlist
====================

The equivalence proof compares the ECO's final netlist with a reference
made by ``make eco1-synth``: the guard synthesized alone with the block's
synthesis steps (``synth_guard.tcl``), joined with release 1.0's
synthesized netlist by ``join_reference.py``. The guard's inputs there come
from the registers themselves, through inverters, and not from the nets
that ``eco1_bind.txt`` names, so the proof also covers the choice of those
nets. Only the BUSY bit's net and its two loads are shared with the binding
file. A synthesis of the whole patched copy maps both CRC-32C engines into
other XOR trees than release 1.0's, and the sign-off prover left the next
states of their 64 registers undecided. The comparison with the patched RTL
itself is the sign-off command's ``rtl`` check.

4. Stages
=========

``make eco1`` builds the ECO's final database in ``build/dambulla_lmse_eco1``:

- ``patch.tcl`` reads release 1.0's final database and its extraction,
  adds the gates, places each at the centre of the pins that it reaches,
  or beside the frozen cells that ``eco1_place.txt`` names, with two sites
  of room on each side (other cells locked), times the placed gates with
  their wires estimated from placement, replaces the fill under each gate by fill
  of that fill's threshold flavour (the gate takes the same flavour), checks
  that no frozen cell moved, changed or went, and lists the nets whose pins
  changed for routing,
- the frozen ECO routing (``flow/dambulla_lmse/eco_route.tcl`` and
  ``eco_splice.tcl``) routes those nets alone, with every other net held,
  and checks that no held net changed. When the splice's check finds
  markers between the change's nets and held ones, ``widen.tcl`` frees the
  held nets that the markers name (clock nets excepted), and they are routed
  with the change in the next round, three rounds at most,
- ``flow/dambulla_lmse/final.tcl``, ``flow/gds.sh`` and the views scripts
  then give the final database, GDS and hand-off views, as for release 1.0.
  ``make eco1-views-commit`` copies the ECO's timing models, constraints
  and clock report to ``views/eco1``; its LEF and pin order are compared
  with release 1.0's.

No repair stage runs after routing. The splice's extraction times both
corners in the functional mode and the sign-off command times both modes;
in the run recorded in ``runs/r15_release_1_1.rst`` the change broke no
path at either, so there was nothing to repair, and a repair limited to
the change's own cells is not written. A change that misses timing stops
at sign-off.

``make eco1-bad`` shows a binding to a cell of another master and a load
pin off the status net each stopping the patch stage and the reference
join, and a gate of ``eco1_place.txt`` set beside another new gate in
place of a frozen cell stopping the patch stage. ``make eco1-image`` draws the new gates on the die and in the
changed region. ``signoff/dambulla_lmse_eco1.toml`` is the ECO's sign-off
configuration, and ``make signoff`` signs off release 1.0 and then ECO 1.
