============================
Bled-BWC Integration Notes
============================

1. Clocks
=========

Bled-BWC is a flat hard block, ``bwc``, with a second revision ``bwc_eco`` for
the faster core clock. Both have the same pins, outline and function. The block
takes two clocks from one source on its south edge. ``lite_clk`` is ``clk``
divided by 2, and its rising edges coincide with every second rising edge of
``clk`` at the block's pins. The chip delivers the divided clock itself on
``lite_clk``, in that phase. The block has no synchronizer between the two
domains and times the paths between them as synchronous paths. The clock
periods are listed in the following table.

==============  ========================  ========================  ========
Clock           ``bwc``                   ``bwc_eco``               Shift
==============  ========================  ========================  ========
``clk``         1.0500 ns (952.32 MHz)    1.0173 ns (983.04 MHz)    10 ns
``lite_clk``    2.1000 ns                 2.0345 ns                 10 ns
==============  ========================  ========================  ========

2. Resets and Integration Rules
===============================

``rst_n`` resets the core domain and ``lite_rst_n`` the AXI4-Lite slave. Both
are asynchronous and active low and are synchronized inside the block. Each
must stay low for at least three edges of its clock, with the clocks running.
Their effects, alone and together, are given in the Bled-BWC Interface
Specification, section 6.

The chip must keep the rules in the following table.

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
       ``lite_rst_n`` is asserted, because its response is dropped.
     - Bled-BWC Interface Specification, section 6
   * - Configuration after a core reset
     - Software writes the table base and then sets ``ENABLE``. Descriptors
       are not accepted before.
     - Bled-BWC Interface Specification, section 5.2
   * - Request spacing
     - The parser sends requests at most every second cycle.
     - Bled-BWC Interface Specification, section 2.3
   * - Handle reuse
     - The parser reuses a handle only after the number of further accepted
       descriptors stated there, counted from both the section's request and
       the acceptance of its descriptor.
     - Bled-BWC Interface Specification, section 2.3
   * - Request and descriptor
     - Each section has one descriptor and then one request, with the same
       beam ID and handle.
     - Bled-BWC Interface Specification, section 2.3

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

The ``wgt_data`` bits are ordered along the east edge by slice, so that the 128
bits of each data macro's slice leave at its height. Block signals use M1 to M7.

4. Port Timing Budgets
======================

The chip side of each port gets the share of the period in the following
table, counted from the mean clock arrival at the block's registers. The minimum
delays are 0. The block is timed with a BUFx4_ASAP7_75t_L driver on each input
and the load given on each output.

=========================  ============  =====  ==========  ===========  =====
Ports                      Clock         Share  ``bwc``     ``bwc_eco``  Load
=========================  ============  =====  ==========  ===========  =====
``desc_*``, ``req_*``      ``clk``       40%    420.0 ps    406.9 ps     4 fF
``wgt_*``                  ``clk``       40%    420.0 ps    406.9 ps     4 fF
``m_axi_*``                ``clk``       55%    577.5 ps    559.5 ps     8 fF
``s_axil_*``               ``lite_clk``  50%    1,050.0 ps  1,017.3 ps   4 fF
``scan_*``                 shift clocks  40%    4.0 ns      4.0 ns       4 fF
=========================  ============  =====  ==========  ===========  =====

The block's registers on port paths lie within 50.8 ps of the mean clock
arrival in both revisions, because the clock tree is frozen for ``bwc_eco``.
The inside budgets that these shares leave are derived in the Bled-BWC
Specification, section 9.

5. Power
========

The block has one supply pair, VDD and VSS. Its grid runs from the M1 rails
through M5 to M8 straps up to M9 straps at a 21.6 um pitch, which carry no
signals and are the block's supply pins. The chip must connect to every M9
strap along its length. The static IR drop within the block is at most 3% of
the supply on each rail, judged with the block fed over its M9 straps. The
chip's grid and bumps add their drop to this share, and the chip's budget must
allow for both.

The figures for IR analysis are estimates, because the macros have
typical-only models. They are listed in the following table.

=============================  ============
Item                           Power
=============================  ============
each data macro (8)            3.5 mW
each tag or window macro (3)   1.0 mW
all macros                     31 mW
block at full rate             about 100 mW
=============================  ============

6. Scan
=======

The block has full scan in 16 chains. Chain i runs from ``scan_in[i]`` to
``scan_out[i]``, and each chain lies in one clock domain. ``scan_en`` selects
shift and also opens all clock gates of the block. In shift both clocks run at
100 MHz. In ``func`` mode ``scan_en`` must be held at 0. The chain lengths and
the clock of each chain are recorded with the hand-off views.

7. Hand-off Views
=================

The Makefile builds the views in the following table for each revision,
``bwc`` and ``bwc_eco``, from the routed database.

=============  ==============================================================
View           Content
=============  ==============================================================
GDS            layout of the block
LEF            abstract with pins, obstructions and the power grid pins
Liberty        timing model at the SS, TT and FF corners
Netlist        gate-level Verilog with scan
SPEF           extracted parasitics
SDC            constraints for ``func`` and for ``shift``
=============  ==============================================================
