==================================
Bled-BWC Interface Specification
==================================

1. Ports
========

Bled-BWC takes section descriptors and delivery requests from the C-plane
parser on its west edge, sends weight vectors to the beamformer on its east
edge, reads weight records from external memory through an AXI4 master on its
north edge, and is configured through an AXI4-Lite slave on its south edge. The
ports are listed in the following table. Inputs are sampled and outputs
change on the rising edge of the clock given.

==================  =====  ===  ============  =====  ==========================================
Name                Width  Dir  Clock         Edge   Description
==================  =====  ===  ============  =====  ==========================================
``clk``             1      in                 south  core clock
``rst_n``           1      in   async         south  core reset, active low
``lite_clk``        1      in                 south  AXI4-Lite clock, ``clk`` divided by 2
``lite_rst_n``      1      in   async         south  AXI4-Lite reset, active low
``desc_valid``      1      in   ``clk``       west   descriptor valid
``desc_ready``      1      out  ``clk``       west   descriptor ready, registered
``desc_data``       64     in   ``clk``       west   descriptor (section 2.1)
``req_valid``       1      in   ``clk``       west   delivery request valid, no ready
``req_data``        32     in   ``clk``       west   delivery request (section 2.2)
``wgt_valid``       1      out  ``clk``       east   weight beat valid
``wgt_last``        1      out  ``clk``       east   second beat of a vector
``wgt_late``        1      out  ``clk``       east   late delivery, beats are zero
``wgt_handle``      11     out  ``clk``       east   section handle of the request
``wgt_data``        1024   out  ``clk``       east   weights of 32 antennas (section 3)
``m_axi_arvalid``   1      out  ``clk``       north  read address valid
``m_axi_arready``   1      in   ``clk``       north  read address ready
``m_axi_araddr``    40     out  ``clk``       north  record address (section 4)
``m_axi_arlen``     8      out  ``clk``       north  constant 2 (three beats)
``m_axi_arsize``    3      out  ``clk``       north  constant 6 (64 bytes a beat)
``m_axi_arburst``   2      out  ``clk``       north  constant 1 (INCR)
``m_axi_rvalid``    1      in   ``clk``       north  read data valid
``m_axi_rready``    1      out  ``clk``       north  read data ready
``m_axi_rdata``     512    in   ``clk``       north  record beat
``m_axi_rresp``     2      in   ``clk``       north  response, anything but OKAY is an error
``m_axi_rlast``     1      in   ``clk``       north  last beat of a burst
``s_axil_awvalid``  1      in   ``lite_clk``  south  write address valid
``s_axil_awready``  1      out  ``lite_clk``  south  write address ready
``s_axil_awaddr``   12     in   ``lite_clk``  south  write byte address
``s_axil_wvalid``   1      in   ``lite_clk``  south  write data valid
``s_axil_wready``   1      out  ``lite_clk``  south  write data ready
``s_axil_wdata``    32     in   ``lite_clk``  south  write data
``s_axil_wstrb``    4      in   ``lite_clk``  south  write byte strobes
``s_axil_bvalid``   1      out  ``lite_clk``  south  write response valid
``s_axil_bready``   1      in   ``lite_clk``  south  write response ready
``s_axil_bresp``    2      out  ``lite_clk``  south  OKAY or SLVERR
``s_axil_arvalid``  1      in   ``lite_clk``  south  read address valid
``s_axil_arready``  1      out  ``lite_clk``  south  read address ready
``s_axil_araddr``   12     in   ``lite_clk``  south  read byte address
``s_axil_rvalid``   1      out  ``lite_clk``  south  read data valid
``s_axil_rready``   1      in   ``lite_clk``  south  read data ready
``s_axil_rdata``    32     out  ``lite_clk``  south  read data
``s_axil_rresp``    2      out  ``lite_clk``  south  OKAY or SLVERR
``scan_en``         1      in   chain clock   south  scan shift enable, 0 in function mode
``scan_in``         16     in   chain clock   south  scan chain inputs, chain i on bit i
``scan_out``        16     out  chain clock   south  scan chain outputs, chain i on bit i
==================  =====  ===  ============  =====  ==========================================

In the RTL ``scan_in`` is unread and ``scan_out`` is tied low. Scan is inserted
after synthesis.

2. Descriptors and Requests
===========================

