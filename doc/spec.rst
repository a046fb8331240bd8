======================
Bled-BWC Specification
======================

1. Function
===========

Bled-BWC is the beam-weight cache of a 64T64R radio unit. It holds 128 beam
weight vectors of 64 complex 16-bit weights (2,048 bits each) in eight data
SRAMs. It reads the C-plane section descriptors up to two symbols ahead of air
time, fetches the beams that it lacks from weight tables in external memory over
AXI4, and sends each vector to the beamformer in two 1,024-bit beats at a fixed
latency after the delivery request. The block is one flat level, ``bwc``, in
ASAP7 at 952.32 MHz. The revision ``bwc_eco`` is the same netlist brought to
983.04 MHz by timing ECO rounds (section 11), and the revision ``bwc_eco2``
adds counter snapshots to it by a functional ECO (section 12).

A descriptor is written into the lookahead window and probed later. The probe
folds the beam ID into one of 32 sets of a 4-way store and compares the tags. A
probe that hits pins the line for the descriptor's section. A probe that misses
chooses an unpinned victim by LRU, writes the new tag into both tag copies, pins
the line and queues a fill. The fetch unit reads each fill as one three-beat
AXI4 burst. The fill unit expands the block floating point record into 64
weights in L lanes, holds the expanded line in a fill buffer and writes it into
the data SRAMs in two rows when deliveries leave the SRAM port free. A delivery
request looks up the delivery tag copy, reads the two rows from the SRAMs or
from the fill buffer (the bypass), and unpins the line if its section pinned
it. A request whose line is not available sends two zero beats with the late
flag.

The performance targets are listed in the following table.

==================  ==========================================================
Figure              Target
==================  ==========================================================
Hit latency         6 cycles from request to first beat, equal on every hit
Hit throughput      one beam vector every 2 cycles
Fill throughput     one line every max(3, 64/L) cycles with no delivery reads
                    pending
Core clock          952.32 MHz in ``bwc``, 983.04 MHz in ``bwc_eco`` and
                    ``bwc_eco2``
==================  ==========================================================

The ports, formats, registers and the behaviour seen at them are specified in
the Bled-BWC Interface Specification.

2. Units
========

Each unit is one SystemVerilog module in one file. The units are listed in the
following table.

=================  ===========================================================
Unit               Function
=================  ===========================================================
``bwc``            top level, ports and wiring only
``bwc_hash``       set and tag from a beam ID
``bwc_window``     lookahead window around the 64x64 macro, registered
                   ``desc_ready`` from occupancy, return of descriptors that
                   found no victim
``bwc_probe``      probe pipeline, tag compare with forwarding, victim choice,
                   tag writes
``bwc_lines``      line state, 12-bit pin counts and LRU per set, in flip-flops
``bwc_sections``   state of the 2,048 section handles (idle, pinned, delivered
                   early), 2 bits each in flip-flops
``bwc_fetch``      16-entry fill queue, AXI4 AR channel, in-order response
                   tracking, error handling
``bwc_fill``       R-channel skid buffer, record staging, lane sequencing,
                   fill-buffer writes, SRAM write scheduling
``bwc_lane``       one decompression lane, one complex weight a cycle
``bwc_slice``      fill-buffer slice, write data, SRAM, bypass and zero
                   select and slice register of one data macro
``bwc_deliver``    delivery pipeline, line lookup, SRAM read control, unpin
``bwc_out``        east output stage
``bwc_csr``        AXI4-Lite slave, configuration, counters, capability
                   register
wrappers           ``bwc_data_ram``, ``bwc_tag_ram``, ``bwc_window_ram``,
                   ``bwc_clock_gate``, ``bwc_reset_sync``
=================  ===========================================================

3. Pipelines
============

In this section cycle n is the ``clk`` period that ends with rising edge n.

3.1 Delivery pipeline
---------------------

The delivery pipeline does not stall. Edge 0 samples ``req_valid``, and the
request moves through the stages in the following table.

=====  ======================================================================
Cycle  Delivery stage
=====  ======================================================================
0      The request is on the west ports and is registered at edge 0,
       with the one-hot selects of its handle (section 3.3).
1      The set is folded from ``beam_id`` and the delivery tag copy is
       addressed. The handle's section state is read (2,048 to 1) and
       registered.
2      The four ways are compared with the forwarded tag word (section 5.5),
       and the line state of the matching way is selected. The outcome
       (SRAM, bypass or late), the line and the section action are
       registered. This is the delivery's compare stage.
3      The row address 2l of beat 0 drives all eight data macros (SRAM
       outcome only).
4      Row 2l+1 of beat 1 drives the macros. Each slice selects the macro
       output, the fill buffer or zero for beat 0 and registers it.
5      Each slice registers beat 1. The east stage registers beat 0.
6      Beat 0 is on ``wgt_data`` and is sampled at edge 6. The east stage
       registers beat 1.
7      Beat 1 is on ``wgt_data`` with ``wgt_last`` set.
=====  ======================================================================

The first beat is sampled at the sixth edge after the edge that sampled the
request, on all deliveries, whether it is served from the SRAMs, from the
bypass or late. Requests arrive every second cycle at most. The SRAM reads of
successive deliveries (cycles 3 and 4) then fill the data SRAM port without
overlap. The outcome of a request in the cycle after another is given in the
Bled-BWC Interface Specification, section 2.3.

3.2 Probe pipeline
------------------

The probe pipeline takes one descriptor a cycle from the head of the window.
Its stages are listed in the following table.

