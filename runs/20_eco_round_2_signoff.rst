==========================================================
Run 20: ECO Round 2 and Sign-off of bwc_eco (Timing History)
==========================================================

1. Round 2
==========

Round 2 of ``bwc_eco`` (``eco/round_2.tcl``, flow of commit ebda9e8,
``make build/bwc_eco/round_2.odb``, 4 threads) sizes and buffers the paths
that still fail at the ECO period, and repairs hold, but only where setup
or hold fails in a corner when the round opens. It read round 1's database
(run 19) and extracted it in a session of its own::

   Setup and hold met at the ECO period in every corner: no edit
   Instances touched in all rounds: 350 of 115224, 0.30%
   No net changed: every wire and the fill kept, no route

The round's database is therefore round 1's, written again. Its figures
from ``make eco-round-2-checks`` (``make check-eco-margin`` on the round's
database, a session of its own with OpenRCX extraction) are the same
before and after:

==============================  =============  =============
Figure                          Before         After
==============================  =============  =============
func setup WNS, SS              +10.2 ps       +10.2 ps
func setup TNS, SS              0.0 ps         0.0 ps
func failing endpoints, SS      0              0
func setup WNS, FF              +162.6 ps      +162.6 ps
func hold WNS, SS / FF          +17.8 / +2.7   +17.8 / +2.7
shift setup WNS, SS / FF        +3774.9 /      +3774.9 /
                                +3928.9 ps     +3928.9 ps
shift hold WNS, SS / FF         +26.0 / +6.7   +26.0 / +6.7
==============================  =============  =============

The worst path at SS is unchanged: ``u_deliver.unpin_valid`` to
``u_lines.pins[825]``, +10.2 ps. No cell was touched in the round (350 in
all, 0.30% of 115,224, from ``make check-eco-touched``), the SLVT share
stays 0.3%, and the sign-off command's ``equiv`` check proved the round's
database equivalent to the frozen netlist (6 of 6 items).

The round's sizing, buffering and hold repair, and the route of their
nets, did not run, because nothing failed. The route handler for a stop on
a pin without an access point therefore has still run only once (run 17).

2. Final Database and Views
===========================

``make signoff-eco`` (commit ebda9e8, with ``SIGNOFF_FLAGS=--record`` and 6
threads; the flow's ECO-margin script also printed the worst path by name,
an edit made before this run and committed after it) took round 2's
database through the flow's final report and GDS steps as the variant
``eco``, built the views of ``bwc_eco`` (GDS, LEF, netlist, Liberty at SS,
TT and FF, SPEF, SDC per mode) and read them back: every item passed, with
the ``func`` SDC at 1017.25 ps and 2034.5 ps. It then ran each round's
checks again, the touched and margin fault cases (both failed as they
should: 10.00% touched, and 10 nets without wires), the touched and margin
checks on the final database (0.30%, SLVT 0.3%; +10.2 ps at SS, hold
+2.7 ps at FF), the scan shift of the ECO netlist with the SLVT cell models
(16 of 16 chains), and the sign-off command. Every step passed.

3. Sign-off
===========

``signoff run signoff/bwc_eco.toml -j 6 --record`` on the final database
(48 minutes)::

   PASS  frozen       10 of 10 items passed, 440 s
   PASS  slack        36 of 36 items passed, 605 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS bwc_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

===============================  =====================================
Figure (sign-off)                Result
===============================  =====================================
period, ``clk``                  1.0172 ns (goal at most 1.0173 ns)
setup, SS, func                  +10.2 ps, ``u_deliver.unpin_valid``
                                 to ``u_lines.pins[825]``
setup, TT / FF, func             +112.0 / +162.5 ps
hold, SS / TT / FF               +17.8 / +13.7 / +2.7 ps
port registers from the mean     44.5 ps at SS (limit 50.9 ps, 5% of
                                 the ECO period, tree frozen)
clock-pin slew, TT               42.0 ps (limit 60 ps)
slew and capacitance             0 pins over at every corner
static IR drop                   2.37% VDD, 2.85% VSS (limit 3%)
power, workload, TT              106.4 mW
touched instances (sign-off)     0.304% (goal at most 4%)
frozen base                      0 changes to ports, pins, pin order,
                                 outline, clock tree, logic, V7 to M9
DRC, LVS, routing                pass
===============================  =====================================

The figures are recorded in ``runs/signoff.csv``. The frozen table
compared the final database with run 18's, ``build/bwc/final.odb``. The
build was not from an empty build folder: the base's stages up to the
post-route repair are run 15's, its swap step and final steps run 18's.
