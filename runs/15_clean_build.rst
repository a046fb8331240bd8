=====================================================
Run 15: Clean build, scan enable nets rerouted
=====================================================

1. Run
======

Run 15 built the block from an empty build folder with ``make signoff
SIGNOFF_FLAGS=--record`` on 8 threads, with the RTL of commit 3deabb5 and
the flow of commit 2d59cc1 (the sign-off figures come from commit 2d59cc1's
files, with the views fix of commit 6de6ba3). The flow is run 14's, with one change to the
repair after routing, taken from run 14's two stops:

=============================  ================================================
Change                         Cause in run 14
=============================  ================================================
The scan enable nets (1,031)   Both repair tries stopped the router on
are routed again with the      ``u_fill.g_skid[1].entry_data[481]/SE``
changed nets                   (DRT-1231), a pin that no change touched
A DRT-1231 stop reroutes the   The full reroute that followed in try a had not
nets on the failing pin's      converged after 64 iterations
name, twice at most, before
every net is routed again
=============================  ================================================

The router raises DRT-1231 in a tile that holds part of a pin but none of
its access points, and in the repair such a tile is reached through a kept
wire of the pin's net. Every stop in runs 12 and 14 was on a scan enable
pin, so those nets lose their wires with the changed ones.

Synthesis took 5 minutes, floorplan 2, placement 13, the clock tree step
30 (its repair 14), the global route 18 and the detailed route 1 h 38 min.

2. Clock tree, global and detailed route
========================================

The tree step printed the same lines as run 14's: the two registers on
trunk nets moved, the macro buffers moved up in four rounds to 62.9 ps
after the mean, ``u_fill.burst_done`` fed from a trunk net at 28.1 ps after
the mean, port registers -27.1 to +28.1 ps from the mean (estimated wires),
and the setup repair stopped at -43.3 ps with hold at +14.5 ps after 18,629
hold buffers.

The global route met setup with 12.4 ps to spare (96 buffers, 1,093 hold
buffers) and no overflow on any layer. The detailed route gave the same
violation counts as run 14's in each of its 10 iterations (54,476 down to
0), with a peak of 41.7 GB. Extracted, the routed database read as run 14's:
-65.1 ps of setup at SS (TNS -174.7 ps), +9.1 ps of hold at SS and -6.4 ps
at FF, and 31 and 28 pins over the repair's 288 ps slew target.

3. Repair after routing
=======================

The first round worked as in run 14's try b: slew repair added 10 buffers
in 9 nets, the setup repair to its 30 ps margin ended at +4.9 ps in its own
view on the enable of the fill unit's skid clock gate (32 buffers, 69 cells
resized), and the hold repair at 5 ps added 57 buffers: 99 cells added and
60 resized. The 340 changed nets and the 1,031 scan enable nets then lost
their wires::

    Nets changed: 340, wires detached: 113193, other wires removed: 0
    Wires removed from nets on pins SE: 1031

The router made no DRT-1231 stop. It converged in 7 iterations (14,384,
1,744, 1,147, 36, 3, 3 and 0 violations) in 53 min 48 s, with no antenna
violation and a peak of 46.0 GB of the machine's 47. The stage's own
extraction then read::

    Round 1, slow: WNS -31.8, TNS -56.5, hold 17.8, slew 10, cap 0

The ten pins over the 288 ps target reach at most 294.0 ps, under the
library's 320 ps. Setup still missed, so the second round began, and it
stopped at once in its repair::

    [ERROR EST-0104] inconsistent parasitics state

After the first round's SPEF was read, the parasitics estimator still
watched the database, and the route and the wires detached for the second
round's edits left its nets marked invalid. The first round's database had
been written before that round began, so the fill, final and GDS steps
were run by hand on it with the flow's own targets (``do-5_3_fillcell
do-5_route do-5_route.sdc``), and ``make signoff`` was started again from
there. The flow's final report read -31.8 ps of setup (TNS -59.2 ps) and no
hold violation.

Since commit 3eff621 each round runs in a session of its own, and the
second round runs in a new session on the first round's database when the
first writes that it missed. That second session has not run yet.

4. Views
========

``make signoff`` then stopped at the views: this OpenROAD names the corner
of ``write_timing_model`` with ``-scene``, not ``-corner``. With that fixed,
``make views`` wrote the GDS, the LEF abstract, the netlist, the SPEF and
Liberty models at SS and FF and the SDC of both modes. No TT view is
written yet, and the views were not read back.

