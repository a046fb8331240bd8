==================================================
Run 27: Release 1.1, Mended RTL, Third Part
==================================================

1. Run
======

Run 27 builds release 1.1 again from an empty build folder, on a new
machine of the same kind, since the build folder of runs 25 and 26 was not
kept. ``make eco NUM_CORES=8`` was started on 26 December 2026 at 13:06
(UTC) at commit 34632d5. Its RTL, constraints and flow scripts are those of
commit ad1efc8, from which run 25 was built. The two commits that landed
during the run change the banner of the shift-mode constraints and the
bench, and neither is an input of a layout stage. The stages took the
times in the following table, read from the flow's logs.

====================================  ==========  ===============  ============
Stage                                 Ended       Time             Peak memory
====================================  ==========  ===============  ============
Synthesis                             13:13       7 min 37 s       0.5 GB
Floorplan, macros, taps, grid         13:16       2 min 47 s       0.8 GB
Placement                             13:34       17 min 27 s      1.7 GB
Clock tree and its repair             13:59       25 min 18 s      2.5 GB
Global route and its repair           14:36       37 min 12 s      3.9 GB
Detailed route                        16:39       2 h 2 min 16 s   41.9 GB
Repair after routing, round 1         running at  n/a              44.8 GB so far
                                      landing
====================================  ==========  ===============  ============

This machine ran the stages 1.2 to 2 times faster than run 25's. The
global route used 55.96% of M3, the most used layer, with no overflow on
any layer, as in run 25.

2. Detailed Route
=================

The detailed route took 5 min 23 s for pin access, 37 s for track
assignment and 1 h 54 min 44 s of router time in all, in eight iterations
that left the following violations.

=========  ==========  ==============
Iteration  Violations  Wire (um)
=========  ==========  ==============
0          52,812      1,196,466
1          13,054      1,194,522
2          11,729      1,194,529
3          706         1,195,411
4          22          1,195,448
5, 6       18          1,195,451
7          0           1,195,463
=========  ==========  ==============

The routed design has 1,195,463 um of wire and 1,392,517 vias, the figures
of run 26's detailed route, and the router's progress lines at the end of
each iteration (44,248, 12,569, 11,426, 681, 22, 18, 18 and 0) include
every count that run 26's record quotes. That record took 12,569 and 681
from those progress lines, where the table gives the count after each
iteration's closing check.

3. Repair After Routing
=======================

The repair's first lines equal run 26's::

   Before round 1, slow: WNS -26.7, TNS -26.7, hold 20.9, slew 21, cap 0
   Before round 1, fast: WNS 178.0, TNS 0.0, hold 0.1, slew 0, cap 0

It resized 15 cells (11 up, 4 down) and inserted 8 buffers for slew, 4 for
setup and 3 for hold, with 74 nets changed, as run 26's did. The route of
the changed nets and of the 1,035 scan enable nets stopped on the same pin
at 20% of its first iteration::

   [ERROR DRT-1231] Pin u_sections.state\[3820\]$_SDFFE_PP0P_/SI does not have access point
   [WARNING FLW-0903] Detailed route stopped on a pin without access (u_sections.state\[3820\]$_SDFFE_PP0P_/SI): rerouting its 1 nets

The repeated route's first three iterations left 10,076, 1,374 and
11,221 violations, a rise in the third iteration like the full route's
above. The fourth was at 90% with 3,918 violations at 18:48, at up to
44.8 GB of the machine's 47, and was running at landing.

4. Bench and CI
===============

Commit 52d6c3e moves the stream setup and the full-rate hit loop, which
the entry-pair and written-under-bypass cases repeated, into two shared
tasks. The order of every random draw, section and delivery is kept, so
``make bench`` gave 12 of 12 runs with the same figure and note lines as
before, and the bwc_eco2 bench patch still applies with no fuzz. The front
checks gave the results in the following table. They ran in a separate
worktree with no lock folder beside it, so their lock item read not
applicable, and it read the same in the CI run on a clean clone. The lock
item was then run alone in the main checkout for ``bwc`` and ``bwc_eco``
(``signoff run ... --only lock``) and passed for both.

=============================================  ======================================
Check                                          Result
=============================================  ======================================
``make signoff-gate``, ``GATE_THREADS=4``      bench 16 of 16 items; 99.85% lines,
                                               98.24% branches; mutants 28 of 30,
                                               control 20 of 20 (survivors 11, 29)
``make signoff-gate-eco2``,                    bench 16 of 16 items; 99.86% lines,
``ECO2_GATE_THREADS=3``                        98.63% branches; mutants 28 of 30,
                                               control 20 of 20 (survivors 11, 30)
``make bench``, ``make bench-eco2``            12 of 12 runs pass on each
``.ci/run`` on a clean clone of commit         exit 0 in 2,738 s, beside the layout
3e4852d, HOME unset                            run's clock tree and global route
=============================================  ======================================

5. Open in this part
====================

- The repair after routing was running at landing. The swaps, fill and
  GDS of ``bwc``, the ECO rounds of ``bwc_eco``, the views, the own scripts
  on the final databases and the sign-off runs of both levels have not
  run.
- No timing of the repaired database exists yet, and no layout picture of
  release 1.1 was drawn.
- CI was not run on commit 52d6c3e, which changes only the bench.