=====  ======================================================================
Stage  Probe stage
=====  ======================================================================
P0     The window is read at its head. The macro's output is loaded into
       the window's head register one cycle later, with the one-hot
       selects of the handle (section 3.3).
P1     The set is folded from the descriptor's ``beam_id`` and the probe tag
       copy is addressed. The handle's section state is read (2,048 to 1)
       and registered.
P2     The four ways are compared with the forwarded tag word. In the same
       cycle the victim is chosen, the pin count, LRU and line state are read
       and updated, the section state is written, the tag word is written
       into both copies and the fill is queued. This is the probe's compare
       stage.
=====  ======================================================================

A probe stalls in P2 only when it must queue a fill and the fill queue is full.
The stages behind it hold, and forwarding keeps their tag words and section
states current while they wait. A probe that finds no victim returns its
descriptor to the window. The descriptor is written at the window tail in
the cycle after P2, and ``desc_ready`` is low in that cycle, so the window's
single write port is free for it. The returned descriptor keeps only its
``beam_id`` and ``handle``, and its other fields are stored as 0.

3.3 Section-table reads
-----------------------

The section table is read for the probe in P1 and for the delivery in cycle
1, each through an AND-OR tree over the 2,048 states. A one-hot high select
picks one of 32 groups of 64 handles, and a one-hot low select one handle in
each group. Both selects are decoded a cycle ahead, from the window macro's
output for the probe and from ``req_data`` for the delivery, and registered
on the same edge and with the same enable as the handle. The read stays in P1
and cycle 1, so it sees every write up to that cycle, and the writes pending
on its closing edge are forwarded by a compare of the whole handle.

Decoding in the read cycle put about 300 ps of decoder and select buffers
into the read paths, which missed setup after routing in run 12. The
delivery's select registers are fed from an input port, so they count among
the port registers of section 8.5.

4. Memories
===========

The eleven macros are the platform's fake SRAMs. Their sizes and uses are
listed in the following table.

==================================  =============  =====  ====================
Macro                               Size (um)      Count  Use
==================================  =============  =====  ====================
``fakeram_256x128``, single port    16.72 x 84.0   8      data
``fakeregfile_32x46``, 1R1W, mask   6.08 x 16.8    2      tags, one copy for
                                                          the probe and one for
                                                          delivery
``fakeregfile_64x64``, 1R1W         8.36 x 28.0    1      lookahead window
==================================  =============  =====  ====================

The macros have a typical Liberty view only. All timing and power figures that
depend on them are estimates and carry the 10% derate for a typical-only
view. The platform's Verilog models of the register files OR the written data
into the word and ignore the mask. The project therefore uses models of its
own with the LEF's pins. In them a write replaces the word under its mask, a
read in the cycle of a write to the same word returns the old word, and the
output holds while the macro is not enabled. Each macro sits behind a wrapper.

4.1 Data layout
---------------

Line l is way w of set s, with l = 4s + w. It occupies rows 2l (beat 0,
antennas 0 to 31) and 2l+1 (beat 1, antennas 32 to 63) of each data macro.
Macro m (0 to 7) holds bits 128m+127:128m of each beat, which carry antennas
4m to 4m+3 of beat 0 and antennas 32+4m to 32+4m+3 of beat 1. A macro read or write therefore moves one row of one
line in all eight macros at once.

4.2 Tags
--------

The tag is ``beam_id[14:5]`` and the set is ``beam_id[4:0] ^ beam_id[9:5] ^
beam_id[14:10]``. The beam ID is recovered from a tag and its set as
``{tag, set ^ tag[4:0] ^ tag[9:5]}``, so two beams in one set cannot share a
tag. Each tag copy holds one 46-bit word a set, laid out as in the following
table for ways w = 0 to 3.

=============  ===============================================================
Bits           Field
=============  ===============================================================
11w+9 : 11w    tag of way w
11w+10         tag valid of way w
45:44          written 0
=============  ===============================================================

A probe writes one way with the write mask set on that way's 11 bits, into both
copies in the same cycle. After a core reset both copies are cleared in 32
write cycles, one set a cycle, because scan and earlier traffic leave stale
words in them.

4.3 Lookahead window
--------------------

The window is a ring of 64 descriptors of 64 bits in the 64x64 macro, with both
ports on ``clk``. An accepted descriptor is written whole at the tail, and the
probe reads the head. A descriptor is held from its acceptance until the probe
retires it, whether it is in the macro, in the head register (P1), in P2, or
on its way back to the tail. At most 63 are held, so the macro always has a slot for a returned
descriptor. The rule for ``desc_ready`` is given in the Bled-BWC Interface
Specification, section 2.1.

5. Cache State and Ordering Rules
=================================

The probe, the delivery and the fill paths meet at the tags, the line states,
the pin counts, the LRU state and the section table. The rules in this section
govern all accesses to them.

5.1 State
---------

The state held for the rules is listed in the following table.

=============  =====================  ========================================
State          Size                   Values
=============  =====================  ========================================
Line state     2 bits x 128 lines     invalid, filling, buffered, ready
Pin count      12 bits x 128 lines    0 to 2,048, does not saturate
LRU            each of 32 sets        true LRU order of the four ways
Section state  2 bits x 2,048         idle, pinned, delivered early (one code
                                      unused)
=============  =====================  ========================================

A line state changes on the events in the following table.

===================================  ==================  ===========
Event                                From                To
===================================  ==================  ===========
Probe allocates the line as victim   invalid or ready    filling
Probe refills the line in place      invalid             filling
Both rows are in the fill buffer     filling             buffered
Both rows are written to the SRAMs   buffered            ready
AXI4 burst with an error response    filling             invalid
Core reset                           any                 invalid
===================================  ==================  ===========