2.1 Descriptor
--------------

A descriptor is transferred on a rising edge of ``clk`` at which ``desc_valid``
and ``desc_ready`` are both high. ``desc_valid`` can fall, and ``desc_data``
change, before a transfer. Its fields are listed in the following table.
Only ``beam_id`` and ``handle`` act on the block. The other fields are held in
the window with the descriptor, and a descriptor that a probe returns to the
window keeps only ``beam_id`` and ``handle``.

=====  ===========  ==========================================
Bits   Field        Use
=====  ===========  ==========================================
14:0   beam_id      beam to prefetch
30:15  eaxc         eAxC identifier
34:31  symbol       symbol
44:35  start_prb    first PRB
52:45  num_prb      number of PRBs
63:53  handle       section handle, 0 to 2,047
=====  ===========  ==========================================

The block is active when ``ENABLE`` and ``TAG_CLEAR_DONE`` (section 5.2) are
both 1. A descriptor is held from its acceptance until the probe retires it,
whether it waits in the window, is in the probe pipeline or is on its way back
to the window. ``desc_ready`` is registered and is high in the cycle after a
clock edge when all of the following held in the cycle that the edge ends:

* the block was active,
* no probe was returning a descriptor to the window,
* fewer than 63 descriptors were held after that cycle's acceptance and
  retirement.

``desc_ready`` is therefore low during a core reset, until the tag clear is
done and ``ENABLE`` is set, while 63 descriptors are held, and for one cycle
after each probe that returns its descriptor.

2.2 Delivery request
--------------------

A request is sampled on a rising edge of ``clk`` at which ``req_valid`` is high.
It has no ready signal. Its fields are listed in the following table.
Whether the block is active is sampled with the request.

=====  ===========  ==========================================
Bits   Field        Use
=====  ===========  ==========================================
14:0   beam_id      beam to deliver
25:15  handle       section handle
31:26  reserved     ignored
=====  ===========  ==========================================

A request sampled while the block is not active, which includes the whole tag
clear after a core reset, is answered late and counted in ``LATE_COUNT``. It
leaves the section table, pins and LRU unchanged.

2.3 Rules for the parser
------------------------

The parser sends each section's descriptor up to two symbols ahead of air time,
and then one delivery request for that section with the same ``beam_id`` and
``handle``. A request can also be sampled before or at the edge that accepts
its descriptor, for example while ``desc_ready`` is low at air time. It then
finds the handle idle and marks it delivered early, and the probe drops the
descriptor. A handle names one section in flight. It is reused only after 80
further descriptors have been accepted since both that section's request and
the acceptance of its descriptor. The 80 descriptors cover the 63 usable window
slots and the probe pipeline, so the old descriptor has been probed after its
request by then. The parser keeps fewer than 1,968 sections open (descriptor
offered or accepted, request not yet sampled), so that a handle is always free
for its next descriptor.

Requests come at most every second cycle. A request sampled on the edge after
another request (a protocol error) is handled as follows.

* It sends no beats and is not counted in ``HIT_COUNT`` or ``LATE_COUNT``.
* It still looks up its line and acts on its section like any request, so a
  pinned section is unpinned and no pin is left behind.
* It is counted once in ``PROTOCOL_COUNT``.

This applies to each request of a run of consecutive cycles after the first,
so only the first of such a run sends beats. A request that is also a parser
fault of the table below is counted once. A request that follows another and
is sampled while the block is not active sends nothing and is counted only in
``PROTOCOL_COUNT``.

The block handles the parser faults in the following table and counts each
once in ``PROTOCOL_COUNT``.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Fault
     - Outcome
   * - Request whose handle is delivered early (a second request without a descriptor)
     - Answered from the cache like any request and counted as hit or late. The section table and pins are unchanged. No fault is counted when a probe of the handle compares in the same cycle (section 7).
   * - Probe whose handle is pinned (a handle reused too early)
     - Pins nothing, changes nothing and is dropped.

The outcome of other breaches of these rules, such as a request whose
``beam_id`` differs from its descriptor's or a handle reused too early, is not
specified beyond this table. Such breaches can leave a line pinned for good or
unprotected.

3. Weight Output
================

Each delivery request that is not a protocol error is answered by two beats in
successive cycles, whatever the state of its line. Edge 0 samples the request.
The first beat is sampled by the beamformer at edge 6, exactly six edges later,
and the second at edge 7. The beats are listed in the following table.

