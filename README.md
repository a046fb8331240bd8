# Bled-BWC

Bled-BWC is the beam-weight cache of a 64T64R split-7.2 radio unit. It reads
the C-plane section descriptors up to two symbols ahead of air time, fetches
the beams that it lacks from external memory over a 512-bit AXI4 read port,
expands their block-floating-point records into 64 complex 16-bit weights,
and sends each weight vector to the beamformer in two 1,024-bit beats exactly
six cycles after the delivery request. It holds 128 beams in eight
256x128 SRAMs, with two 32x46 tag register files and a 64x64 lookahead
window. The block is one flat level, `bwc`, in ASAP7 at 952.32 MHz. The
revision `bwc_eco` at 983.04 MHz is reached by timing ECO rounds on the
routed base, and the revision `bwc_eco2` adds counter snapshots to it by a
functional ECO.

![Layout of bwc, run 30](runs/final_layout.png)

The picture shows the final layout of `bwc` of release 1.1 from run 30
(commit e17a2cf's flow), after the clock stage and the threshold voltage
swaps on the routed database and fill. `bwc_eco` has the same layout,
since its ECO swaps threshold voltages only. The macros are grey and the
density of the standard cells is in shades of blue, in squares of 5.4 um,
with fillers, taps and decaps left out. The VDD straps of the power grid
are drawn on M5 to M9, one colour a layer, and the clock tree as lines
from each clock buffer to the tree cells that it drives, with the leaf
buffers marked in orange. Signal wires are not drawn. `make picture`
draws it from the final database by default.

## Revisions

The three levels are listed in the following table.

| Level | Core clock | Function | Status |
|---|---|---|---|
| `bwc` | 952.32 MHz | as specified (interface sections 1 to 7) | release 1.1 (mended RTL, run 30): `SIGNOFF PASS` under the release bars; release 1.0, commit 850e576: `SIGNOFF PASS` on the RTL before the mends |
| `bwc_eco` | 983.04 MHz | as `bwc` | release 1.1 (run 30): `SIGNOFF PASS` under the release bars; release 1.0: `SIGNOFF PASS` |
| `bwc_eco2` | 983.04 MHz | as `bwc`, with five counter snapshot registers and `CAPABILITY` bit 24 (interface section 8) | in no release: its RTL and bench patches, made again on the mended RTL, pass the front checks; its gate edit ran on release 1.0's `bwc_eco` database (runs 22 to 24, commit 192c2fa) and is to be made again on release 1.1's; not signed off |

## Status

**Release 1.1** is commit b7daada, which this README names by its commit,
since no release tag is in the repository; later commits change documents
only. Both released levels gave `SIGNOFF PASS` under the release bars
(run 30). It mends three defects of release 1.0 in both released levels:

- An AXI4-Lite access could be accepted inside a core reset, when `rst_n`
  was first sampled low at an odd core edge. The core reset now passes one
  register after its synchronizer, and the AXI4-Lite slave reads the
  synchronizer's output one cycle ahead, so that no access is accepted
  after the edge at which the core reset first acts. The core reset's
  edges move by one (interface section 6: the core is reset at edges a+3
  to b+2).
- A miss in the cycle after a hit whose pin cancelled with its own
  delivery's unpin evicted the line just hit. The probe view now applies
  the pending probe touch to the LRU order too.
- `scan_en` was timed in no mode. Shift mode now times it to every SE pin
  and clock gate test enable under the scan ports' budget, and the flow's
  constraint file says what the flow and sign-off do.

The RTL and constraint mends are commit ad1efc8, and the bench's cases
commit eecfd1c: each case fails on the RTL of commit 192c2fa and passes on
the mended RTL. On the mended RTL the sign-off command's front checks pass
(lock, design, bench 16 of 16 items, coverage, mutants), and so does the
four-state check.

Run 30 built release 1.1 from an empty build folder with `make eco
NUM_CORES=8` (commit b4a0da9, then e17a2cf from the clock stage on), and
signed both levels off beside it:

- The clock tree now takes leaf buffers that stand across an SRAM from
  their registers back to them, and balances the registers at the scan
  data ports with the other port registers; a clock stage on the routed
  database measures both on extracted wires and moves the far registers
  and the buffer of any leaf net whose clock pin slew is over 55 ps at SS.
  On run 28's layout the sign-off of `bwc` had failed on these two
  figures alone (run 29: port registers 73.2 ps from the mean against
  52.5 ps, clock pin slew 85.6 ps at TT against 60 ps).
- `bwc`: 54 cells swapped to SLVT on the routed database, setup +22.2 ps at
  SS and hold +1.8 ps at FF on the flow's extraction, port registers
  -38.2 to +32.9 ps from the mean, worst clock pin slew 59.4 ps at SS.
  Its own scripts pass on the final database with their fault cases, and its release run gave `SIGNOFF PASS bwc: 29 passed` (`signoff run signoff/bwc.toml -j 7 --release`, after the figures were recorded by a run of their own): port registers within 38.2 ps of the mean against 52.5 ps, clock pin slew 47.2 ps at TT against 60 ps, setup +22.2 ps, hold +1.8 ps, IR drop 2.77%.
- `bwc_eco`: round 1 swapped 873 cells (0.77% of the instances) and took
  setup at the ECO period from -10.6 to +10.9 ps at SS; round 2 found
  nothing failing and changed nothing. Its round checks and own scripts pass (each round proved equivalent to the frozen netlist, 16 of 16 chains shift, SLVT 0.8%), and its release run gave `SIGNOFF PASS bwc_eco: 30 passed` (`signoff run signoff/bwc_eco.toml -j 8 --release`): setup +10.9 ps at SS at the ECO period, hold +1.8 ps, port registers within 38.2 ps against 50.9 ps, no change to the frozen base.

See [runs/30_release_1_1_clean.rst](runs/30_release_1_1_clean.rst), and
[runs/29_release_1_1_clocks.rst](runs/29_release_1_1_clocks.rst) for the
sign-off failure that the clock mends answer.

**Release 1.0** is commit 850e576, which this README names by its commit,
since no release tag is in the repository. Both revisions were built from
an empty build folder by `make signoff SIGNOFF_FLAGS=--release` of commit
8299f94 and passed: `bwc` `SIGNOFF PASS` with 29 checks (setup +23.3 ps at
SS, hold +2.7 ps at FF), `bwc_eco` `SIGNOFF PASS` with 30 checks (setup
+10.2 ps, hold +2.7 ps, 0.30% of the instances touched). Its RTL carries the
three defects above. See [runs/21_release_1_0.rst](runs/21_release_1_0.rst).

**The level `bwc_eco2`** adds counter snapshots and is in no release. Its
RTL and bench patches in `eco/bwc_eco2/` were made again on the mended RTL
and bench and pass the front checks (`make signoff-gate-eco2`: bench,
99.86% of lines, 98.63% of branches, 28 of 30 mutants and 20 of 20 in the
control logic). Its gate edit, route and repair rounds
(`eco/bwc_eco2/*.tcl`, `flow/eco2.mk`, `flow/eco2_checks.mk`,
`flow/eco2_equiv.mk`) ran at commit 192c2fa on release 1.0's `bwc_eco`
database (runs 22 to 24). They name cells of that netlist, and the mended
layout replaces it, so `make signoff` and CI do not run them; they stay in
the tree to be made again on release 1.1's database. On release 1.0's
database the edit
touched 0.89% of the instances and its 1,208 changed nets routed with no
violation, but the first repair round's route stalled (77 violations after
ten iterations), and the sign-off command's `equiv` left one register
outside the edit undecided, which the project's own proof
(`make check-eco2-equiv-points`) proved equal. Its final database and
sign-off have not run.