5.2 Probe rules
---------------

A probe acts in P2, first on the section state of its handle. The actions are
listed in the following table.

==================  ==========================================================
Section state       Probe action
==================  ==========================================================
idle                The probe looks up its line by rules 1 to 5 below.
delivered early     The delivery has passed. The probe pins nothing, returns
                    the handle to idle and drops the descriptor.
pinned              Parser fault (handle reused too early). The probe pins
                    nothing, changes nothing else, is dropped and is counted
                    in ``PROTOCOL_COUNT``.
==================  ==========================================================

The lookup of a probe with an idle handle follows these rules.

1. The probe compares against all four ways whose tag valid bit is set,
   whatever their line state.
2. A match on a way in state filling, buffered or ready is a hit. The pin
   count rises by one, the handle is marked pinned and the way becomes the
   most recently used.
3. A match on a way in state invalid (after an error response) refills that
   way in place, with no victim search, so a set does not hold one beam twice.
   The tag is kept, the line becomes filling, the pin count rises by one, the
   handle is marked pinned, the way becomes the most recently used and a fill
   is queued.
4. Without a match the probe chooses a victim among the ways whose pin count
   is 0 and whose state is invalid or ready. Among these the lowest way
   whose tag valid bit is clear is chosen, else the least recently used one.
   The new tag is written into both copies, the line becomes filling, the pin
   count becomes 1, the handle is marked pinned, the way becomes the most
   recently used and a fill is queued. A line with a fill outstanding is not chosen, so a late
   delivery cannot let its fill land in another beam's line.
5. Without a match and without a victim the probe allocates nothing, pins
   nothing and leaves the handle idle. Its descriptor goes back to the tail of
   the window and is probed again, until it allocates or finds its handle
   delivered early. Each return holds ``desc_ready`` low for one cycle, so
   while several descriptors in the window find no victim the descriptor
   link takes almost nothing until a way of their set is unpinned. This is a
   limit of the window's single write port.

A probe that must queue a fill waits in P2 for a slot in the fill queue. It
waits for nothing else, because pin counts do not saturate and a probe without
a victim follows rule 5. Only probes update the LRU state. After a core reset
the order in every set runs from way 3, the least recently used, to way 0, the
most recently used.

5.3 Delivery rules
------------------

Whether the block is active, as defined in the Bled-BWC Interface
Specification, section 2.1, is sampled with the request. A delivery looks up its line like a probe
(rule 1) and takes its data by the line state of the matching way, as the
following table shows.

===================================  ===================================  ==============
Lookup result                        Beats                                Counter
===================================  ===================================  ==============
ready                                SRAM rows 2l and 2l+1                ``HIT_COUNT``
buffered                             fill buffer (bypass)                 ``HIT_COUNT``
filling, invalid or no match         two zero beats, ``wgt_late`` set     ``LATE_COUNT``
block not active                     two zero beats, ``wgt_late`` set     ``LATE_COUNT``
===================================  ===================================  ==============

The delivery then acts on the section state of its handle, as the following
table shows. A request sampled while the block is not active takes no section
action.

==================  ==========================================================
Section state       Delivery action
==================  ==========================================================
pinned              The pin count of the matching way falls by one and the
                    handle returns to idle.
idle                The section was not yet probed. Nothing is unpinned and
                    the handle is marked delivered early.
delivered early     Parser fault (second request without a descriptor).
                    Nothing changes and the request is counted in
                    ``PROTOCOL_COUNT``.
==================  ==========================================================

A delivery with a pinned handle always finds its line, because a pinned line is
not evicted and an error keeps its tag. A decrement of a pin count that is 0
is ignored, so a request that names the wrong beam cannot wrap a count. The
one exception is a pin of the same line on the same edge (section 5.5).
A delivery served from the bypass holds its fill-buffer entry, which is not
reused until the delivery has passed the slice stage. A line is served from
the bypass only when both its rows are in the buffer. A fill does not overwrite
rows that a delivery of the previous beam still has to read, because its first SRAM
write needs the second beat of its burst, at least three cycles after the
allocation, while a delivery reads its rows within two cycles of its compare.

5.4 AXI4 errors
---------------

A burst with any beat whose ``rresp`` is not OKAY is an error. The fill unit
reports the error a few cycles after the last beat. The line then goes invalid
with its tag and pin count kept, and ``ERROR_COUNT`` rises by one for the
burst. The bound on this delay is given in the Bled-BWC Interface
Specification, section 4. Deliveries of the invalid line are late, and the
next probe of the beam refills the line in place by rule 3. A probe of the beam
that compares before the report hits the filling line.

5.5 Forwarding and order
------------------------

A tag read in the cycle of a write to the same set returns the old word. Each
tag write is therefore forwarded to each later stage of the probe and delivery
pipelines that holds the same set, stalled or not. No compare then uses a word
older than the last write. Each section-state write is forwarded in the same
way to each probe and delivery stage that holds the same handle and has read
the state but not yet acted.

Probes and deliveries act in the order of their compare stages (P2 and cycle
2). When a probe and a delivery of one handle or one line compare in the same
cycle, the outcome is that of the probe acting first. The delivery's outcome
follows the tags, line state and section state that the probe leaves. Two
probes in successive cycles see each other in the same way, because the victim
choice and the pin update close in one cycle. A probe sees a delivery's unpin
only from the cycle after the delivery's compare.