=====  =====  ============  ==================
Beat   Edge   ``wgt_last``  ``wgt_data``
=====  =====  ============  ==================
0      6      0             antennas 0 to 31
1      7      1             antennas 32 to 63
=====  =====  ============  ==================

Antenna k of a beat is in bits 32j+31:32j with j = k mod 32, I in the low 16
bits and Q in the high 16 bits, both in two's complement. ``wgt_handle`` carries
the request's handle on both beats. A late delivery sends zero on ``wgt_data``
with ``wgt_late`` set on both beats. ``wgt_valid`` is low between deliveries,
and ``wgt_last``, ``wgt_late``, ``wgt_handle`` and ``wgt_data`` then hold their
last values. With requests every second cycle ``wgt_valid`` stays high. A core
reset sets ``wgt_valid``, ``wgt_last``, ``wgt_late`` and ``wgt_handle`` to 0.
``wgt_data`` has no reset value.

A request is answered with data when its line is ready (from the SRAMs) or
buffered (from the fill buffer), and late when the line is filling, invalid
after an error or absent, or when the block is not active. The section action
that follows is given in the Bled-BWC Specification, section 5.3.

4. AXI4 Read Master
===================

Each fill is one AXI4 read burst. The signals that the block drives are listed
in the following table.

==================  ==========================================================
Signal              Value
==================  ==========================================================
``m_axi_araddr``    BASE + beam_id x 256, modulo 2^40
``m_axi_arlen``     2 (three beats)
``m_axi_arsize``    6 (64 bytes)
``m_axi_arburst``   1 (INCR)
``m_axi_rready``    high while the fill path can take a beat
==================  ==========================================================

The port uses a single ID, so the ID signals are left out and data returns in
order. The lock, cache, protection, QoS, region and user fields are not ports
and are set by the chip. A burst reads 192 bytes from a 256-byte aligned
address, so it does not cross a 4 KB boundary. The table of 32,768 records takes
8 MB. Up to 16 bursts are queued or outstanding. Each burst's address uses
BASE as it is in the cycle that ends with the ``clk`` edge at which the burst
is first presented (``m_axi_arvalid`` rises, or the burst before it is
accepted while ``m_axi_arvalid`` stays high), so a BASE write that takes
effect at that edge applies from the next burst. A fill is presented at the
second ``clk`` edge after its probe's P2, or at the edge that accepts the
burst before it if that is later. ``m_axi_rready`` is low during a core reset
and while the fill path waits for the data SRAMs (Bled-BWC Specification,
section 6). Records pass the fill buffer in burst order. A line is buffered,
and so can be hit, within 32 cycles after the last beat of its burst, and the
line of an error burst is invalid within 32 cycles after that beat. When the
two lines before it still hold both fill-buffer entries at that beat, the 32
cycles count from the cycle in which the older of them releases its entry.

Beat b of a burst carries record bits 512b+511:512b, and byte i of the record at
address BASE + beam_id x 256 + i holds bits 8i+7:8i. The record fields are
listed in the following table, for groups g = 0 to 3 and antennas k = 0 to 63.

=====================  =======================================================
Bits                   Field
=====================  =======================================================
4g+3 : 4g              exponent e of antennas 16g to 16g+15, unsigned
16+18k+8 : 16+18k      I mantissa m of antenna k, 9-bit two's complement
16+18k+17 : 16+18k+9   Q mantissa m of antenna k, 9-bit two's complement
1535:1168              ignored
=====================  =======================================================

Each mantissa expands to ``clamp(sign_extend(m) << e, -32768, 32767)``.

A burst in which any beat has ``m_axi_rresp`` other than OKAY is an error. All
its beats are accepted. The fill unit reports the error after the beat with
``m_axi_rlast``, within the bound given above for the line going invalid. At
the report ``ERROR_COUNT`` rises by one, and the line goes invalid with its
tag and pins kept. Its deliveries are then late, and the next probe
of the beam reads the record again in a new burst.

5. AXI4-Lite Slave
==================

5.1 Access
----------

