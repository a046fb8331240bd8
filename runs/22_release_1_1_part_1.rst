==========================================================
Run 22: Release 1.1, First Part and the bwc_eco2 Front End
==========================================================

1. Run
======

Release 1.1 adds the level ``bwc_eco2``, which takes counter snapshots, by a
gate edit of the ``bwc_eco`` final database. Run 22 is the first part of its
build, and it holds the first results of the new level's front end and gate
edit. It is not a sign-off run of any level.

The released levels were built again from an empty build folder with
``make eco NUM_CORES=8`` at commit a87e7aa, whose flow is that of release
1.0 (commit 8299f94), starting on 25 December 2026 at 09:09 (UTC). The
``bwc_eco2`` files were written beside it and landed in commits 9a95e4e to
c492a7a. They change no input of the released levels' stages, so make
keeps those stages when it resumes the build at a later commit. The stages
of the base took the times and peak memory in the following table, read
from the flow's logs.

====================================  ==========  ===========  ============
Stage                                 Ended       Time         Peak memory
====================================  ==========  ===========  ============
Synthesis                             09:12       3 min 14 s   0.5 GB
Floorplan, macros, taps, grid         09:13       1 min 25 s   0.8 GB
Placement                             09:24       10 min 35 s  1.7 GB
Clock tree and its repair             09:47       22 min 32 s  2.5 GB
Global route and its repair           10:10       23 min 51 s  4.0 GB
Detailed route                        11:52       1 h 41 min   42.4 GB
Repair after routing (its detailed    13:00       1 h 8 min    45.8 GB
route of 1,371 nets: 53 min 55 s)
Threshold voltage swaps               13:04       4 min        not logged
Fill, final report, GDS               13:11       7 min        4.3 GB
ECO rounds 1 and 2                    13:20       9 min        not logged
ECO final report and GDS              13:27       6 min        4.3 GB
====================================  ==========  ===========  ============

The detailed routes gave the same violation counts as runs 15 and 21 in the
iterations compared (54,476, 15,001 and 13,282 for the base, 14,384, 1,744,
1,147, 3, 3 and 0 in the repair), and every database is the same file as
release 1.0's:

============================  =========================================
Database                      sha1
============================  =========================================
``build/bwc/routed.odb``      18c040d5acfb77db932f1cba9bf70dd414d940ad
``build/bwc/repaired.odb``    9e7e990560cb7ee9192223da492c4ccd0699eb96
``build/bwc/final.odb``       45fc41cfe6f897d987bb8d18b33caf25b970638f
``build/bwc_eco/round_1.odb``,  97119e34b362ab58ccfd874678759bf0bb4d0bbe
``round_2.odb``, ``final.odb``
``build/bwc_eco/frozen.v``    a8ae693e08206884ae27a45c8435014257fdc8f2
============================  =========================================

``make eco`` ended at 13:27, 4 h 18 min after its start. No sign-off run,
view or own check of ``bwc`` or ``bwc_eco`` ran in this part.

The detailed route ran alone, with the front-end work of ``bwc_eco2`` (one
Verilator build or one small OpenROAD session at a time, under 4 GB)
beside it, and every process outside the build was marked as the first
choice of the kernel's out-of-memory killer.

2. Front End of bwc_eco2
========================

The RTL change and the bench and reference-model change are the patches
``eco/bwc_eco2/rtl.patch`` and ``eco/bwc_eco2/tb.patch``. ``make
eco2-source`` applies them to a copy of ``rtl/``, ``tb/`` and ``model/`` in
``build/bwc_eco2/src``, and ``design_eco2.json`` points there. The bench was
written from the specification's section 12 and the interface's section 8
without reading the RTL patch. The sign-off command's front checks of the
patched copy gave the results in the following table, on the files of
commit 64f3fd3.

=================================================  ==================================
Command                                            Result
=================================================  ==================================
``signoff run signoff/bwc_eco2.toml --only         lock, design pass; bench 16 of 16
lock,design,bench -j 1``                           items, 12 runs, clocks at 1.018
                                                   and 2.036 ns (365 s)
``signoff run signoff/bwc_eco2.toml --only         pass: lines 99.86% (706 of 707),
coverage,mutants -j 4``                            branches 98.63% (287 of 291);
                                                   mutants 28 of 30, control 20 of
                                                   20 (13 min 19 s)
``make xcheck-eco2 xcheck-selftest-eco2``          ``XCHECK PASS``, 307 edges; the
                                                   check fails without reset
Released bench on the patched RTL                  ``lite_reset`` fails on
                                                   ``CAPABILITY 01200410``, as the
                                                   change requires
=================================================  ==================================

The two surviving mutants are the same faults as the release's survivors
(the row clock gate's inverted clock and ``u_probe.empty[3]`` in the victim
choice). Every mutant drawn in the changed logic was killed (the snapshot
decode by ``core_reset``, an ``s_axil_awaddr`` bit by ``fill_queue``) or
proved equivalent. The three branches of ``bwc_csr`` left uncovered are
those that the released bench leaves uncovered too.

