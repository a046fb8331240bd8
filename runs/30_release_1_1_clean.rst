=====================================================
Run 30: Release 1.1, Clean Build with the Clock Mends
=====================================================

1. Run
======

Run 30 builds release 1.1 from an empty build folder on a new machine of
the same kind, since run 29's build folder was lost with its machine. Its
flow is that of commit b4a0da9: the RTL, constraints and flow of run 28,
with the clock tree's two mends of run 29 (section 2). ``make place
NUM_CORES=8`` was started on 27 December 2026 at 05:34 (UTC), and ``make
eco NUM_CORES=8`` followed it at 05:58 on the same checkout and build
folder.

The stages took the times in the following table, read from the flow's
logs.

====================================  ==========  ===============  ============
Stage                                 Ended       Time             Peak memory
====================================  ==========  ===============  ============
Synthesis                             05:40       5 min 36 s       0.5 GB
Floorplan, macros, taps, grid         05:42       2 min 23 s       0.8 GB
Placement                             05:58       15 min 26 s      1.7 GB
Clock tree and its repair             06:20       21 min 51 s      2.6 GB
Global route and its repair           06:46       26 min 27 s      3.8 GB
Detailed route                        08:37       1 h 51 min 16 s  41.6 GB
Clock stage on the routed database    09:00       13 min (second   11.9 GB
                                                  try, section 4)
Threshold voltage swaps               09:04       about 4 min      n/a
Fill, final report, GDS               09:13       about 8 min      4.3 GB
====================================  ==========  ===============  ============

The repair after routing is not run (``POST_ROUTE_ROUNDS = 0``, run 28), so
the routed database goes to the clock stage as it is.

2. Clock Tree
=============

The tree's repair (``flow/bwc/clock_repair.tcl``) now moves leaf buffers
that stand across an SRAM from their registers back to them, and balances
the registers at the scan data ports with the other port registers. Before
any arrival was measured, it moved 44 leaf buffers, each more than 20 um
from the centre of its registers with an SRAM between (22.6 to 57.7 um):
four of slice 1's gated clock and two of slice 4's, and row clock leaves
of slice 0 (33), slice 1 (4) and slice 6 (1). The clock ECO of run 29 had
counted 44 such buffers on run 28's routed database. After the balancing,
none stood that way.

The port registers, the scan ports' included, numbered 2,353. On estimated
wires at SS the tree's repair left them as follows::

   Clock clk: 6 late port registers fed by buffers of their own, latest now 46.1 ps after the mean
   Clock clk: 123 delay buffers, port registers -28.3 to 44.5 ps from the mean
   Clock lite_clk: 0 delay buffers, port registers -0.6 to 0.7 ps from the mean

The six late registers lie at the north and east edges, among gated
registers, with no ungated leaf net within 80 um. Their buffers of their own
came from the procedure that runs 13 to 15 had used for one such register.
The early side now holds the scan chain heads that run 29 found 73 ps
early on extracted wires.

3. Routing
==========

The global route and its repair, with the flow's 40 ps setup margin,
ended at +4.3 ps of setup at SS on estimated wires, with 974 hold buffers
and no overflow on any layer (M3 the fullest at 55.88%). The detailed route
left 53,333 violations after its first iteration and none at the end, with
1,194,752 um of wire and 1,396,001 vias.

4. Clock Stage on the Routed Database
=====================================

The clock stage (``flow/bwc/clock_eco.tcl``) of commit b4a0da9, its first try, read on
the extracted wires of the routed database::

   before slow  wns   -26.1 tns     -52.7 hold   27.4
   before fast  wns   167.6 tns       0.0 hold    1.8
   before worst clock pin slew  76.7 ps at g_slice[1].u_slice.g_buffer[1].row_data[3]$_DFF_P_/CLK
   before clk      mean  385.9 ps, port registers  -38.1 to  +33.0 ps from it
   before lite_clk mean  407.4 ps, port registers   -1.1 to   +1.2 ps from it

The port registers, the scan chain heads among them, were within sign-off's
52.5 ps, so the tree's two mends had taken both of run 29's clock misses
at their source: no leaf buffer stood across an SRAM, and no port register
was more than 45 ps early. The stage changed nothing. The slew figure is
the worst over SS and FF. Read at TT on the same parasitics
in an analysis session of its own, the worst clock pin slew was 72.8 ps,
against sign-off's 60 ps, on three row clock leaves of slice 1
(``clknet_4_4__leaf_g_slice[1].u_slice.g_buffer[0,1,3].row_clk``, 68.0 to
72.8 ps) and 66.8 ps on a leaf of slice 1's gated clock:

- each row clock leaf buffer stood at y = 78.6 to 79.9 um, at the top of a
  column of 10 to 12 registers along the SRAM's pin edge at y = 25 to
  50 um, 46 to 51 um from their centre, with no SRAM between, which the
  tree's mend does not look for;
- the gated leaf (``clknet_4_6__leaf_g_slice[1].u_slice.slice_clk``) drove
  six registers from x = 97.7 to 141.6 um, on both sides of the SRAM pair,
  from a buffer at x = 137.9 um.

Commit e17a2cf adds a third mend to the stage for both: a leaf net with a
register clock pin over 55 ps at SS gives its registers across an SRAM to
the nearest leaf net of the same clock gate on their side, and its buffer
moves to the centre of its registers when it stands more than 20 um from
it. The flow was stopped in the swaps and ``make eco NUM_CORES=8`` started
again at 08:47; make kept every stage up to the routed database by its
digest. The second try moved one register
(``g_slice[1].u_slice.slice_data[61]``, to a leaf net 3.1 um away) and four
leaf buffers (38.8 to 50.6 um to their registers' centres); placement
moved 7 cells, by at most 1.0 um. Its 10 changed nets were routed with
every other wire held::

   Route iteration  0: 134 violations
   Route iteration  1: 7 violations
   Route iteration  2: 4 violations
   Route iteration  3: 0 violations
   Route of 10 changed nets: 0 violations, 0 antenna violations, 390 s, peak 11.88 GB (3.75 GB before)

and extracted again::

   after  slow  wns   -26.1 tns     -52.7 hold   27.4
   after  fast  wns   167.6 tns       0.0 hold    1.8
   after  worst clock pin slew  59.4 ps at u_out.g_data[2].data[104]$_DFF_P_/CLK
   after  clk      mean  386.0 ps, port registers  -38.2 to  +32.9 ps from it
   after  lite_clk mean  407.4 ps, port registers   -1.1 to   +1.2 ps from it

5. Threshold Voltage Swaps
==========================

The swaps (``flow/bwc/swap.tcl``, unchanged) took 54 LVT cells on 9 paths
to SLVT in one pass, timed on the extracted wires that they keep::

   corner figure        before      after
   slow   wns            -26.1       22.2
   slow   tns            -52.7        0.0
   slow   hold            27.4       27.4
   fast   wns            167.5      172.0
   fast   hold             1.8        1.8

Fill, the final report and the GDS followed at 09:13.

6. ECO Rounds of ``bwc_eco``
============================

Round 1 (``eco/round_1.tcl``, unchanged) timed the final base at the ECO
period of 1017.25 ps on its extracted wires and swapped 873 cells to SLVT::

   corner figure        before      after
   slow   wns            -10.6       10.9
   slow   tns           -158.4        0.0
   slow   hold            27.4       27.4
   fast   wns            157.3      157.3

Round 2 found no failing path and changed nothing (``No net changed: every
wire and the fill kept, no route``). The instances touched in both rounds
were 873 of 112,683 (0.77%).

7. Own Scripts
==============

The base's steps of ``make signoff`` ran by hand from 09:13
(``views-bwc``, then each own script and its fault case, then the checks on
the final database), since its last step, ``make signoff-eco``, was to run
beside it rather than after it. ``make signoff-eco SIGNOFF_FLAGS="--release
--record" NUM_CORES=8`` ran from 09:30, once ``make eco`` had ended.

=============================================  ======================================
Step                                           Result
=============================================  ======================================
``views-bwc``, ``views-eco``: GDS, LEF,        written and read back, every item
netlist, Liberty at SS, TT and FF, SPEF, SDC   passed (1,852 pins, 1,128
per mode                                       clock-to-output and 688 setup and
                                               hold arcs at each corner)
Floorplan, placed and targets checks, and the  pass; each fault case failed as it
fault cases of every own script                must
``check-targets`` on the final database        pass: 97,678 placed (+0.2% on the
                                               plan), SLVT 0.0% of 119,965 cells
``check-scan`` on both final databases         16 of 16 chains shift
``check-skew`` on the final database           pass: port registers within 38.2 ps
                                               (limit 50.8 ps), ``lite_clk``
                                               insertion 407.4 ps (limit 420 ps)
``check-scan-enable`` on the final database    pass: 0 of 16,451 SE pins untimed,
                                               setup and hold
ECO round checks, rounds 1 and 2               equivalence to the frozen netlist
                                               proved (sign-off ``equiv``, 6 of 6
                                               items each); no failing path at the
                                               ECO period (worst +10.9 ps)
``check-eco-touched`` on the final ECO         0.77% of 112,683 instances touched
database                                       (limit 4%), SLVT 0.8% (limit 28%)
=============================================  ======================================

The sign-off command refused the combined flags: ``SIGNOFF ERROR: CI and
releases compare figures with the record; write it in a run of your
own``. So ``make signoff-eco`` ended with ``make signoff-eco: failed:
signoff``, after every other step had passed, and the figures were recorded
by runs of their own before the release runs (section 8).

8. Sign-off
===========

``signoff run signoff/bwc.toml -j 7 --only
placement,size,sdc,constrained,exceptions,slack,power,routing --record
--out build/signoff/bwc_record`` recorded the base's figures from 09:39 to
09:59::

   figures: synth_cells=88155 die_area_um2=47973 core_area_um2=46971 cell_area_um2=15282 wire_length_um=1.1947e+06 power_mw=102.51 period_ns=1.05 setup_slack_ns=0.022179 hold_slack_ns=0.001814 timed_endpoints=87161 exceptions=1 excepted_endpoints=0
   SIGNOFF PARTIAL bwc (not signed off): 8 passed; ...

Every one of its checks passed (slack 36 of 36 items). The base's release
run, ``signoff run signoff/bwc.toml -j 7 --release``, started at 09:59.

The ECO revision's record run (``signoff run signoff/bwc_eco.toml -j 8
--only placement,size,sdc,constrained,exceptions,slack,power,routing,frozen,goals
--record --out build/signoff/bwc_eco_record``) ran from 09:59 to 10:25::

   figures: synth_cells=1.1268e+05 die_area_um2=47973 core_area_um2=46971 cell_area_um2=15282 wire_length_um=1.1947e+06 power_mw=104.73 period_ns=1.0172 setup_slack_ns=0.010917 hold_slack_ns=0.001814 timed_endpoints=87161 exceptions=1 excepted_endpoints=0 eco_touched_pct=0.77474
   SIGNOFF FAIL bwc_eco (not signed off): 9 passed; failed: goals; ...

