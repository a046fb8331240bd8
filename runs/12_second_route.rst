==================================================================
Run 12: Macro gap, grid over the macro stack and post-route repair
==================================================================

1. Run
======

The frozen RTL (commit 9723440) went from synthesis through detailed routing
with the flow of commits 8f08d52 to d6a7d7d, on 8 threads (``make final``),
and the repair stage after routing was then changed as section 5 describes. Against run 11, the flow changed as follows:

- the two data macros of each column stand 2.16 um apart instead of
  abutting;
- M7 and M8 straps stand at 10.8 um instead of 21.6 um, and the tag and
  window macros have M5 straps of their own every 1.08 um;
- every scan output gets a buffer beside its pin after stitching;
- port registers that the tree clocks more than 30 ps before the mean get a
  delay buffer on their clock pin;
- the flow repairs slew to 250 ps instead of the library's 320 ps;
- a repair stage runs on the routed database with extracted parasitics.

2. Results by stage
===================

The figures of each stage are listed in the following table. Timing is at SS
with the flow's parasitics of that stage (estimated up to the global route,
extracted from the detailed route on).

=====================  ==========  ==========  =========  ============================
Stage                  WNS (ps)    TNS (ps)    Hold (ps)  Other
=====================  ==========  ==========  =========  ============================
Placement              -109.5      -10,670     n/a        98,994 placed instances
Clock tree             -10.4       n/a         +14.1      8,959 hold buffers
Global route           -29.3       -29.3       +13.6      overflow 0
Detailed route         -116.8      -321.5      +7.0 (FF)  0 markers, 396 slew misses
Post-route repair      -81.5       -299.3      +5.6 (FF)  0 markers, 252 slew misses
=====================  ==========  ==========  =========  ============================

The placed slack misses the specification's gate of -52.5 ps, which run 08
met at -52.2 ps. The 250 ps slew target buffers the long select nets of the
section-table decoder at placement (172 buffers in 62 nets), and the worst
path is that read. The tree step's repair recovered it to -10.4 ps.

Detailed routing converged in 8 iterations and 1 h 36 min, with 0 markers
(run 11: 64 iterations, 4 markers at the abutting macros)::

    [INFO DRT-0199]   Number of violations = 53374.
    [INFO DRT-0199]   Number of violations = 14177.
    [INFO DRT-0199]   Number of violations = 12153.
    [INFO DRT-0199]   Number of violations = 628.
    [INFO DRT-0199]   Number of violations = 22.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 0.

3. Global route against extraction
==================================

The worst path is again the section-table read, from
``u_window.head_handle[7]`` to ``u_probe.decide_section[0]``. The global route
read -29.3 ps on it and the routed, extracted database -115.5 ps. The script
``flow/checks/rc_correlation.tcl`` (``make rc-correlation``) timed the 200
worst endpoints in both databases, path by path and net by net. Its slack
differences, extracted minus estimated, were as follows::

                                          paths     mean   median    worst     best
    same path, platform RC                  200     23.0     20.7    -86.2     54.5
    endpoint worst, platform RC             200     11.8     14.1    -91.1     35.1

The nets on the 200 paths, grouped by estimated length, compare as follows
(capacitance in fF, wire delay in ps)::

    class       nets     est_c     ext_c  c_rat    est_w    ext_w  w_rat detour
    0-20 um      465     300.8     258.0   0.86    399.7    404.8   1.01   0.64
    20-50 um      51     274.9     291.5   1.06    380.7    422.4   1.11   0.98
    50-100 um     40     505.4     542.9   1.07    770.3    875.9   1.14   0.99
    >100 um       14     285.3     327.4   1.15    423.9    527.7   1.24   0.99

No net detoured: every net over 5 um routed at 0.92 to 1.01 times its
estimated length. Resistance agrees within 10%. The extracted capacitance of
every net over 20 um on the worst path is 13 to 41% above the estimate, and
the data path is 85 ps slower in all, 34 ps of it in the buffer chain of one
decoder select net. The clock arrives about 38 ps earlier at both ends when
extracted, so the clock nets cancel. Short nets are overestimated and long
ones underestimated, so one factor a layer cannot correct both. A fit by
layer recovered only 37 of the 86 ps on the worst path, and it was not
adopted. The global route therefore does not predict routed slack within
10 ps on this path class, and the flow relies on the repair after routing.

4. Tree and port registers
==========================

The tree step added 32 delay buffers, one for each leaf net with port
registers more than 30 ps early. The project's skew script then read, on
estimated wires::

    clk       slow  mean  408.5 ps, registers  366.8 to  489.5 ps, port registers off by up to  27.2 ps
    lite_clk  slow  mean  425.3 ps, registers  420.9 to  429.4 ps, port registers off by up to   4.4 ps
    lite_clk  slow  mean insertion 425.3 ps over 420.0 ps

The port registers moved from 40.9 ps (run 10) to 27.2 ps from the mean. The
``lite_clk`` tree overshoots the ``clk`` mean by 17 ps, because the root
buffers are matched against a mean that includes the macro clock pins, and
its insertion is 5.3 ps over the specification's 420 ps.

The tree step inserted 8,959 hold buffers (run 11: 6,432), the global route
561 and the post-route repair 478. A script run on the tree's database
(kept outside the repository) followed each hold buffer to the pins that it
drives, past other hold buffers. Of those 13,251 pins, 3,684 are scan inputs
(SI), 1,179 flip-flop D inputs, 882 macro inputs and 7,506 logic inputs on
paths to registers. The scan inputs are shift paths between flip-flops that
the chains join by location but the tree clocks from different leaf nets.
Ordering each chain by leaf net is the fix to try, and it was not tried in
this run. The 32 port-register delay buffers are a likely part of the rise
over run 11, since every path into a delayed register needs more hold.

