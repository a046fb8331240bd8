=========================================================
Run 11: RTL freeze, routed GDS and the first full sign-off
=========================================================

1. Run
======

The RTL of commit 9723440 went from synthesis to GDS with the flow of commit
707e29f on 8 threads (``make final``), and the full sign-off run
(``signoff run signoff/bwc.toml -j 12 --record``) then read the routed
database and its GDS in both modes. Synthesis, placement, the clock tree and
the global route repeated runs 08 and 10 exactly (placed WNS -52.22 ps,
global route WNS -16.94 ps, port registers 40.9 ps from the mean). Detailed
routing took 1 h 46 min and 64 iterations, and stopped with 4 markers. The
sign-off run took 1 h 45 min. The figures were written to runs/signoff.csv.

This run fixes the RTL. The floorplan step measured the scan-inserted cell
area and sized the outline from it at 52% starting utilization, 1.3 high by
1 wide::

    Scan-inserted cell area 12758.2 um2, macro area 11674.2 um2
    Die 192.10 x 249.73 um, core area 46985 um2 at 52%

2. Results
==========

The sign-off command gave SIGNOFF FAIL, with 21 checks passed and 7 failed::

    SIGNOFF FAIL bwc (not signed off): 21 passed; failed: structure, crossings,
      routing, ir, slack, clocks, electrical; not applicable: frozen, antenna,
      rebuilt, levels, faults, record

The checks that passed include the bench, gate-level simulation of the
synthesized and final netlists, coverage, mutants, equivalence of the final
netlist with the synthesized one and with the RTL, placement, macros, grid,
power, DRC and LVS. Hold is met in both modes at every corner. The lines of
the failed checks are as follows::

    FAIL  slack        setup/func/SS: -0.10496 ns, u_window.head_handle[3]$_DFFE_PP_/QN
                       to u_probe.decide_section[0]$_DFF_P_/D; 15 of 33841 endpoints miss,
                       by 0.3261 ns in all
    FAIL  electrical   slew/func/SS: 376 pins over; worst _090207_/C 0.4239 ns (at most 0.32)
                       port_buffers: scan_out[15], scan_out[2], scan_out[3], scan_out[4]
    FAIL  clocks       port_skew/func/SS/clk: 0.055039 ns (at most 0.0525); 152 of 2170
                       port registers over
    FAIL  routing      rules/Metal_Spacing/M4: 4, at the read_data[0] pins of the upper
                       data macros, y = 85.128 um
    FAIL  ir           drop/VDD: 4.4059 % (at most 3), drop/VSS: 4.6739 %, at u_tag_probe.u_macro
    FAIL  structure    23 constant outputs, 10 unread inputs not listed under [[allow]]
    FAIL  crossings    other/rst_n: matches no crossing that an earlier entry has not taken

The main figures are listed in the following table, against run 10.

==============================  ===============  ================
Figure                          Run 10 (route)   Run 11 (sign-off)
==============================  ===============  ================
Setup worst, func, SS           -16.9 ps         -105.0 ps
Setup total, func, SS           -118 ps          -326 ps
Hold worst                      +14.2 ps         +3.7 ps
Port registers from the mean    40.9 ps          55.0 ps
Router markers                  n/a              4
Cell area                       15,159 um2       15,159 um2
Die area                        47,973 um2       47,973 um2
Power, func, TT workload        n/a              103.6 mW
Static IR drop, VDD and VSS     n/a              4.41% and 4.67%
==============================  ===============  ================

3. Causes and next fixes
========================

The constant outputs (the aligned address bits and the fixed burst fields of
the AXI4 read port, bit 0 of both AXI4-Lite responses) and the unread inputs
(the reserved request bits and the byte offset of the AXI4-Lite addresses) are
as the specification defines them. They are now listed under ``[[allow]]``
with their reasons, and the shift-mode reset entry, which matched nothing
because sign-off searches no crossing in shift mode, was removed. A run with
``--only structure,crossings`` on this database then passed both::

    PASS  structure    7 of 7 items passed, 37 s
            note: constant outputs that are listed: 23
            note: unread inputs that are listed: 10
    PASS  crossings    3 of 3 items passed, 69 s

The next full run must judge them again with the rest.

The setup path is the section-table read that also limited placement. The
extracted wires of the routed path are about 88 ps slower than the global
route's estimate, and nothing repaired timing after detailed routing. The
slew misses have the same cause. Both are for a scripted ECO stage on the
routed database, sizing first, which is not written yet.

The four M4 markers are where each column's upper data macro abuts the lower
one: the pin access of read_data[0] of the upper macro falls within spacing of
the lower macro's obstruction. The columns need a gap between their macros in
the floorplan.

The IR drop peaks at the tag macros beside column A, where the M5 and M6
straps are interrupted. The grid needs straps over the west macro stack or
more feed points. The port skew that the project's own check read as 40.9 ps
on estimated wires reads 55.0 ps extracted, over the 52.5 ps of sign-off's
5% of the base period, so the tree needs about 5 ps more margin.

4. Not run
==========

After the sign-off run, the project's scan shift simulation ran on the
final netlist (``make check-scan SCAN_ODB=build/bwc/final.odb``), once its
netlist writer also left out the fill and decap cells, and every chain
shifted::

    chain 15  lite_clk  length   87  inverting  traced   87 inverting  compared 256  errors 0  pass
    SCAN PASS 16 of 16 chains

The routed-database ECO and the hand-off views (``make views``) were not run. The layout picture of
the final database is ``final_layout.png``, drawn by ``make picture``
without the signal wires.