Its nine other checks passed (slack 36 of 36 items, frozen 10 of 10).
``goals`` failed because the run, left without ``bench``, measured none of
the bench figures that the specification's goals read (``this run
measured no figure bench_hit_interval_cycles``); its ``eco_touched_pct``
was computed (0.775%). The run wrote its figures to ``runs/signoff.csv``
all the same, and the release run, which runs ``bench`` and ``goals``
together, judges them. The ECO revision's release run, ``signoff run
signoff/bwc_eco.toml -j 8 --release``, started at 10:25.

The base's release run ended at 10:44::

   SIGNOFF PASS bwc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Among its items:

=================================  ==============================================
Item                               Result
=================================  ==============================================
slack                              36 of 36: setup +22.2 ps at SS
                                   (``u_probe.lines_select[2]`` to
                                   ``u_deliver.ram_read_row[1]``), hold +1.8 ps
                                   at FF on a scan input
clocks, port_skew func SS ``clk``  38.2 ps (limit 52.5 ps), 0 of 2,267 port
                                   registers over
clocks, slew func and shift TT     47.2 ps (limit 60 ps), 0 of 16,390 pins over
electrical, slew func SS           318.7 ps worst (limit 320 ps), 0 pins over
ir                                 VDD 2.30%, VSS 2.77% (limit 3%)
power                              102.5 mW on the workload at TT
drc, lvs, routing                  pass: 0 violations, 0 shorts, 0 of 113,093
                                   nets open
bench, coverage, mutants           16 of 16 items; 99.85% lines, 98.24%
                                   branches; 28 of 30 and 20 of 20
gatesim, equiv, rtl                pass (24, 6 and 7 items)
record                             20 of 20 figures within 2% of the record
=================================  ==============================================

The ECO revision's release run ended at 11:11::

   SIGNOFF PASS bwc_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

with setup +10.9 ps at SS at the ECO period (``u_deliver.select_row`` to
``g_slice[1].u_slice.slice_data[6]``), hold +1.8 ps at FF, port registers
within 38.2 ps of the mean (limit 50.9 ps), clock pin slew 47.2 ps at TT,
IR drop 2.84% on VSS, 104.7 mW, ``frozen`` 10 of 10 items with no change,
``goals`` 8 of 8 (0.775% touched) and ``record`` 21 of 21.

9. Open
=======

- ``make signoff`` did not run as one command: its base steps ran by hand
  beside ``make signoff-eco``, and the figures were recorded by ``--only``
  runs before the release runs, since the command refuses ``--release``
  with ``--record``.
- Hold is +1.8 ps at FF and the worst data slew 318.7 ps against 320 ps
  in both revisions.
- CI (``.ci/run`` on a clean clone of commit b4a0da9, empty HOME,
  ``NUM_CORES=2`` beside this run) passed in 36 minutes; it builds only up
  to placement.
