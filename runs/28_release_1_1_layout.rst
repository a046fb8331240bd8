===================================================
Run 28: Release 1.1, Layout Without a Routed Repair
===================================================

1. Run
======

Run 28 builds release 1.1 again from an empty build folder, on a new
machine of the same kind, since the build folder of run 27 was not kept.
``make eco NUM_CORES=8`` was started on 26 December 2026 at 19:39 (UTC) at
commit 41943c0, whose RTL, constraints and flow scripts up to the
detailed route are those of commit ad1efc8 (runs 25 to 27). Two flow
commits landed during the run, each before the stage that reads it:

- Commit 17789b6 routes only the changed nets after a repair on the routed
  database (no longer the 1,035 scan enable nets with them), and repeats a
  route that stops on a pin without an access point (DRT-1231) up to six
  times for the failing pins' nets. The repair round of this run read it.
- Commit 6178fda takes the routed database to the threshold voltage swaps
  without a repair round (``POST_ROUTE_ROUNDS = 0``), after the repair
  round of this run was stopped (section 3). Every later stage read it.

The stages took the times in the following table, read from the flow's
logs.

====================================  ==========  ===============  ============
Stage                                 Ended       Time             Peak memory
====================================  ==========  ===============  ============
Synthesis                             19:46       7 min 37 s       0.5 GB
Floorplan, macros, taps, grid         19:49       3 min 8 s        0.8 GB
Placement                             20:08       19 min 1 s       1.7 GB
Clock tree and its repair             20:30       21 min 59 s      2.5 GB
Global route and its repair           21:07       36 min 29 s      3.9 GB
Detailed route                        23:10       2 h 3 min 4 s    41.5 GB
Repair after routing, round 1         stopped     1 h 7 min        43.3 GB
                                      00:17
Threshold voltage swaps               00:28       about 10 min     n/a
Fill, final report, GDS               00:34       about 6 min      n/a
====================================  ==========  ===============  ============

The global route used 55.96% of M3 with no overflow on any layer, and the
detailed route ended with no violation after eight iterations, with
1,195,463 um of wire and 1,392,517 vias: the figures of runs 26 and 27,
since the stages repeat exactly at a fixed thread count.

2. Timing as Routed
===================

Extracted at SS and FF before any change, the routed database read as in
runs 26 and 27::

   Before round 1, slow: WNS -26.7, TNS -26.7, hold 20.9, slew 21, cap 0
   Before round 1, fast: WNS 178.0, TNS 0.0, hold 0.1, slew 0, cap 0

One endpoint (``u_probe.decide_section[0]``) missed setup by 26.7 ps at SS,
and hold was met at SS and FF. The 21 slew figures count pins over the
repair's own limit of 288 ps; the worst is 300.06 ps (``place19181/A``),
within the Liberty limit of 320 ps that sign-off applies.

3. Repair After Routing, Stopped
================================

The repair round made the changes of runs 26 and 27: 15 cells resized
(11 up, 4 down), 8 buffers for slew, 4 for setup and 3 for hold, 74 nets
changed. Under commit 17789b6 only those nets lost their wires::

   Nets changed: 74, wires detached: 110855, other wires removed: 0

The route still stopped at 20% of its first iteration on the pin of runs
26 and 27::

   [ERROR DRT-1231] Pin u_sections.state\[3820\]$_SDFFE_PP0P_/SI does not have access point
   [WARNING FLW-0903] Detailed route stopped on a pin without access (u_sections.state\[3820\]$_SDFFE_PP0P_/SI): rerouting its 1 nets

The repeat's first iteration left 1,631 violations (run 27, with the scan
enable nets: 10,076). Each iteration still took about 25 minutes: the
router's track assignment took every net of the design (539,930 vertical
and 390,664 horizontal wires, as in a full route), and its iterations
walked the whole core at up to 43.3 GB. At 00:17, with the second
iteration half done (1,356 violations at 50%), the round had run 1 h 7 min,
and the pattern of runs 26 and 27 pointed to another hour or more. It was
stopped by hand.

The routed database's only miss against sign-off's limits was the setup
of one endpoint, which run 18 had shown a threshold voltage swap can close
with no route. Commit 6178fda therefore takes the routed database to the
swaps as it is. The repair round stays in the flow (``POST_ROUTE_ROUNDS``
= 1 or 2) and did not run again.

4. Threshold Voltage Swaps
==========================

The swap step (``flow/bwc/swap.tcl``, unchanged) swapped 15 LVT cells on
the one failing path to SLVT in one pass, and timed the result on the
extracted wires that it keeps::

   corner figure        before      after
   slow   wns            -26.7       20.9
   slow   tns            -26.7        0.0
   slow   hold            20.9       20.9
   fast   wns            178.0      178.0
   fast   hold             0.1        0.1

