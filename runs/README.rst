=========
Flow runs
=========

1. Runs
=======

Each run below built the full design from its RTL of the day. Timing is at
the SS corner (0.63 V, 100 C) with 5% OCV on cells and nets, 10% on the
SRAMs, the setup uncertainty of 3% of the period and the scan flip-flops and
clock gates in. Before the clock tree the clocks are ideal. Slacks are in
picoseconds against the 1.050 ns core clock, and the area counts standard
cells without taps. The runs are listed in the following table.

===  ======================  ===========  =========  ============  ======  =========  =====  =========  ===================================
Run  What                    Stage        WNS (ps)   TNS (ps)      Hold    Overflow   DRC    Area um2   Record
===  ======================  ===========  =========  ============  ======  =========  =====  =========  ===================================
01   L = 16, 32, 64          synthesis    n/a        n/a           n/a     n/a        n/a    11,511     01_synthesis_count.rst
02   L = 32, first layout    placement    -1,269     -8,982,152    n/a     n/a        n/a    13,469     02_first_placement.rst
03   L = 16, designed floor  placement    -147       -9,091        n/a     n/a        n/a    13,348     03_placement_l16.rst
04   run 03, clock tree      clock tree   -90        -5,182        -61     n/a        n/a    15,147     04_clock_tree.rst
05   RTL update, L = 16      placement    -244       -16,988       n/a     n/a        n/a    13,372     05_placement_rtl_update.rst
06   run 05, clock tree      clock tree   -166       -9,879        +12.5   n/a        n/a    15,134     06_clock_tree_grouped_chains.rst
07   run 06, global route    global rte   -95        -3,767        +14.3   0          n/a    15,217     07_global_route.rst
08   counters registered     placement    -52        -2,306        n/a     n/a        n/a    13,412     08_placement_committed.rst
09   run 08, scan shift      placement    n/a        n/a           n/a     n/a        n/a    n/a        09_scan_shift.rst
10   run 08, tree and route  global rte   -17        -118          +14.2   0          n/a    15,159     10_clock_tree_global_route.rst
11   RTL freeze, sign-off    GDS          -105       -326          +3.7    0          4      15,159     11_full_signoff.rst
12   gap, grid, repair       repaired     -82        -299          +5.6    0          0      n/a        12_second_route.rst
13   selects early, tree     repaired     -36        -76           +13.1   0          0      n/a        13_select_registers.rst
14   trunk registers, tree   routed       -65        -175          -6.4    0          0      n/a        14_trunk_registers.rst
15   clean build, SE nets    GDS          -32        -57           +2.7    0          0      15,499     15_clean_build.rst
16   second repair round     stopped      n/a        n/a           n/a     0          n/a    n/a        16_second_repair_round.rst
17   ECO round 1, sizing     routed       -41        -526          +2.5    0          1,711  n/a        17_eco_round_1.rst
18   run 15, Vt swaps        GDS          +23        0             +2.7    0          0      15,499     18_base_vt_swaps.rst
19   ECO round 1, swaps      routed       +10        0             +2.7    0          0      n/a        19_eco_round_1_swaps.rst
20   ECO round 2, sign-off   GDS          +10        0             +2.7    0          0      15,499     20_eco_round_2_signoff.rst
21   release 1.0, clean      GDS          +23 / +10  0             +2.7    0          0      15,499     21_release_1_0.rst
22   release 1.1, part 1     routed       n/a        n/a           n/a     0          0      n/a        22_release_1_1_part_1.rst
23   bwc_eco2 edit, route    routed       -2.5       -2.5          -47.6   0          0      n/a        23_eco2_edit_route.rst
24   bwc_eco2 round 1        stopped      n/a        n/a           n/a     0          29/77  n/a        24_eco2_round_1.rst
25   release 1.1, part 1     global rte   +13        0             -1.6    0          stop   n/a        25_mends_part_1.rst
26   release 1.1, part 2     routed       -27        -27           +0.1    0          0      n/a        26_mends_part_2.rst
27   release 1.1, part 3     routed       -27        -27           +0.1    0          0      n/a        27_mends_part_3.rst
28   release 1.1, part 4     GDS          +21 / +15  0             +0.1    0          0      n/a        28_release_1_1_layout.rst
29   release 1.1, clocks     sign-off     +21        0             +0.1    0          0      n/a        29_release_1_1_clocks.rst
30   release 1.1, clean      GDS          +22 / +11  0             +1.8    0          0      15,282     30_release_1_1_clean.rst
===  ======================  ===========  =========  ============  ======  =========  =====  =========  ===================================

Hold, global route overflow and DRC are judged from the clock tree, the
global route and the detailed route on. Runs 17, 19 and 20 are timed at the
ECO period of 1017.25 ps, and their hold figures are at FF, as are those of runs 26 and 27.
Runs 26 and 27 give the routed database's figures before its repair. Run 28
gives the flow's own figures after the swaps, ``bwc`` at 1.050 ns and
``bwc_eco`` at 1017.25 ps, with hold at FF, and run 29 those of the
sign-off run of ``bwc`` on run 28's layout, which failed on clocks. Run 30
gives the figures of its release runs, ``bwc`` at 1.050 ns and ``bwc_eco``
at 1017.25 ps, with hold at FF. The figures
of runs 18 and 20 are those of their sign-off runs; run 21 gives those of
its two release runs, ``bwc`` at 1.050 ns and ``bwc_eco`` at 1017.25 ps.

2. RTL freeze
=============

The RTL was frozen at commit 9723440, the RTL of runs 08 to 12. Its
scan-inserted cell area is 12,758 um2, with 11,674 um2 of macros, and at 52%
starting utilization and 1.3 high by 1 wide the die is 192.10 um wide and
249.73 um high (47,973 um2), with a core of 189.92 by 247.32 um (run 11).
That outline is locked. Commit 3deabb5 changed the RTL for the timing of
the section-table reads (192 flip-flops more, 12,823 um2 scan-inserted), and
the flow keeps the locked outline, now at 52.1% starting utilization
(run 13).
