=============================================
Run 19: ECO Round 1, Swaps (Timing History)
=============================================

1. Round
========

Round 1 of ``bwc_eco`` swapped LVT cells to SLVT on the setup paths that
fail at the ECO period (``clk`` 1017.25 ps, ``lite_clk`` 2034.5 ps, setup
uncertainty kept at 31.5 ps and 63 ps). It started from the frozen base,
run 18's final database, and ran ``eco/round_1.tcl`` with
``make build/bwc_eco/round_1.odb`` (flow of commit ebda9e8, 8 threads,
about 10 minutes).

Run 17 had made round 1 a sizing round, and its route of the resized
cells' nets stopped on a scan input pin and did not converge. The swaps now
come first, since they keep every wire and need no route, and the sizing
and buffering follow in round 2 only where a miss is left. The round times
the swaps on the extracted parasitics of its input, which read as sign-off
reads: run 15's ECO-period figure (-64.6 ps) and its sign-off figure at the
base period (-31.8 ps) differ by 32.8 ps, the difference of the two periods
within 0.1 ps. The round therefore aims only 10 ps beyond the period
(``ECO_SWAP_MARGIN``). A cell whose output has under 10 ps of hold slack
keeps its flavor (``ECO_HOLD_GUARD``), and registers, clock gates and the
clock tree's cells keep theirs.

The round's log gives::

   Threshold voltage swap pass 1: 38 paths below 10 ps, 329 cells swapped, 0 kept for hold
   Threshold voltage swap pass 2: 2 paths below 10 ps, 21 cells swapped, 0 kept for hold
   Threshold voltage swap pass 3: 0 paths below 10 ps, 0 cells swapped, 0 kept for hold
   Threshold voltage swaps: 350, SL cells 416 of 115133
   Instances touched in all rounds: 350 of 115224, 0.30%
   No net changed: every wire and the fill kept, no route

2. Timing History
=================

The figures below come from ``make check-eco-margin``, a session of its own
with OpenRCX extraction and the ECO constraints, on run 18's final database
before and on the round's database after (``make eco-round-1-checks``).
The round's own view agrees with it on every figure to 0.1 ps.

==============================  =============  =============
Figure                          Before         After
==============================  =============  =============
func setup WNS, SS              -8.4 ps        +10.2 ps
func setup TNS, SS              -21.3 ps       0.0 ps
func failing endpoints, SS      7              0
func setup WNS, FF              +162.6 ps      +162.6 ps
func hold WNS, SS               +17.8 ps       +17.8 ps
func hold WNS, FF               +2.7 ps        +2.7 ps
shift setup WNS, SS / FF        +3766.8 /      +3774.9 /
                                +3928.9 ps     +3928.9 ps
shift hold WNS, SS / FF         +26.0 / +6.7   +26.0 / +6.7
cells on failing setup paths    120 (0.10%)    0
==============================  =============  =============

The worst setup path at SS before the round ran from
``u_fill.write_row`` to the data input ``wd_in[82]`` of the SRAM of slice 1
(-8.4 ps). After it, the worst path runs from ``u_deliver.unpin_valid`` to
``u_lines.pins[825]`` at +10.2 ps (the round's own report), and the SRAM
write path is above the 10 ps margin.

==============================  ==================================
Check                           Result
==============================  ==================================
Touched instances, this round   350 (swapped)
Touched instances, all rounds   0.30% of 115,224 (limit 4%)
SLVT share                      0.3% of 122,506 cells (limit 28%)
Equivalence with frozen         pass, 6 of 6 items
==============================  ==================================

The touched and SLVT shares come from ``make check-eco-touched``; the SLVT
count holds the base's 66 swapped cells too. The equivalence is the
sign-off command's ``equiv`` check on the round's database
(``-D stage=round_1 --only equiv``).

3. Notes
========

- The round's budget first counted the fill: 350 of 267,031 instances.
  The round now counts standard cells as the touched check does (fill,
  taps, decap and macros out), and the figures above are from the rerun.
- No cell was kept for hold, so the 10 ps guard did not act on this
  round's paths. The value that it reads was looked at once in a scratch
  session on run 18's final database: every pin of the worst hold path
  (``g_slice[1].u_slice.slice_data[87]`` through ``hold31463`` and
  ``_099454_`` to ``u_out.g_data[1].data[87]``) read a hold slack of
  2.66 ps, the FF figure of the sign-off run, so the guard sees the worst
  corner.