The measured results are compared with the targets in the following
table. Layout and sign-off figures are those of run 30 (release 1.1, the
flow of commit e17a2cf, from an empty build folder): the sign-off
command's recorded figures in `runs/signoff.csv`, its release runs, and the
own scripts on the final databases. Front-check figures are from `.ci/run`
on a clean clone of commit b4a0da9 with an empty HOME (exit 0 in 36
minutes, with `NUM_CORES=2` for the flow part, beside a layout run): every
check printed its pass line, and the only failing lines in its log are
those of the fault cases, which must fail. Figures of placement and
starting utilization name the runs that first measured them. Run records
are in [runs/](runs/README.rst).

| Target | Required | Measured | Source |
|---|---|---|---|
| Hit latency, request to first beat | at most 6 cycles, equal on every hit | 6 on every hit | bench, CI (commit b4a0da9) |
| Hit throughput | 1 beam every 2 cycles | 2.000 cycles | bench `workload`, CI |
| Fill throughput, no deliveries pending | max(3, 64/L) = 4 cycles at L = 16 | 4.000 cycles | bench `fill_rate`, CI |
| Mutants caught, all modules | at least 26 of 30 | 28 of 30 | signoff mutants, CI |
| Mutants caught, control logic | at least 14 of 20 | 20 of 20 | signoff mutants, CI |
| Line and branch coverage | at least 90% each | 99.85% lines, 98.24% branches | signoff coverage, CI |
| Placed worst setup slack (SS, OCV, ideal clocks) | no worse than -52.5 ps | +9.55 ps (run 12: -109.5 ps) | runs 13 and 15, release 1.0's RTL |
| Starting utilization | 52% | 52.1% (outline kept at the locked 192.10 by 249.73 um) | run 13 |
| Outline | 1.3 high by 1 wide, 47,950 to 48,000 um2 | 249.73 um high by 192.10 um wide, 47,973 um2 | run 30 sign-off |
| Placed instances | 97,500 within 10% (plan corrected at L = 16; 51,000 was an estimate) | 97,678 (+0.2%) | run 30, `make check-targets` |
| SLVT share, base | at most 15% | 0.0% (54 cells) | run 30, `make check-targets` |
| Port registers from the mean clock arrival, extracted | within 52.5 ps (`bwc`), 50.9 ps (`bwc_eco`), scan data ports included | 38.2 ps (project check, limit 50.8 ps); sign-off: 38.2 ps | run 30, `make check-skew` and the `bwc` release run |
| lite_clk insertion, extracted, SS | at most 420 ps | 407.4 ps | run 30, `make check-skew` |
| Clock-pin slew at TT | at most 60 ps | 47.2 ps worst (the flow's figure over SS and FF: 59.4 ps) | run 30 `bwc` release run; clock stage |
| Slew and capacitance limits (Liberty) | met | met: slew 318.7 ps worst at SS (limit 320 ps), 13.2 fF worst | run 30 `bwc` release run |
| Scan chains | 16, each in one clock domain, shifting | 16 chains shift on both revisions (two of 1,086, thirteen of 1,087, one of 87) | run 30, `make check-scan` on both final databases |
| Scan enable timed, shift mode | every SE pin and clock gate test enable | 0 of 16,451 SE pins untimed, setup and hold | run 30, `make check-scan-enable` |
| Setup at SS, both modes, extracted, `bwc` | met at 952.32 MHz | +22.2 ps | run 30 sign-off (recorded) |
| Hold at SS and FF, both modes, extracted, `bwc` | met | +1.8 ps (FF) | run 30 sign-off (recorded) |
| Power, func workload, TT | reported | 102.5 mW (`bwc`), 104.7 mW (`bwc_eco`) | run 30 sign-off (recorded) |
| Static IR drop | at most 3% per rail | 2.77% (`bwc`), 2.84% (`bwc_eco`) worst rail (VSS) | run 30 release runs |
| DRC, LVS and routing | no class beyond a stock block's, no marker | pass: no DRC violation, LVS clean, no open or short, both revisions | run 30 release runs |
| ECO: setup at 983.04 MHz, both modes, extracted | met | +10.9 ps at SS | run 30 |
| ECO: hold at SS and FF, both modes, extracted | met | +1.8 ps (FF) | run 30 |
| ECO: touched instances | at most 4% | 0.77% (873 swaps, in round 1) | run 30, `make check-eco-touched` |
| ECO: SLVT share | at most 28% | 0.8% | run 30, `make check-eco-touched` |
| ECO: equivalence with the frozen netlist | equivalent, each round | pass, rounds 1 and 2 and the final database | run 30, sign-off command `equiv` in each round's checks and the release run |
| ECO: frozen macros, pins, outline, clock tree | unchanged | 0 changes | run 30 release run, `frozen` |
| `bwc` sign-off | `SIGNOFF PASS` | `SIGNOFF PASS`, 29 checks, release bars (`--release`) | run 30 | run 30 |
| `bwc_eco` sign-off | `SIGNOFF PASS` | `SIGNOFF PASS`, 30 checks, release bars (`--release`) | run 30 |
| `bwc_eco2`: bench, coverage and mutants on the patched RTL | as for `bwc` | pass: 99.86% lines, 98.63% branches, 28 of 30 and 20 of 20 mutants | CI (commit b4a0da9), `make signoff-gate-eco2` |
| `bwc_eco2`: touched instances, SLVT share, timing, equivalence, sign-off | at most 1.5%, 28%; met; equivalent; `SIGNOFF PASS` | not measured on a release 1.1 database | none yet |
| Release 1.1 (mends) | clean `make signoff`, both released levels, `--release` | made, release commit b7daada: both levels `SIGNOFF PASS` under `--release` from an empty build folder, with every own script passing; the figures recorded first by runs of their own, and `make signoff` ran as its two halves side by side | run 30 |
| Release 1.0 | clean `make signoff`, both revisions, `--release` | made: both revisions `SIGNOFF PASS` under `--release`; release commit 850e576 | run 21 |

Open items and known weaknesses:

- Hold at FF is +1.8 ps in `bwc` on the sign-off command's timing: the
  routed database keeps its routed hold slack, since the flow no longer
  repairs after routing (run 28), where release 1.0's routed repair had
  worked to a 5 ps margin.
- The worst data slew is 318.7 ps at SS against Liberty's 320 ps
  (`u_out.g_data[3].data[10]`, `bwc` release run of run 30): the flow
  repairs slew to 250 ps only up to the global route, and the routed
  database keeps what routing gave.
- The clock stage on the routed database is a mend after the fact. The
  tree's own repair now takes stray leaf buffers and the scan port
  registers at their source, but a leaf buffer at the end of a long row of
  registers with no SRAM between (run 30: four in slice 1) is found only
  on extracted wires. Its new procedures repeat the leaf test of
  `clock_move_stray_leaf_buffers` in `flow/lib/clock.tcl`, which is part
  of the clock tree stage's digest and so was left as run 30 read it.
- The sign-off command refuses `--release` together with `--record`, so
  `make signoff SIGNOFF_FLAGS="--release --record"` cannot serve; the
  figures are recorded by a run of their own first (run 30, section 8).
- The `make signoff` target runs the two levels one after the other. Run
  30 ran the base's steps by hand beside `make signoff-eco`, with the same
  scripts and flags, to fit the session.
- The edit scripts of `bwc_eco2` (`eco/bwc_eco2/edit.tcl` and the rounds
  and repair beside it) name cells of release 1.0's `bwc_eco` netlist and
  have not run on the mended design; its first repair round's route did
  not converge, and `equiv` left one register undecided there.
- The counter flip-flops of `bwc_eco2` take the names of the patched RTL's
  netlist, so each renamed cell counts as removed and added in its touched
  figures, and its `[frozen]` table lists them as clock tree exceptions.
- The bench of `bwc_eco2` places a lite reset at five offsets around the
  snapshot write but no core reset at the write's own edges.
- The bench runs are seeded, and the sign-off command runs the default
  seed only. Other seeds were run by hand (run 26): `pinned_set` with
  seeds 1 to 22, the other runs with seeds 2 to 8.
- CI takes 36 minutes (commit b4a0da9, beside a layout run) against an aim
  of 20, and it builds only up to placement, so the clock tree and the
  stages after it are not in CI.
- Round 2's route of sized or added cells has not run since run 17's
  route stopped on a scan input pin (DRT-1231). The rounds of runs 21 and
  30 needed no route, but the weakness stands for a round that sizes.
- The opening and closing of the swap step (`flow/bwc/swap.tcl`) repeat
  those of the ECO rounds (`flow/lib/eco_round.tcl`).
- The views rules restart on the dates of `flow/lib/views.tcl` and
  `flow/views.mk`, not on their content.
- The project's skew check uses 50.8 ps, where 5% of the ECO period is
  50.86 ps and the documents say 50.9 ps.
- The SRAM and register-file timing views are typical only, so paths that
  touch them, and their power and IR drop, are estimates (the sign-off
  command's notes).

## Tools

The project needs these tools on the machine, and CI stops if one is missing:

- `signoff`, the sign-off command, which judges the design from
  `signoff/bwc.toml`;
- OpenROAD and OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform;
- Yosys with `read_slang`, Verilator 5 and Icarus Verilog;
- KLayout, for the layout picture;
- Rumur (Debian package `rumur`), for `make model` only.

## Use

| Command | What it does |
|---|---|
| `make ci` | the CI checks: the front sign-off checks of `bwc` and of the patched `bwc_eco2` copy, the four-state reset check, the flow to placement and its checks (scan enable timing among them), and the early sign-off run (`.ci/run` calls it) |
| `make bench` | builds the testbench with Verilator and runs its twelve runs |
| `make xcheck` | four-state Icarus simulation: no control output unknown after reset |
| `make model` | the two Murphi protocol models and their counterexample cases |
| `make place`, `make cts`, `make grt`, `make route`, `make final` | the flow stage by stage, each restarting when the content of its inputs changes |
| `make views` | the hand-off views of `bwc` and `bwc_eco`: GDS, LEF, netlist, Liberty and SPEF at SS, TT and FF, and SDC per mode, each read back once |
| `make check-views` | the read-back of each revision's views: LEF and Liberty pins, timing arcs and corner supply, netlist ports against the LEF pins, and the clocks of each SDC |
| `make eco` | the timing ECO rounds in `eco/` on a copy of the routed base (round 1 threshold voltage swaps, round 2 sizing, buffering and hold where a miss is left), then the revision's final report and GDS |
| `make eco-checks` | the checks of each ECO round: timing at the ECO period in both modes at SS and FF, the touched and SLVT shares, and the sign-off command's equivalence proof against the frozen netlist |
| `make check-eco-margin`, `make check-eco-touched` | a routed database timed at the ECO period with extracted parasitics, and the touched and SLVT shares of the ECO against the frozen base |
| `make rc-correlation` | the global route's wire estimate against extraction on the 200 worst endpoints |
| `make signoff` | the two released levels: the whole flow to GDS and views, the own checks with their fault cases (floorplan, placement, targets, skew and insertion, scan shift and scan enable timing on the final database, views, four-state reset) and the full sign-off run of `bwc`, then `make signoff-eco`; `SIGNOFF_FLAGS=--release` makes the sign-off runs release runs, `SIGNOFF_FLAGS=--record` records their figures (the command refuses both at once: record first) |
| `make signoff-eco` | the ECO rounds and their checks, the views of `bwc_eco`, the touched, margin and scan checks on its final database with their fault cases, and its full sign-off run |
| `make eco2-source`, `make bench-eco2`, `make signoff-gate-eco2` | the patched copy of `rtl/`, `tb/` and `model/` for `bwc_eco2`, its bench at the ECO period, and the sign-off command's front checks on it |
| `make eco2` | the `bwc_eco2` gate edit on a copy of the `bwc_eco` final database, the route of the changed nets, the repair rounds, and the revision's final report and GDS |
| `make signoff-eco2` | the `bwc_eco2` round checks, views, touched, margin, scan and skew checks with their fault cases, and its full sign-off run |

The build folder is `build/`. A full `make signoff` takes hours and runs
outside CI.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, with the SRAM, clock gate and reset synchronizer wrappers |
| `model/` | the reference model used by the testbench, the SRAM simulation models and the Murphi models |
| `tb/` | the self-checking testbench and the four-state check |
| `flow/` | constraints by mode, the Tcl flow per stage, and the floorplan, placement and target checks |
| `eco/` | the timing ECO rounds of `bwc_eco`, and the RTL and bench patches and the gate edit of `bwc_eco2` |
| `signoff/` | the sign-off configurations of `bwc`, `bwc_eco` and `bwc_eco2` and the specification's locked limits |
| `doc/` | specification, interface, integration notes, design review and protocol models |
| `runs/` | run table, run records and the layout picture |
| `tests/cases/` | inputs that the project's own checks are seen to fail on, and the Murphi counterexamples |