Registers are 32 bits wide at 4-byte aligned offsets of a 12-bit byte address,
and address bits 1:0 are ignored. An address whose bits 11:2 exceed 9 is
unmapped. The slave takes one write and one read at a time, and a new one is
accepted after the response of the previous one. The ready signals are
registered. ``s_axil_awready`` and ``s_axil_wready`` rise together at the
first ``lite_clk`` edge that samples ``s_axil_awvalid`` and ``s_axil_wvalid``
both high while ``s_axil_bvalid`` is low, and ``s_axil_arready`` at the first
edge that samples ``s_axil_arvalid`` high while ``s_axil_rvalid`` is low. The
response is valid from the edge that accepts the access. Each ready lasts one
cycle and rises only outside the resets (section 6). A write honours
``s_axil_wstrb`` and is applied once in the core domain. The access behaviour
is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Access
     - Behaviour
   * - Read of a register
     - Returns the value at the ``lite_clk`` edge on which the read address is accepted, with OKAY.
   * - Write of an RW or RW1S register
     - Takes effect at the ``clk`` edge one core cycle after the ``lite_clk`` edge that accepts it, so a read accepted at any later ``lite_clk`` edge returns it, with OKAY.
   * - Write of an RO register
     - Ignored, with OKAY.
   * - Read of an unmapped address
     - Returns 0 with SLVERR.
   * - Write of an unmapped address
     - Ignored, with SLVERR.

A lite reset leaves the registers unchanged, because they live in the core
domain.

5.2 Registers
-------------

The registers are listed in the following table. Unlisted bits read 0 and
ignore writes.

======  ==================  ======  ==========  =================================================
Offset  Name                Access  Reset       Bits
======  ==================  ======  ==========  =================================================
0x000   ``CTRL``            RW1S    0x00000000  [0] ENABLE, set by writing 1, cleared only by a
                                                core reset
0x004   ``STATUS``          RO      0x00000000  [0] TAG_CLEAR_DONE, [1] ENABLE, [2] DESC_READY
                                                (the ``desc_ready`` port)
0x008   ``BASE_LO``         RW      0x00000000  [31:8] BASE[31:8], BASE[7:0] is 0
0x00C   ``BASE_HI``         RW      0x00000000  [7:0] BASE[39:32]
0x010   ``HIT_COUNT``       RO      0x00000000  deliveries sent with data (SRAM or bypass)
0x014   ``MISS_COUNT``      RO      0x00000000  probes that queued a fill (miss or refill in
                                                place)
0x018   ``LATE_COUNT``      RO      0x00000000  deliveries sent late
0x01C   ``ERROR_COUNT``     RO      0x00000000  AXI4 bursts with an error response
0x020   ``PROTOCOL_COUNT``  RO      0x00000000  requests after a request in the previous cycle,
                                                and the parser faults of section 2.3
0x024   ``CAPABILITY``      RO      0x00200410  [7:0] L (16), [15:8] ways (4), [23:16] sets
                                                (32)
======  ==================  ======  ==========  =================================================

The counters are 32 bits wide, wrap, and are cleared only by a core reset. A
counter changes on the edge after the event's decision. A delivery decides at
its compare stage (cycle 2), so it is counted at the edge that ends cycle 3,
before its first beat. A probe is counted at the edge after its compare stage,
and an error burst at the edge after the fill unit reports it (section 4).
Events of one counter in the same cycle are all counted.

``ENABLE`` is set by writing 1 to bit 0 with ``s_axil_wstrb[0]`` high, and
writing 0 has no effect. BASE must be written before ``ENABLE`` is set.

6. Resets
=========

Each reset input is asynchronous and passes a two-stage synchronizer in the
domain of its clock. Let a be the first edge of that clock that samples the
input low, and b the first that samples it high. The core reset passes one
more register, so the core domain's registers are reset at edges a+3 to b+2,
and edge b+3 is the first at which it samples its ports. The AXI4-Lite
domain's registers are reset at edges a+2 to b+1, and edge b+2 is the first
at which it samples its ports. Inputs sampled while a domain is in reset are
ignored, and the outputs named in the following table are low from its first
edge in reset until its first edge out of it (a+3 until b+3 for ``rst_n``,
a+2 until b+2 for ``lite_rst_n``). The input must stay low for at least three
edges of its clock, and the clock must run during reset. The effect of each
reset is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - Effect
     - Ports during reset
   * - ``rst_n`` alone
     - Empties the cache (all lines invalid, pins 0), the window, the section table (all handles idle), the fill queue and the delivery pipeline, and drops outstanding fills. Clears ENABLE, BASE and the counters. Both tag copies are then cleared in 32 cycles. The AXI4-Lite handshake logic is not reset.
     - ``desc_ready``, ``m_axi_arvalid``, ``m_axi_rready`` and ``wgt_valid`` are low, and requests are ignored. The AXI4-Lite ready signals are low too, so the last access is accepted at edge a+3 at the latest. Every access accepted up to that edge still gets its response, a read with the registers as they were before the reset, and the reset clears the effect of every write accepted up to it.
   * - ``lite_rst_n`` alone
     - Resets the AXI4-Lite handshake logic only. Configuration, counters and all core traffic are unaffected.
     - The AXI4-Lite ready and valid outputs are low. A response not yet given is dropped. A write accepted before the reset takes effect.
   * - Both
     - Both of the above.
     - Both of the above. The slave accepts accesses once both resets have ended, in either order. At power-up the AXI4-Lite outputs are unknown until the lite reset acts, at edge a+2 of ``lite_clk``.

After a core reset the tag copies are cleared one set an edge, sets 0 to 31 at
edges b+3 to b+34, and ``TAG_CLEAR_DONE`` is 1 after edge b+34. An access in
the first cycle after a reset ends has the outcome in the following table.

=============================================  ==================================================================
Access in the first cycle after the reset      Outcome
=============================================  ==================================================================
request, after ``rst_n``                       answered late at edges b+9 and b+10, counted in ``LATE_COUNT``,
                                               section table, pins and LRU unchanged
descriptor, after ``rst_n``                    not accepted (``desc_ready`` low until the tag clear is done and
                                               ENABLE is set)
AXI4-Lite read, after ``rst_n``                accepted and answered with the reset values (TAG_CLEAR_DONE
                                               can still be 0)
AXI4-Lite write, after ``rst_n``               accepted and applied. An ENABLE write during the tag clear
                                               takes effect and ``desc_ready`` rises when the clear is done
AXI4-Lite read or write, after ``lite_rst_n``  accepted and completed normally, with the configuration and
                                               counters as before the reset
=============================================  ==================================================================

The chip must reset the interconnect's side of the AXI4 port with ``rst_n``,
so that no response to a burst sent before a core reset reaches the block after
it. On a core reset the parser discards every open section, descriptors and
requests alike, and starts its handles afresh. A section whose descriptor was
accepted before the reset is not requested after it.

7. Requests That Meet
=====================

