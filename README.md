# Bled-BWC

Bled-BWC is the beam-weight cache of a 64T64R split-7.2 radio unit. It reads
the C-plane section descriptors up to two symbols ahead of air time, fetches
the beams that it lacks from external memory over a 512-bit AXI4 read port,
expands their block-floating-point records into 64 complex 16-bit weights,
and sends each weight vector to the beamformer in two 1,024-bit beats exactly
six cycles after the delivery request. It holds 128 beams in eight
256x128 SRAMs, with two 32x46 tag register files and a 64x64 lookahead
window. The block is one flat level, `bwc`, in ASAP7 at 952.32 MHz. The
revision `bwc_eco` at 983.04 MHz has its ECO scripts and configuration, but
no round has run.

![Layout of bwc, run 12](runs/final_layout.png)

The picture shows the routed layout of run 12, before the repair after
routing. The macros are grey and the density of the standard cells is in
shades of blue, in squares of 5.4 um, with fillers, taps and decaps left out.
The VDD straps of the power grid are drawn on M5 to M9, one colour a layer,
and the clock tree as lines from each clock buffer to the tree cells that it
drives, with the leaf buffers marked in orange. Signal wires are not drawn.
`make picture` draws it from the final database by default.

## Status

The design is **not signed off**. Only a `SIGNOFF PASS` of the `signoff`
command at every level counts as sign-off. The block is one flat level, so
its sign-off timing is the flat timing. The RTL is frozen at commit 9723440
(die 192.10 by 249.73 um, 47,973 um2).

The last full sign-off run (run 11) gave `SIGNOFF FAIL` with 7 of 28 checks
failed: setup (-105.0 ps), slew (376 pins), port buffers (4 scan outputs),
port-register skew (55.0 ps against 52.5 ps), 4 router markers between
stacked data macros, and static IR drop (4.67%), besides two configuration
gaps since closed. Run 12 rebuilt the layout with the fixes for each
class: a 2.16 um gap between stacked data macros, a denser grid with straps
of their own over the tag and window macros, a buffer on every scan output,
delay buffers for early port registers, and a repair stage on the routed
database with extracted parasitics. Its detailed route ended with no marker,
its port registers lie within 27.2 ps of the mean on estimated wires (40.9 ps
before), and its routed database missed setup by 116.8 ps before the repair.
The repair reached -2.2 ps on its own estimates, but routing its changes
around the kept wires stopped three times on scan enable pins without an
access point (DRT-1231). The stage now routes every net again. That run
ended with no marker, and its extraction read setup -81.5 ps, hold +5.6 ps
and 252 slew misses at SS, so the repair after routing does not close setup
or slew on this block. The final steps were still running when this was
written. Run 12 has not been through sign-off, so every miss of run 11
still stands in `signoff/pending` with its figure. See
[runs/12_second_route.rst](runs/12_second_route.rst).

The measured results are compared with the targets in the following table.
Figures marked CI come from `make ci` on a clean clone of commit 5a09d5a,
with an empty HOME (RTL as of commit 9723440). Figures marked run 11 come from
the full sign-off run on the flow of commit 707e29f, and those marked run 12
from the flow's own reports and the project's scripts on the flow of commit
d6a7d7d, except the figures after the post-route repair, which used the
repair stage of commit 842b020. Run records are in [runs/](runs/README.rst).

| Target | Required | Measured | Source |
|---|---|---|---|
| Hit latency, request to first beat | at most 6 cycles, equal on every hit | 6 on every hit | bench, CI |
| Hit throughput | 1 beam every 2 cycles | 2.000 cycles | bench `workload`, CI |
| Fill throughput, no deliveries pending | max(3, 64/L) = 4 cycles at L = 16 | 4.000 cycles | bench `fill_rate`, CI |
| Mutants caught, all modules | at least 26 of 30 | 28 of 30 | signoff mutants, CI |
| Mutants caught, control logic | at least 14 of 20 | 20 of 20 | signoff mutants, CI |
| Line and branch coverage | at least 90% each | 99.9% lines, 98.2% branches | signoff coverage, CI |
| Placed worst setup slack (SS, OCV, ideal clocks) | no worse than -52.5 ps | -109.5 ps (run 08: -52.2 ps) | run 12 |
| Starting utilization | 52% | 52.5% | floorplan check, CI |
| Outline | 1.3 high by 1 wide | 249.73 um high by 192.10 um wide | floorplan check, CI |
| Placed instances | 97,500 within 10% (plan corrected at L = 16; 51,000 was an estimate) | 98,994 (+1.5%) | run 12, `make check-targets` |
| SLVT share | at most 15% in the base, 28% cap | 0% | run 12 |
| Port registers from the mean clock arrival, estimated wires | within 50.8 ps | 27.2 ps | run 12, `make check-skew` |
| Setup and hold after global route (SS and FF, estimated wires) | met | setup -29.3 ps (1 endpoint), hold +13.6 ps | run 12 |
| Global route overflow | 0 | 0 | run 12 |
| Scan chains | 16, each in one clock domain, shifting | 16 chains shift (15 of 1,074, one of 87), placed and final netlists | scan check, CI and run 11 |
| Setup and hold at SS and FF, both modes, extracted | met at 952.32 MHz | setup -105.0 ps (15 endpoints), hold +3.7 ps | signoff, run 11 |
| Setup at SS, routed and extracted | met | -116.8 ps before the post-route repair, -81.5 ps after (TNS -299.3 ps, 252 slew misses) | run 12 |
| Setup at the ECO period, global route, estimated wires | cells on failing paths well under 4% | -62.0 ps at 1017.3 ps, 175 endpoints, 696 cells (0.61%) | run 12, `make check-eco-margin` |
| Port registers from the mean clock arrival, extracted | within 52.5 ps | 55.0 ps | signoff, run 11 |
| Slew limit | met | 376 pins over at SS | signoff, run 11 |
| Static IR drop | at most 3% per rail | 4.41% VDD, 4.67% VSS | signoff, run 11 |
| DRC and LVS | no class beyond a stock block's | pass (router: 4 M4 spacing markers) | signoff, run 11 |
| Detailed route markers | 0 | 0, in 8 iterations (run 11: 4 in 64) | run 12 |
| Power, func workload | reported | 103.6 mW | signoff, run 11 |
| Timing ECO to 983.04 MHz | within 28% SLVT and 4% of instances | scripts written, no round run | open |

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
| `make eco` | the timing ECO rounds in `eco/` on a copy of the routed base, then the revision's final report and GDS |
| `make check-eco-margin`, `make check-eco-touched` | a routed database timed at the ECO period with extracted parasitics, and the touched and SLVT shares of the ECO against the frozen base |
| `make rc-correlation` | the global route's wire estimate against extraction on the 200 worst endpoints |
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
| `eco/` | the timing ECO rounds of `bwc_eco` |
| `signoff/` | the sign-off configurations of `bwc` and `bwc_eco` and the specification's locked limits |
| `doc/` | specification, interface, integration notes, design review and protocol models |
| `runs/` | run table, run records and the layout picture |
| `tests/cases/` | inputs that the project's own checks are seen to fail on, and the Murphi counterexamples |
