# khambalia-pkt: dual-lane video link packetizer

This block sits between the CSI-2 receiver controller and the link PHY of a
camera-side serializer. It checks CSI-2 packets (header ECC, payload CRC-16),
buffers them per virtual channel in SRAM banks, and sends them as segments on
two 40-bit lanes, each framed, scrambled and protected by an RS(255,239)
encoder. A back channel from the PHY carries I2C and GPIO commands to the
chip's bridge, and the responses return inside the forward frames. It is
built in sky130hd at 80 MHz, flat, with three streams (six SRAM macros), full
scan and clock gating.

![Routed base, run 16](runs/16_routed.png)

The block is **not signed off**. Release 1.0 is the main line at commit
7afe792, with this README. The base revision's layout is run 16's
(flow and RTL at commit 4c6c43c). That layout reached detailed routing
through a gate whose overflow count was wrong: counted as the router does,
its global route had 10 tracks of overflow, and the gate at its defaults
should have stopped it (run record 19). With the count corrected no layout
has passed the gate since (trials 19A to 19H, best 1 track after repair), so
`make` from a clean checkout stops at the route stage, and the released
layout stays run 16's. Its second whole sign-off run read SIGNOFF OPEN
with 24 checks passed, open routing, antenna, drc, slack, clocks and
electrical (run record 16).

The ECO revisions are built by the ECO stages on run 16's routed database
as netlist edits, each proved equal to its patched RTL (run records 20 and
21, ECO stage at commit b6ba84f). Their whole sign-off runs, recorded with
`--record`, read SIGNOFF FAIL with 24 checks passed each; the six failed
checks are run 16's open items carried over plus the ECOs' own timing and
clock slew misses, which the open list now names under
`packetizer*eco*` (it was written while those runs went, so they read the
items as failed, not open). What is open is listed below and in
`signoff/pending`. `signoff run --release` was not run, since its bars
allow nothing open.

## Targets and results

| Target (specification) | Base revision (run 16, 4c6c43c) | ECO revisions (ECO 1 run F, ECO 2 run 6, b6ba84f) | Source |
|---|---|---|---|
| core_clk 80 MHz, setup at ss 1.60 V 100 C, 3% uncertainty, 5% OCV | -0.366 ns at 2 of 18,565 endpoints (read-ahead slot to stream mux) | ECO 1 -0.407 ns, ECO 2 -0.400 ns, each at 7 endpoints (worst into `read_data[1]` through ECO 1's ID gate; run 16's path -0.36 ns) | sign-off |
| hold, 50 ps uncertainty, every corner | +0.085 ns | +0.085 ns (both levels) | sign-off |
| cfg_clk 40 MHz, bc_clk 46.875 MHz, shift 25 MHz | met (inside the figures above) | as the base for cfg_clk and bc_clk; clock slew over 150 ps at tt at 13 pins (ECO 1) and 17 (ECO 2, worst 227 ps at the new `copy_drop_crc`) | sign-off |
| port budgets (west 5.0 ns, east 6.25 and 9.6 ns, south 13.75 and 6.8 ns) | sign-off `sdc`, `constrained` and `slack` port items pass | as the base (outline, pins and budgets frozen) | sign-off |
| slew, load and fanout limits | missed: 190 SRAM read-data pins over their load limit, 93 pins over 0.75 ns | missed as the base (190 load pins), and 99 slew pins against 93 | sign-off |
| global route without overflow at the gate's defaults (project) | missed: 10 tracks by the corrected count; best since 1 track (trials 19E, 19G) | as the base | run records 16 and 19 |
| outline a rectangle, aspect at most 1.4 | 1,939.36 x 1,452.68 um die (2,817,270 um2, the frozen outline), core aspect 1.338 | same outline and 360 pins as the base (`make check-same-outline`: ok) | floorplan check; `make check-same-outline` |
| starting utilization 48% | 48.00% at RTL freeze; 47.41% for the timing-fixed RTL in the frozen outline | same cells plus the ECOs' | floorplan check |
| signals on met1 to met4, no met5 | met | met | sign-off routing |
| static IR drop within 3% per rail, 4 mW per SRAM | 0.146% (2.62 mV), fed at the assumed met5 crossings (the project keeps 2%) | passes at both levels | sign-off |
| about 33,000 cells | 42,189 synthesized (three streams, the count nearest 33,000) | 41,929 and 42,079 synthesized (patched RTL); the layouts add 137 and then 16 cells to run 16's | sign-off size |
| SRAM macros (6 to 10 accepted) | 6 | 6 | design |
| link payload 470 bytes per 51 cycles (5,898 Mb/s) | 5,898 Mb/s | 5,898 Mb/s (ECO 1 and ECO 1+2 benches) | bench `test=workload`; eco/README.rst |
| ingress at the input ceiling (5,120 Mb/s) | 5,120 Mb/s | 5,120 Mb/s | bench `test=workload`; eco/README.rst |
| grant to lane output at most 11 cycles | 11 cycles at most in all twelve runs | 11 cycles at most with ECO 1 | assertion in the top module, every bench run |
| full scan, eight chains within 10% | 8 chains of 1,131 flops | 8 chains of 1,131 to 1,134 flops (0.3%) | floorplan check; `make check-ecoN` |
| DRC and LVS clean | LVS clean; DRC m4.2 2 and npc.2 16, router markers 11 | LVS clean; DRC and router markers as the base (the ECOs add none) | sign-off |
| antenna rule | missed: 110 nets on met1 | missed: 118 nets (ECO 1), 120 (ECO 2) | sign-off |
| ECO: at most 150 cells added, 200 moved, 10 um | | ECO 1: 137 added, 137 moved, 7.36 um; ECO 2: 16 added, 1 removed, 2 moved, 9.66 um; proofs pass | `make check-ecoN`, sign-off goals |
| ECO room (project provision): 1.5 ns and 60% density near the ECO logic | missed: grant loop -0.119 ns, density up to 100%; ingress paths 1.956 and 5.419 ns pass | | `checks/eco_room.tcl` on run 16 |

Since run 11 the power grid's met4 short is gone and LVS is clean, the
scan_en tree's slew is met, and the IR limit is read as the block's own
budget. The global route of the floorplan of run records 13 to 15 overflows
by 1 to 10 tracks, not the 4,000 of run 11, but not by none, which is what
the gate asks. The design review's findings on the floorplan (F-1 to F-13
in `doc/design_review.rst`) and run records 13 to 21 say what each open
item comes from.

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
| `make signoff` | everything above from a clean checkout, the whole sign-off run and the project's own checks (at this commit it stops at the route gate) |
| `make model` | the Murphi protocol models and their fault variants (outside CI) |
| `make eco1`, `make eco2` | a functional ECO on the routed database before it: the edit `eco/ecoN_edit.tcl` laid into that database and routed, GDS, a picture of the changed region, and the proof against the patched RTL (`eco/ecoN.patch` applied to a copy of the sources) |
| `make check-eco1`, `make check-eco2` | the ECO's own checks: start cells moved at most 10 um and at most 200 of them, macros and power grid unchanged, new flops on start clock leaves and in scan chains |
| `make signoff-eco1`, `make signoff-eco2` | the sign-off run of an ECO (`signoff/packetizer_ecoN.toml`) and its checks |

The route stage stops when global routing leaves overflow or setup below
-0.25 ns, and at this commit it does (run record 19). The ECO stages start
from whatever routed database `build/packetizer/final/` holds and never
rebuild it; the released ECO revision started from run 16's, which
`make gds` builds at commit 4c6c43c.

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
