.. ===========================================================================
.. r08_release.rst : failed release attempt, whole run from a clean checkout
.. ===========================================================================

==================================================
r08: failed release attempt from a clean checkout
==================================================

1. Run
======

Run r08 was an attempt at release 1.0, and it failed: the sign-off
command ended ``SIGNOFF FAIL`` (section 2), so r08 is not a release.
Release 1.0 is the closing run r13 of commit 38572d3 (record
``r09_clock_trunks.rst``, section 7). Run r08 was made by ``make signoff
NUM_THREADS=12 RECORD=--record`` in a fresh clone of commit 4b119de
with an empty build folder, in one go, from synthesis to GDS, the hand-off
views and the whole sign-off run, in 73 minutes. Its
``runs/signoff.csv`` is committed. The flow is that of run r06 (record
``r06_clock_routing.rst``), with the fix for clock gate copies on one spot,
which moved no copy on this placement.

The placement came out byte for byte the same as r06's, and the clock
stage reported the same figures, but its database differed from r06's in
the mirroring of two cells (``optimize_mirroring``, 19,701 against 19,699
mirrored). From global routing on the runs part::

  cts_tree: setup WNS -166.0 ps, TNS -5653.6 ps
  cts_tree: hold WNS -56.3 ps
  cts: setup WNS 1.2 ps, TNS 0.0 ps
  cts: hold WNS 8.4 ps
  global_route_before_repair: setup WNS -68.4 ps, TNS -10718.9 ps
  global_route_before_repair: hold WNS -13.4 ps
  global_route: setup WNS 19.6 ps, TNS 0.0 ps
  global_route: hold WNS -12.5 ps
  route: 0 markers after detailed routing

2. Sign-off
===========

The sign-off command and the own scripts ended::

  SIGNOFF FAIL dambulla_lmse (not signed off): 24 passed; failed: slack, rebuilt; open: clocks, electrical;
  not applicable: lock, frozen, antenna, levels, faults, record
  fail hold/func/FF: -0.009816 ns (at least 0), u_lookup.data[6]$_DFF_P_/QN to
       u_table.g_bank[0].inv_state[2]$_DFF_P_/SI; 22 of 21418 endpoints miss, by 0.05761 ns in all
  fail port_skew/func/SS/clk: 0.056978 ns (at most 0.04545), lkup_req_ready$_DFF_P_/CLK at 0.2904,
       mean 0.2334; 14 of 953 port registers over
  fail slew/func/TT: 60.497 ps (at most 60), cf_wdata[43]$_DFF_P_/CLK; 3 of 9868 pins over
  fail slew/func/SS: 6 pins over; worst u_dirty_log.g_line[3].g_entry[3].u_entry_gate.u_icg/ENA 0.3468 ns
  check-scan: PASS
  check-reset: PASS
  check-clock: FAIL
  check-cells: PASS
  CHECK clock: skew 86.8 ps over flops, latches and macro pins (limit 80 ps)
  CHECK clock: insertion 199.4 to 313.1 ps (limit 350 ps), parasitics extracted with rcx_patterns.rules

Setup is met at every corner (+10.3 ps at SS), hold at SS and TT (+6.9
and +4.9 ps), and the drop is 2.35% on VDD and 2.66% on VSS. The routing
has no marker, and DRC and LVS pass. Hold cells are 2.15% of the cell
area, SLVT cells 2.57% of the cells, utilization 54.8%, and the die
32,445 um2 (goal at most 32,445 um2, passed).

``rebuilt`` failed because the committed views were those of r06's
database. The release's own views were then copied in (``make
views-commit``) and the group run again on the release database
(``--only rebuilt``, its own output folder) passed 9 of 9; those views are
committed. ``record`` wrote the release's figures to ``runs/signoff.csv``.

The misses at FF hold, port skew and the clock check come from the same
place as in r05 and r07. The channel's flops were clocked at up to 313.1
ps against 278.0 ps in r06, although the flow was r06's: the trunks into
the channel from the core's centre routed longer again. Run r06 met every
clock and hold limit with this flow, so the reserve fix holds the tree only
when global routing gives those trunks a direct path. A local driver in
the channel did not help on its own (r06 record, section 2); holding the
trunks on fixed routes, or a driver in the channel together with the
reserve, are the next things to try, and the ECO stage, which repaired
r05's hold at FF without moving other wires, is the place for the
remaining hold paths once it keeps setup. Each miss stands in
``signoff/pending`` with its figure. The SRAM macros have a typical view
only, so every figure through them is an estimate.

3. Pictures
===========

``r08_final.png`` is the final layout (``make image``), and
``r08_clock_tree.png`` the routed clock tree (``make clock-image``): tree
nets red, leaf nets light blue, buffers as dark squares and gates as blue
squares.

.. image:: r08_final.png
   :width: 300

.. image:: r08_clock_tree.png
   :width: 300
