# khambalia-pkt: dual-lane video link packetizer

This block sits between the CSI-2 receiver controller and the link PHY of a
camera-side serializer. It checks CSI-2 packets (header ECC, payload CRC-16),
buffers them per virtual channel in SRAM banks, and sends them as segments on
two 40-bit lanes, each framed, scrambled and protected by an RS(255,239)
encoder. A back channel from the PHY carries I2C and GPIO commands to the
chip's bridge, and the responses return inside the forward frames. It is
built in sky130hd at 80 MHz, flat, with three streams (six SRAM macros), full
scan and clock gating.

![Routed base, run 26](runs/26_routed.png)

The base revision is signed off: the whole sign-off of run 26 (flow at
commit 4dc3bae), recorded with `--record`, reads SIGNOFF PASS with all 29
checks passed. The block as delivered is **not signed off**, because the ECO
revisions are not. Their sign-off runs on run 26's base read SIGNOFF OPEN.
Both miss setup through ECO 1's edit (-0.890 and -0.892 ns) and the slew
limit on ECO 1's new nets, and ECO 2 also misses the clock slew limit at its
two new flops. The sign-off's equivalence check leaves one ingress register
of ECO 1 undecided, which stays open as a limit of the command (see Tools
below). The project's ECO room check fails on the base.

Release 1.1 is the main line with this README, and its figures come from
the flow at commit 4dc3bae. Release 1.0 (commit 7afe792) carried run 16's
layout. `signoff run --release` was not run, since its bars allow nothing
open at any level.

Run record 24 says how run 26 came about. Every routing marker of the
earlier layouts sat at an east SRAM top-edge pin with a core strap over it,
and while those markers stayed the router stopped short of its own antenna
repair. With the straps moved off the pins the route stage leaves no antenna
net, and the routed ECO stage then mends the last setup miss (a clock delay
at the tunnel's `segment_ready` registers), the last slew pins and the one
clock leaf over its slew limit.

## Targets and results

Base figures are from the whole sign-off of run 26, ECO figures from the ECO
stages and sign-off runs on that base (run records 20 and 21), all at the
flow of commit 4dc3bae.

| Target (specification) | Base revision (run 26) | ECO revisions (ECO 1; ECO 1 and 2) | Source |
|---|---|---|---|
| core_clk 80 MHz, setup at ss 1.60 V 100 C, 3% uncertainty, 5% OCV | met, +0.140 ns | missed: ECO 1 -0.890 ns at 67 endpoints, ECO 1 and 2 -0.892 ns at 80, through ECO 1's grant term | sign-off |
| hold, 50 ps uncertainty, every corner | met, +0.103 ns | met, +0.103 ns at both levels | sign-off |
| cfg_clk 40 MHz, bc_clk 46.875 MHz, shift 25 MHz | met; clock slew at most 123.3 ps at tt against 150 | ECO 1 met; ECO 1 and 2 missed: clock slew 178.35 ps at ECO 2's two new flops | sign-off |
| port budgets (west 5.0 ns, east 6.25 and 9.6 ns, south 13.75 and 6.8 ns) | sign-off `sdc`, `constrained` and `slack` port items pass | as the base (outline, pins and budgets frozen) | sign-off |
| slew, load and fanout limits | met | missed: 29 and 33 pins over 0.75 ns of slew (worst 0.872 ns), on ECO 1's new nets | sign-off |
| global route without overflow at the gate's defaults (project) | met: none at the route stage's last route (router's summary) | the ECO stages route incrementally from it | run record 24 |
| outline a rectangle, aspect at most 1.4 | 1,939.36 x 1,452.68 um die (2,817,270 um2, the frozen outline), core aspect 1.338 | same outline and 360 pins as the base (`make check-same-outline`: ok) | floorplan check; `make check-same-outline` |
| starting utilization 48% | 48.00% at RTL freeze; 47.41% for the timing-fixed RTL in the frozen outline | same cells plus the ECOs' | floorplan check |
| signals on met1 to met4, no met5 | met | met | sign-off routing |
| static IR drop within 3% per rail, 4 mW per SRAM | 0.179% (3.22 mV), fed at the assumed met5 crossings (the project keeps 2%) | 0.179% (3.22 mV) at both levels | sign-off |
| about 33,000 cells | 42,189 synthesized (three streams, the count nearest 33,000) | the layouts add 113 and then 11 cells to run 26's (1 removed), by sign-off's count | sign-off size |
| SRAM macros (6 to 10 accepted) | 6 | 6 | design |
| link payload 470 bytes per 51 cycles (5,898 Mb/s) | 5,898 Mb/s | 5,898 Mb/s (ECO 1 and ECO 1+2 benches) | bench `test=workload`; eco/README.rst |
| ingress at the input ceiling (5,120 Mb/s) | 5,120 Mb/s | 5,120 Mb/s | bench `test=workload`; eco/README.rst |
| grant to lane output at most 11 cycles | 11 cycles at most in all twelve runs | 11 cycles at most with ECO 1 | assertion in the top module, every bench run |
| full scan, eight chains within 10% | 8 chains of 1,131 flops | 8 chains of 1,131 to 1,134 flops (0.3%) | floorplan check; `make check-ecoN` |
| DRC and LVS clean | clean: no DRC, LVS or routing marker, no antenna net | clean at both levels (DRC, LVS, routing, antenna) | sign-off |
| ECO: at most 150 cells added, 200 moved, 10 um | | ECO 1: 113 added (115 with two antenna diodes of the router, `make check-eco1`), 168 moved, 9.20 um; ECO 2: 11 added, 1 removed, 7 moved, 9.66 um; proofs pass | `make check-ecoN`, sign-off goals |
| ECO room (project provision): 1.5 ns and 60% density near the ECO logic | missed: grant loop 0.024 ns, density up to 100%; ingress paths 2.138 and 5.027 ns pass | | `checks/eco_room.tcl` on run 26 |

What stays open comes from the east column's density (about 82% of its
rows): the scheduler, register file and ingress control have no room around
them, so the ECO room is unmet and the ECO edits' cells stand far from their
first places, on a grant loop with no slack to spare.

The RTL was frozen at commit 5954291. From then on an RTL change needs a
reason from a report, a review finding or a failing test, named in its
commit; two such changes are in (run record 12).

## Using the repository

The test command, which CI runs, is:

    make ci

It runs the sign-off command's front checks (lock, design, bench, coverage,
mutants), synthesis and the layout through global placement and the scan
stitch, the equivalence check of that netlist against the RTL, the early
sign-off on the placed layout, and the floorplan check.

