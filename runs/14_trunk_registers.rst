=================================================
Run 14: Registers off trunk nets, repair margins
=================================================

1. Run
======

Run 14 rebuilt run 13's database from the clock tree on, with the RTL of
commit 3deabb5 and the flow of commit 1ba7fda, on 8 threads (``make
final``). Synthesis, floorplan and placement are run 13's, unchanged. The
flow differs from run 13's in four places, each taken from run 13's
sign-off run:

=============================  ================================================
Change                         Cause in run 13
=============================  ================================================
Registers move only to leaf    ``u_fill.burst_done``, moved onto a gated leaf
nets under their own clock     net, lost its function (equivalence failed)
gate
Registers that the tree        ``u_lines.pins[798]`` sat at the end of a
builder hung on a trunk net    105 um branch of a level-6 net, 126 ps of
move to the nearest leaf net   clock slew at TT against 60 ps
Late port registers without    ``u_fill.burst_done`` stayed 98.4 ps late, with
an earlier leaf nearby get a   only gated slice leaves within 30 um
buffer fed from a trunk net
Repair after routing with a    The repair's own view closed the probe read to
30 ps setup margin, and a      +0.6 ps, and the rerouted, extracted database
second round while anything    read -36.1 ps and two pins over the slew target
misses
=============================  ================================================

2. Clock tree
=============

The tree step found the same two registers on trunk nets as the trial on
run 13's tree, and moved them::

    Clock pin of u_core_reset.stage2_n$_DFF_P_ moved from trunk net clknet_6_1_0_clk_regs to leaf net clknet_leaf_663_clk_regs, 5.9 um away
    Clock pin of u_lines.pins\[798\]$_SDFFE_PN0P_ moved from trunk net clknet_6_31_0_clk_regs to leaf net clknet_leaf_641_clk_regs, 8.6 um away
    Clock clk: 1 late port registers fed by buffers of their own, latest now 28.1 ps after the mean
    Clock clk: 0 delay buffers, port registers -27.1 to 28.1 ps from the mean

The first of them is the register whose clock pin missed the TT slew limit
in run 12's sign-off (65.1 ps). The rest of the step ran as in run 13: the
macro buffers moved up in four rounds to 62.9 ps after the mean, and the
select registers moved to earlier leaf nets (22 of 96 in the probe, 52 of 96
in the delivery). The setup repair stopped again at -43.3 ps on the enable
of a skid-buffer clock gate of the fill unit, and hold was met with 14.5 ps
to spare after 18,629 hold buffers (run 13: 18,342).

The hold buffers were traced to their loads on the tree's database, outside
the repository. Of the 13,465 buffers that end a chain, about 6,000 drive a
data macro's write data input (``wd_in``) directly or through the write
mux, 3,808 drive scan inputs and 1,700 drive flip-flop D inputs. The worst
hold path into ``g_slice[0]``'s macro at FF shows why each write data bit
needs about six buffers::

    210.8 ^ g_slice[0].u_slice.g_buffer[1].row_data[5]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    ... six hold buffers ...
    345.4 ^ g_slice[0].u_slice.u_ram.u_macro/wd_in[5] (fakeram_256x128)
    267.9 ^ g_slice[0].u_slice.u_ram.u_macro/clk (fakeram_256x128)
     50.0 325.9   library hold time

The macro model asks 50 ps of hold, and the macro is clocked 57 ps after the
fill-buffer row that launches its data, behind the row's clock gate. So
most of the hold buffers come from the macro's hold time and from the skew
between the gated row clocks and the data macros. The data macros could be
clocked nearer their rows' arrival, which would also give their read paths
more setup slack. That is left for the next tree.

3. Global route
===============

The global route's repair with a 40 ps margin ended at +12.1 ps, as in run
13, with 96 endpoints left within the margin, 91 buffers added, 135 cells
resized and 901 hold buffers. Overflow was 0 on every layer.

