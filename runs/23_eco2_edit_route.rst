=====================================================
Run 23: bwc_eco2 Gate Edit and Route (Timing History)
=====================================================

1. Edit
=======

The gate edit of ``bwc_eco2`` ran on a copy of the ``bwc_eco`` final
database of run 22 (sha1 97119e34..., the same file as release 1.0's) with
``make eco2 NUM_CORES=8`` at commit 2417fa9, from 13:27 on 25 December
2026. The patched RTL's netlist was synthesized first
(``build/bwc_eco2/synth.v``, 3 min). The edit took under a minute and
printed::

   Snapshot decode buffers: 74
   Leaf clock nets joined: 30, most loads by buffer: BUFx12_ASAP7_75t_L 18 BUFx4_ASAP7_75t_L 1
   Scan enable nets joined: 42
   Nets changed: 1208
   Registers renamed as in the patched netlist: 154
   Instances added 874, resized 0, moved 0, removed 154
   Instances touched in all rounds: 1028 of 115224, 0.89%

The 874 added and 154 removed instances are the 720 new cells and the 154
counter flip-flops renamed as the patched netlist names them, each counted
once as removed and once as added. The cells are those of run 22's trial,
kind for kind.

2. Route
========

``eco/bwc_eco2/route.tcl`` held the 114,394 unchanged routed nets as
special wiring with their own 2,788,122 shapes (44 s), left 672 nets with
metal on M1 or M2 over the new cells to the router, and took the wire off
one of those (``_007251_``), whose wire ended on one of its pins on a gcell
line. The 1,208 changed nets were then routed::

   Route iteration  0: 2505 violations
   Route iteration  1: 560 violations
   Route iteration  2: 541 violations
   Route iteration  3: 102 violations
   Route iteration  4: 7 violations
   Route iteration  5: 0 violations
   Route of 1208 changed nets: 0 violations, 0 antenna violations, 823 s, peak 16.21 GB (0.78 GB before)

The router made no DRT-1231 stop. Against the released levels' repair after
routing (run 22: 340 changed and 1,031 scan enable nets, 53 min 55 s and
45.8 GB for the detailed route), the route took 14 minutes and 16.2 GB.

3. Timing History
=================

The route session extracted the routed edit with OpenRCX and timed it with
the flow's ECO constraints, in which ``scan_en`` is free, so scan shift
paths are timed at the functional clocks too. The figures before are those
of ``bwc_eco`` at sign-off (run 20), which use the sign-off modes.

==========================  ==================  ==================
Figure                      ``bwc_eco`` final   Edit, routed
==========================  ==================  ==================
setup WNS, SS               +10.2 ps            -2.5 ps
setup TNS, SS               0.0 ps              -2.5 ps
setup WNS, FF               +162.6 ps           +162.5 ps
hold WNS, SS                +17.8 ps            -47.6 ps
hold WNS, FF                +2.7 ps             -35.2 ps
slew violations, SS / FF    0 / 0               359 / 79
detailed route violations   0                   0
==========================  ==================  ==================

The worst setup path runs from ``u_probe.fill_push`` to
``u_csr.miss_count[31]`` (-2.5 ps), through the incrementer and the new
gate ahead of the counter flip-flop. The worst hold path at both corners
is a scan path, from ``g_slice[0].u_slice.g_buffer[0].row_data[5]`` to the
scan input of the new ``u_csr.late_snapshot[17]`` (-47.6 ps at SS,
-35.2 ps at FF). The slew misses are on the new decode and select nets.
Repair round 1 is for these.

==============================  ====================================
Check                           Result
==============================  ====================================
Touched instances, edit         0.89% of 115,224 (limit 1.5%)
Equivalence with the patched    ``equiv`` 5 of 6 items: ports, 1,135
netlist (``-D stage=edit``)     outputs, clocks and resets of 16,549
                                registers and 1,468 macro inputs
                                proved; 16,548 registers proved, and
                                ``u_deliver.compare_section[1]``
                                undecided
Own proof of that register      ``make check-eco2-equiv-points`` on
                                ``edit.odb`` with that run's
                                ``points.txt``: proved equal (miter
                                of 26,441 AND
                                nodes over 2,181 free variables, 10.5 s
                                in ABC); its fault case, one gate
                                swapped in the cone, gave a
                                counterexample
==============================  ====================================

The sign-off command's ``equiv`` check fails on an undecided point, so the
edit does not pass it. The undecided register lies outside the edited
logic, and run 22's trial showed the same kind of point on the unedited
database against the patched netlist.
