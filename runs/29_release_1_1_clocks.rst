=============================================
Run 29: Release 1.1, Sign-off Fails on Clocks
=============================================

1. Run
======

Run 29 signs off the layout of run 28 and tries a clock ECO on its routed
database. ``make signoff SIGNOFF_FLAGS=--record NUM_CORES=7`` was started
on 27 December 2026 at 02:35 (UTC) at commit 266cd99, on the checkout and
build folder of run 28.

2. Sign-off of ``bwc``
======================

``views-bwc`` wrote and read back every view, every own script passed on
the final database, and each fault case failed as it must. The base's
sign-off run (``signoff run signoff/bwc.toml -j 7 --record``) ended::

   SIGNOFF FAIL bwc: 27 passed; failed: clocks

Every timing item passed (slack 36 of 36: setup +20.9 ps, hold +0.1 ps),
as did bench (16 of 16), mutants, coverage, drc, lvs, equiv, ir and
gatesim. The ``clocks`` check failed on two items:

=================================  =========  =======  ===============================================
Item                               Figure     Limit    Where
=================================  =========  =======  ===============================================
port_skew, func, SS, ``clk``       73.2 ps    52.5 ps  ``g_slice[1].u_slice.slice_data[23]``; 3 of
                                                       2,267 port registers over
slew, func and shift, TT           85.6 ps    60 ps    ``g_slice[1].u_slice.slice_data[33]``; 42 of
                                                       16,390 clock pins over
=================================  =========  =======  ===============================================

Since the run failed, its figures are not kept in ``runs/signoff.csv``.

3. Causes
=========

Both misses come from the clock tree, and the project's own skew check had
missed the first.

- The three port registers over the limit, ``slice_data[20]``, ``[23]``
  and ``[113]`` of slice 1, are the first registers of the scan chains at
  ``scan_in[10]`` to ``scan_in[12]``. The tree's repair
  (``flow/bwc/clock_repair.tcl``) balanced the port registers that
  ``port_register_names`` lists, and that list leaves the scan data ports
  out. Sign-off holds the registers at ``scan_in`` and ``scan_out`` to the
  port registers' limit in func mode too, since each scan input pin keeps
  its checks there. The own check (``flow/checks/port_skew.tcl``) used the
  same list and read 33.9 ps in run 28.
- The slow clock pins hang on five leaf nets of slice 1's gated clock
  whose buffers stand on the far side of the SRAM pair from their
  registers: the SRAMs span 102.3 to 135.8 um in x, one driver stands at
  x = 137.9 um and its registers at x = 93 to 98 um, so each leaf net runs
  about 40 um over the macros. Leaf buffers of the row clocks of slices 0,
  1, 4 and 6 stand the same way, within the limit.

With the scan data ports added to its list, the own check failed on run
28's final database, with sign-off's figure::

   clk slow port register off by 73.2 ps over 50.8 ps

4. Clock ECO on the Routed Database, Cut Off
============================================

A new stage (``flow/bwc/clock_eco.tcl``) mended both on the routed
database of run 28: each leaf buffer standing more than 20 um from the
centre of its registers with an SRAM wholly between moves there with its
dummy loads, and each port register clocked more than 45 ps before the mean
at SS gets a chain of delay buffers. ``make final NUM_CORES=8`` was
started at 04:52. It read, before any change::

   slow: WNS -26.7, hold 20.9; fast: hold 0.1
   clk port registers -73.2 to +29.9 ps from the mean at SS

It moved 44 leaf buffers and added 6 delay buffers (2 on each of the 3
chain heads); placement moved no cell more than 9.6 um. 75 nets were to route; the
route held the wires of 111,828 nets and left 1,365 to the router. The detailed route's first
iteration left 445 violations at about 05:19, and the machine was shut
down in the second iteration, so the stage's result was not seen.

Two earlier settings of the stage were read and not run to a route: a
20 um distance without the SRAM test moved 95 buffers, those that balance
the SRAMs' clock pins among them, and an early limit of 30 ps added 110
delay buffers.

5. Open at the End of the Run
=============================

- ``bwc`` failed sign-off on ``clocks``; ``bwc_eco`` was not signed off.
  The ECO revision's views and its round 1 checks (607 cells touched,
  0.54%; equivalence passed) had passed on run 28's layout.
- The build folder was lost with the machine. Run 30 builds again from an
  empty folder, with both mends made where the tree is built.
