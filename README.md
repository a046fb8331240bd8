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
its sign-off timing is the flat timing.

The last recorded sign-off run read run 12's final database (flow of
commits 8f08d52 to 842b020, RTL 9723440) and gave `SIGNOFF FAIL`. Setup
missed by 81.5 ps at SS on the section-table read, 17 pins exceeded the
320 ps slew limit, and one register's clock pin read 65.1 ps of slew at TT
against 60 ps. See [runs/12_second_route.rst](runs/12_second_route.rst),
section 7.

Run 13 (RTL 3deabb5, which registers the section-table selects a cycle
ahead) met setup at placement (+9.55 ps) and at global route (+12.1 ps).
After the detailed route and the repair on extracted wires it missed setup
by 36.1 ps on the probe read. Its sign-off run failed equivalence, because
the tree step had moved a late port register (`u_fill.burst_done`) onto a
leaf net under a clock gate, and it showed a register hung on a level-6 tree
net with 126 ps of clock slew at TT. See
[runs/13_select_registers.rst](runs/13_select_registers.rst).

Run 14 rebuilt run 13 from the tree with the flow of commit 1ba7fda:
registers stay under their own clock gate, the two registers that the tree
builder hung on trunk nets move to leaf nets, the late port register gets a
buffer fed from a trunk net (port registers -27.1 to +28.1 ps from the mean
on estimated wires), and the repair after routing keeps a 30 ps setup margin
with a second round on the new extraction. Its global route met setup with
12.1 ps to spare and no overflow, and the routed, extracted database read
-65.1 ps at SS (run 13: -84.8 ps) and -6.4 ps of hold at FF. The first repair
after routing added 820 hold buffers at a 15 ps margin, stopped the router
on a pin without an access point, and the full reroute that followed stuck
at 5,457 markers in the west third of the die. With a 5 ps hold margin on
the extracted wires the repair added 57 hold buffers (99 cells in all), but
the router stopped on the same pin, the scan enable of a flip-flop in the
top row that no change touched. Run 14 therefore has no repaired or final
database, and the last database that went through sign-off is still run
13's. See
[runs/14_trunk_registers.rst](runs/14_trunk_registers.rst). The bench now
has the twelve runs that the limits allow: the section-read cases run
inside `sections`.

The measured results are compared with the targets in the following table.
Figures marked CI come from `make ci` on a clean clone of commit 7bcc942,
with an empty HOME (RTL as of commit 3deabb5, 34 minutes). Figures marked run 12
sign-off come from the sign-off run on run 12's final database described
above, and those marked run 13 from the flow's reports and the project's
scripts on RTL 3deabb5 with the flow of commit 058e8a7. Run records are in
[runs/](runs/README.rst).

| Target | Required | Measured | Source |
|---|---|---|---|
| Hit latency, request to first beat | at most 6 cycles, equal on every hit | 6 on every hit | bench, CI |
| Hit throughput | 1 beam every 2 cycles | 2.000 cycles | bench `workload`, CI |
| Fill throughput, no deliveries pending | max(3, 64/L) = 4 cycles at L = 16 | 4.000 cycles | bench `fill_rate`, CI |
| Mutants caught, all modules | at least 26 of 30 | 28 of 30 | signoff mutants, CI |
| Mutants caught, control logic | at least 14 of 20 | 20 of 20 | signoff mutants, CI |
| Line and branch coverage | at least 90% each | 99.9% lines, 98.2% branches | signoff coverage, CI |
| Placed worst setup slack (SS, OCV, ideal clocks) | no worse than -52.5 ps | +9.55 ps (run 12: -109.5 ps) | run 13 |
| Starting utilization | 52% | 52.1% (outline kept at the locked 192.10 by 249.73 um) | run 13 |
| Outline | 1.3 high by 1 wide, 47,950 to 48,000 um2 | 249.73 um high by 192.10 um wide, 47,973 um2 | run 13 |
| Placed instances | 97,500 within 10% (plan corrected at L = 16; 51,000 was an estimate) | 98,766 (+1.3%) | run 13, `make check-targets` |
| SLVT share | at most 15% in the base, 28% cap | 0% | run 13 |
| Port registers from the mean clock arrival, estimated wires | within 50.8 ps | 29.4 ps | run 13, tree step |
| lite_clk insertion, estimated wires | at most 420 ps | 379.2 ps (run 12: 425.3 ps) | run 13, tree step |
| Scan chains | 16, each in one clock domain, shifting | 16 chains shift (15 of 1,074, one of 87), placed and final netlists | scan check, CI and run 11 |
| Setup at SS, both modes, extracted | met at 952.32 MHz | -81.5 ps (13 endpoints, TNS -299.3 ps); run 13 after repair, flow's extraction: -36.1 ps (TNS -75.6 ps) | run 12 sign-off, run 13 |
| Hold at SS and FF, both modes, extracted | met | +5.6 ps | run 12 sign-off |
| Setup at the ECO period, routed base, extracted | cells on failing paths well under 4% | -68.8 ps at 1017.25 ps, 61 endpoints, 420 cells (0.36%); run 12: -114.3 ps, 505 cells | run 13, `make check-eco-margin` |
| Port registers from the mean clock arrival, extracted | within 52.5 ps | 33.1 ps | run 12 sign-off |
| Slew limit | met | 17 pins over 320 ps at SS, worst 353.7 ps | run 12 sign-off |
| Clock-pin slew at TT | at most 60 ps | 65.1 ps on one register | run 12 sign-off |
| Static IR drop | at most 3% per rail | 2.31% VDD, 2.78% VSS | run 12 sign-off |
| DRC, LVS and routing | no class beyond a stock block's, no marker | pass | run 12 sign-off |
| Power, func workload | reported | 103.6 mW | run 12 sign-off |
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