When a probe pins a line for a handle in the cycle in which the delivery of
that handle acts, the pin and the unpin cancel. The probe still hits or
allocates and queues its fill, the line's pin count is unchanged and the handle
ends idle. A delivery that finds its handle delivered early while a probe of
that handle compares sees the idle state that the probe leaves. The handle stays
delivered early and no fault is counted.

A line-state report of the fill path (buffered, written or error) in the cycle
of a compare of that line can be seen by the compare or only from the next
cycle. Both orders keep the rules above. The resulting outcomes at the ports
are listed in the Bled-BWC Interface Specification, section 7.

5.6 Protocol model results
--------------------------

The rules of this section were checked with two Murphi models before the RTL
was written, as described in the document Protocol models. The line protocol
model follows the messages between the units, and the pipeline model advances
the probe and delivery pipelines cycle by cycle with all their tables. Both
hold one set of two ways, three beams, three handles and two fill slots, and
both check ownership, data, order and progress.

Each counterexample found became a rule of this specification and a stored
case that ``make model`` runs again. The no-victim retry (rule 5), the handle
reuse rule, the discard of open sections on a core reset, and the forwarding
of tag and section writes to stalled stages came from the line protocol model
and the first runs of the pipeline model. The pipeline model then added two
rules. A returned descriptor is written in the cycle after P2 with
``desc_ready`` low (section 3.2), and a pin and an unpin of one handle in one
cycle cancel (section 5.5). With these rules both models pass. The models leave
out other sets, the core reset in the pipeline, requests in consecutive
cycles, pin count width, the AXI4 channels in detail, timing and the AXI4-Lite
slave, which the testbench covers.

6. Fill Path and Throughput
===========================

The fill queue holds 16 fills, queued or outstanding, in probe order. The fetch
unit sends one AXI4 burst for each, in queue order, and tracks the responses in
the same order, because all bursts use one ID. The R beats pass a two-beat skid
buffer into the record staging registers, which hold the three beats of a
record. L lanes then expand one complex weight each a cycle into the lane
output registers, and each 1,024-bit row is written into the fill buffer. The
fill buffer holds two lines (two entries of two rows), split into eight 512-bit
slices beside the data macros. A line is reported buffered in the cycle after
both its rows are in the buffer.

The fill unit writes the buffered lines into the SRAMs in buffer order, one row
in each cycle without a delivery read, from the cycle in which a line's last
row enters the buffer, and reports the line written in the cycle after its
second row. A
fill-buffer entry is reused only when its line has been written, no bypass
delivery holds it, and one cycle has passed since the written report.

With no delivery reads pending, a line completes every max(3, 64/L) cycles.
Three AXI4 beats of 512 bits arrive at one a cycle, and the lanes need 64/L
cycles for a line. The two SRAM write cycles of a line fit within that. The
block is built with L = 16 (section 10), so the lanes set the interval.

A line can be hit once it is buffered. This happens within the bound given in
the Bled-BWC Interface Specification, section 4. In the testbench's ``fill_rate`` run at L = 16, the first request
answered with data was sampled 5 cycles after the burst's last beat.

Hits deliver one beam vector every two cycles, which is 476.16 million vectors
a second at 952.32 MHz and 491.52 million at 983.04 MHz. A delivery served from
the bypass or sent late leaves the SRAMs free in its cycles 3 and 4, and the
fill unit writes a buffered line in those cycles, so a buffered line is written
no later than its own delivery. Each two-cycle request slot that carries no
SRAM read also lets one line be written. A sustained run of hits on ready lines
at the full rate, however, reads the SRAMs in each cycle. Buffered lines then
wait, and once both fill-buffer entries hold unwritten lines the fill path
stalls at the R channel (``m_axi_rready`` low). This is the specification's
limit on fills under load.

The testbench prints the figures in the following table, which the sign-off
goals read.

========================  ==================================================
FIGURE line               Meaning
========================  ==================================================
``hit_latency_cycles``    edges from the edge that samples ``req_valid`` to
                          the edge that samples the first beat, asserted
                          equal on every hit (6)
``hit_interval_cycles``   workload run only, mean cycles per delivered beam
                          over a sustained run of hit requests (at most 2)
``fill_interval_cycles``  fill-rate run only, cycles from the first to the
                          last completed line divided by the lines between,
                          over at most 128 misses spread four to a set, with
                          no deliveries pending and a memory that answers
                          every cycle (at most max(3, 64/L))
``fill_lanes``            fill-rate run only, L as read from the
                          ``CAPABILITY`` register
========================  ==================================================

7. Clocks, Resets and Modes
===========================

Two clocks enter on the south edge. They come from one source, and their rising
edges coincide every second core cycle, so paths between them are timed as
synchronous paths and are declared related in the sign-off configuration. No
synchronizer sits between them. Their periods are listed in the following
table.

==============  ==============  ==============  =====  =========================
Clock           ``bwc``         ``bwc_eco``     Shift  Registers
==============  ==============  ==============  =====  =========================
``clk``         1.0500 ns       1.0173 ns       10 ns  all but the AXI4-Lite
                (952.32 MHz)    (983.04 MHz)           slave's handshake logic
``lite_clk``    2.1000 ns       2.0345 ns       10 ns  AXI4-Lite handshake logic
==============  ==============  ==============  =====  =========================

The modes are ``func`` and ``shift``. In ``func`` the constraints hold
``scan_en`` at 0 by case analysis. In ``shift`` ``scan_en`` is 1 and both
clocks run at 100 MHz. Scan is full. The ASAP7 mux-scan flip-flops are swapped
in after synthesis and stitched by placement into 16 chains, each inside one
clock domain and none ending on the first stage of a synchronizer. All
flip-flops have a synchronous reset or none, because the ASAP7 scan flip-flops
have no asynchronous reset. The RTL holds no latch. Clock gates are ICG cells
behind ``bwc_clock_gate``, with the test enable on ``scan_en``. They gate the
fill-buffer rows, the record staging registers, the lane output registers and
the output stages.

