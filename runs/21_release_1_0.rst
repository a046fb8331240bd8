==============================================================
Run 21: Release 1.0, Both Revisions from an Empty Build Folder
==============================================================

1. Run
======

Run 21 built both revisions from an empty build folder with ``make signoff``
at commit 8299f94, in a fresh clone of the repository whose ``build/`` was a
link to a new, empty folder, on 8 threads. Commit 8299f94 holds the flow
of commit ebda9e8 (runs 18 to 20), with the worst-path line that the ECO
margin script prints, the setup row taken off ``signoff/pending`` and the
records of runs 18 to 20 in ``runs/signoff.csv``; the commits after it
change only documents. The run went in three parts, because a session stop
and one change of flags interrupted it. It began on 24 December 2026 at
17:16 (UTC):

==========================  =====================================================
Part                        What ran
==========================  =====================================================
17:16 to 19:05              ``make signoff SIGNOFF_FLAGS=--record NUM_CORES=8``:
                            synthesis (5 min), floorplan (2), placement (20),
                            clock tree (37), global route (27), then the
                            detailed route until a session stop ended it in
                            its first iteration. ``routed.odb`` was not
                            written.
19:48 to 19:53              The same command in the same checkout. Every
                            stage up to the global route was up to date by its
                            digest, so make started the detailed route again
                            from the saved global-route database. It was
                            stopped by hand after five minutes, to change the
                            flags (next row).
19:53 to 01:23 next day     ``make signoff SIGNOFF_FLAGS=--release
                            NUM_CORES=8``: detailed route (1 h 47 min, peak
                            41.8 GB), repair after routing (1 h 20 min),
                            threshold voltage swaps (5 min), fill, final report
                            and GDS (8 min), the base's views, the own scripts,
                            the sign-off of ``bwc``, then ``make signoff-eco``.
==========================  =====================================================

The flag ``--release`` makes each revision's sign-off run inside ``make
signoff`` the release run: every check of a plain run, with the release
bars (nothing may be open, and the ``record`` check compares the main
figures with ``runs/signoff.csv``). One run per revision thus served as
both its sign-off and its release run. The figures were not recorded again
(no ``--record``); the ``record`` check of each run shows that they lie
within 2% of the recorded ones of runs 18 and 20, and section 3 shows that
the databases are the same files.

To fit the session, the ECO rounds, the ECO revision's final steps and its
views (``make eco views-eco NUM_CORES=4``) were built in a second make in
the same checkout and build folder, started at 23:20 once the base's GDS
existed and ended at 23:50, while ``make signoff`` wrote the base's views
and ran its scripts and sign-off. These are file targets of ``make
signoff-eco``, so when ``make signoff`` reached that target it found them
built, and it ran every check of the target itself. Nothing was built by
any other command, and nothing was copied in from an earlier build.

2. Verdicts
===========

``make signoff`` ended with::

   SIGNOFF PASS bwc_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   make signoff-eco: every step passed
   make signoff: every step passed

=================================================  =====================================
Step                                               Result
=================================================  =====================================
``views-bwc``: GDS, LEF, netlist, Liberty at SS,   written and read back, every item
TT and FF, SPEF, SDC per mode                      passed
Floorplan, placed and targets checks               pass; their fault cases failed as
                                                   they must
Skew, scan and views fault cases, ``xcheck``,      fault cases failed as they must;
``xcheck-selftest``                                ``XCHECK PASS``, 307 edges; the
                                                   check fails without reset
``check-targets`` on the final database            pass: 98,766 placed (+1.3% on the
                                                   plan), SLVT 0.1% of 122,506 cells
``check-scan`` on the final database               16 of 16 chains shift
``check-skew`` on the final database               pass: port registers within 34.9 ps
                                                   (limit 50.8 ps), ``lite_clk``
                                                   insertion 373.7 ps
``signoff run signoff/bwc.toml -j 8 --release``    **SIGNOFF PASS bwc**, 29 passed;
                                                   not applicable: frozen, antenna,
                                                   rebuilt, levels, faults; record
                                                   20 of 20 (35 minutes)
ECO round 1 and round 2 checks                     pass: +10.2 ps at SS, 0 failing,
                                                   0.30% touched, SLVT 0.3%, equiv
                                                   6 of 6 each
``views-eco``                                      written and read back, every item
                                                   passed
Touched and margin fault cases                     failed as they must
Touched, margin and scan checks on the ECO final   pass: 350 of 115,224 touched
                                                   (0.30%), SLVT 0.3%; +10.2 ps at
                                                   SS; 16 of 16 chains shift
