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
routed base.

![Layout of bwc, run 18](runs/final_layout.png)

The picture shows the final layout of `bwc` from run 18, after the repair
on the routed database, the threshold voltage swaps and fill. `bwc_eco`
has the same layout, since its ECO swapped threshold voltages only. The macros are grey and the density of the
standard cells is in shades of blue, in squares of 5.4 um, with fillers,
taps and decaps left out. The VDD straps of the power grid are drawn on M5
to M9, one colour a layer, and the clock tree as lines from each clock
buffer to the tree cells that it drives, with the leaf buffers marked in
orange. Signal wires are not drawn. `make picture` draws it from the final
database by default.

## Status

Both revisions give `SIGNOFF PASS` on the incremental build of commit
ebda9e8: `bwc` at 952.32 MHz (run 18) and `bwc_eco` at 983.04 MHz
(run 20). Only a `SIGNOFF PASS` of the `signoff` command counts as
sign-off, and the block is one flat level, so its sign-off timing is the
flat timing. Release 1.0 is **not** made: the release asks for one
`make signoff` from an empty build folder, and these runs reused the
stages of run 15's clean build up to the post-route repair (see below).

- `bwc`: the flow now swaps LVT cells to SLVT after the repair on the
  routed database, on the paths within 20 ps of the period at SS, timed on
  the extracted wires, with no route, since a swap keeps every wire. On
  run 15's repaired database 66 cells were swapped, and the sign-off run
  (`signoff run signoff/bwc.toml -j 6 --record`) gave `SIGNOFF PASS`:
  28 checks passed, setup at SS +23.3 ps (run 15: -31.8 ps), hold +2.7 ps
  at FF, power 104.1 mW. The project's own scripts passed on the same
  database, target by target. See
  [runs/18_base_vt_swaps.rst](runs/18_base_vt_swaps.rst).
- `bwc_eco`: round 1 swapped 350 cells on the paths that fail at the ECO
  period, timed on extracted wires, with no route, and took setup at SS
  from -8.4 ps (7 endpoints) to +10.2 ps. Round 2 found nothing failing
  and changed nothing. `make signoff-eco SIGNOFF_FLAGS=--record` ran every
  step with a pass: each round's checks (timing in both modes at SS and
  FF, touched and SLVT shares, equivalence with the frozen netlist by the
  sign-off command), the fault cases, the views and their read-back, the
  scan shift of all 16 chains on the ECO netlist, and `SIGNOFF PASS` with
  29 checks passed: setup +10.2 ps at SS, hold +2.7 ps at FF, 0.30% of
  the instances touched, SLVT 0.3%, no change to the frozen base, power
  106.4 mW. See [runs/19_eco_round_1_swaps.rst](runs/19_eco_round_1_swaps.rst)
  and [runs/20_eco_round_2_signoff.rst](runs/20_eco_round_2_signoff.rst).

What was reused: the base's stages up to the post-route repair come from
run 15 (RTL 3deabb5, built from an empty build folder with the flow of
commit 2d59cc1). Its repaired database was taken as the swap step's input
and marked up to date by hand, because the post-route stage's digest had
changed through edits to `flow/lib/eco.tcl` that the post-route path does
not call. A clean `make signoff` rebuilds all of it; it has not been run
at this commit and takes about seven hours.

`signoff/pending` is empty. The release bars were applied to `bwc` on the
same database (`signoff run signoff/bwc.toml -j 6 --release`, at commit
8299f94): `SIGNOFF PASS`, 29 checks passed, and the `record` check found
the figures equal to those in `runs/signoff.csv`. The same run for
`bwc_eco` was stopped 31 minutes in, when the machine ran out of memory and
killed the command's own process; every check that had finished had passed
(slack, power, bench, macros among them). It has not been repeated.

The measured results are compared with the targets in the following
table. Figures marked run 18 sign-off and run 20 sign-off come from the
recorded sign-off runs above (`runs/signoff.csv`), run 18 and run 20 from
the flow's reports and the project's scripts on the same databases, and CI
from `.ci/run`. The CI figures are from `.ci/run` on a clean clone of commit
8411273 with HOME unset (exit 0). `.ci/run` was run again on a clean clone
of commit 307401e with HOME unset: exit 0 in 36 minutes, beside the clean
build described below. Every check printed its pass line, and the only
failing lines in its log are those of the fault cases, which must fail. Run records are in [runs/](runs/README.rst).