The following table gives the outcome, or states that the order is free,
wherever two requests meet on one address or resource in one cycle. The probe's
compare stage is P2 and the delivery's is cycle 2 (Bled-BWC Specification,
section 3). A descriptor written into the window at edge n (accepted, or
returned at the edge after its P2), with the window and the probe pipeline
otherwise empty, is in P2 in cycle n+4, and the pipeline takes one descriptor
a cycle. A burst's fill-queue slot is free for a waiting probe from the second
cycle after the burst's last beat. A probe waiting in P2 acts in the cycle in
which it gets a queue slot, on the section state, tags, pins, line states and
LRU order of that cycle. A delivery of its handle that compares while it
waits therefore acts first.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests that meet
     - Outcome
   * - A probe and a delivery of one handle compare in the same cycle.
     - The outcome is that of the probe acting first. If the probe pins the
       line, the pin and the unpin cancel. The probe still hits or allocates
       and queues its fill, the line's pin count is unchanged and the handle
       ends idle. The delivery of a line that the probe has just allocated or
       refilled is late, because the line is filling.
   * - A delivery finds its handle delivered early while a probe of that
       handle compares.
     - The probe drops its descriptor and leaves the handle idle, and the
       delivery then marks it delivered early again. No fault is counted.
   * - A probe and a delivery of one line, for different handles, compare in
       the same cycle.
     - The probe acts first. The delivery sees the probe's tag and line state.
       The probe sees the delivery's unpin from the next cycle only, so the
       way is not a victim for it in that cycle.
   * - A tag write and a tag read of one set in the same cycle.
     - The read returns the old word. Forwarding gives the later stage the new
       word before it compares. The outcome is that of a read after the
       write. This holds in both pipelines, stalled or not.
   * - A section-state write and a stage that has read the same handle but
       not yet acted.
     - The write is forwarded to that stage, stalled or not. The outcome is
       that of a read after the write.
   * - Two probes of one beam in successive cycles, or behind a stalled probe.
     - The second sees the first's tag write and hits its line. A set holds a
       beam at most once.
   * - A fill's SRAM write and a delivery's SRAM read in the same cycle.
     - The delivery reads. The write waits for the next cycle without a
       delivery read. The delivered data are unaffected.
   * - A fill's line becomes buffered in the cycle of a delivery's compare of
       that line.
     - The order is free. The delivery is sent from the bypass with the line's
       weights, or late.
   * - A fill's line becomes ready in the cycle of a delivery's compare of
       that line.
     - The order is free. The delivery is sent from the bypass or from the
       SRAMs, with the same weights.
   * - A probe of a beam compares after the last beat of an error burst for
       that beam and up to the cycle of the error report.
     - The order is free. The probe either hits the filling line, which then
       goes invalid and is refilled by the next probe of the beam, or refills
       the line in place at once.
   * - A line becomes ready in the cycle of a probe's victim choice in its
       set.
     - The order is free. The line can be chosen as a victim in that cycle or
       from the next.
   * - A probe returns a descriptor to the window while the parser offers a
       descriptor.
     - ``desc_ready`` is low in the cycle after the probe, and the returned
       descriptor takes the window's write port. It is placed behind every
       descriptor accepted before that cycle.
   * - An AXI4-Lite read of a counter is accepted on the edge on which the
       counter counts.
     - The read returns the old value.
   * - An AXI4-Lite write and read of one register are accepted on the same
       ``lite_clk`` edge.
     - The read returns the old value. A read accepted on any later edge
       returns the new value.
   * - Two events of one counter in the same cycle.
     - Both are counted.
   * - A BASE write while fills are queued.
     - Each burst uses BASE as stated in section 4. Lines already filled are
       not read again.
   * - A request on the edge after another request.
     - Protocol error, handled as in section 2.3.

8. Revision ``bwc_eco2``: Counter Snapshots
===========================================

8.1 Function
------------

The revision ``bwc_eco2`` runs at 983.04 MHz like ``bwc_eco`` and adds counter
snapshots, so that software can read the event counts of a reporting interval
with one boundary for all five counters. Everything in sections 1 to 7 holds
for it, apart from the differences given here. The levels ``bwc`` and
``bwc_eco`` do not have them.

Writing 1 to ``CTRL`` bit 1 (``COUNT_SNAPSHOT``) with ``s_axil_wstrb[0]``
high copies ``HIT_COUNT``, ``MISS_COUNT``, ``LATE_COUNT``, ``ERROR_COUNT``
and ``PROTOCOL_COUNT`` into five snapshot registers and restarts the
counters, all at one core edge, the snapshot edge. This is the core edge at
which a write of ``ENABLE`` takes effect, one core cycle after the
``lite_clk`` edge that accepts the write. An event that a counter counts at
the snapshot edge belongs to the new interval. The counter then holds 1 after
that edge, or 2 for a double step of ``PROTOCOL_COUNT``, and the snapshot
holds the count from before that edge. The snapshots taken since the core
reset and the live count therefore add up, modulo 2\ :sup:`32`, to the count
since that reset.

The live counters stay readable and wrap as in section 5.2. Bit 1 reads 0,
and writing 0 to it has no effect. Writing 1 to bits 0 and 1 together sets
``ENABLE`` and takes the snapshot at the same edge. A core reset clears the
counters and the snapshots, and a lite reset changes neither.

8.2 Registers
-------------

The registers that differ from section 5.2 are listed in the following
table. An address whose bits 11:2 exceed 14 (0x03C and above) is unmapped,
with the access behaviour of section 5.1.

======  ===========================  ======  ==========  ========================================
Offset  Name                         Access  Reset       Bits
======  ===========================  ======  ==========  ========================================
0x000   ``CTRL``                     RW1S    0x00000000  [0] ENABLE as in section 5.2,
                                                         [1] COUNT_SNAPSHOT, write 1 to take a
                                                         snapshot, reads 0
0x024   ``CAPABILITY``               RO      0x01200410  as in section 5.2, and [24] snapshots
                                                         present (1)
