=================================
Run 16: Second Post-Route Round
=================================

1. Purpose
==========

Run 15 left setup at SS in ``func`` 31.8 ps short on 4 endpoints after one
post-route repair round, and its second round stopped at once on EST-0104.
Commit 3eff621 runs each round in an OpenROAD session of its own. Run 16 ran
that second round on run 15's first-round database, with the Makefile's own
command line (flow of commit 8392179, 8 threads), to see whether it closes
setup before the timing ECO starts from the base.

The first round at this commit is the same code as in run 15, which had no
detailed-route stop, so run 15's first-round database was taken as its
output rather than routed again.

2. Result
=========

The repair ran. Its own view, with the changed nets on estimated wires, took
the section-table read from -31.8 ps to +2.2 ps and left the worst endpoint
at +7.4 ps on a clock gate enable in the fill unit. It added 14 cells and
resized 39, and 121 changed nets and the 1,031 scan enable nets were routed
again.

::

   Before round 2, slow: WNS -31.8, TNS -56.5, hold 17.8, slew 10, cap 0
   [INFO RSZ-0051] Resized 40 instances: 27 up, 0 up match, 13 down, 0 VT
   Instances added 14, resized 39, moved 0, removed 0
   Nets changed: 121, wires detached: 113292, other wires removed: 0
   Wires removed from nets on pins SE: 1031

The detailed route then went as listed in the following table. It is slower
than run 15's first round, whose first two iterations took 20 and 19 minutes.

=========  ==========  ==========  =========
Iteration  Violations  Time (min)  Peak (GB)
=========  ==========  ==========  =========
0          12,574      24.0        44.8
1          1,332       22.6        45.2
2          stopped     7.1         45.2
=========  ==========  ==========  =========

At 70% of the third iteration the router stopped on a scan input pin::

   [ERROR DRT-1231] Pin g_slice\[3\].u_slice.g_buffer\[1\].row_data\[78\]$_DFF_P_/SI does not have access point
   [WARNING FLW-0903] Detailed route stopped on a pin without access (SI): rerouting the 16389 nets on such pins

The handler of commit 2d59cc1 answered a stop by removing the wires of
every net on pins of the failing pin's name. For the scan enable pins that
is 1,031 nets. For the scan input pins it is every chain link, 16,389 nets,
and the route that followed started from 60,631 violations after 28 minutes
at 42 to 45 GB of the machine's 47 GB. The run was stopped there, about two
hours in, with no database written and nothing extracted.

3. Diagnosis and Fix
====================

The stop itself is the kind seen in runs 12 and 14: a kept wire leads a
router tile to a pin whose access points lie in the next tile. The handler's
answer was too wide. Commit 3c81cc0 removes only the wires of the nets on
the failing pins and repeats the route, three times at most, before a full
reroute. This has not yet met a stop.

A second round costs more than an hour of routing, and the first round's
extracted result stays about 30 ps short of the repair's own view (run 15:
+4.9 ps in the repair, -31.8 ps extracted). The base is therefore frozen
with one round: the Makefile runs the second only with
``POST_ROUTE_ROUNDS=2``, and the setting is in the stage's digest. The
frozen base is run 15's final database, and the timing ECO starts from it.

4. Figures
==========

No figure of the base changed. The setup miss stays in ``signoff/pending``
at -31.8 ps (run 15 sign-off). Not run: the extraction and timing of the
second round, its fill and final steps.