5. Sign-off
===========

The sign-off run on the final database (``signoff run signoff/bwc.toml -j 10
--record``, figures in ``runs/signoff.csv`` from commit 6de6ba3) gave
``SIGNOFF FAIL``::

    OPEN  slack        35 of 36 items passed, 643 s
            fail setup/func/SS: -0.03183 ns (at least 0), u_window.head_low[45]$_DFFE_PP_/QN to u_probe.decide_section[1]$_DFF_P_/D; 4 of 34225 endpoints miss, by 0.05648 ns in all
    FAIL  electrical   13 of 14 items passed, 641 s
            fail pending/slew/*: nothing fails under the pending row bwc:electrical:slew/*: remove the row
    FAIL  clocks       16 of 17 items passed, 1383 s
            fail pending/slew/*/TT: nothing fails under the pending row bwc:clocks:slew/*/TT: remove the row
    SIGNOFF FAIL bwc (not signed off): 25 passed; failed: clocks, electrical; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

So setup at SS on the section-table read is the one class that still
misses. The slew and clock-slew rows had nothing left under them and were
taken off ``signoff/pending``. A partial run on the same database with the
new pending file (``--only slack,electrical,clocks``, not recorded) then
read electrical and clocks as passed and slack as open on the listed setup
miss; a full run with that file was not made. Every other group passed: equivalence (which
failed in run 13), the bench (16 of 16), coverage, mutants, gate-level
simulation, power, IR, DRC, LVS, routing, structure and crossings. The
figures against run 12's recorded sign-off run:

=============================  ==============  ==============
Figure (sign-off run)          Run 12          Run 15
=============================  ==============  ==============
Setup, SS, func                -81.5 ps        -31.8 ps
Endpoints missing setup        13              4
Hold, worst (FF)               +5.6 ps         +2.7 ps
Pins over the 320 ps slew      17              0
Clock-pin slew at TT           65.1 ps         42.0 ps (worst)
Port registers from the mean   33.1 ps         44.5 ps (limit 52.5)
Static IR drop, worst rail     2.78%           2.78%
Power, func workload           103.6 mW        104.1 mW
Placed cells                   n/a             115,224
=============================  ==============  ==============

The project's own scripts, run by hand with the commands of ``make
signoff`` after the views (the make target had stopped there), all passed:
the floorplan, placed, targets, scan and skew checks with their fault
cases, and the four-state reset check with its self-test. The skew check on
the final database with OpenRCX parasitics reads the port registers within
34.9 ps of the mean at SS (the sign-off command's own figure is 44.5 ps
against its 52.5 ps) and lite_clk's mean insertion at 373.7 ps at SS,
under the specification's 420 ps, so the ``clock_insertion`` row was also
taken off the pending list.

Timed at the ECO period (``make check-eco-margin``, clk 1017.2 ps,
lite_clk 2034.5 ps, uncertainty kept), the routed base reads::

    check  corner   WNS (ps)     TNS (ps)    failing
    setup  slow        -64.6       -210.1         10
    hold   slow         17.8          0.0          0
    hold   fast          2.7          0.0          0
    eco margin: 164 distinct cells on the 10 failing setup paths at slow, 0.14% of 115224 placed cells

and in shift mode nothing fails. The cells on failing paths are 0.14% of
the placed cells, well under the 2% aim.

The layout picture in ``runs/final_layout.png`` is drawn from this final
database (``make picture``).

6. Open
=======

- Setup at SS: -31.8 ps on 4 endpoints of the section-table read. The
  second post-route round now runs in a session of its own (commit
  3eff621); it has not run.
- The post-route route peaked at 46.0 GB of the machine's 47, so nothing
  may run beside it.
- ``make signoff`` from an empty build folder has not run through in one
  go: this run stopped after the post-route stage and at the views, and
  was carried on by hand as described above.
- Views: no TT Liberty model, and the views were not read back.
- The timing ECO rounds to 983.04 MHz have not run.

Later runs on this database
===========================

The second post-route round stopped in its route (run 16), and the base is
frozen at this run's final database. A full sign-off run on it at commit
b8e5cbd, with the pending list updated, gave ``SIGNOFF OPEN`` with 27 checks
passed and setup the only open one, and recorded the same figures. The views
were built again with a TT model by ``make views-bwc`` and read back by
``make check-views``, with all 42 items passed. ECO round 1 started from this
database (run 17).
