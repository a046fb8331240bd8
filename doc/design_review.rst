=======================
Bled-BWC Design Review
=======================

1. Findings
===========

The following table lists the faults that were shown in the plan by its design
review (1 to 12) and by a second review (S1 to S5), each with its failing case,
its severity, the fix or the reason for none, and the test or run that covers
it.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 1
     - Two probes of one uncached beam follow each other while the first
       stalls on a full fill queue. The second read the tag word before the
       first wrote it, and forwarding covered only the cycle of the read, so
       the set held the beam twice.
     - high
     - Each tag write is forwarded to each later stage that holds the set,
       stalled or not.
     - ``fill_queue``, and the protocol model case ``stalled_tag_forward``
   * - 2
     - A request that came before its probe unpinned nothing, and the later
       probe then pinned the line for good. A probe that found no victim
       pinned nothing, yet its request unpinned a line that another section
       had pinned.
     - high
     - A section table records whether each section pinned its line, and only
       a pinned section unpins.
     - ``protocol`` (request before its probe), ``pinned_set``, ``sections``, ``collisions``
   * - 3
     - With hits every second cycle on ready lines, and with bypass and late
       deliveries also taking the SRAM port, buffered lines were not
       written and later fills went late.
     - medium
     - Bypass and late deliveries leave the SRAMs free for fill writes. The
       limit that remains under sustained hits is stated in the
       specification.
     - ``bypass`` (hits at the full rate with fills outstanding), ``workload``
   * - 4
     - The compare, victim choice and pin update of the probe were budgeted
       from flip-flops, but they start at the tag macro's 240 ps output,
       which leaves about 720 ps, or 690 ps in ``bwc_eco``.
     - low
     - The budget starts at the macro output.
     - worst-path reports of runs 03, 05 and 08 in runs/
   * - 5
     - With no deliveries nothing unpins, so a long fill-rate run of random
       misses ran out of victims and inflated the interval.
     - low
     - The run uses at most 128 misses, four to a set, and measures from the
       first completed line to the last.
     - ``fill_rate``
   * - 6
     - After an error response, a core reset or scan shift, a valid tag named
       a beam whose line was invalid. Taken as a hit the beam was not
       fetched again, and taken as a miss it entered the set twice.
     - high
     - A match on an invalid way refills that way in place, and a core reset
       clears both tag copies before ``desc_ready`` rises.
     - ``errors``, ``core_reset``
   * - 7
     - A request in the cycle after another was dropped whole, so its
       section's pin was not released.
     - medium
     - Such a request sends no beats but still looks up its line and acts on
       its section.
     - ``protocol``
   * - 8
     - After a core reset a descriptor was accepted at once, its fill read
       from the reset value of the table base, and the result went out as
       valid weights.
     - medium
     - An enable bit, cleared by a core reset and set by software after the
       base is written, holds ``desc_ready`` low.
     - ``core_reset``
   * - 9
     - The ECO kept ``lite_clk`` at 2.1 ns with a 1.0173 ns core clock, so
       the two clocks drifted apart and ``clk`` to ``lite_clk`` paths were
       left between 4 ps and 65 ps.
     - high
     - ``lite_clk`` is 2.0345 ns in ``bwc_eco``, twice the core period, with
       the AXI4-Lite budget at 50% of it.
     - sign-off of the ECO revision (run 20: the clocks and slack checks
       passed with ``lite_clk`` at 2.0345 ns, setup +10.2 ps at SS)
   * - 10
     - The outline was sized before scan insertion. Scan flip-flops add about
       875 um2, which put the netlist at 54.6%, and the bands needed 165 um
       in a 162 um core.
     - medium
     - The core is sized from the scan-inserted area and is fixed from the
       measured area at RTL freeze. The frozen core is 189.92 by 247.32 um
       in a die of 192.10 by 249.73 um.
     - floorplan check (``make check-floorplan``) at every placement, runs 03
       and 08
   * - 11
     - Sizing L by instance count can choose lanes that do no work, because L
       = 64 fills no faster than L = 32 and crowds the channels.
     - medium
     - None to the sizing rule, which the requirements set. The choice of L is
       recorded with the make-up of the count, and channel density is checked
       at placement. L = 16 was chosen.
     - synthesis count record (run 01), and the channel congestion of the
       global route (run 07)
   * - 12
     - The port-register skew limit of 5% of the period is 52.5 ps at 952.32
       MHz and 50.9 ps at 983.04 MHz, and the ECO cannot touch the clock
       tree.
     - low
     - The base tree keeps the port registers within 50.8 ps of the mean
       arrival, the registers at the scan data ports included, since
       sign-off holds those to the same limit in func mode.
     - clock tree skew script (``make check-skew``), runs 04 and 06 on an
       earlier RTL and run 18 (34.9 ps); the sign-off clocks check of the
       ECO revision with the frozen tree, run 20 (44.5 ps against 50.9 ps);
       run 29, where sign-off found three scan chain heads 73.2 ps early
       and the skew script, then blind to the scan ports, had read 33.9 ps;
       run 30, with the scan ports in the tree's balancing and in the
       script (38.2 ps)
   * - S1
     - Four beams of one set are pinned for the next symbol when a descriptor
       of a fifth beam of that set arrives. Its probe finds no victim and drops
       the descriptor. Its delivery two symbols later is then late,
       although the ways are freed early in the next symbol with time left to
       fetch.
     - medium
     - A probe without a victim returns its descriptor to the tail of the
       window with its handle unchanged, and the descriptor is probed again
       until it allocates or its delivery has passed. One window slot is
       reserved for it. While several descriptors find no victim, the
       descriptor link takes almost nothing (specification, section 5.2).
     - ``pinned_set``
   * - S2
     - A core reset empties the window and the section table while the parser
       still holds open sections. Their requests find idle handles and mark
       them delivered early, and each later section on such a handle pins
       nothing, so its line can be evicted before delivery.
     - high
     - An integration rule requires the parser to discard every open section
       on a core reset. Requests while the enable bit is clear change no
       section state.
     - ``core_reset``, and the core reset rule of the Bled-BWC Integration
       Notes, section 2
   * - S3
     - A probe reads an idle handle and stalls on a full fill queue. The
       request of that handle marks it delivered early, and the probe then
       pins the line from its old state, which leaves a pin that no delivery
       releases.
     - high
     - Section-state writes are forwarded to each probe and delivery
       stage that holds the handle, stalled or not, and a probe acts before a
       delivery in the same cycle.
     - ``fill_queue``, ``collisions``
   * - S4
     - With 8-bit pin counts, 256 sections of one beam in flight make the
       next probe wait at the maximum. All later descriptors wait until
       that beam is delivered, and an uncached beam sent two symbols ahead is
       late.
     - medium
     - Pin counts are 12 bits (0 to 2,048) and a probe does not wait on them,
       at a cost of 512 flip-flops.
     - ``sections``
   * - S5
     - During a memory stall a queued descriptor and its request come before
       a reuse of the handle. The second request cannot be recorded in the
       one delivered-early state, and the second descriptor then pins a line
       that nothing releases.
     - high
     - An integration rule allows a handle to be reused only after 80 further
       descriptors have been accepted since both its request and its
       descriptor's acceptance.
     - ``sections``, and the handle reuse rule of the Bled-BWC Integration
       Notes, section 2