=====================  ==========  ==========  =========  ===============================
Stage                  WNS (ps)    TNS (ps)    Hold (ps)  Other
=====================  ==========  ==========  =========  ===============================
Clock tree             -43.3       n/a         +14.5      18,629 hold buffers
Global route           +12.1       0           n/a        overflow 0, 901 hold buffers
=====================  ==========  ==========  =========  ===============================

4. Routing and repair
=====================

The detailed route converged in 10 iterations and 1 h 46 min (54,476,
15,001, 13,282, 712, 129, 65, 7, 3, 3 and 0 violations), with a peak of
42.8 GB. Extracted, the routed database read as follows, against run 13's
routed database (slew counted against the repair's 288 ps)::

    corner figure     run 13     run 14
    slow   wns         -84.8      -65.1
    slow   tns        -242.4     -174.7
    slow   hold         19.6        9.1
    slow   slew           55         31
    fast   hold          3.6       -6.4
    fast   slew           32         28

The first repair round on the extracted wires worked to the new 30 ps
setup margin. It found 46 endpoints within the margin and ended with the
worst at +4.9 ps in its own view, on the enable of the fill unit's skid
clock gate (10 endpoints left within the margin, 32 buffers added, 69
cells resized). The hold repair at a 15 ps margin then added 820 hold
buffers for 725 endpoints, since the fast corner missed by 6.4 ps (run 13:
273 buffers). In all 862 cells were added and 60 resized.

Routing the changed nets alone stopped on a pin without an access point::

    [ERROR DRT-1231] Pin u_fill.g_skid\[1\].entry_data\[481\]$_DFF_P_/SE does not have access point

so the stage fell back to routing every signal net again from new guides,
as in run 12. That reroute did not converge. It went from 61,301 to 5,981
violations in four iterations, then stayed at 5,457 through iteration 64
(1 h 50 min in all). The markers are shorts (2,414), end-of-line keep-outs
(1,600), metal spacing (744) and cut spacing, on M2 to M5, and almost all
lie in the west third of the die, between x = 0 and 60 um and y = 125 and
225 um. The full reroute from new guides left the router more work in that
region than it could settle, while the first detailed route had converged
there. The repaired database was therefore not used, and the stage was
stopped before fill.

The change that caused it was the hold repair: 820 of the 914 added or
resized cells were hold buffers for a 6.4 ps miss at FF, at the flow's
15 ps hold margin. On extracted wires a smaller margin is enough, so the
repair after routing now keeps 5 ps of hold (commit 83fd68c), and the stage
was started again from the saved routed database (try b).

Try b repeated the stage from the saved routed database with the 5 ps hold
margin. The setup repair made the same changes as in try a (+4.9 ps in its
own view), and the hold repair now added 57 buffers for 56 endpoints, so 99
cells were added and 60 resized in all. Routing the changed nets stopped
again on the same pin::

    [ERROR DRT-1231] Pin u_fill.g_skid\[1\].entry_data\[481\]$_DFF_P_/SE does not have access point

That flip-flop stands in the top row of the core (y = 245.16 um), and none
of the cells within 3 um of it was added or resized, so the missing access
point does not come from a new neighbour. Run 13's repair routed 1,146
changed nets with no such stop. The stage had started the full reroute
again when it was stopped, because that reroute had not converged in try a
and would not have ended within the session.

5. Not run
==========

No repaired, filled or final database of run 14 exists, so there was no
sign-off run, no ECO-margin timing and no views. The cause of the missing
access point on ``u_fill.g_skid[1].entry_data[481]``'s scan enable pin is
open. The same message on a pin for which pin access had found a point is
reported against OpenROAD (issue 6344, "DRT: [ERROR DRT-1231] Pin _22197_/B
does not have access point"), which suggests a router fault rather than a
blocked pin. Moving that one flip-flop by a site before the repair, or
routing its scan enable net with the changed nets, are the next things to
try.
