===================================
Run 18: Threshold Voltage Swaps
===================================

1. Purpose
==========

Run 15 left setup at SS in ``func`` 31.8 ps short on 4 endpoints of the
section-table read after its post-route repair, and three fixes had not
closed it (runs 12, 13 and 15; run 16's second repair round did not
finish its route). Each of those repairs resized or added cells, so their
nets had to be routed again. The repair timed those nets on estimated
wires, which read about 30 ps better than the rerouted and extracted
result, and every reroute on this block took over an hour and twice stopped
on a scan input pin without an access point.

The base is built in LVT alone, and the specification lets it close with up
to 15% SLVT. An SLVT cell has the same footprint, pins and wires as its LVT
twin, so a swap needs no route, and the swap can be timed on the extracted
parasitics that sign-off reads. Run 18 adds that step to the flow, after
the post-route repair and before fill, and runs it on run 15's repaired
database.

2. Step
=======

``flow/bwc/swap.tcl`` (commit ebda9e8) reads the repaired database with the
LVT and SLVT abstracts and Liberty files, extracts it with OpenRCX in a
session of its own, reads the SPEF into the SS and FF corners and the
flow's constraints, and holds the clock network's cells. Then, on the
worst setup path to every endpoint at SS with less than 20 ps of slack, it
swaps each LVT cell to its SLVT twin, worst path first. Registers and
clock gates keep their flavor, a cell whose output has under 10 ps of hold
slack in any corner keeps its flavor, and the swaps stop at 15% SLVT. The
paths are searched again after each pass, three passes at most. The step
fails if any net or placement changed. It then writes the flow's routed
database, which fill and the final report take next.

The margins are in the Makefile (``SWAP_SETUP_MARGIN``, ``SWAP_HOLD_GUARD``,
``SWAP_SLVT_PCT``) and in the stage's digest. The margin of 20 ps is not a
correction for estimated wires, since nothing is estimated: it leaves the
timing ECO less to do, because 20 ps at the base period is -12.7 ps at the
ECO period.

The first trial of the step crashed the session (an assertion in the path
properties), because it walked the paths found before the first swap after
that swap had rebuilt the timing graph. The step now reads the candidates
off the paths first. The second trial swapped the same 66 cells, but the
session's worst slack then read -584.7 ps at SS, while the paths read
+23.2 ps. A scratch session that swapped the same cells and then read the
SPEF again read +23.2 ps on both, so the swapped cells' nets had lost their
annotation. The step now reads the SPEF again after each pass with swaps.
The figures below are from the third trial, whose code is that of commit
ebda9e8.

3. Result
=========

The step's log (``make -o build/bwc/repaired.odb build/bwc/final.gds``,
8 threads, about 6 minutes) gives::

   Threshold voltage swap pass 1: 7 paths below 20 ps, 66 cells swapped, 0 kept for hold
   Threshold voltage swap pass 2: 0 paths below 20 ps, 0 cells swapped, 0 kept for hold
   Threshold voltage swaps: 66, SL cells 66 of 115133
   Instances added 0, resized 66, moved 0, removed 0

=====================  =========  =========
Figure (step's view)   Before     After
=====================  =========  =========
setup WNS, SS          -31.8 ps   +23.2 ps
setup TNS, SS          -56.5 ps   0.0 ps
setup WNS, FF          +169.0 ps  +177.3 ps
hold WNS, SS           +17.8 ps   +17.8 ps
hold WNS, FF           +2.7 ps    +2.7 ps
=====================  =========  =========

The flow's final report, in a new session from the filled database, read a
worst setup slack of +15.5 ps, on the input path from ``m_axi_arready`` to
``u_fetch.m_axi_araddr[24]``. The step's session read +23.2 ps on the same
path. The two sessions differ in the clock input's delay (46.5 ps against
38.0 ps on ``clk``); the sign-off figure is the one that counts.

The database that the post-route stage gave in run 15 (``repaired.odb``)
was taken as this step's input without running that stage again: its
digest had changed through edits to ``flow/lib/eco.tcl`` that do not touch
the post-route path (the swap procedure, the parasitics read again, and
the route handler of commit 3c81cc0, which run 15's route never called).
It was marked up to date by hand.

4. Sign-off
===========

The sign-off command ran on the new final database at commit ebda9e8, with
the setup row taken off ``signoff/pending`` and ``--record``
(``signoff run signoff/bwc.toml -j 6 --record``, 37 minutes)::

   PASS  slack        36 of 36 items passed, 663 s
   SIGNOFF PASS bwc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

===============================  =====================================
Figure (sign-off)                Result
===============================  =====================================
setup, SS, func                  +23.3 ps, ``m_axi_arready`` to
                                 ``u_fetch.m_axi_araddr[24]``
                                 (run 15: -31.8 ps, 4 endpoints)
setup, FF, func                  +177.3 ps
hold, SS / TT / FF               +17.8 / +13.7 / +2.7 ps
port registers from the mean     44.5 ps at SS (limit 52.5 ps)
clock-pin slew, TT               42.0 ps (limit 60 ps)
slew and capacitance             0 pins over at every corner
static IR drop                   2.31% VDD, 2.78% VSS (limit 3%)
power, workload, TT              104.1 mW
DRC, LVS, routing                pass, 0 markers, shorts and opens
===============================  =====================================

The figures are recorded in ``runs/signoff.csv``. The project's own scripts
ran on the same database beside it, each passing: ``check-targets``
(SLVT 0.1% of 122,506 cells, limit 15%), ``check-scan`` (16 of 16 chains
shift, with the SLVT cell models), ``check-skew`` (port registers within
34.9 ps of the mean, ``lite_clk`` insertion 373.7 ps), the floorplan,
placed and targets checks with their fault cases, the skew, scan and views
fault cases, ``xcheck`` and ``xcheck-selftest``. ``make views-bwc`` built
the base's views from this database and read them back (all items passed).
These ran target by target, not as one ``make signoff``, and the build was
not from an empty build folder: the stages up to the post-route repair are
run 15's.

5. Timing at the ECO Period
===========================

``make check-eco-margin MARGIN_DIR=build/bwc_eco/margin_base`` timed the
new final database at the ECO period (``clk`` 1017.25 ps) with its own
extraction::

   setup  slow         -8.4        -21.3          7
   setup  fast        162.6          0.0          0
   hold   slow         17.8          0.0          0
   hold   fast          2.7          0.0          0
   eco margin: 120 distinct cells on the 7 failing setup paths at slow, 0.10% of 115224 placed cells
   eco margin: worst setup path at slow from u_fill.write_row$_SDFFE_PN0P_/QN to g_slice[1].u_slice.u_ram.u_macro/wd_in[82], slack -8.4 ps
   eco margin shift: setup slow WNS 3766.8 ps ...; hold fast WNS 6.7 ps TNS 0.0 ps 0 failing

This is the frozen base of the timing ECO (runs 19 and 20): 7 endpoints
fail at the ECO period, with 120 cells on their paths, 0.10% of the
instances against the 4% that the ECO may touch.
