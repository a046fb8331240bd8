==================================================
Run 26: Release 1.1, Mended RTL, Second Part
==================================================

1. Run
======

Run 26 continues the release 1.1 build of run 25 in the same build folder.
``make eco NUM_CORES=8`` was started again on 26 December 2026 at 06:10
(UTC) at commit 99ce433. The digests of the RTL, constraints and flow
scripts equalled those that run 25's stages were built from (commit
ad1efc8), so make kept synthesis, floorplan, placement, the tree and the
global route, and started at the detailed route from ``5_1_grt.odb``. The
commits of this part change only the bench and documents, which are no
input of a layout stage. The stages took the times in the following table,
read from the flow's logs.

====================================  ==========  ===============  ============
Stage                                 Ended       Time             Peak memory
====================================  ==========  ===============  ============
Detailed route                        10:13       4 h 0 min 21 s   40.6 GB
Repair after routing, round 1         running at  n/a              n/a
                                      landing
====================================  ==========  ===============  ============

The detailed route took 11 min 14 s for pin access, 1 min for track
assignment and 3 h 47 min 42 s for eight iterations. Its first two
iterations left the same counts as run 25's (52,812 and 12,569 violations),
since the route repeats exactly at a fixed thread count. The third left
681, the fourth 22, and the seventh, on the stubborn tiles, none. The
routed design has 1,195,463 um of wire and 1,392,517 vias, and the
antenna check found no violation.

2. Timing as Routed
===================

The repair after routing extracts the routed database and times it before
any change. Its first lines were::

   Before round 1, slow: WNS -26.7, TNS -26.7, hold 20.9, slew 21, cap 0
   Before round 1, fast: WNS 178.0, TNS 0.0, hold 0.1, slew 0, cap 0

So on extracted wires at SS, one endpoint missed setup by 26.7 ps
(``u_probe.decide_section[0]``), 21 slew violations were counted against
the repair's 288 ps limit, and hold was met at both corners. The global
route had read +13.3 ps on estimated wires, so extraction took about
40 ps from the worst slack, which is the margin that the global route's
repair keeps for it.

The repair resized 15 cells, inserted 8 buffers for slew, 4 for setup and
3 for hold, and its table ended at a worst slack of +21.4 ps on its
estimated wires. 74 nets changed. The route of the changed nets and of
the 1,035 scan enable nets stopped once on a pin without an access
point::

   [ERROR DRT-1231] Pin u_sections.state\[3820\]$_SDFFE_PP0P_/SI does not have access point

The flow's repeat for that error (``eco_detailed_route``) removed the
wires of that pin's net and started the route again at 11:10, after 57
minutes in this step. Its first iteration had reached 90% with 5,772
violations at 11:53, at up to 41.4 GB, and the route was running when
this part landed.

3. Bench
========

Two bench changes came in this part, each run with the sign-off command's
front checks.

With seeds other than the default, ``pinned_set`` had failed on seeds 6,
10, 11 and 13 ("late, expected a hit"). The cause was in the bench. Its
settling wait ended 48 edges after the last request and the last accepted
descriptor, but not after the last burst, so in ``victim_walk`` it could
end one edge after a burst's last beat. The model then marked the line
ready and the next request expected a hit, while the block buffers a line
up to 32 cycles after the last beat (interface specification, section 4),
here 5. Commit ee4d361 makes the wait run 48 edges past the last burst
too. ``pinned_set`` then passed seeds 6, 10, 11, 13, 21 and 22 in the
repository's build, and seeds 1 to 20 in an engineering copy with the same
change, where the other eleven runs passed seeds 2 to 8.

The sign-off command's coverage then found one branch fewer covered:
``rtl/bwc_fill.sv`` line 405, where a fill-buffer entry stays in its drain
state while a delivery that chose the bypass still reads it. The old
bench had reached it by timing alone. Commit 9f50fc2 adds a case to the
``bypass`` run that requests a line 3, 4 and 5 edges after the last hit of
a stream, as its rows are written, and then delivers the line that takes
the entry next. The entry is held 1, 2 and 3 cycles. In an engineering
copy, RTL that frees the entry when written with no bypass busy, or that
skips the drain state, failed the new step with::

   ERROR bypass edge 32271:  hit beat 0 of beam 15418 handle 1311: antenna 0 is 7fffa000, expected fe1afe96

and the old bench passed both. RTL that frees a draining entry whatever
``bypass_busy`` says is not seen at the ports. The next line's first row
write lands on the edge that loads the delivery's first beat, and its
second row cannot come before the second beat is loaded, so the data is
right. That mutant was not made a bench case.

The front checks gave the results in the following table.

=============================================  ======================================
Check                                          Result
=============================================  ======================================
``make signoff-gate``, ``-j 3``, at commit     lock, design pass; bench 16 of 16
ee4d361                                        items (993 s); 99.85% lines, 97.89%
                                               branches (``bwc_fill.sv:405`` else
                                               newly uncovered); mutants 28 of 30,
                                               control 20 of 20 (survivors 11, 29)
The same at commit 9f50fc2                     bench 16 of 16 items (1,180 s);
                                               99.85% lines, 98.24% branches;
                                               mutants 28 of 30, control 20 of 20
                                               (survivors 11, 29)
``make signoff-gate-eco2``, ``-j 4``, on the   lock, design pass; bench 16 of 16
patched copy at commit 9f50fc2                 items (1,701 s); 99.86% lines, 98.63%
                                               branches; mutants 28 of 30, control
                                               20 of 20 (survivors 11, 30)
``make bench`` and ``make bench-eco2`` at      12 of 12 runs pass on each
commit ee4d361
=============================================  ======================================

4. Open in this part
====================

- The repair after routing was running at landing, and the swaps, fill
  and GDS of ``bwc``, the ECO rounds of ``bwc_eco``, the views, the own
  scripts on the final databases and the sign-off runs of both levels have
  not run.
- The figures above are of the routed database before repair. No final
  timing of the mended RTL exists yet.