``signoff run signoff/bwc_eco.toml --release``     **SIGNOFF PASS bwc_eco**, 30 passed;
                                                   not applicable: antenna, rebuilt,
                                                   levels, faults; record 21 of 21
                                                   (38 minutes, ``-j 8``)
=================================================  =====================================

The ``bwc`` release run printed, among its checks::

   PASS  slack        36 of 36 items passed, 548 s
   PASS  ir           2 of 2 items passed, 1511 s
   PASS  gatesim      24 of 24 items passed, 1845 s
   PASS  routing      5 of 5 items passed, 1923 s
   PASS  drc          3 of 3 items passed, 2025 s
   PASS  mutants      2 of 2 items passed, 2105 s
   PASS  rtl          7 of 7 items passed, 2128 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS bwc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The ``bwc_eco`` release run printed, among its checks::

   PASS  equiv        6 of 6 items passed, 176 s
   PASS  frozen       10 of 10 items passed, 425 s
   PASS  slack        36 of 36 items passed, 518 s
   PASS  bench        16 of 16 items passed, 1396 s
   PASS  gatesim      24 of 24 items passed, 1914 s
   PASS  ir           2 of 2 items passed, 1970 s
   PASS  drc          3 of 3 items passed, 2146 s
   PASS  rtl          7 of 7 items passed, 2289 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS bwc_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Against runs 18 (28 passed) and 20 (29 passed), each release run passed
one check more, ``record``, which those plain runs left out.

3. The Same Databases as Runs 15 and 18 to 20
=============================================

Every database of run 21 that was compared is the same file as the one of
the incremental build (runs 15, 18, 19 and 20), by sha1:

============================  =========================================  ==========
Database                      sha1                                       Same as
============================  =========================================  ==========
routed base, ``routed.odb``   18c040d5acfb77db932f1cba9bf70dd414d940ad   run 15
repaired base                 9e7e990560cb7ee9192223da492c4ccd0699eb96   run 15
base final database           45fc41cfe6f897d987bb8d18b33caf25b970638f   run 18
ECO round 1, round 2, final   97119e34b362ab58ccfd874678759bf0bb4d0bbe   runs 19, 20
frozen netlist                a8ae693e08206884ae27a45c8435014257fdc8f2   runs 19, 20
============================  =========================================  ==========

The GDS files differ only in their date records: KLayout's ``strmcmp``
found no difference between run 21's and run 18's base GDS, nor between
the two ECO GDS files, and it did report differences between the base and
the ECO GDS, so it does see a change. The synthesised netlists differ only
in the checkout's path in their source attributes. The detailed route gave
the same violation count in each iteration as run 15's (54,476, 15,001,
13,282 and so on down to 0), the swap step the same lines as run 18's
(66 cells), and round 1 the same as run 19's (329 and 21 cells in two
passes, 350 in all).

4. Figures
==========

The sign-off figures of run 21 are those of the recorded runs 18 and 20,
to the digit: for ``bwc``, setup +23.3 ps at SS, hold +2.7 ps at FF, port
registers 44.5 ps from the mean, static IR drop 2.78%, power 104.1 mW,
clock-pin slew 42.0 ps; for ``bwc_eco``,
setup +10.2 ps at SS, hold +2.7 ps at FF, port registers 44.5 ps from the
mean (limit 50.9 ps with the frozen tree), static IR drop 2.37% VDD and
2.85% VSS at ``u_tag_probe.u_macro``, power 106.4 mW, slew 294 ps worst at
SS, 0.304% of the instances touched, and 0 changes to the frozen ports,
pins, pin order, outline, clock tree, logic and V7 to M9. Each figure in
``runs/signoff.csv`` was compared with the release run's ``report.json``
by a short Python reading of both, at the file's six significant digits:
all 18 of ``bwc`` and all 19 of ``bwc_eco`` are equal. The ``record``
check of each run, which allows 2%, passed.

5. What This Does Not Show
==========================

- The run was not one uninterrupted command, and the ECO revision's files
  were built by a second make beside it (section 1). No single,
  uninterrupted command from an empty folder to the end has been run with
  the flow that has the swap step.
- The figures were not written again with ``--record``; the recorded
  figures are those of runs 18 and 20, and run 21 equals them.
- The ECO rounds needed no route, so round 2's sizing, buffering and the
  route handler for DRT-1231 did not run here either.
- The sign-off command's notes stand: the SRAM and register-file views are
  typical only, so paths through them, their power and the IR drop are
  estimates; the DRC deck ran on 100 of the die's 500 windows.