Its slew figure (275 at SS) counts pins over the flow constraints' 250 ps,
which is the limit of the stages before routing. Fill, the final report
(static IR drop 2.35% on VDD in the flow's own analysis) and the GDS
followed.

5. ECO Rounds of ``bwc_eco``
============================

Round 1 (``eco/round_1.tcl``) timed the final base at the ECO period of
1017.25 ps on its extracted wires, and swapped 607 cells (0.54% of the
instances) to SLVT::

   corner figure        before      after
   slow   wns            -11.8       14.7
   slow   tns           -114.3        0.0
   slow   hold            20.9       20.9
   fast   hold             0.1        0.1

Round 2 (``eco/round_2.tcl``) found no failing path and changed nothing,
so no net was routed. The final report and GDS of ``bwc_eco`` were written
at 01:02. ``make eco NUM_CORES=8`` had been started again at 00:17 on
commit 6178fda's flow, after the repair round was stopped; make kept every
stage up to the detailed route by its digest.

6. Layout Picture
=================

``make picture`` drew ``runs/final_layout.png`` from this run's final
``bwc`` database: 11 macros and 2,411 clock nets, none left out.

7. Sign-off, Under Way at Landing
=================================

Since the layout's figures moved from release 1.0's (one routed repair
fewer, the mended RTL, and ``scan_en`` now timed in shift mode), the
sign-off runs record them first. ``make signoff SIGNOFF_FLAGS=--record
NUM_CORES=7`` was started at 00:36 on the same checkout and build folder,
once the base's GDS existed. Its steps up to the base's sign-off run ended
as follows.

=============================================  ======================================
Step                                           Result
=============================================  ======================================
``views-bwc``: GDS, LEF, netlist, Liberty at   written and read back, every item
SS, TT and FF, SPEF, SDC per mode              passed
Floorplan, placed and targets checks, their    pass; each fault case failed as it
fault cases                                    must
Skew, scan, scan enable and views fault        each failed as it must
cases
``check-targets`` on the final database        pass: 97,678 placed (+0.2% on the
                                               plan), SLVT 0.0% of 120,192 cells
                                               (15 cells)
``check-scan`` on the final database           16 of 16 chains shift
``check-skew`` on the final database           pass: port registers within 33.9 ps
                                               (limit 50.8 ps), ``lite_clk``
                                               insertion 413.2 ps (limit 420 ps)
``check-scan-enable`` on the final database    pass: 0 of 16,451 SE pins untimed,
                                               setup and hold
=============================================  ======================================

The base's sign-off run (``signoff run signoff/bwc.toml -j 7 --record``)
started at 01:07. By 01:35 it had passed lock, placement, size,
structure, design, grid, equiv, crossings, lvs and bench (16 of 16 items),
and it was running at this record's commit, with slack, power, ir,
gatesim, routing, drc, mutants and the rest still to report.

``make views-eco NUM_CORES=4`` had been started beside it at 01:02 and was
stopped at 01:08, so that the sign-off command could time the ECO revision
in its place. ``signoff run signoff/bwc_eco.toml --only slack --record -j 4
--out build/signoff/bwc_eco_slack`` then timed the final ``bwc_eco``
database in both modes and corners::

   PASS  slack        36 of 36 items passed, 615 s
   figures: period_ns=1.0172 setup_slack_ns=0.014746 hold_slack_ns=0.000103
   SIGNOFF PARTIAL bwc_eco (not signed off): 1 passed; ...

So sign-off reads the ECO revision at +14.7 ps of setup at the ECO period
and +0.1 ps of hold, as the flow did. That run wrote those three figures
to ``runs/signoff.csv`` (``--only`` renews only its checks' figures); it is
no sign-off, and the other figures of the file are still release 1.0's.

8. Open in This Part
====================

- The base's sign-off run was running at landing, and the stop ends it.
  The ECO revision's round checks, views, own scripts and full sign-off
  run have not run on this layout, nor has any run under ``--release``.
- Hold is +0.1 ps at FF in both levels, read alike by the flow and by the
  sign-off command (``bwc_eco``). Release 1.0's routed repair had worked
  hold to a 5 ps margin; this layout keeps the routed figure.
- CI was not run on the flow commits of this part. CI builds only up to
  placement, which they do not change.
- The build folder is not kept from one machine to the next. From an empty
  folder the base takes about 3 h 30 min to the detailed route and 25
  minutes more to its GDS on this machine, so a release build needs the
  ECO rounds and sign-off runs side by side to end within about six hours.