Other targets:

| Target | What it does |
|---|---|
| `make gds` | every stage from synthesis to the final database and GDS |
| `make handoff` | the hand-off views of the base (GDS, LEF, Liberty and SPEF per corner, netlist, SDC of both modes), their check against the DEF, the assumed chip mesh over the LEF and the Liberty views against flat timing; `REVISION=packetizer_eco2` or `make handoff-eco` for the ECO revision |
| `make check-same-outline` | outline and pins of the ECO revision against the base |
| `make signoff` | everything above from a clean checkout, the whole sign-off run of every level and the project's own checks |
| `make usage` | the router's wires per gcell on the route stage's last global route, by region and as a map |
| `make model` | the Murphi protocol models and their fault variants (outside CI) |
| `make eco1`, `make eco2` | a functional ECO on the routed database before it: the edit `eco/ecoN_edit.tcl` laid into that database and routed, GDS, a picture of the changed region, and the proof against the patched RTL (`eco/ecoN.patch` applied to a copy of the sources) |
| `make check-eco1`, `make check-eco2` | the ECO's own checks: start cells moved at most 10 um and at most 200 of them, macros and power grid unchanged, new flops on start clock leaves and in scan chains |
| `make signoff-eco1`, `make signoff-eco2` | the sign-off run of an ECO (`signoff/packetizer_ecoN.toml`) and its checks |

The route stage stops when global routing leaves overflow or setup below
-0.25 ns. The ECO stages start from whatever routed database
`build/packetizer/final/` holds and never rebuild it; the ECO revisions
above started from run 26's, which `make gds` builds at commit 4dc3bae.

Each stage keeps its database under `build/packetizer/<stage>/` and reruns
only when the content of its inputs changes. The ECOs keep theirs under
`build/packetizer_eco1/` and `build/packetizer_eco2/`. `build/` may be a link to a
cache folder.

## Tools

The project's sign-off is the installed `signoff` command, configured in
`signoff/packetizer.toml` with the locked limits in
`signoff/packetizer.limits.toml`. Besides it the project needs OpenROAD,
KLayout, Verilator, Yosys, Magic and Netgen as the sign-off command uses
them, Python 3 with the `klayout` module, and the rumur package for
`make model`. Synthesis, place and route, simulation and equivalence run on
the team's tools; `tools/README.rst` names them, their versions and the step
each one runs.

The sign-off command's equivalence check stops at a fixed SAT conflict
limit, which `patience` does not raise, and leaves the next state of one
ingress register of ECO 1 (`u_ingress.stage[10]`) undecided. ECO 1 does not
touch the ingress, and the same check proves every register of ECO 1 with
ECO 2. The item stays open in `signoff/pending` as a `tool:` row, and the
project's own proof of ECO 1's routed netlist against the patched RTL
(`make eco1`, which ends EQUIVALENT) stands in for it.

The block is flat, so the flat timing across a hierarchy that the
requirements ask for in a partitioned design does not apply.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | the self-checking top-level testbench (twelve runs) |
| `model/` | the Python reference model, its test, and the Murphi protocol models |
| `tests/cases/` | directed test inputs generated by the model |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | the layout flow, one script per stage |
| `checks/` | the project's own checks: floorplan, scan shift, reset, ECO room, IR share, hand-off views, outline of the two revisions |
| `signoff/` | sign-off configuration, limits and open items |
| `doc/` | specification, interface, design review, protocol models, integration notes |
| `runs/` | run table and records |
| `tools/` | everything that names the team's tools |
