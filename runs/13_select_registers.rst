===============================================================
Run 13: Section-table selects a cycle ahead, and the macro tree
===============================================================

1. Run
======

The RTL of commit 3deabb5 decodes the one-hot selects of both section-table
reads a cycle ahead and registers them beside the handle (192 flip-flops).
It went from synthesis with the flow of the commits named below, on 8
threads (``make final``). The run was stopped and restarted five times, each
time at the stage that a fix changed:

====  ==========  ==========================================================
Try   Restart at  Cause and fix
====  ==========  ==========================================================
a     synthesis   The tree step stopped: the lite_clk matching called the
                  sign-off SDC helper before any SDC had loaded it (1e2b279).
b     tree        The global route met setup by 0.3 ps on the probe read,
                  launched 55 ps after its capture clock. The detailed
                  route was stopped after 8 minutes. The select registers
                  now move to earlier leaf nets, the global route repairs
                  to a 40 ps margin, and the repair after routing works to
                  288 ps of slew on the changed nets alone (9bead5c).
c     floorplan   The floorplan had sized the die from the larger cell area
                  to 48,073 um2, outside the locked goal. The width is now
                  kept at 192.10 um (0aa5366).
d     tree        Every macro was clocked 20 to 146 ps after the registers'
                  mean, the inputs of the data macro of slice 2 missed hold
                  by 126 ps at FF, and the hold repair gave up after about
                  19,000 buffers (RSZ-0064). One port register was 98.4 ps
                  late. Macro buffers now move up the tree while more than
                  20 ps late, and late port registers move to earlier leaf
                  nets (583a0e1, e61e2d8).
e     tree        With the macros within 20 ps of the mean, the repair
                  stopped at -53.1 ps on the window macro's read enable. The
                  macros now keep up to 60 ps (058e8a7).
====  ==========  ==========================================================

Try b also showed where run 12's extra hold buffers came from: the tree of
try b needed 18,735 of them (run 12: 8,959), and tries d and e the same
again, because every macro clock arrived late.

2. Results by stage
===================

Synthesis gave 88,312 cells with 16,389 flip-flops (run 12: 88,232 and
16,197), and a scan-inserted cell area of 12,823 um2 (12,758). The die stays
192.10 by 249.73 um, at 52.1% starting utilization. Placement (tries c to
f) met setup at SS with 9.55 ps to spare (run 12: -109.5 ps), with 98,766
placed instances (+1.3% on the plan of 97,500).

The tree step of try f inserted 18,342 hold buffers. Their first loads
other than hold buffers are 8,583 logic inputs, 3,806 scan inputs, 1,187
flip-flop D inputs and 1,056 macro inputs, much as in try b before the macro
fix (8,593, 3,867, 1,394 and 1,086), so the late macro clocks were not the
main cause of the rise over run 12's 8,959; the cause is still open. The
figures of each stage of try f are listed in the following table (SS,
estimated wires, ps).

=====================  ==========  ==========  =========  ===============================
Stage                  WNS         TNS         Hold       Other
=====================  ==========  ==========  =========  ===============================
Placement              +9.55       0           n/a        98,766 placed instances
Clock tree             -43.3       n/a         +14.5      18,342 hold buffers
Global route           +12.1       0           +11.9      overflow 0, 901 hold buffers
=====================  ==========  ==========  =========  ===============================

The tree step's setup repair stopped at -43.3 ps on the enable of a clock
gate of the fill unit's skid buffer, which ``m_axi_rvalid`` drives from the
north edge. The gate's clock pin sits high in the tree, about 125 ps before
the mean from which the port budget counts. The global route's repair, with
its 40 ps margin, brought the block to +12.1 ps (647 endpoints within the
margin at the start, 96 at the end; 135 cells resized, 91 buffers added).
The probe read no longer leads: its worst path at global route is no worse
than the 12.1 ps of the block.

