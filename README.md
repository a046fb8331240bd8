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
routed base; its first round has run, and it has no final database yet.

![Layout of bwc, run 15](runs/final_layout.png)

The picture shows the final layout of run 15, after the repair on the
routed database and fill. The macros are grey and the density of the
standard cells is in shades of blue, in squares of 5.4 um, with fillers,
taps and decaps left out. The VDD straps of the power grid are drawn on M5
to M9, one colour a layer, and the clock tree as lines from each clock
buffer to the tree cells that it drives, with the leaf buffers marked in
orange. Signal wires are not drawn. `make picture` draws it from the final
database by default.

## Status

The design is **not signed off**. Only a `SIGNOFF PASS` of the `signoff`
command at every level counts as sign-off. The block is one flat level, so
its sign-off timing is the flat timing.

The last recorded sign-off run read run 15's final database (RTL 3deabb5,
flow of commit 2d59cc1, built from an empty build folder) at commit b8e5cbd
with the current `signoff/pending` and gave `SIGNOFF OPEN`: 27 checks
passed and one is open. Setup at SS in func misses by 31.8 ps on 4 of
34,225 endpoints (56.5 ps in all), on the section-table read from
`u_window.head_low` to `u_probe.decide_section`, and that miss is listed in
`signoff/pending`. Everything else passed: equivalence, bench, coverage,
mutants, gate-level simulation, power, IR, DRC, LVS, routing, structure,
crossings, constraints, slew and clocks. Its figures in `runs/signoff.csv`
are the same as those of the run 15 sign-off at commit 6de6ba3, which gave
`SIGNOFF FAIL` only because two rows of the pending list had nothing left
under them. See [runs/15_clean_build.rst](runs/15_clean_build.rst).

The base is frozen at run 15's final database. A second post-route repair
round, now in an OpenROAD session of its own, stopped its detailed route on
a scan input pin without access point, and the handler's answer, a reroute
of all 16,389 scan input nets, did not converge (run 16). The handler now
reroutes only the failing pins' nets, and the base keeps one round
(commit 3c81cc0). Three fixes of the setup miss have been run: the repair
on the routed database (run 12, -81.5 ps), the read's selects registered a
cycle ahead in the RTL and clocked early (run 13, -36.1 ps), and the repair
to a 30 ps margin (runs 14 and 15, -31.8 ps). What limits it is that the
repair times its changed nets on estimated wires, and these read about
30 ps better than the rerouted and extracted result.

ECO round 1 (run 17, sizing only) took setup at the ECO period from -64.6 ps
to -41.0 ps at SS, with 224 cells resized (0.19% touched, no SLVT), and
the sign-off command proved its netlist equivalent to the frozen one. Its
route stopped on the same scan input pin as run 16, and the route repeated
in the same session kept 1,711 violations, so round 2 (threshold voltage
swaps, buffers and hold) and the sign-off of `bwc_eco` have not run. The
hand-off views of `bwc` (GDS, LEF, netlist, SPEF, Liberty at SS, TT and FF,
SDC per mode) were built from run 15's final database and read back by
`make check-views` with every item passed.

The measured results are compared with the targets in the following table.
Figures marked CI come from `.ci/run` (`make ci`) on a clean clone of
commit 8411273, with HOME unset (RTL as of commit 3deabb5, 31 minutes,
exit 0). `.ci/run` was run again on a clean clone of commit eafa85a with
HOME unset (31 minutes). Every check printed its pass line and the log shows
no failing make target, but that run's exit status was not captured.
Figures marked run 15 sign-off come from the sign-off run on run 15's final database
described above, and those marked run 15 from the flow's reports and the
project's scripts on the same build. Run records are in
[runs/](runs/README.rst).

| Target | Required | Measured | Source |
|---|---|---|---|
| Hit latency, request to first beat | at most 6 cycles, equal on every hit | 6 on every hit | bench, CI |
| Hit throughput | 1 beam every 2 cycles | 2.000 cycles | bench `workload`, CI |
| Fill throughput, no deliveries pending | max(3, 64/L) = 4 cycles at L = 16 | 4.000 cycles | bench `fill_rate`, CI |
| Mutants caught, all modules | at least 26 of 30 | 28 of 30 | signoff mutants, CI |
| Mutants caught, control logic | at least 14 of 20 | 20 of 20 | signoff mutants, CI |
| Line and branch coverage | at least 90% each | 99.9% lines, 98.2% branches | signoff coverage, CI |
| Placed worst setup slack (SS, OCV, ideal clocks) | no worse than -52.5 ps | +9.55 ps (run 12: -109.5 ps) | runs 13 and 15 (the same figures) |
| Starting utilization | 52% | 52.1% (outline kept at the locked 192.10 by 249.73 um) | run 13 |
| Outline | 1.3 high by 1 wide, 47,950 to 48,000 um2 | 249.73 um high by 192.10 um wide, 47,973 um2 | run 13 |
| Placed instances | 97,500 within 10% (plan corrected at L = 16; 51,000 was an estimate) | 98,766 (+1.3%) | runs 13 and 15, `make check-targets` |
| SLVT share | at most 15% in the base, 28% cap | 0% | run 13 |
| Port registers from the mean clock arrival, estimated wires | within 50.8 ps | -27.1 to +28.1 ps | run 15, tree step |
| lite_clk insertion, extracted, SS | at most 420 ps | 373.7 ps (run 12, estimated: 425.3 ps) | run 15, `make check-skew` on the final database |
| Scan chains | 16, each in one clock domain, shifting | 16 chains shift (three of 1,086, twelve of 1,087, one of 87) | scan check on run 15's final database |
| Setup at SS, both modes, extracted | met at 952.32 MHz | -31.8 ps (4 endpoints, TNS -56.5 ps); run 12: -81.5 ps | run 15 sign-off |
| Hold at SS and FF, both modes, extracted | met | +2.7 ps (FF) | run 15 sign-off |
| Setup at the ECO period, routed base, extracted | cells on failing paths well under 4% | -64.6 ps at 1017.2 ps, 10 endpoints, 164 cells (0.14%) | run 15, `make check-eco-margin` |
| Port registers from the mean clock arrival, extracted | within 52.5 ps | 44.5 ps (project check: 34.9 ps) | run 15 sign-off |
| Slew limit | met | met (run 12: 17 pins over 320 ps) | run 15 sign-off |
| Clock-pin slew at TT | at most 60 ps | met, 42.0 ps worst | run 15 sign-off |
| Static IR drop | at most 3% per rail | 2.78% worst rail | run 15 sign-off |
| DRC, LVS and routing | no class beyond a stock block's, no marker | pass | run 15 sign-off |
| Power, func workload | reported | 104.1 mW | run 15 sign-off |
| Timing ECO round 1, setup at 983.04 MHz, SS | met | -41.0 ps, 60 endpoints; route left 1,711 violations | run 17, `make check-eco-margin` |
| Timing ECO round 1, touched and SLVT | at most 4% and 28% | 0.19% and 0.0% | run 17, `make check-eco-touched` |
| Timing ECO round 1, equivalence with the frozen netlist | equivalent | pass, 6 of 6 items | run 17, sign-off command `equiv` |
| Timing ECO to 983.04 MHz, sign-off | SIGNOFF PASS | not run; round 2 not run | open |

The open items and their figures are listed in `signoff/pending`. The
testbench has no failing run, so `tb/pending` does not exist.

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
| `make eco` | the timing ECO rounds in `eco/` on a copy of the routed base, then the revision's final report and GDS |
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