``rst_n`` and ``lite_rst_n`` are asynchronous and active low. Each passes a
two-stage synchronizer in its own domain and becomes a synchronous, active-high
reset. The core reset passes one more register before it reaches the core.
The AXI4-Lite slave reads the synchronizer's output, one cycle ahead, so that
no access is accepted after the edge at which the core reset first acts. The clocks run
during reset. A core reset clears the cache, window,
section table, fill queue and delivery pipeline, the configuration and the
counters. After it both tag copies are cleared in 32 cycles, and ``desc_ready``
stays low until the clear is done and ``ENABLE`` is set. A lite reset alone
resets only the AXI4-Lite slave's handshake logic. The behaviour seen at the
ports is specified in the Bled-BWC Interface Specification, section 6.

8. Floorplan and Clocking
=========================

The data flows from the west edge (descriptors and requests) through the SRAMs
to the east edge (weights), and from the north edge (fills) down into the SRAMs.
The floorplan follows these two flows.

8.1 Core size
-------------

The outline is a rectangle 1.3 high by 1 wide. The core is sized at 52%
starting utilization over the macros and the scan-inserted cells, as derived in
the following table. The cell area is that of the frozen RTL's netlist, with
each flip-flop counted as its scan twin, as the flow's floorplan step measured
it in run 11. The outline is fixed at these figures from RTL freeze on.

=======================  ==============  ======================================
Quantity                 Value           Derivation
=======================  ==============  ======================================
Data macros              11,236 um2      8 x 16.72 x 84.0
Tag and window macros    438 um2         2 x 6.08 x 16.8 + 8.36 x 28.0
Standard cells           12,758 um2      scan-inserted area of the frozen RTL
Core area                46,985 um2      (12,758 + 11,674) / 0.52
Die                      192.10 x        width for that core area and 1.08 um
                         249.73 um       margins, rounded up to 0.1 um, and
                                         height 1.3 x width
Die area                 47,973 um2      192.10 x 249.73
Core                     189.92 x        die less 1.08 um on each side, the
                         247.32 um       top edge on the row grid
=======================  ==============  ======================================

The section-table selects (section 3.3) added 192 flip-flops after the
freeze, for 12,823 um2 of scan-inserted cells. The flow keeps the locked
outline, which then starts at 52.1% utilization.

8.2 Regions
-----------

The regions are placed as in the following table.

=============  ========================  ======================================
Region         Place                     Contents
=============  ========================  ======================================
West band      62 um wide, full height   request and descriptor input
                                         registers, hash, tag macros, window
                                         macro, probe, section table, line
                                         state, fetch, with the AXI4-Lite and
                                         reset logic at its south end
Data macros    four columns A to D of    A and C mirrored (MY) with pins
               two macros each, rows     facing east, B and D unmirrored (R0)
               2.16 um apart, flush      with pins facing west, B and C back
               with the south core edge  to back
Channel 1      22 um, between A and B    slices of macros A and B, their lanes
                                         and fill-buffer slices
Channel 2      22 um, between C and D    slices of macros C and D
North band     79 um, above the macros   AXI4 R skid buffer and record staging
                                         beside the north pins, AR channel
East band      16.5 um, full height      ``wgt_*`` output registers beside
                                         their pins
=============  ========================  ======================================

Keep-outs of 2 um surround the macros, and no row narrower than 14 um is left
beside a macro. The columns are placed from the east core edge, and the west
band takes the width that remains. The widths across the core add up as in the
following table, with x measured from the west core edge of the frozen
outline, as the floorplan step of run 11 placed the macros.

============  ======  ================  ===================================
Item          Width   x range (um)      Rows
============  ======  ================  ===================================
West band     62.54   0 to 62.54        60.54 um, after the keep-out of A
Column A      16.72   62.54 to 79.26    none
Channel 1     22.00   79.26 to 101.26   18 um, after two keep-outs
Column B      16.72   101.26 to 117.98  none
Column C      16.72   117.98 to 134.70  none, abutting B
Channel 2     22.00   134.70 to 156.70  18 um, after two keep-outs
Column D      16.72   156.70 to 173.42  none
East band     16.50   173.42 to 189.92  14.5 um, after the keep-out of D
============  ======  ================  ===================================

The east band is 0.5 um wider than its 14 um of rows and the keep-out, because
column D moves by up to that much when it snaps to the tracks. In height, the
two macros of a column and the gap between them take 2 x 84.0 + 2.16 =
170.16 um from the south core edge. The north band keeps the remaining
77.16 um, 75.16 um of it in rows above the 2 um keep-out.

The gap between the two macros of a column is set by the M4 rules. The lowest
pin of the upper macro (``rd_out[0]``, 48 nm above its lower edge) must stand
72 nm from the lower macro's M4 obstruction, which is the spacing of a wide
shape to a minimum-width wire. Any gap of 24 nm or more meets that. The gap
is 2.16 um, the smallest common multiple of the 0.27 um row height and the
48 nm M4 track pitch, so that both macros of a column keep the same track
alignment. It is narrower than the two keep-outs, so no row is cut into it.
Run 11 placed the macros abutting, and each column's upper macro then had one
M4 spacing marker at that pin.

Outside the macros and their keep-outs, about 33,000 um2 of the core is left
for rows, and the 12,758 um2 of scan-inserted cells fill about 38% of it. The
rest is needed for timing repair and for the hold delay cells of the macros'
inputs (section 8.5).