| Target | Required | Measured | Source |
|---|---|---|---|
| Hit latency, request to first beat | at most 6 cycles, equal on every hit | 6 on every hit, both revisions | bench, run 18 and run 20 sign-off |
| Hit throughput | 1 beam every 2 cycles | 2.000 cycles | bench `workload`, run 18 and run 20 sign-off |
| Fill throughput, no deliveries pending | max(3, 64/L) = 4 cycles at L = 16 | 4.000 cycles | bench `fill_rate`, run 18 and run 20 sign-off |
| Mutants caught, all modules | at least 26 of 30 | 28 of 30 | signoff mutants, CI |
| Mutants caught, control logic | at least 14 of 20 | 20 of 20 | signoff mutants, CI |
| Line and branch coverage | at least 90% each | 99.9% lines, 98.2% branches | signoff coverage, CI |
| Placed worst setup slack (SS, OCV, ideal clocks) | no worse than -52.5 ps | +9.55 ps (run 12: -109.5 ps) | runs 13 and 15 (the same figures) |
| Starting utilization | 52% | 52.1% (outline kept at the locked 192.10 by 249.73 um) | run 13 |
| Outline | 1.3 high by 1 wide, 47,950 to 48,000 um2 | 249.73 um high by 192.10 um wide, 47,973 um2 | run 18 sign-off |
| Placed instances | 97,500 within 10% (plan corrected at L = 16; 51,000 was an estimate) | 98,766 (+1.3%) | runs 13 and 15, `make check-targets` |
| SLVT share, base | at most 15% | 0.1% (66 cells) | run 18, `make check-targets` |
| Port registers from the mean clock arrival, estimated wires | within 50.8 ps | -27.1 to +28.1 ps | run 15, tree step |
| lite_clk insertion, extracted, SS | at most 420 ps | 373.7 ps | run 18, `make check-skew` on the final database |
| Scan chains | 16, each in one clock domain, shifting | 16 chains shift on both revisions (three of 1,086, twelve of 1,087, one of 87) | runs 18 and 20, `make check-scan` |
| Setup at SS, both modes, extracted, `bwc` | met at 952.32 MHz | +23.3 ps (run 15: -31.8 ps) | run 18 sign-off |
| Hold at SS and FF, both modes, extracted, `bwc` | met | +2.7 ps (FF) | run 18 sign-off |
| Setup at the ECO period, routed base, extracted | cells on failing paths well under 4% | -8.4 ps at 1017.25 ps, 7 endpoints, 120 cells (0.10%) | run 18, `make check-eco-margin` |
| Port registers from the mean clock arrival, extracted | within 52.5 ps (`bwc`), 50.9 ps (`bwc_eco`) | 44.5 ps (project check: 34.9 ps) | run 18 and run 20 sign-off |
| Slew limit | met | met, 294 ps worst at SS | run 18 and run 20 sign-off |
| Clock-pin slew at TT | at most 60 ps | met, 42.0 ps worst | run 18 and run 20 sign-off |
| Static IR drop | at most 3% per rail | 2.78% (`bwc`), 2.85% (`bwc_eco`) worst rail | run 18 and run 20 sign-off |
| DRC, LVS and routing | no class beyond a stock block's, no marker | pass | run 18 and run 20 sign-off |
| Power, func workload, TT | reported | 104.1 mW (`bwc`), 106.4 mW (`bwc_eco`) | run 18 and run 20 sign-off |
| ECO: setup at 983.04 MHz, both modes, extracted | met | +10.2 ps at SS | run 20 sign-off |
| ECO: hold at SS and FF, both modes, extracted | met | +2.7 ps (FF) | run 20 sign-off |
| ECO: touched instances | at most 4% | 0.30% (350 swaps, in round 1) | run 20, `make check-eco-touched`; sign-off goal 0.304% |
| ECO: SLVT share | at most 28% | 0.3% | run 20, `make check-eco-touched` |
| ECO: equivalence with the frozen netlist | equivalent, each round | pass, rounds 1 and 2 and the final database | runs 19 and 20, sign-off command `equiv` |
| ECO: frozen macros, pins, outline, clock tree | unchanged | 0 changes | run 20 sign-off `frozen` |
| ECO: sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | run 20 sign-off |
| Release 1.0 | clean `make signoff`, both revisions, `--release`, tag `v1.0` | not made: no clean `make signoff` has finished; `--release` passed for `bwc` on the incremental build | open |

Open items:

- Release 1.0: one `make signoff` from an empty build folder at one
  commit, then `signoff run --release` for each revision, and the tag. A
  clean `make signoff SIGNOFF_FLAGS=--record` of commit 8299f94 was started
  in a separate checkout with an empty build folder; it had not finished
  when this README was written. Its placed and clock-tree databases are
  bit-identical (sha1) to those of run 15.
- CI takes 31 to 36 minutes against an aim of 20.
- Round 2's route of sized or added cells has not run since the route of
  run 17 stopped on a scan input pin (DRT-1231) and its repeat in the same
  session did not converge. The rounds now needed no route, so that
  weakness did not bind, but it stands for any later round that sizes.
- The project's skew check uses 50.8 ps, where 5% of the ECO period is
  50.86 ps and the documents say 50.9 ps.

The testbench has no failing run, so `tb/pending` does not exist.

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
| `make ci` | the CI checks: the front sign-off checks, the four-state reset check, the flow to placement and its checks, and the early sign-off run (`.ci/run` calls it) |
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
| `make signoff` | both revisions: the whole flow to GDS and views, the own checks with their fault cases (floorplan, placement, targets, skew and insertion, scan shift on the final database, views, four-state reset) and the full sign-off run of `bwc`, then `make signoff-eco` |
| `make signoff-eco` | the ECO rounds and their checks, the views of `bwc_eco`, the touched, margin and scan checks on its final database with their fault cases, and its full sign-off run |

The build folder is `build/`. A full `make signoff` takes hours and runs
outside CI.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, with the SRAM, clock gate and reset synchronizer wrappers |
| `model/` | the reference model used by the testbench, the SRAM simulation models and the Murphi models |
| `tb/` | the self-checking testbench and the four-state check |
| `flow/` | constraints by mode, the Tcl flow per stage, and the floorplan, placement and target checks |
| `eco/` | the timing ECO rounds of `bwc_eco` |
| `signoff/` | the sign-off configurations of `bwc` and `bwc_eco` and the specification's locked limits |
| `doc/` | specification, interface, integration notes, design review and protocol models |
| `runs/` | run table, run records and the layout picture |
| `tests/cases/` | inputs that the project's own checks are seen to fail on, and the Murphi counterexamples |