A bare name in code type, such as ``fill_queue``, is one of the twelve runs of
the testbench, selected with ``+test=NAME``. The protocol model case is
described in Protocol models, section 6. The other entries are runs of the flow
and of the project's scripts.

2. Section-Table Select Change
==============================

Commit 3deabb5 registers the one-hot selects of both section-table reads a
cycle ahead of the read (Bled-BWC Design Specification, section 3.3). The
change was reviewed apart from its writing, against the commit before it.
The review read ``bwc_window``, ``bwc_sections``, ``bwc_deliver``,
``bwc_probe``, ``bwc_handle_decode`` and ``bwc_window_ram`` whole, the
connections in ``bwc``, and sections 1 to 3, 5.5 and 7 to 11 of the
specification. It ran Verilator lint, the twelve bench runs of the time,
the four-state check and its self-test, and a comparison of the old and new
RTL side by side on the same random inputs (seven seeds of 200,000 cycles,
with core resets, back-to-back requests, stalled heads and retries), kept
outside the repository. It did not run synthesis, timing or a formal
equivalence check. Its findings are listed in the following table.

The protocol models were run again on the changed design (``make model``):
both pass with the same state counts as before (124,464 and 2,253,654), and
all eight counterexample cases still fail as stored. The models read the
section table in one step and hold no decode stage, so they say nothing
about the change itself, which the section-read part of the bench run
``sections`` covers.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - A select register could hold the decode of another handle than the
       handle register, and a read would return another section's state.
     - none
     - Each select loads in the same process, on the same enable and from
       the same bits as its handle. The side-by-side comparison found equal
       outputs, section tables and read states in every cycle.
     - ``sections`` (section-read part)
   * - R2
     - A section-state write to the handle in the added cycle could be
       missed.
     - none
     - The table is still read live in P1 and cycle 1, and the writes
       pending on the closing edge are forwarded by a compare of the whole
       handle.
     - ``sections`` (section-read part), ``collisions``
   * - R3
     - A mutant that loads the window's selects whenever the fetch stage
       holds a descriptor, and not when the head register loads, passed all
       twelve bench runs. It reads the next descriptor's section while the
       head stalls, and the difference reaches a port as a counter value.
       Mutants that forward a pending write by the low handle bits only, or
       by bits 10 to 1, also passed them.
     - medium
     - The section-read part of the bench run ``sections`` lands probe and
       delivery writes to the handle in every cycle from two before the
       decode to two after the write, with the head stalled behind a full
       fill queue, and writes to the handles that share its high or its
       low part. Added as a run of its own, it failed on all five mutants
       that were tried (listed in the commit that added it). The
       specification allows twelve bench runs, so it now runs inside
       ``sections``, after that run's own part and a core reset with
       nothing in flight. Of the five mutants, only the first (selects
       loaded whenever the fetch stage holds a descriptor) was run again
       on the merged run: it fails ``sections`` (a burst ends on a line
       that is not filling, then the watchdog). The other four were not
       run again.
     - ``sections`` (section-read part)
   * - R4
     - The 96 delivery select registers are fed through a decoder from
       ``req_data``, so they are port registers. They sit at the read tree
       rather than at the west pins, and a delay buffer on their clock would
       come off the read's slack.
     - medium
     - Their skew is judged with the other port registers after the tree and
       at sign-off (run 13).
     - ``make check-skew``, run 13
   * - R5
     - The RTL freeze named in the README and the specification predates
       the change, which adds 192 flip-flops.
     - medium
     - The README, the run records and the specification name the new RTL
       commit and its counts.
     - run 13
   * - R6
     - The new decoder file's banner has twelve words and the file opens
       with a summary, and the same four-line reason stands in three files.
     - low
     - Left for the next RTL change, because an edit to a comment restarts
       the flow from synthesis and run 13 was under way on this RTL.
     - none