8.3 Pins and routing
--------------------

Pins are placed by a script that finds them by query, on the sides given in
the Bled-BWC Integration Notes, section 3. The weight bits are ordered along the
east edge so that each slice's 128 bits leave beside it. Channel 1's outputs
cross columns C and D on M6, the horizontal layer that is free over the macros.
Signal routing uses M1 to M7.

8.4 Power grid
--------------

The grid runs from the M1 and M2 rails through M5 and M6 straps at 5.4 um, M7
and M8 straps at 10.8 um, to M9 straps at 21.6 um. M8 and M9 carry no signals,
and the M9 straps are the block's supply pins, over which the chip feeds it.
The data macros' horizontal M4 rails are joined by the core grid's M5 straps,
at least three of each net across each 16.72 um macro. The tag and window
macros are narrower than the strap pitch and draw about four times the current
density of the logic, so they get M5 straps of their own every 1.08 um, joined
to their rails and to the core grid's M6. The power and drop figures are
estimates, because the macros' power is given for typical-only models. They
are derived in the following table, from the power of the faster revision,
``bwc_eco``, measured in run 20 (``bwc`` measured 104.1 mW in run 18, and
103.6 mW in run 11, from which the grid was first derived).

========================  ===============  ====================================
Quantity                  Value            Derivation
========================  ===============  ====================================
Block power               106.4 mW         sign-off at the workload, run 20
Macro power               31 mW            8 x 3.5 mW + 3 x 1.0 mW at full rate
Cell power density        about 2.3 W/mm2  106.4 mW over 0.0470 mm2 of core
Current density           3.2 uA/um2       2.3 W/mm2 at 0.70 V (typical)
Tag macro current         1.4 mA each      1.0 mW at 0.70 V over 102 um2,
                                           14 uA/um2
Drop limit                21 mV per rail   3% of 0.70 V
========================  ===============  ====================================

Each strap layer collects the current of its pitch and carries it to the
crossing straps of the layer above. With a current density J, a strap pitch p,
a strap resistance r per micron and a distance L between the straps that feed
it, the largest drop along a strap is J p r L^2 / 8. The resistances are the
extraction rules' sheet values (about 0.46 ohm per square on M5, 0.38 on M6,
0.40 on M7 to M9). The following table gives the drop of each layer.

========  ========  ========  ===========  ===========  ===========
Layer     Width     Pitch     Fed every    r            Drop
========  ========  ========  ===========  ===========  ===========
M1, M2    0.018 um  rows      5.4 um       46 ohm/um    0.2 mV
M5        0.12 um   5.4 um    5.4 um       3.9 ohm/um   0.3 mV
M6        0.288 um  5.4 um    10.8 um      1.3 ohm/um   0.3 mV
M7        0.544 um  10.8 um   10.8 um      0.7 ohm/um   0.4 mV
M8        1.6 um    10.8 um   21.6 um      0.25 ohm/um  0.5 mV
========  ========  ========  ===========  ===========  ===========