0x028   ``HIT_SNAPSHOT``             RO      0x00000000  ``HIT_COUNT`` at the last snapshot
0x02C   ``MISS_SNAPSHOT``            RO      0x00000000  ``MISS_COUNT`` at the last snapshot
0x030   ``LATE_SNAPSHOT``            RO      0x00000000  ``LATE_COUNT`` at the last snapshot
0x034   ``ERROR_SNAPSHOT``           RO      0x00000000  ``ERROR_COUNT`` at the last snapshot
0x038   ``PROTOCOL_SNAPSHOT``        RO      0x00000000  ``PROTOCOL_COUNT`` at the last snapshot
======  ===========================  ======  ==========  ========================================

``CAPABILITY`` bit 24 reads 0 in ``bwc`` and ``bwc_eco``, so software can
tell the levels apart.

8.3 Interval Length
-------------------

A counter that wraps within an interval reads an unknown number of wraps,
so the interval between snapshots must be shorter than the wrap time of
every counter. The shortest wrap time of each 32-bit counter at 983.04 MHz
(1.01725 ns a cycle) follows from its highest event rate, as the following
table gives.

====================  =====================================================  ===============
Counter               Highest event rate                                     Shortest wrap
====================  =====================================================  ===============
``HIT_COUNT``         one every 2 cycles (requests at most every second      8.74 s
                      cycle, section 2.3)
``MISS_COUNT``        one every 3 cycles once the 16 queue entries are       13.1 s
                      taken (each fill is a burst of three beats)
``LATE_COUNT``        one every 2 cycles, as ``HIT_COUNT``                   8.74 s
``ERROR_COUNT``       one every 3 cycles (a burst has three beats)           13.1 s
``PROTOCOL_COUNT``    two a cycle (a request fault and a probe fault)        2.18 s
====================  =====================================================  ===============

Software that reads every count should therefore take a snapshot at least
every 2 s, or every 8 s when it does not need ``PROTOCOL_COUNT``.

8.4 Resets
----------

A core reset clears the snapshots with the counters, and a lite reset leaves
both unchanged. The rules of section 6 hold for the snapshot write, with the
outcomes in the following table.

=====================================================  ====================================================
Case                                                   Outcome
=====================================================  ====================================================
read of a snapshot in the first cycle after            accepted and answered with 0
``rst_n``
snapshot write in the first cycle after ``rst_n``      accepted and applied. Each snapshot holds the
                                                       events counted since the reset (``LATE_COUNT``
                                                       can count requests answered during the tag clear)
read of a snapshot in the first cycle after            accepted and answered with the snapshot as before
``lite_rst_n``                                         the reset
snapshot write in the first cycle after                accepted and applied
``lite_rst_n``
=====================================================  ====================================================

8.5 Requests That Meet
----------------------

The following table adds the meetings of the snapshot write to those of
section 7. Let w be the ``lite_clk`` edge that accepts the write and s the
snapshot edge, one core cycle after w.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests that meet
     - Outcome
   * - A counter counts an event at edge s (each of the five counters).
     - The counter holds 1 after s, or 2 for a double step of
       ``PROTOCOL_COUNT``. The snapshot holds the count from before s, so
       the event is in the new interval and in no snapshot yet.
   * - A read of a counter or a snapshot is accepted at edge w.
     - The read returns the old value: the counter before its restart, or
       the previous snapshot. A read accepted at any later ``lite_clk``
       edge returns the new value.
   * - The write sets ``ENABLE`` (bits 0 and 1 written as 1).
     - ``ENABLE`` is set and the snapshot taken at edge s.
   * - ``rst_n`` is sampled low while the write is being accepted.
     - The reset clears the effect of the write, as in section 6, and the
       counters and the snapshots read 0 after it.
   * - ``rst_n`` is sampled low after edge w.
     - The snapshot is taken at edge s unless the core domain is already in
       reset there. Either way the reset then clears the counters and the
       snapshots.
   * - ``lite_rst_n`` is sampled low while the write is being accepted, or
       after it.
     - A write whose handshake ends at edge a or a+1 of the lite reset
       (section 6) takes effect, and takes its snapshot once, at edge s. Its
       response can be sampled up to edge a+2 and is otherwise dropped. The
       lite reset itself changes no counter or snapshot, and no write is
       applied twice.