The bench was also run outside the repository on copies of the RTL with
faults at the ports: ``CAPABILITY`` bit 24 held at 0, and the counter event
on the snapshot edge dropped, one edge early and one edge late. Each copy
failed the runs that look at it, for example::

   EVENT_HIT at offset -2: snapshot holds 0 and counter 0 of 1 events

With seeds 2 to 14, ``pinned_set`` fails with seeds 6, 10, 11 and 13
("late, expected a hit") on the released RTL and bench as on the patched
ones. The sign-off command runs the default seed.

3. Gate Edit on a Trial Database
================================

No ``bwc_eco`` final database existed while the edit was written, so
``eco/bwc_eco2/edit.tcl`` ran on a copy of this run's base after clock
tree synthesis (``4_cts.odb``), with the patched RTL's netlist synthesized
by ``make eco2-synth``'s rule in a scratch folder. It printed::

   Snapshot decode buffers: 74
   Leaf clock nets joined: 30, most loads by buffer: BUFx12_ASAP7_75t_L 18 BUFx4_ASAP7_75t_L 1
   Scan enable nets joined: 42
   Nets changed: 1208
   Registers renamed as in the patched netlist: 154
   Instances touched in all rounds: 1028 of 113825, 0.90%

It added 720 cells: 160 SDFHx1 snapshot flip-flops with 160 OAI22x1 load
multiplexers, 157 AND2x2 and 6 AO21x1 gates ahead of the counter
flip-flops, the decode, the read multiplexer (32 OA222x2, 31 OA22x2, one
OA221x2 and the gates around them) and 74 BUFx4f buffers on the decode
nets. ``check_placement`` passed with every other cell locked, and the
largest move was 11.8 um. The 15 ``clk`` chains took 10 to 12 new
flip-flops each, and ``make check-scan`` with the edit's chain report
shifted through all 16 chains. Timed on estimated wires at SS and the ECO
period, the paths into the snapshot registers had at least +38.6 ps of
setup and +10.9 ps of hold, and two scan inputs of new flip-flops missed
hold by 35.4 and 25.4 ps, which the repair rounds are for.

In the patched netlist, 154 counter flip-flops carry another cell suffix
(``$_SDFFE_PP0P_`` for ``$_SDFFE_PN0P_``), and the sign-off command's
``equiv`` pairs registers by name. Without a rename, 25 registers found no
partner and 7 were paired wrongly, so the edit renames them. With the
rename, ``equiv`` on the trial database proved the ports, 1,135 outputs,
the clocks and resets of 16,549 registers, 1,468 macro inputs and 16,548
registers' next states, and left one undecided::

   registers  1 of 16549 registers' next states are undecided: u_deliver.compare_section[1]

That register is outside the edit. The unedited trial database compared
with the patched netlist left four section-table registers undecided, so
the undecided points come from the different mapping of unchanged logic in
the patched synthesis, not from the edit. A trial edit with read data bit
7 taken from the wrong snapshot failed on ``u_csr.s_axil_rdata[7]``.

4. Route of the Changed Nets
============================

The route stops of runs 12, 14, 16 and 17 (DRT-1231, a pin without an
access point) were traced on a copy of this run's routed base and in the
router's source. From its second iteration the router rebuilds every kept
net that has metal in a route box with violations, and takes as the net's
pins those under its own wire ends and vias, without asking for an access
point. A route box keeps only the access points inside it, and its edges
lie on gcell lines. The pin of runs 16 and 17,
``g_slice[3].u_slice.g_buffer[1].row_data[78]$_DFF_P_/SI``, has the M2
wire of its net end exactly on the gcell line x = 152.760 um, and all its
access points lie west of that line (x at most 152.703 um), so the box of
the third iteration (offset -5) holds the wire end but no access point.
In the routed base, 230 of 115,456 nets end a wire or drop a via on one
of their own pins exactly on a gcell line, 16 of them scan enable nets.

``eco/bwc_eco2/route.tcl`` therefore holds every unchanged net as fixed
special wiring with its own metal, so that the router never rebuilds it,
and routes only the changed nets. Nets whose M1 or M2 metal lies over a
new cell are left to the router, and one of those with a contact on a
gcell line loses its wire and is routed afresh. It was tried on scratch
designs of up to 6,000 cells with 40 and 150 new scan flip-flops, where it
routed to 0 violations with every held wire unchanged, and holding and
releasing all 115,456 nets of the routed base took 41 s and 1.8 GB. It has
not routed an edit of this design.

5. What This Does Not Show
==========================

- The gate edit has not run on the ``bwc_eco`` final database, and the
  route of its changed nets, the repair rounds, the final database, the
  own checks on it and the sign-off run of ``bwc_eco2`` have not run.
- ``equiv`` on the trial database left one register undecided, and the
  final database may do the same.
- The bench does not place a core reset at the snapshot write's edges.
- The stage times of the repair after routing, the swaps, the final
  steps and the timing ECO rounds of this build are not in this record.