3. Counter Snapshot Change
==========================

The change that adds counter snapshots in ``bwc_eco2`` (Bled-BWC
Specification, section 12) was reviewed on the requirements, the plan's first
version, in which ``CTRL`` bit 1 cleared the five counters, the released
interface and the register block. The plan was then fixed. The following
table lists the findings, numbered on from the first review.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 13
     - Software reads a counter and writes the clear in a separate access.
       With hits counted on every second core edge, a hit counted at the
       edge that accepts the read (value N returned, counter N+1) is wiped
       by the clear one core edge later and falls in neither interval.
       Counters read later in the same sweep lose more.
     - high
     - The write copies all five counters into snapshot registers and
       restarts them at one edge, and an event counted at that edge
       belongs to the new interval.
     - ``bwc_eco2`` bench: ``workload`` (full-rate hits), ``fill_rate``
       (misses), ``errors`` (error bursts and late deliveries),
       ``protocol`` (double steps), ``collisions``, each summing the
       snapshots against the count since reset, with an event on the
       snapshot edge for each counter
   * - 14
     - Copying resynthesized cones gives no small ECO. Every counter bit
       depends on the new control, so every counter cone differs from the
       frozen netlist, and a cone copy replaces all five incrementers
       (about 500 cells added and 500 removed, unsized logic).
     - medium
     - A scripted gate edit keeps the incrementers, adds one gate ahead of
       each counter flip-flop, and is proved equivalent to the patched
       RTL's netlist.
     - ``make check-eco2-touched`` (at most 1.5%), the sign-off goal
       ``eco_touched_pct``, and ``equiv`` on each round
       (``make eco2-checks``)
   * - 15
     - The repair after routing peaked at 46.0 GB (run 15) of 47 GB, so a
       sign-off run beside it runs out of memory, and a sequential build of
       three levels adds up to about 7 h 52 min before any second repair
       round.
     - medium
     - Every detailed route and reroute runs alone, the other steps go side
       by side, and the release build may run in parts resumed by make,
       each part recorded.
     - the release build records, with the time and peak memory of each
       stage (runs 22 and 25, each a first part)
   * - 16
     - At 983.04 MHz with one hit every two cycles, ``HIT_COUNT`` wraps
       after 8.74 s, so a longer interval reads an unknown number of
       wraps.
     - medium
     - The interface gives each counter's shortest wrap time, which bounds
       the snapshot interval.
     - Bled-BWC Interface Specification, section 8.3, from the 32-bit
       width and the rates of its sections 2.3 and 6; ``workload``
       measures the hit rate
   * - 17
     - Macros are not a kind of the ``[frozen]`` table, so an entry for
       them would be rejected or would not check them.
     - low
     - The project's touched check holds the macros' masters, places and
       orientations, as for ``bwc_eco``.
     - ``make check-eco2-touched`` and ``make check-eco2-touched-fault``
       (a copy with one data macro mirrored)

