==================================================
Run 25: Release 1.1, Mended RTL, First Part
==================================================

1. Run
======

Release 1.1 carries three mends of release 1.0. The core reset passes one
register after its synchronizer, and the AXI4-Lite slave reads the
synchronizer's output, so that no access is accepted after the edge at which
the core reset first acts. The probe view of ``bwc_lines`` forwards the
pending probe touch into the LRU order. Shift mode times ``scan_en`` to every
SE pin. The RTL and constraints changed in commit ad1efc8, the bench in
commit eecfd1c, and the project's check of the ``scan_en`` timing came in
commit de86219. Run 25 is the first part of the release build, from an
empty build folder. It is not a sign-off run of any level.

The layout was started with ``make eco NUM_CORES=8`` on 25 December 2026 at
23:48 (UTC) on the RTL and flow of commit ad1efc8. The later
commits of this part change no input of its stages (RTL, constraints, flow
scripts and settings), so make keeps them when it resumes at a later
commit. The stages took the times and peak memory in the following table,
read from the flow's logs.

====================================  ==========  ===========  ============
Stage                                 Ended       Time         Peak memory
====================================  ==========  ===========  ============
Synthesis                             23:57       8 min 47 s   0.5 GB
Floorplan, macros, taps, grid         00:01       3 min 9 s    0.8 GB
Placement                             00:24       23 min 46 s  1.7 GB
Clock tree and its repair             01:03       38 min 4 s   2.5 GB
Global route and its repair           01:52       49 min 5 s   3.9 GB
Detailed route                        stopped     2 h 6 min    40.1 GB
                                      03:58       (part)
====================================  ==========  ===========  ============

The same stages took 3 min 14 s, 10 min 35 s, 22 min 32 s and 23 min 51 s
for synthesis, placement, the tree and the global route in run 22 on the
release 1.0 RTL, so this machine ran each stage 1.7 to 2.7 times slower.
The stage times are therefore no guide to the RTL change.

The detailed route took 9 min 54 s for pin access, 1 min for track
assignment and 1 h 4 min 55 s for its first iteration, which left 52,812
violations (54,476 in run 22's first iteration on the release 1.0 RTL).
The second iteration was at 60% (32,420 violations) after 43 min 55 s,
at 40.1 GB, when it was stopped by hand at 03:58. At that pace the route
would have ended after this part's session had to land, and a session
stop ends every run, so it was stopped to free the memory for the front
checks. The route holds no state that make can resume: the next part
starts the detailed route again from ``5_1_grt.odb``, and from the
iteration times above it needs about four hours on this machine, alone.

The synthesized netlist holds 88,166 cells (22,989 um2 before placement).
Placement stitched 16 chains: two of 1,086 flip-flops, thirteen of 1,087 on
``clk`` and one of 87 on ``lite_clk``, one flip-flop more than release 1.0,
the core reset's register. After the global route and its repair, the
worst setup slack at SS was +13.3 ps with the flow's 40 ps margin, on
estimated wires (``u_probe.lines_select[2]`` to ``u_deliver.unpin_line[1]``),
the worst hold slack -1.6 ps, which the repair after routing takes, and no
layer overflowed (M3 at 56.0% usage, the highest).

2. Front end
============

The sign-off command's front checks ran on the mended RTL with their own
output folders, beside the layout. Its results are in the following table.

=============================================  ======================================
Check                                          Result
=============================================  ======================================
``make signoff-gate`` (lock, design, bench,    lock, design pass; bench 16 of 16
coverage, mutants), ``-j 4``, at commit        items (940 s); 99.85% lines, 98.24%
eecfd1c                                        branches; mutants 28 of 30, control
                                               19 of 20 (survivors 11, 29, 96)
The same at commit 65d8b1d                     bench 16 of 16 items (906 s); same
                                               coverage; mutants 28 of 30, control
                                               20 of 20 (survivors 11, 29)
``make signoff-gate-eco2``, ``-j 3``, on the   lock, design pass; bench 16 of 16
patched copy at commit eecfd1c                 items (1,519 s); 99.86% lines, 98.63%
                                               branches; mutants 27 of 30, control
                                               19 of 20 (survivors 3, 11, 30, 96)
The same, ``-j 4``, at commit 65d8b1d          bench 16 of 16 items (1,406 s); same
                                               coverage; mutants 28 of 30, control
                                               20 of 20 (survivors 11, 30)
Bench by the verification engineer, 12 runs    12 of 12 pass; hit interval 2.000,
(``make bench``)                               fill interval 4.000, hit latency 6
Four-state check and its selftest              XCHECK PASS (307 edges judged, 0
                                               outputs not 0 in reset); selftest
                                               fails without reset, as it must
=============================================  ======================================

The new bench cases were seen to fail on the RTL of commit 192c2fa, which
holds the defects. The lines that they printed there were:

::

  ERROR core_reset edge 2003: read of 010 first sampled at edge 1993, rst_n low at 1992
    to 1995: read accepted at edge 1995 returned 00000000, expected 00000002 from before
    the reset
  ERROR core_reset edge 1494: AXI4-Lite ready during core reset
  ERROR collisions edge 2091: cancelled pin in set 30, fifth beam 1 cycles later: beam 0
    of the set not cached
  ERROR collisions edge 2182: AR for beam 11739, none expected

Survivor 96 of the first draw held the fill-buffer entry record of one
line (line 35) at its reset value. The bypass run sent each line from the
buffer once, in whichever entry it landed in, and the sign-off command's
own mutant binary passed it. Commit 65d8b1d adds a delivery of every line
from each entry while both entries hold unwritten lines, and the second
gate run kills 96. Survivors 11 and 29 are the release's two (design
review, section 4). Survivor 3 of the ``bwc_eco2`` draw held bit 0 of
lane 8's exponent at 1 in its saturation test, and the same bypass part,
whose 256 extra lines carry more records through the lanes, kills it in
the second run of that gate. Survivors 11 and 30 there are the same two
faults.

The old RTL also fails the reset-edge checks of the core_reset and sections
runs, which follow the new edges; the two lines of core_reset quoted above
are the access defect itself, and the collisions run has no reset.

3. Scan enable timing
=====================

``make check-scan-enable`` on the placed database (``build/bwc/placed.odb``)
with the shift mode files found 16,448 SE pins of scan flip-flops and clock
gates, each reached by a constrained setup path and a constrained hold path
from ``scan_en``. The worst slacks there were 5,358 ps for setup and
67.6 ps for hold, on estimated wires and ideal clocks. The fault case,
with ``scan_en`` held at 1 as release 1.0 held it, printed
``FAIL  setup timed from scan_en to every SE pin (16448 of 16448
untimed ...)`` and failed, as it must. The sign-off command's early run on
the placed database (``signoff run signoff/bwc.toml --early``) passed
lock, placement, exceptions, constrained and sdc in both modes.

The other checks that CI runs on the placed database passed there too,
each with its fault case failing as it must: ``check-floorplan`` (and its
two fault cases), ``check-placed``, ``check-targets`` (97,678 placed
instances against the plan's 97,500, +0.2%; SLVT 0.0%) and
``check-scan``, which shifted through all 16 chains (``SCAN PASS 16 of 16
chains``).

4. Open in this part
====================

- The detailed route was stopped in its second iteration (section 1). It,
  the rest of the build (the repair after routing, the swaps, fill and GDS
  of ``bwc``, the ECO rounds of ``bwc_eco``), the views, the own scripts
  on the final databases and the sign-off runs of both levels have not
  run.
- No timing of the mended RTL after routing exists yet.