5. Repair after routing
=======================

The repair stage (``flow/bwc/post_route.tcl``) read the routed database with
its OpenRCX parasitics in both corners::

    Before repair, slow: WNS -116.8, TNS -321.5, hold 11.2, slew 396, cap 0
    Before repair, fast: WNS 167.3, TNS 0.0, hold 7.0, slew 88, cap 0

The first attempt stopped at once on a clock gate that the stage held as
don't-touch, whose enable input the resizer had to buffer (RSZ-3006). Clock
gates are no longer held, because no clock gate master is open to the
resizer. The second attempt stopped in the setup repair, at -8.5 ps, on the
incremental global route::

    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

The stage then repaired without incremental global routing. Slew repair
inserted 92 buffers in 89 nets, setup repair reached -2.2 ps on its own
estimates for the changed nets (89 resized, 39 buffers, 2 clones), and hold
repair inserted 478 buffers. The 1,392 changed nets were then routed around
the kept wires of the others, on guides from one whole global route. Each
attempt stopped on a scan enable pin of a flip-flop without an access point,
twice in the third router iteration, after about 35 minutes each::

    [ERROR DRT-1231] Pin g_slice\[0\].u_slice.slice_data\[23\]$_DFF_P_/SE does not have access point

Rerouting the blocked nets alone brought the error back on other scan enable
pins, so the stage now routes every net again from the new guides, as the
first detailed route did. That run, started from the saved routed database,
converged in 8 router iterations with no marker and no antenna violation,
and the stage's own extraction afterwards read the following::

    corner figure        before      after
    slow   wns           -116.8      -81.5
    slow   tns           -321.5     -299.3
    slow   hold            11.2       29.2
    slow   slew           396.0      252.0
    fast   wns            167.3      171.0
    fast   hold             7.0        5.6
    fast   slew            88.0       62.0
    all    route_drc          -          0

The repair gained 35 ps of setup and removed a third of the slew misses, but
the full reroute gave back most of the -2.2 ps that the repair saw on its own
estimates, so the stage does not close setup or slew on this block. The cause of the lost access points
was not found. The new hold buffers are placed against the flip-flops
without padding, which is the first thing to examine.

6. Power grid
=============

Before routing, a static drop estimate in OpenROAD (``analyze_power_grid``,
with every cell's power set from its area and the 103.6 mW of run 11, a
script kept outside the repository) compared the grids on this placement.
Its absolute figures are not those of sign-off, so only the ratios count.
The worst node was at the probe tag macro in both grids:

=======================  ===========  ===========
Grid                     Worst VDD    Worst VSS
=======================  ===========  ===========
Run 11                   1.00         1.00
Run 12                   0.52         0.58
=======================  ===========  ===========

Scaled to run 11's measured 4.41% and 4.67%, this is about 2.3% and 2.7%. A
variant with macro straps on M6 and M7 as well read 0.21 and 0.39, but was not
taken into this run.

7. Sign-off run
===============

The final database of this run (fill, final report and GDS after the repair
stage of commit 842b020) went through ``signoff run signoff/bwc.toml -j 5``
(signoff 1.6d) from a separate checkout of commit d390e2c, in 38 minutes.
The run was not recorded with ``--record``. Its verdict::

    SIGNOFF FAIL bwc (not signed off): 23 passed; failed: routing, ir, clocks,
    electrical, record; open: slack

The classes of run 11 stand as follows:

=====================  ===============================  ===============================
Class                  Run 11                           Run 12
=====================  ===============================  ===============================
Setup, SS              -105.0 ps, 15 endpoints          -81.5 ps, 13 endpoints (TNS -299.3)
Hold                   +3.7 ps                          +5.6 ps
Slew, SS               376 pins, worst 424 ps           17 pins, worst 353.7 ps
Port buffers           4 scan outputs unbuffered        pass
Port-register skew     55.0 ps                          33.1 ps
Routing                4 M4 spacing markers             pass
Static IR drop         4.41% VDD, 4.67% VSS             2.31% VDD, 2.78% VSS
Structure, crossings   pass (partial run)               pass
DRC, LVS               pass                             pass
=====================  ===============================  ===============================

The failures of routing and IR, and the port-register one under clocks, are
pending rows with nothing left under them, so those rows came out of
``signoff/pending``. A new miss is the clock-pin slew at TT on one register,
``u_core_reset.stage2_n$_DFF_P_/CLK`` at 65.1 ps against 60 ps. The tree
builder hung it on the level-6 net ``clknet_6_3_0_clk_regs`` (a BUFx8 with 10
other loads), and the flow then added to that net a 25 um branch to the
clock buffer of a data macro. The worst IR drop lies at the probe tag macro,
as before. The ``record`` failure compares this setup slack with run 11's
recorded figure.

The routed database was also timed at the ECO period (1017.25 ps) with its
own OpenRCX extraction (``make check-eco-margin`` on the final database)::

    check  corner   WNS (ps)     TNS (ps)    failing
    setup  slow       -114.3      -1426.7        116
    hold   slow         29.2          0.0          0
    hold   fast          5.6          0.0          0
    eco margin: 505 distinct cells on the 116 failing setup paths at slow, 0.44% of 114569 placed cells

8. Not run
==========

The hand-off views and the project's own scripts on the final database
(scan shift, skew, targets) were not run on this database. The ECO rounds
were not run. The layout picture was drawn from the routed database before
the repair.