The register clock arrivals of try f's tree (SS, estimated wires, mean
384.0 ps), grouped by unit, are listed below. They come from a script run on
the tree's database outside the repository. The fill unit and the slices'
fill buffers are clocked 10 to 26 ps before the mean on average, and the
section and line tables and the fetch unit 8 to 19 ps after it::

    unit                     registers   mean     range
    g_slice (slice data)          1024   377.7   337.1 to 417.6
    g_slice fill buffers          4096   374.3   313.1 to 416.3
    u_csr                          199   383.7   372.6 to 413.5
    u_deliver                      237   395.3   377.1 to 412.0
    u_fetch                        400   400.2   377.8 to 412.1
    u_fill                        1753   358.2   335.1 to 414.2
    u_fill, gated skid and slots  1044   362.4   346.0 to 395.9
    u_lines                       2112   391.7   372.5 to 452.9
    u_out                         1038   389.8   356.9 to 406.1
    u_probe                        157   394.7   377.3 to 409.7
    u_sections                    4096   403.3   384.4 to 425.7
    u_window                       144   394.6   383.0 to 409.7

The tree steps moved the probe's select registers (22 of 96) and the
delivery's (52 of 96) to earlier leaf nets, and one late port register.
Macro clock buffers moved up by 4, 2, 1 and 2 in four rounds, the latest
macro then 62.9 ps after the mean before the last round. The project's
skew check read the port registers at -29.2 to +29.4 ps from the mean and
``lite_clk`` at 379.2 ps of insertion, both on estimated wires.

3. Routing and repair
=====================

The detailed route of try f converged in 9 iterations and 1 h 43 min
(54,794, 14,748, 13,402, 749, 81, 16, 4, 4 and 0 violations). Extracted, it
missed setup on 4 endpoints, worst again the probe read into
``u_probe.decide_section[0]``, although the global route had met it. The
repair after routing then routed its 1,146 changed nets around the kept
wires with no DRT-1231 stop and no marker. Its own extraction read the
following (slew counted against 288 ps)::

    corner figure        before      after
    slow   wns            -84.8      -36.1
    slow   tns           -242.4      -75.6
    slow   hold            19.6       22.2
    slow   slew            55.0        2.0
    fast   hold             3.6       13.1
    fast   slew            32.0        2.0
    all    route_drc          -          0

So the select registers and the margin at global route did not protect the
probe read from extraction: the path still loses about 95 ps between the
global route and the extracted route, as in run 12. Fill, final report and
GDS followed.

The final database was also timed at the ECO period (1017.25 ps) with its
own OpenRCX extraction (``make check-eco-margin``)::

    check  corner   WNS (ps)     TNS (ps)    failing
    setup  slow        -68.8       -688.2         61
    hold   slow         22.2          0.0          0
    hold   fast         13.1          0.0          0
    eco margin: 420 distinct cells on the 61 failing setup paths at slow, 0.36% of 115193 placed cells

4. Not run
==========

The sign-off run, the project's other checks on the final database and the
views were not run on this database, for lack of time in the
session. The ECO rounds were not run.

5. Sign-off run
===============

The final database of try f went through ``signoff run signoff/bwc.toml -j
12`` (not recorded) after this record was first written. Its verdict::

    SIGNOFF FAIL bwc (not signed off): 19 passed; failed: design, gatesim,
    equiv, rtl, power, ir, record; open: slack, clocks, electrical

The equivalence and RTL checks found one register whose next state differs
from the synthesized netlist and the RTL, ``u_fill.burst_done``. It is the
late port register that the tree step moved to an earlier leaf net, and
that leaf net lies under a clock gate, so the register lost its function.
Every gate-level bench run then fails (13 of 26 items), and the power and
IR checks could not run their workload. The step now moves a register only
to a leaf net under the same clock gate as its own; on try d's tree that
leaves ``u_fill.burst_done`` 98.4 ps late, because no ungated leaf within
30 um is earlier. The design check failed because the bench now has 13
runs, one more than the 12 that the limits allow.

The other figures: setup -36.1 ps on 4 of 34,225 endpoints (the probe read
from ``u_window.head_low[24]``), hold +13.1 ps, 1 pin over the 320 ps slew
limit (326 ps at ``place18006/A``), clock-pin slew 126.0 ps at TT on
``u_lines.pins[798]`` (2 pins over 60 ps, cause not examined), DRC, LVS,
routing, structure, crossings, bench, coverage and mutants passed, and the
die area stays 47,973 um2. The database of try f is therefore not a
candidate for sign-off; it must be rebuilt from the tree.