The straps add about 2 mV of drop across the logic (the layer figures
changed by under 0.05 mV from those at run 11's 103.6 mW). The vias and the
joins to the macros add the rest: the sign-off runs measured 2.78% of the
supply in run 18 and 2.85% in run 20, against 3%. In run 11, the grid had M7 and M8 at 21.6 um (about
4 mV along the straps) and one M5 strap of each net over each tag macro, which
then carried the macro's whole 1.4 mA, and the drop reached 4.4% at the probe
tag macro. The macros' own straps spread that current over six straps of each
net.

8.5 Clock trees
---------------

Both clock trees start at the south edge. The data macros' clock pins hang on
the register tree, not on a separate macro tree. Because the clock tree is
frozen for the ECO, the base tree keeps the port registers within 50.8 ps of
the mean arrival, which is 5% of the ECO period (5% of the base period is
52.5 ps).

The tree is budgeted as in the following table. Run 11 measured the port
registers at up to 40.9 ps from the mean on estimated wires after the tree
and at 55.0 ps with extracted wires after routing, so extraction widens the
spread by about a third. After the tree is built, each leaf net whose port
registers arrive more than 30 ps before the mean at SS on estimated wires
gives those registers a buffer of their own (BUFx2), which delays them by
about 15 ps. The port registers are those at the signal ports and those at
the scan data ports, since each scan input pin keeps its checks in func mode
and sign-off holds the registers at ``scan_in`` and ``scan_out`` to the same
limit there.

=============================  ============  ==================================
Quantity                       Value         Derivation
=============================  ============  ==================================
Port register limit            50.8 ps       5% of the ECO period, 1017.3 ps
Extraction widening            x 1.35        55.0 ps over 40.9 ps, run 11
Estimated spread allowed       37 ps         50.8 ps / 1.35
Balancing target               30 ps         leaves 7 ps of the estimate
Insertion delay limit          420 ps        40% of the base period
=============================  ============  ==================================

The fast-corner hold of the macros' inputs needs delay cells on most of the
1,454 macro inputs (8 x 138 data, 2 x 104 tag and 142 window inputs). The
channels and the west band leave room for them.

The section-table select registers (section 3.3) launch the longest paths of
the block, and their inputs have over 300 ps to spare. After the tree is
built, each of them moves to the earliest leaf net within 30 um whose arrival
is at least 10 ps earlier than its own, with at most four such registers
added to a leaf net. The probe's selects go no earlier than 50 ps before the
mean. The delivery's selects are port registers and go no earlier than
25 ps before it, inside the 30 ps balancing target above. A port register
that the tree clocks more than 30 ps after the mean moves the same way to an
earlier leaf net, to no earlier than 30 ps before the mean.

Each data, tag and window macro's clock pin is driven by a buffer of its own,
placed beside the leaf buffer nearest the pin and fed from the same net. A
macro still clocked more than 60 ps after the registers' mean has its buffer
moved up the tree one level at a time, beside the driver of its input net,
because the wire from the buffer to the macro pin can be long. A late macro
clock costs hold at the macro's inputs and gives setup to them. Moved to
within 20 ps of the mean, the window macro's read enable missed setup by
53 ps after the tree's repair (run 13), so the macros keep up to 60 ps.

Routing and extraction made the long nets of run 12 slower than the global
route's estimate (13 to 41% more capacitance on nets over 20 um), so the
repair at global route works to a setup margin of 40 ps, and keeps slew to
250 ps on estimated wires, below the library's 320 ps. The routed database
is not repaired again with a route: each such route on this block walked
the whole core and took one to more than two hours (runs 12 to 17 and 26 to
28), so the last setup misses are closed by threshold voltage swaps, which
keep every wire.

The tree builder puts each leaf buffer at its cluster's centre, and where
that falls on an SRAM, legalization moves the buffer out to the nearer side,
which can be the far side from its registers. Its leaf net then crosses the
SRAM, and its registers' clock pins see the slew of that wire (85.6 ps at
TT against 60 ps, with 40 um nets over slice 1's SRAM pair, in run 29).
After the tree is built, and again after the balancing above, each leaf
buffer that stands more than 20 um from the centre of its registers, with a
macro wholly between, moves to that centre with its dummy loads.

A clock stage on the routed database measures both on extracted wires and
mends what is still out: each port register clocked more than 45 ps before
the mean at SS gets a chain of delay buffers (BUFx2, about 20 ps each), and
each leaf buffer standing as above moves. A leaf net with a register clock
pin over 55 ps of slew at SS gives its registers across an SRAM from its
buffer to the nearest leaf net of the same clock gate on their side, and its
buffer moves to the centre of its registers when it stands more than 20 um
from it: in run 30 four row clock leaf buffers of slice 1 stood 39 to 51 um
from their registers, at one end of a column along the SRAM's pin edge, and
read up to 72.8 ps at TT. These wire-dominated slews read about 5% lower at
TT than at SS. The stage is the one step after routing that routes, and it
routes only the nets that it changed, with every other wire held. With
nothing to mend it leaves the database as it is.

9. Timing Budgets
=================

Setup is timed at SS, 0.63 V and 100 C with 5% OCV, and hold at SS and FF. The
setup uncertainty is 3% of the period, which is 31.5 ps for ``clk`` and 63 ps
for ``lite_clk``. ``bwc_eco`` keeps these two values, because the same limits
bind both revisions. The hold uncertainty is 8 ps. The macros' Liberty gives
218 ps from clock to output and 50 ps of setup. With the 10% derate these are
240 ps and 55 ps, and the budgets that start or end at a macro pin are
estimates.

The port delays of the Bled-BWC Integration Notes, section 4, leave the inside
budgets in the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 36

   * - Path
     - ``bwc``
     - ``bwc_eco``
     - Derivation
   * - West input to first register
     - 598.5 ps
     - 578.9 ps
     - 60% of the period less uncertainty
   * - Register to west or east output
     - 598.5 ps
     - 578.9 ps
     - 60% of the period less uncertainty
   * - North AXI4 input to first register, and register to AXI4 output
     - 441.0 ps
     - 426.3 ps
     - 45% of the period less uncertainty
   * - AXI4-Lite input to register, and register to AXI4-Lite output
     - 987 ps
     - 954 ps
     - 50% of the ``lite_clk`` period less 63 ps
   * - Tag macro output to row address register
     - 778.5 ps
     - 745.8 ps
     - period less 240 ps and uncertainty, before the register's setup
   * - Data macro output through bypass to slice register
     - about 700 ps
     - about 670 ps
     - as above, less the register's setup and the select
   * - Probe tag macro output through compare, victim choice, pin and section update to the tag write pins
     - about 720 ps
     - about 690 ps
     - period less 240 ps, 55 ps and uncertainty (723.5 ps and 690.8 ps)
   * - Window macro output through the handle decoder to the probe's select registers
     - 778.5 ps
     - 745.8 ps
     - as the tag macro output above
   * - Section table read (2,048 to 1)
     - 1 cycle
     - 1 cycle
     - from the registered selects of the probe or the delivery (section 3.3)
   * - Scan ports in ``shift``
     - 5.7 ns
     - 5.7 ns
     - 60% of 10 ns less 0.3 ns


Placed timing at SS, with scan flip-flops, clock gates, OCV and uncertainty,
must be within 5% of the period (worst slack no worse than -52.5 ps) before
routing starts. The base closes with SLVT cells at 15% or less to leave room for
the ECO, whose cap is 28%. The flow builds the base in LVT and, on the
routed database, swaps to SLVT the LVT cells on the paths within 20 ps of
the period at SS, timed on the extracted wires, since a swap keeps every
wire. Run 28 swapped 15 cells (run 18, after a routed repair: 66).

10. Size
========

The sizing parameter is L, the number of decompression lanes, which can be 16,
32 or 64, the values that divide 64. The full RTL was synthesized at each L
for the synthesis count record in runs/, with the results in the following
table. Areas leave out the macros.

====  =======  ==========  ==================  =============
L     Cells    Flip-flops  Scan-inserted area  Fill interval
====  =======  ==========  ==================  =============
16    87,669   16,165      12,690 um2          4 cycles
32    91,599   16,674      13,178 um2          3 cycles
64    100,153  17,699      14,268 um2          3 cycles
====  =======  ==========  ==================  =============

L = 16 is chosen, because it has the fewest cells and still fills a line in
max(3, 64/L) = 4 cycles, and ``CAPABILITY`` reports it. L = 64 fills no faster
than L = 32, because three AXI4 beats bound a line.

The requirements give about 51,000 instances as an estimate, which allowed
about 26,000 cells for the logic. The section table alone takes about 26,000
(4,096 flip-flops and two AND-OR read trees), the line state with its pin
counts and LRU about 16,000, and the eight slices about 19,000, and each of
them holds or reads state that the function needs. The planned size is
therefore corrected to 97,500 placed instances at L = 16. These are the
synthesized cells, about 7,300 tap cells, the 11 macros and the buffers that
placement adds. Fillers and decaps are not counted, and the clock tree and
the timing repair after placement are not part of the plan. The placed count
must lie within 10% of the plan, from 87,750 to 107,250 instances. Run 12
placed 98,994 (+1.5%).

11. Late Change: ``bwc_eco``
============================

After netlist freeze the core clock rises to 983.04 MHz (8 x 122.88 MHz,
1.0173 ns), for a second operator's wider-carrier configuration that needs more weight
bandwidth. Both revisions are delivered, because the base revision ships to the
first operator. ``lite_clk`` follows at 2.0345 ns, twice the core period, and the
AXI4-Lite budget stays 50% of its period.

The ECO rounds work on the routed ``bwc`` database. The logic function, the
macros, the pins, the outline and the clock tree are frozen. Sizing, Vt swaps,
buffering and cell moves are allowed, on at most 4% of the instances of the
frozen netlist. Each round is proved equivalent to the frozen netlist, and the
last signs off at 983.04 MHz within the same limits and the 28% SLVT cap. The
first round swaps threshold voltages, which keeps every wire, and the second
sizes and buffers only where a miss is left, since its nets must be routed
again. The hit latency stays 6 cycles, which is 6.10 ns in place of 6.30 ns. The budgets
of section 9 give both revisions.

12. Functional ECO: ``bwc_eco2``
================================

12.1 Function
-------------

Operations software reads the five event counters once per reporting
interval and needs one boundary for all of them with no event lost at it. In
``bwc`` and ``bwc_eco`` the counters are read one at a time and cleared only
by a core reset, which also empties the cache and the window. The revision
``bwc_eco2`` adds a snapshot write. It copies the five counters into five
read-only snapshot registers and restarts them at one core edge, and an
event counted at that edge belongs to the new interval. The registers, the
rules and the outcomes where requests meet are given in the Bled-BWC
Interface Specification, section 8.

A clear in place of a snapshot would lose events. Software reads a counter
and writes the clear in a separate access, and with hits counted on every
second core edge, a hit counted between the read and the clear falls in
neither interval.

``bwc_eco2`` runs at 983.04 MHz with the clocks, budgets and limits of
``bwc_eco`` (section 11). ``bwc`` and ``bwc_eco`` stay as released, and the
build makes them again to the same databases.

12.2 Logic
----------

The change lies in ``bwc_csr``, and its RTL and bench changes are patches
that the build applies to a copy of the released sources. The following
table lists the logic that it adds.

=============================  ===============================================
Logic                          Implementation
=============================  ===============================================
Snapshot decode                the write apply of ``CTRL`` with byte 0 enabled
                               and data bit 1 set, from existing flip-flops,
                               with a full core period
Snapshot registers             5 x 32 flip-flops with synchronous reset,
                               loaded through a D-input multiplexer, with no
                               clock gate
Counter restart                one gate ahead of each counter flip-flop, so
                               that the incrementers are kept
Read multiplexer               five more words into the read data register,
                               the mapped limit at word 14, and
                               ``CAPABILITY`` bit 24
=============================  ===============================================

The counters have no clock gates, so the restart needs no new enable. A
write cut by a lite reset is applied once or not at all, because the core
applies a write on the rising edge of its one-cycle write strobe only.

12.3 Gate-Level ECO
-------------------

The change is made on a copy of the routed ``bwc_eco`` database by a
scripted gate edit, not by copying resynthesized cones. Every counter cone
depends on the new control, so a cone copy would replace the five
incrementers, about 500 cells added and 500 removed, with unsized logic. The
edit adds the 160 snapshot flip-flops with their multiplexers, one gate on
each of the 160 counter bits, the decode and the wider read multiplexer,
about 700 cells or 0.6% of the 115,224 instances. The new registers take the
names of the patched RTL's netlist, against which the edited database is
proved equivalent.

The new flip-flops are mux-scan flip-flops spread over the 15 ``clk`` chains,
so the chains stay balanced. They join existing leaf nets of the clock tree
near them. New cells are placed beside their loads with every other cell
locked, only the changed nets are routed, and setup and hold are repaired at
983.04 MHz on extracted parasitics.

The targets of ``bwc_eco2`` are those of ``bwc_eco`` with the following
changes.

==============================  ==============================================
Target                          Value
==============================  ==============================================
Instances touched               at most 1.5% of ``bwc_eco``'s, counting added,
                                removed, resized and moved cells
SLVT share                      at most 28% of cells
Frozen from ``bwc_eco``         ports, pins, pin order, outline, the clock
                                tree apart from the new flip-flops, the
                                macros, and the layers above M7
Equivalence                     with the patched RTL's netlist
==============================  ==============================================
