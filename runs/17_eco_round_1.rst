=====================================
Run 17: ECO Round 1 (Timing History)
=====================================

1. Round
========

Round 1 of ``bwc_eco`` sized cells on the setup paths that fail at the ECO
period (``clk`` 1017.25 ps, ``lite_clk`` 2034.5 ps, setup uncertainty kept at
31.5 ps and 63 ps). It started from the frozen base, run 15's final database,
and ran ``eco/round_1.tcl`` with ``make build/bwc_eco/round_1.odb`` (flow of
commit 3c81cc0, 8 threads). The base's final database was marked up to date
with make's ``-o``, because the post-route stage's digest changed with the
route handler of that commit while its database did not (run 16). The
resizer aimed 30 ps beyond the period, since changed nets read about that
much better on estimated wires than rerouted and extracted (runs 13 to 15).
It was kept off SLVT.

2. Timing History
=================

The round's figures are listed in the following table. The setup and hold
figures of ``func`` come from the round's own extraction with the ECO
constraints of the flow (``scan_en`` free), and the endpoint and cell counts
and the ``shift`` figures from ``make check-eco-margin``, on run 15's final
database before and on the round's database after. The two reports agree on
the round's database to 0.2 ps.

==========================  ============  ============
Figure                      Before        After
==========================  ============  ============
setup WNS, SS               -64.6 ps      -41.0 ps
setup TNS, SS               -210.1 ps     -525.8 ps
failing setup endpoints     10            60
cells on failing paths      164 (0.14%)   345 (0.30%)
setup WNS, FF               +154.3 ps     +155.1 ps
hold WNS, SS                +17.8 ps      +17.2 ps
hold WNS, FF                +2.7 ps       +2.5 ps
shift setup WNS, SS         +3748.5 ps    +3750.0 ps
shift hold WNS, SS / FF     +26.0 / +6.7  +26.2 / +6.8
detailed route violations   0             1,711
==========================  ============  ============

The after figures rest on a database with 1,711 routing violations, 407 of
them shorts, so they are not a sign-off figure. The worst path after the
round was not reported by name: the round's script prints figures only, and
the resizer's last worst endpoint was ``u_fetch.sent[4]``.

The resizer saw 341 endpoints within 30 ps of failing and resized 224
instances (306 steps up and 85 down over its passes). Its own view ended at
-8.7 ps. No cell was added, removed or swapped.

==============================  ==================================
Check                           Result
==============================  ==================================
Touched instances, this round   224
Touched instances, all rounds   0.19% of 115,224 (limit 4%)
SLVT share                      0.0% (limit 28%)
Equivalence with frozen         pass, 6 of 6 items
==============================  ==================================

The equivalence is the sign-off command's ``equiv`` check on the round's
database (``-D stage=round_1 --only equiv``), which compared 1,135 outputs,
16,389 registers and 1,468 macro inputs with ``scan_en`` at 0. The touched
and SLVT shares come from ``make check-eco-touched``.

3. Route
========

The 524 changed nets and the 1,031 scan enable nets were routed again
around the kept wires. The first two iterations left 19,597 and 2,299
violations in 22 and 21 minutes. In the third the router stopped::

   [ERROR DRT-1231] Pin g_slice\[3\].u_slice.g_buffer\[1\].row_data\[78\]$_DFF_P_/SI does not have access point
   [WARNING FLW-0903] Detailed route stopped on a pin without access (g_slice\[3\].u_slice.g_buffer\[1\].row_data\[78\]$_DFF_P_/SI): rerouting its 1 nets

This is the same pin as in run 16, after a different set of edits. The flip-
flop (SDFHx1, mirrored, at 152.172, 101.790 um) abuts another scan flip-flop
on its left, and its scan input net also drives a hold buffer and a gate.
The stop therefore comes from the base's own wiring around that pin, once
the router rips up its tile.

The handler removed the wire of that one net and routed again in the same
session. This route fell from 21,301 to 1,711 violations by the seventh
iteration and then did not change for 58 iterations, 55 minutes in all.
The violations are spread over the die: 494 metal spacing, 445 end-of-line
keep-out, 407 shorts, 175 rechecks, 99 cut spacing, 80 end-of-line spacing
and 11 cut shorts, on signal nets, on 511 scan enable nets and against the
supply straps (399). The route before the stop was falling as fast as run
15's, so the frozen count points at the state that the stopped route left
in the session, not at the design.

4. Diagnosis and Next Steps
===========================

The round's sizing took the worst endpoint from -64.6 ps to -41.0 ps, but
the route did not finish, and 60 endpoints now fail (TNS -525.8 ps) on a
database whose wires are not clean. Round 1 is therefore not a base for
round 2. Round 2 (threshold voltage swaps to the 30 ps margin, then buffers,
then hold) has not run.

Two fixes follow, neither yet run:

- Remove the wires of the net on this scan input pin and of the nets of its
  two neighbours before the first route of every round, since the stop
  repeats there.
- After any stop, write the database and repeat the route in a new
  OpenROAD session, as was done for the estimator stop of run 15, instead
  of in the session that the stopped route left.

5. Margin Report
================

The summary lines of ``make check-eco-margin`` on the round's database, in
a session of its own with OpenRCX extraction and the sign-off constraints,
are copied below from its log.

.. include:: 17_eco_round_1_margin.txt
   :literal:
