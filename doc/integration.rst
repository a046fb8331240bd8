============================
Bled-BWC Integration Notes
============================

Bled-BWC is a flat hard block, ``bwc``, with a second revision ``bwc_eco`` for
the faster core clock and a third, ``bwc_eco2``, that adds counter snapshots
at that clock. It takes section descriptors and delivery requests from the
C-plane parser on its west edge, sends weight vectors to the beamformer on
its east edge, reads weight records from external memory over AXI4 on its
north edge and is configured over AXI4-Lite on its south edge. The three
levels have the same pins, outline, macros and clock tree. ``bwc`` and
``bwc_eco`` have the same function, and ``bwc_eco2`` differs from them only
in the registers of the Bled-BWC Interface Specification, section 8.

Release 1.1 is commit b7daada. It holds both revisions of the mended RTL
(commits ad1efc8 and eecfd1c). The core reset acts one ``clk`` edge later than in release 1.0,
and no AXI4-Lite access is accepted after the edge at which it first acts. A
miss in the cycle after a hit whose pin cancelled no longer evicts the line
just hit. Shift mode times ``scan_en``. The ports of release 1.1 behave as
the Bled-BWC Interface Specification now states. Both revisions were laid
out from an empty build folder in run 30, with the flow of commit e17a2cf:
``bwc`` at 952.32 MHz gave ``SIGNOFF PASS`` under the release bars (setup +22.2 ps at SS, hold +1.8 ps at FF), and ``bwc_eco`` at 983.04 MHz gave ``SIGNOFF PASS`` under the same bars (setup +10.9 ps, hold +1.8 ps, 0.77% of the instances touched). Each measured figure below names the run that gave it. The
pin positions and supply pins are read from run 15's LEF abstract: the
floorplan scripts that fix them have not changed since run 15, and the
views check of run 30 found every netlist port among the LEF pins.

Release 1.0 is commit 850e576, of the RTL before the mends, whose core
reset acts at edges a+2 to b+1. Both of its revisions gave ``SIGNOFF PASS``
under the release bars (run 21). ``bwc_eco2`` is not signed off, and
section 8 gives its state.

1. Clocks
=========

The block takes two clocks from one source on its south edge. ``lite_clk`` is
``clk`` divided by 2, and its rising edges coincide with every second rising
edge of ``clk`` at the block's pins. The chip delivers the divided clock itself
on ``lite_clk``, in that phase. The block has no synchronizer between the two
domains and times the paths between them as synchronous paths. Its
constraints define both clocks at their pins with no offset between them, so
skew between the two at the pins is allowed for only within the clock
uncertainties. The periods and uncertainties are listed in the following
table.

============  ======================  ======================  =====  =================  ================
Clock         ``bwc``                 ``bwc_eco``             Shift  Setup uncertainty  Hold uncertainty
============  ======================  ======================  =====  =================  ================
``clk``       1.0500 ns (952.32 MHz)  1.0173 ns (983.04 MHz)  10 ns  31.5 ps            8 ps
``lite_clk``  2.1000 ns               2.0345 ns               10 ns  63 ps              8 ps
============  ======================  ======================  =====  =================  ================

The setup uncertainties are 3% of the base periods, and ``bwc_eco`` keeps
them. In shift the setup uncertainty of both clocks is 300 ps.

Both clock trees start at the clock pins on the south edge. The insertion
delay to the registers is limited to 420 ps at SS (Bled-BWC Specification,
section 8.5). On run 30's final database with extracted wires, the mean
insertion delay at SS is 386.0 ps for ``clk`` and 407.4 ps for ``lite_clk``
(``make check-skew``). Both clocks must run during reset.

2. Resets and Integration Rules
===============================

2.1 Resets
----------

``rst_n`` resets the core domain and ``lite_rst_n`` the handshake logic of the
AXI4-Lite slave. Both are asynchronous and active low, and each passes a
two-stage synchronizer in its own domain, and the core reset one register
more. Each must stay low for at least three edges of its clock, with the
clock running. The core domain ignores its inputs from the third edge after
``rst_n`` is sampled low until the third edge after it is sampled high, and
the AXI4-Lite domain from the second edge after ``lite_rst_n`` is sampled low
until the second edge after it is sampled high. The ready and valid outputs
listed there are low for that time.
Configuration and counters live in the core domain, so a lite reset alone
leaves them unchanged. The effects of each reset alone and of both are given in
the Bled-BWC Interface Specification, section 6.

