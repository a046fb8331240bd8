===================================================
Run 24: bwc_eco2 Repair Round 1 (Timing History)
===================================================

1. Round
========

Repair round 1 of ``bwc_eco2`` started from run 23's routed edit and ran
``eco/bwc_eco2/repair.tcl`` with ``make eco2 NUM_CORES=8`` at commit
652c3c1, in a session of its own, on the parasitics extracted from the
routed edit. It repaired slew, then setup to a 30 ps margin without SLVT,
then hold, at the ECO period (``clk`` 1017.25 ps, ``lite_clk`` 2034.5 ps,
setup uncertainty kept at 31.5 ps and 63 ps)::

   [INFO RSZ-0034] Found 76 slew violations.
   [INFO RSZ-0038] Inserted 100 buffers in 76 nets.
   [INFO RSZ-0094] Found 26 endpoints with setup violations.
   [INFO RSZ-0040] Inserted 13 buffers.
   [INFO RSZ-0051] Resized 13 instances: 13 up, 0 up match, 0 down, 0 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0032] Inserted 9 hold buffers.
   Instances added 122, resized 15, moved 0, removed 0
   Instances touched in all rounds: 1165 of 115224, 1.01%

The setup repair ended at +16.9 ps in its own view, in which the new nets
are estimated, with 6 endpoints still inside the 30 ps margin, and the
hold repair at +0.4 ps on ``u_csr.late_snapshot[24]``'s scan input.

2. Route
========

The 249 changed nets were routed with every other net held as in run 23.
The route did not converge::

   Number of violations: 5134, 1378, 740, 271, 104, 74, 59, 59, 30, 29, 29,
   26, 26, 22, 22, 22, 22, 36, 35, 35, 35, 35, 34, 34, 67, 67

It was stopped by hand in its 26th iteration, 33 minutes in, at a peak
of 33.7 GB, since it was not converging. To read what was left, the same round was run again with the
route cut at ten iterations (``DETAILED_ROUTE_END_ITERATION=10``), which
gave the same counts and stopped with::

   Route of 249 changed nets: 29 violations, 0 antenna violations, 2118 s, peak 33.67 GB (4.39 GB before)
   Error: repair.tcl, 52 eco2: route left 29 violations and 0 antenna violations

Its report holds 28 shorts and one spacing violation to VDD. Twenty of the
shorts are on M2, five on M3, two on M4 and one on M5, each between a net
that the round changed (most of them the new buffers' nets, such as
``net44430``) and a net beside it, for example::

   violation type: Short
   	srcs: net:net23632 net:net44430
   	bbox = (67.1710, 192.8520) - (67.2350, 192.8700) on Layer M2

3. Diagnosis and Fix
====================

The route held every net with no metal on M1 or M2 over an edited cell,
grown by one M2 pitch (36 nm). The repair's buffers went into the gaps
that legalization found among locked cells, and the held M2 and M3 wires
just beside them left their pins no way out, so the router could only
short. Why the edit's own cells of run 23 routed clean with the same
margin was not examined; the edit spread them over the gaps near their
loads before legalization, which may have left them more room.

The route now leaves to the router every net with metal on M1 to M3 within
0.5 um (14 M2 pitches) of an edited cell. The edit was run again with this
change (commit of this record). Its route left 1,555 nets to the router
(672 before), took the wire off seven of them, three of them clock nets,
for a pin contact on a gcell line, and converged::

   Number of violations: 2640, 559, 514, 84, 4, 3, 0
   Route of 1208 changed nets: 0 violations, 0 antenna violations, 975 s, peak 16.80 GB (0.78 GB before)
   Routed edit, slow: WNS -0.9, TNS -0.9, hold -44.9, slew 348, cap 0
   Routed edit, fast: WNS 162.5, TNS 0.0, hold -32.0, slew 79, cap 0

Round 1 then ran again on this routed edit. Its repair added 119 cells and
resized 16 (1.01% touched in all), and its route of 248 changed nets left
4,484 nets to the router and took the wire off 27 of them for a pin
contact on a gcell line. It did not converge either::

   Number of violations: 5675, 1045, 670, 216, 121, 88, 78, 77, 77

It was stopped by hand in its tenth iteration, 36 minutes in, at a peak
of 39.0 GB. The wider margin therefore did not cure the round's route,
and the diagnosis above is at best incomplete. The markers of this try
were not read, because the route was stopped before it wrote them.

The edit's own route converges, and the round's route of far fewer nets
does not. A round that needs no route would avoid the question: the slew
misses are on the edit's decode and select nets, which the edit can
buffer itself; the setup miss of 0.9 ps can be taken by threshold voltage
swaps, which keep every wire; and the hold misses are on the scan inputs
of the new flip-flops, where the edit can place delay cells as it stitches
them. That is the next step, and it has not been tried.

4. Timing History
=================

No database was written by the round, so there is no after column. The
figures before are those of run 23's routed edit (margin of one pitch).

==========================  ==================
Figure                      Before (run 23)
==========================  ==================
setup WNS, SS               -2.5 ps
hold WNS, SS / FF           -47.6 / -35.2 ps
slew violations, SS / FF    359 / 79
==========================  ==================

Touched instances after the round's edits: 1.01% of 115,224 (limit 1.5%).
Equivalence was not run on the round, since it wrote no database.