The review found these points sound: the snapshot write and an ``ENABLE``
write take effect at the same core edge, a write cut by a lite reset is
applied once or not at all, a core reset during or after the write clears
the counters, the decode needs no flip-flop, the counters have no clock
gates, the decode path has a full core period, and the touched and SLVT
shares stay within their limits. It did not check the slack and hold of the
new paths, nor whether OpenROAD repeats a database at another thread count.

The bench places a lite reset at five offsets around the snapshot write, but
it does not place a core reset at the snapshot write's edges. The rows of
the interface's section 8.5 for a core reset during or just after the write
therefore rest on the reset checks that read every counter and snapshot as
0 afterwards, not on a test at those edges.

4. Surviving Mutants
====================

The sign-off mutation check kills 28 of its 30 mutants. The two survivors
were studied against the RTL, and each was run as a hand-made mutant copy
through all twelve bench runs (outside the repository). Neither can be
killed by a bench case, so both stay listed as known weaknesses of the
bench, as the following table shows. On the RTL of ``bwc_eco2`` the check
drew another set of 30 and also killed 28. Its two survivors are the same
faults as survivors 11 and 28 below (numbered 11 and 29 in that draw), and
every mutant in the changed logic of ``bwc_csr`` was killed or proved
equivalent (``signoff run signoff/bwc_eco2.toml --only coverage,mutants``).
On the RTL of release 1.1 the check drew a new set of 30 and first left
a third survivor, 96, in the control logic: the fill-buffer entry of one
line never recorded. The bench's ``bypass`` run then gained a delivery of
every line from each fill-buffer entry, and the check kills 96 since
(``make signoff-gate``, run 25). Its two survivors there are the same
faults as survivors 11 and 28 below (numbered 11 and 29).

.. list-table::
   :header-rows: 1
   :widths: 8 32 60

   * - Survivor
     - Mutation
     - Reason it survives
   * - 28
     - ``u_probe.empty[3]`` held at 0 in the victim choice
       (``bwc_probe.sv``, the ``victim`` assignment)
     - The mutant differs only when way 3 is the one empty way and is not
       the oldest. The LRU order bits of way 3 are cleared by reset and set
       only when way 3 is touched, and a touch of way 3 writes its tag
       valid, which only the tag clear after reset removes. So an empty way
       3 is always the oldest way, and the mutant is equivalent. A copy of
       the design that also computed the mutant's victim saw the state 1,029
       times over the twelve runs and a different victim 0 times. This rests
       on that reasoning and the count, not on a formal proof.
   * - 11
     - Clock inverted at pin CLK of the row clock gate
       ``g_slice[5].u_slice.g_buffer[3].u_row_gate``
     - The row then captures at the falling edge inside its write cycle,
       with the same data and enable, half a cycle early. A fill-buffer row
       is read only on rising edges and never in the cycle of its write, so
       no port or counter changes. The row was written 2,442 times over the
       twelve runs and never read in the cycle of a write. Only timing
       analysis, a timing-annotated gate-level simulation or an equivalence
       check can see this fault, and the sign-off run's equivalence check
       compares the layout's netlist with the RTL.