The chip must keep the reset and configuration rules in the following table.

.. list-table::
   :header-rows: 1
   :widths: 25 50 25

   * - Rule
     - Obligation on the chip
     - Specified in
   * - Core reset and AXI4 port
     - The interconnect's side of the AXI4 port is reset with ``rst_n``, so
       that no response to a burst sent before a core reset reaches the block
       after it.
     - Bled-BWC Interface Specification, section 6
   * - Core reset and parser
     - On a core reset the parser discards every open section, descriptors and
       requests alike, and starts its handles afresh.
     - Bled-BWC Interface Specification, section 6
   * - Lite reset and AXI4-Lite master
     - The AXI4-Lite master abandons an access in progress when
       ``lite_rst_n`` is asserted, because its response is dropped. A write
       whose handshake has completed has taken effect, even when its
       response is dropped, so the master does not repeat it.
     - Bled-BWC Interface Specification, section 6
   * - Configuration after a core reset
     - Software writes the table base (``BASE_LO``, ``BASE_HI``) and then sets
       ``ENABLE``. Descriptors are not accepted, and requests are answered
       late, until ``ENABLE`` is set and the 32-cycle tag clear is done.
     - Bled-BWC Interface Specification, sections 2.2 and 5.2

2.2 Parser
----------

The parser must keep the rules in the following table on the west ports.

.. list-table::
   :header-rows: 1
   :widths: 25 50 25

   * - Rule
     - Obligation on the parser
     - Specified in
   * - Descriptor transfer
     - A descriptor moves on a ``clk`` edge at which ``desc_valid`` and
       ``desc_ready`` are both high. ``desc_ready`` is registered. It is low
       during a core reset, until ``ENABLE`` is set and the tag clear is done,
       while 63 descriptors are held, and for one cycle after each probe that
       returns its descriptor to the window.
     - Bled-BWC Interface Specification, section 2.1
   * - Request and descriptor
     - Each section has one descriptor, sent up to two symbols ahead of air
       time, and then one request with the same beam ID and handle.
     - Bled-BWC Interface Specification, section 2.3
   * - Request spacing
     - Requests have no ready and come at most every second cycle. A request
       sampled on the edge after another is a protocol error. It sends no
       beats and is counted in ``PROTOCOL_COUNT``, and it still acts on its
       section, so no pin is left behind.
     - Bled-BWC Interface Specification, section 2.3
   * - Handle reuse
     - A handle is reused only after 80 further descriptors have been
       accepted since both that section's request and the acceptance of its
       descriptor. The parser keeps few enough sections open that a handle is
       always free for its next descriptor.
     - Bled-BWC Interface Specification, section 2.3
   * - Reserved bits
     - ``req_data[31:26]`` are ignored.
     - Bled-BWC Interface Specification, section 2.2

While descriptors in the window find no victim, each return holds
``desc_ready`` low for a cycle, and the descriptor link takes almost nothing
until a way of their set is unpinned (Bled-BWC Specification, section 5.2).

2.3 Beamformer
--------------

The beamformer can rely on the behaviour of the east ports in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 25 50 25

   * - Rule
     - Behaviour of the block
     - Specified in
   * - Fixed latency
     - The first beat is sampled at the sixth ``clk`` edge after the edge that
       sampled the request and the second at the seventh, on every delivery,
       whether it is served from the SRAMs, from the fill buffer or late. This
       is 6.30 ns in ``bwc`` and 6.10 ns in ``bwc_eco``. The testbench
       measured 6 cycles on every hit (run 30 sign-off).
     - Bled-BWC Interface Specification, section 3
   * - Two beats per beam
     - Beat 0 carries antennas 0 to 31 with ``wgt_last`` low, and beat 1
       antennas 32 to 63 with ``wgt_last`` high. Antenna k is in bits
       32j+31:32j with j = k mod 32, I in the low 16 bits and Q in the high
       16 bits, both in two's complement. ``wgt_handle`` carries the request's
       handle on both beats.
     - Bled-BWC Interface Specification, section 3
   * - Late flag
     - A request whose line is filling, invalid after an error or absent, or
       that is sampled while the block is not active, is answered at the same
       edges with zero on ``wgt_data`` and ``wgt_late`` set on both beats.
     - Bled-BWC Interface Specification, sections 2.2 and 3
   * - No backpressure
     - The weight output has no ready signal, so the beamformer takes every
       beat. With requests every second cycle ``wgt_valid`` stays high, and
       the testbench measured one beam every 2 cycles (run 30 sign-off).
     - Bled-BWC Interface Specification, section 3
   * - Idle and reset
     - ``wgt_valid`` is low between deliveries, and the other outputs then
       hold their last values. A core reset sets ``wgt_valid``, ``wgt_last``,
       ``wgt_late`` and ``wgt_handle`` to 0. ``wgt_data`` has no reset value.
     - Bled-BWC Interface Specification, section 3

2.4 Memory and Control Ports
----------------------------

The AXI4 read master uses a single ID, so the ID signals are left out and the
interconnect must return the bursts' data in order. The lock, cache,
protection, QoS, region and user fields are not ports and are set by the chip.
Each fill is one INCR burst of three 64-byte beats at BASE + beam_id x 256,
which never crosses a 4 KB boundary, and the table of 32,768 records takes
8 MB. Up to 16 bursts are queued or outstanding. ``m_axi_rready`` is low during
a core reset and while the fill path waits for the data SRAMs. A burst with an
error response is counted in ``ERROR_COUNT``, and the beam is read again at its
next probe. These rules are specified in the Bled-BWC Interface Specification,
section 4.

The AXI4-Lite slave has a 12-bit byte address and 32-bit registers, takes one
write and one read at a time, and answers an unmapped address with SLVERR
(Bled-BWC Interface Specification, section 5).

3. Pin Sides
============

The pins are placed on the sides in the following table, beside the logic that
serves them.

==============================================  =====  ===============================
Ports                                           Edge   Neighbour
==============================================  =====  ===============================
``desc_*``, ``req_*``                           west   C-plane parser, abutting
``wgt_*``                                       east   beamformer arrays, abutting
``m_axi_*``                                     north  NoC bridge, across the die
``s_axil_*``, clocks, resets, ``scan_*``        south  control, clock and test
==============================================  =====  ===============================

The pin positions were read from the LEF abstract of run 15. Pins are frozen
from the floorplan on, so they hold for both revisions. The outline is
192.10 um wide and 249.73 um high. Positions are the centres of the first and
last pin of each group in um along the edge, measured from the south edge on
the west and east edges and from the west edge on the north and south edges.
Each signal pin is 0.024 um wide and reaches 0.084 um into the block. The
groups are listed in the following table.

=====  ==============================================  =====  ====  ==========  =========  ==========
Edge   Ports                                           Layer  Pins  First (um)  Last (um)  Pitch (um)
=====  ==============================================  =====  ====  ==========  =========  ==========
west   ``req_valid``, ``req_data[31:0]``               M4     33    109.260     112.332    0.096
west   ``desc_valid``, ``desc_ready``,                 M4     66    121.740     127.980    0.096
       ``desc_data[63:0]``
east   ``wgt_data[127:0]``                             M4     128   1.164       13.356     0.096
east   ``wgt_data[255:128]``                           M4     128   22.092      34.284     0.096
east   ``wgt_data[383:256]``                           M4     128   43.116      55.308     0.096
east   ``wgt_data[511:384]``                           M4     128   64.140      76.332     0.096
east   ``wgt_data[639:512]``                           M4     128   85.164      97.356     0.096
east   ``wgt_data[767:640]``                           M4     128   106.092     118.284    0.096
east   ``wgt_data[895:768]``                           M4     128   127.116     139.308    0.096
east   ``wgt_data[1023:896]``                          M4     128   148.140     160.332    0.096
east   ``wgt_valid``, ``wgt_last``, ``wgt_late``,      M4     14    171.084     172.332    0.096
       ``wgt_handle[10:0]``
north  ``m_axi_arvalid``, ``m_axi_arready``,           M5     55    48.588      53.772     0.096
       ``m_axi_araddr``, ``m_axi_arlen``,
       ``m_axi_arsize``, ``m_axi_arburst``
north  ``m_axi_rvalid``, ``m_axi_rready``,             M5     517   73.068      122.604    0.096
       ``m_axi_rdata``, ``m_axi_rresp``,
       ``m_axi_rlast``
south  ``s_axil_araddr[1:0]``, ``s_axil_awaddr[1:0]``  M5     4     3.852       4.140      0.096
south  every other ``s_axil_*`` port                   M5     102   74.796      84.492     0.096
south  ``clk``                                         M5     1     88.428      88.428     n/a
south  ``lite_clk``, ``rst_n``, ``lite_rst_n``         M5     3     95.916      96.108     0.096
south  ``scan_en``, ``scan_in[15:0]``,                 M5     33    107.628     110.700    0.096
       ``scan_out[15:0]``
=====  ==============================================  =====  ====  ==========  =========  ==========

The ``wgt_data`` bits rise in bit order from the south, and each data macro's
128 bits leave beside its slice. The scan pins run from ``scan_en`` through
``scan_in[i]`` and ``scan_out[i]`` of each chain i in turn. Within the other
rows the order is the pin placer's, and the LEF abstract gives each pin's
place. Bits 1:0 of both AXI4-Lite address ports are unread, because the
registers are whole words, and they were placed apart from the rest. The
abstract obstructs M1 to M9 over the whole outline, so no chip wire crosses the
block. Signal routing inside it uses M1 to M7.

4. Port Timing Budgets
======================

The chip side of each port gets the share of the period in the following
table, counted from the mean clock arrival at the block's registers. The
minimum delays are 0. The block is timed with a BUFx4_ASAP7_75t_L driver on
each input and the load given on each output.

=================================================  ============  =====  ==========  ===========  ====
Ports                                              Clock         Share  ``bwc``     ``bwc_eco``  Load
=================================================  ============  =====  ==========  ===========  ====
``desc_*``, ``req_*``                              ``clk``       40%    420.0 ps    406.9 ps     4 fF
``wgt_*``                                          ``clk``       40%    420.0 ps    406.9 ps     4 fF
``m_axi_*``                                        ``clk``       55%    577.5 ps    559.5 ps     8 fF
``s_axil_*``                                       ``lite_clk``  50%    1,050.0 ps  1,017.3 ps   4 fF
``rst_n``, ``scan_in[14:0]``, ``scan_out[14:0]``   ``clk``       40%    420.0 ps    406.9 ps     4 fF
``lite_rst_n``, ``scan_in[15]``, ``scan_out[15]``  ``lite_clk``  40%    840.0 ps    813.8 ps     4 fF
=================================================  ============  =====  ==========  ===========  ====

In shift both clocks have a 10 ns period and every port keeps its share of it,
so the scan ports get 4.0 ns in both revisions. ``scan_en`` has the budget of
``scan_in[14:0]``. It is held at 0 by case analysis in ``func``, and has none
in ``shift``, where its net through the buffer tree to every scan flip-flop
and clock gate is timed, setup and hold, at the shift clocks. The tester must
therefore change ``scan_en`` within that budget of a shift clock edge, as it
does ``scan_in``.

The block's registers on port paths, those at the scan data ports
included, are built to lie within 50.8 ps of the mean clock arrival. On run
30's final database with extracted wires the project's own check measured
them within 38.2 ps of it, against 52.5 ps, 5% of the base period, and
the sign-off runs of both revisions measured 38.2 ps. The clock tree is frozen for ``bwc_eco``, whose sign-off judges
the same registers against 50.9 ps, 5% of its period. The inside budgets that these shares leave are
derived in the Bled-BWC Specification, section 9.

5. Power
========

The block has one supply pair, VDD and VSS. Its grid runs from the M1 and M2
rails through M5 to M8 straps up to M9 straps, which carry no signals and are
the block's supply pins. The supply pins, read from the LEF abstract of run 15,
are listed in the following table. The straps run south to north, and VDD and
VSS alternate 10.8 um apart.

=====  =====  ======  ======  =====================  =======  ===================
Net    Layer  Straps  Width   Centres x (um)         Pitch    y extent (um)
=====  =====  ======  ======  =====================  =======  ===================
VDD    M9     9       1.6 um  15.88 to 188.68        21.6 um  1.071 to 248.880
VSS    M9     9       1.6 um  5.08 to 177.88         21.6 um  1.071 to 248.409
=====  =====  ======  ======  =====================  =======  ===================

