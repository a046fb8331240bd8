# Bled-BWC

Bled-BWC is the beam-weight cache of a 64T64R split-7.2 radio unit. It reads
the C-plane section descriptors up to two symbols ahead of air time, fetches
the beams that it lacks from external memory over a 512-bit AXI4 read port,
expands their block-floating-point records into 64 complex 16-bit weights,
and sends each weight vector to the beamformer in two 1,024-bit beats exactly
six cycles after the delivery request. It holds 128 beams in eight
256x128 SRAMs, with two 32x46 tag register files and a 64x64 lookahead
window. The block is one flat level, `bwc`, in ASAP7 at 952.32 MHz. The
revision `bwc_eco` at 983.04 MHz is not started.

The final layout of run 11 is in [runs/final_layout.png](runs/final_layout.png).

![Placed layout of bwc, run 08](runs/placement.png)

The placed layout of run 08 above shows the four columns of data macros
flush with the south edge, the tag and window macros against column A, and
the fenced east band of output registers.

## Status

The design is **not signed off**. Only a `SIGNOFF PASS` of the `signoff`
command at every level counts as sign-off. The block is one flat level, so
its sign-off timing is the flat timing. The RTL is frozen at commit 9723440
(die 192.10 by 249.73 um, 47,973 um2). The first full sign-off run (run 11,
on the routed GDS of that RTL, both modes) gave `SIGNOFF FAIL`: 21 checks
passed, among them the bench, gate-level simulation, coverage, mutants,
equivalence, DRC, LVS and power, and 7 failed. Setup misses by 105.0 ps at
SS, 376 pins miss the slew limit, four scan outputs have no port buffer, port
registers lie up to 55.0 ps from the mean clock arrival (limit 52.5 ps), the
router left 4 M4 spacing markers between stacked data macros, and static IR
drop reaches 4.67%. The structure and crossings failures came from entries
missing in the configuration, which now lists them, and a run of those two
checks alone on the same database then passed. Every miss stands in
`signoff/pending` with its figure. The routed-database ECO stage and the
revision `bwc_eco` are not started.

The measured results are compared with the targets in the following table.
Figures marked CI come from `make ci` on a clean clone of commit 5a09d5a,
with an empty HOME (RTL as of commit 9723440). Figures marked run 11 come from
the full sign-off run on the flow of commit 707e29f. Run records are in [runs/](runs/README.rst).

| Target | Required | Measured | Source |
|---|---|---|---|
| Hit latency, request to first beat | at most 6 cycles, equal on every hit | 6 on every hit | bench, CI |
| Hit throughput | 1 beam every 2 cycles | 2.000 cycles | bench `workload`, CI |
| Fill throughput, no deliveries pending | max(3, 64/L) = 4 cycles at L = 16 | 4.000 cycles | bench `fill_rate`, CI |
| Mutants caught, all modules | at least 26 of 30 | 28 of 30 | signoff mutants, CI |
| Mutants caught, control logic | at least 14 of 20 | 20 of 20 | signoff mutants, CI |
| Line and branch coverage | at least 90% each | 99.9% lines, 98.2% branches | signoff coverage, CI |
| Placed worst setup slack (SS, OCV, ideal clocks) | no worse than -52.5 ps | -52.2 ps | run 08, CI |
| Starting utilization | 52% | 52.5% | floorplan check, CI |
| Outline | 1.3 high by 1 wide | 249.73 um high by 192.10 um wide | floorplan check, CI |
| Placed instances | about 51,000 (estimate) | 97,524 placed, 116,929 after the clock tree | runs 08 and 10 |
| SLVT share | at most 15% in the base, 28% cap | 0% | run 08 |
| Port registers from the mean clock arrival, estimated wires | within 50.8 ps | 40.9 ps | run 10, `make check-skew` |
| Setup and hold after global route (SS and FF, estimated wires) | met | setup -16.9 ps, hold +14.2 ps | run 10 |
| Global route overflow | 0 | 0 | run 10 |
| Scan chains | 16, each in one clock domain, shifting | 16 chains shift (15 of 1,074, one of 87), placed and final netlists | scan check, CI and run 11 |
| Setup and hold at SS and FF, both modes, extracted | met at 952.32 MHz | setup -105.0 ps (15 endpoints), hold +3.7 ps | signoff, run 11 |
| Port registers from the mean clock arrival, extracted | within 52.5 ps | 55.0 ps | signoff, run 11 |
| Slew limit | met | 376 pins over at SS | signoff, run 11 |
| Static IR drop | at most 3% per rail | 4.41% VDD, 4.67% VSS | signoff, run 11 |
| DRC and LVS | no class beyond a stock block's | pass (router: 4 M4 spacing markers) | signoff, run 11 |
| Power, func workload | reported | 103.6 mW | signoff, run 11 |
| Timing ECO to 983.04 MHz | within 28% SLVT and 4% of instances | not started | open |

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
| `make views` | the hand-off views: GDS, LEF, Liberty, netlist, SPEF and SDC per mode |
| `make signoff` | the whole flow to GDS and views, the own checks with their fault cases (floorplan, placement, targets, skew and insertion, scan shift on the final database, four-state reset), and the full sign-off run |

The build folder is `build/`. A full `make signoff` takes hours and runs
outside CI.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, with the SRAM, clock gate and reset synchronizer wrappers |
| `model/` | the reference model used by the testbench, the SRAM simulation models and the Murphi models |
| `tb/` | the self-checking testbench and the four-state check |
| `flow/` | constraints by mode, the Tcl flow per stage, and the floorplan, placement and target checks |
| `signoff/` | the sign-off configuration and the specification's locked limits |
| `doc/` | specification, interface, integration notes, design review and protocol models |
| `runs/` | run table, run records and the layout picture |
| `tests/cases/` | inputs that the project's own checks are seen to fail on, and the Murphi counterexamples |