The specification's limit on static IR drop is 3% of the supply on each rail
for the block, which is 21 mV at the typical 0.70 V. Out of the chip's drop
budget the block takes this 3% share, from its M9 straps to its cells. The
sign-off feeds each net over all of its M9 straps, so the chip must connect to
every strap along its length. The drop of the chip's grid and bumps up to the
straps adds to the block's, and the chip's own share must fit in what its
budget leaves after the block's 3%.

The power and drop figures are listed in the following table. Both are
estimates, because the macros have typical-only models and their power is
the specification's figure, not a measurement.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Value
     - Source
   * - Block power, ``func`` workload at 952.32 MHz, typical corner
     - 102.5 mW
     - run 30 sign-off
   * - Block power, ``func`` workload at 983.04 MHz (``bwc_eco``), typical
       corner
     - 104.7 mW
     - run 30 sign-off
   * - Macro power in it, 8 x 3.5 mW and 3 x 1.0 mW at full rate
     - 31 mW
     - specification
   * - Static IR drop, worst rail
     - 2.77% of the supply (``bwc``), 2.84% (``bwc_eco``), both on VSS
     - run 30 sign-off
   * - Static IR drop limit, each rail
     - 3% (21 mV)
     - specification


6. Scan
=======

The block has full scan in 16 chains. Chain i runs from ``scan_in[i]`` to
``scan_out[i]``, and each chain lies in one clock domain. ``scan_en`` selects
shift and also opens all clock gates of the block. In shift both clocks run at
100 MHz. In ``func`` mode ``scan_en`` must be held at 0. The chains are listed
in the following table, from the flow's scan chain report of run 30. Each
scan flip-flop inverts, so a chain with an odd number of inversions delivers
its input inverted.

===================================  ============  ==========  =============
Chains                               Clock         Flip-flops  Polarity
===================================  ============  ==========  =============
0, 7                                 ``clk``       1,086 each  non-inverting
1 to 6, 8 to 14                      ``clk``       1,087 each  inverting
15                                   ``lite_clk``  87          inverting
===================================  ============  ==========  =============

The chain lengths and clocks are not written with the hand-off views. The flow
lists each chain's clock, length and polarity in its scan chain report at
global placement (``scan_chains.rpt``), and ``make check-scan`` traces the
chains in the netlist of a database and shifts through every one of them. The
``bwc_eco`` logic, scan included, is held equivalent to the frozen netlist of
``bwc``, so its chains are the same. ``bwc_eco2`` adds its 160 snapshot
flip-flops to the 15 ``clk`` chains, shortest chain first; on release 1.0's
database, where three chains held 1,086 flip-flops, seven of them then held
1,098 and eight 1,097. Its own flow writes the chain report of its
database.

7. Hand-off Views
=================

``make views`` builds the views in the following table from the final routed
database of each revision, ``bwc`` and ``bwc_eco``, into its build folder.

=============  ==============================================================
View           Content
=============  ==============================================================
GDS            layout of the block
LEF            abstract with pins, obstructions and the power grid pins
Liberty        timing model at the SS, TT and FF corners, each written in
               an OpenROAD session with only that corner loaded
Netlist        gate-level Verilog with scan, without tap, filler and decap
               cells
SPEF           extracted parasitics, one file per corner
SDC            constraints for ``func`` and for ``shift``
=============  ==============================================================

The kit has one OpenRCX rules file, so the SPEF of every corner is the same
extraction. The timing models give VDD and VSS as plain input pins without
timing arcs.

``make check-views`` reads each revision's views back in a fresh session. It
reads the LEF abstract with the kit's technology LEF and the three Liberty
models, and holds the Liberty pins and the netlist's ports to the LEF pins.
It also counts the clock-to-output, setup and hold arcs, checks each model's
supply voltage and finds both clocks in each SDC file. The views of both
revisions were built from run 30's final databases and read back in this
way: every item of ``bwc`` passed (1,852 signal pins, 1,128 clock-to-output
arcs and 688 setup and hold arcs at each corner), and so did every item of ``bwc_eco``. GDS and
SPEF are written but not read back.

8. Revisions
============

``bwc_eco`` is ``bwc`` brought to 983.04 MHz by timing ECO rounds on the routed
base database, and ``bwc_eco2`` is ``bwc_eco`` with counter snapshots added by
a gate edit of its final database. The levels differ as listed in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 19 27 27 27

   * - Item
     - ``bwc``
     - ``bwc_eco``
     - ``bwc_eco2``
   * - ``clk`` period
     - 1.0500 ns (952.32 MHz)
     - 1.0173 ns (983.04 MHz)
     - as ``bwc_eco``
   * - ``lite_clk`` period
     - 2.1000 ns
     - 2.0345 ns, twice the ``clk`` period
     - as ``bwc_eco``
   * - Setup uncertainty
     - 31.5 ps on ``clk``, 63 ps on ``lite_clk``
     - the same
     - the same
   * - Port budgets
     - section 4, at the base periods
     - section 4, recomputed at the ECO periods
     - as ``bwc_eco``
   * - Hit latency
     - 6 cycles, 6.30 ns
     - 6 cycles, 6.10 ns
     - as ``bwc_eco``
   * - Function
     - Bled-BWC Interface Specification, sections 1 to 7
     - as ``bwc``
     - as ``bwc``, with the counter snapshots of section 8 and
       ``CAPABILITY`` bit 24 set
   * - Cells
     - as built by the flow, LVT with 54 cells swapped to SLVT on the
       routed database (run 30)
     - ``bwc`` with 873 more cells swapped to SLVT (0.77% of the instances,
       run 30); the rules allow resizing, swaps, buffers and moves on at
       most 4% of the instances, with SLVT at most 28% of the cells
     - ``bwc_eco`` with about 720 cells added by the gate edit (160
       snapshot flip-flops), and the repair's cells; at most 1.5% of the
       instances touched
   * - Port-register skew limit
     - 52.5 ps
     - 50.9 ps, with the clock tree of ``bwc``
     - as ``bwc_eco``
   * - Equivalence
     - to the RTL
     - each round to the frozen netlist of ``bwc``, scan included
     - the edit and each round to the netlist of the patched RTL

The pins, outline, macros, clock tree and the grid on M8 and M9 are frozen in
both ECO revisions, and the logic function in ``bwc_eco``. The rules of
section 2, the pins of section 3 and the supply pins of section 5 therefore
hold for all three levels, and the chains of section 6 as stated there.

The final base of run 30, timed at the ECO period on its extracted wires,
misses setup by 10.6 ps at SS (TNS -158.4 ps). Round 1 swapped 873 cells on
the paths within 10 ps of the period to SLVT and took the worst setup slack
to +10.9 ps, with no wire changed; round 2 found nothing failing and changed
nothing. Each round's netlist was proved equivalent to the frozen one, and
0.77% of the instances were touched, with SLVT 0.8% of the cells. The release run of ``bwc_eco`` (run 30) measured setup +10.9 ps at SS, hold +1.8 ps at FF, port registers within 38.2 ps of the mean, 104.7 mW and 2.84% drop, with no change to the frozen base.

``bwc_eco2`` is not signed off. Its RTL and bench patches pass the bench,
coverage and mutation checks of the sign-off command. Its gate edit ran on
the ``bwc_eco`` final database, and the route of the 1,208 changed nets
converged with no violation (run 23). The repair rounds, the final
database and its sign-off are still to come, and the README gives the
current state.

9. Estimates
============

The eleven SRAM macros have one typical Liberty view only. Their clock to
output and setup times carry a 10% derate at every corner, and their power is
the specification's figure. The figures in the following table rest on these
models and are therefore estimates.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Why it is an estimate
   * - Block power, 102.5 mW (``bwc``) and 104.7 mW (``bwc_eco``),
       run 30 sign-off
     - About 31 mW of each is the specification's macro power.
   * - Static IR drop, 2.77% and 2.84% (run 30 sign-off)
     - It is computed from that power, with the macros' current.
   * - Setup and hold slack of paths that start or end at a macro pin, in
       every run and in the Liberty views
     - The macros' delays are typical values with the 10% derate. The worst
       setup path of run 30's ``bwc`` sign-off runs from a register to a
       register (``u_probe.lines_select[2]`` to
       ``u_deliver.ram_read_row[1]``).
   * - Inside budgets from or to a macro pin (Bled-BWC Specification,
       section 9)
     - They start from the derated 240 ps clock to output and 55 ps setup.
   * - Setup at the ECO period of the base, -10.6 ps (run 30, ECO round 1
       before its swaps)
     - The paths that it swapped may start or end at a macro pin.

The pins, outline, port budgets, scan chains and the cycle counts of the
testbench do not depend on these models.
