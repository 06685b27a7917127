# khambalia-pkt: dual-lane video link packetizer

This block sits between the CSI-2 receiver controller and the link PHY of a
camera-side serializer. It checks CSI-2 packets (header ECC, payload CRC-16),
buffers them per virtual channel in SRAM banks, and sends them as segments on
two 40-bit lanes, each framed, scrambled and protected by an RS(255,239)
encoder. A back channel from the PHY carries I2C and GPIO commands to the
chip's bridge, and the responses return inside the forward frames. It is
built in sky130hd at 80 MHz, flat, with three streams (six SRAM macros), full
scan and clock gating.

![Routed block, run 11](runs/11_routed.png)

The block is **not signed off**. The last whole sign-off run (run 11,
layout from commit caebdd2) ended in SIGNOFF FAIL with 21 checks passed; what
is open is listed below and in `signoff/pending`.

## Targets and results

| Target (specification) | Result | Run, commit |
|---|---|---|
| core_clk 80 MHz, setup at ss 1.60 V 100 C with 3% uncertainty and 5% OCV | -0.101 ns, one endpoint (framer list to stream mux) | sign-off, run 11, caebdd2 |
| hold, 50 ps uncertainty, every corner | +0.070 ns | sign-off, run 11 |
| cfg_clk 40 MHz, bc_clk 46.875 MHz | met (inside the setup figure above) | sign-off, run 11 |
| port budgets (west 5.0 ns, east 6.25 and 9.6 ns, south 13.75 and 6.8 ns) | constraints pass the sign-off `sdc` and `constrained` checks | sign-off, run 11 |
| outline a rectangle, aspect at most 1.4 | 1,939.36 x 1,452.68 um die, core aspect 1.338 | floorplan check, run 10, bb4f111 |
| starting utilization 48% | 48.00% | floorplan check, run 10 |
| signals on met1 to met4, no met5 | met (no met5 wire) | sign-off routing, run 11 |
| static IR drop within 3% per rail (block's share 2%), fed at the chip's met5 crossings, 4 mW per SRAM | 0.145% (2.6 mV) | sign-off power and ir on run 11's layout, commit of the feed points |
| about 33,000 cells | 42,766 synthesized (three streams, the count nearest 33,000) | run 04 and sign-off size, run 11 |
| SRAM macros (6 to 10 accepted) | 6 | design |
| link payload 470 bytes per 51 cycles (5,898 Mb/s) | 5,898 Mb/s | bench, `test=workload` |
| ingress at the input ceiling (5,120 Mb/s) | 5,120 Mb/s | bench, `test=workload` |
| grant to lane output at most 11 cycles | 11 cycles at most, reached in all twelve bench runs | assertion in the top module, every bench run (testbench notes, section Grant to lane output) |
| full scan, eight chains within 10% | 8 chains of 1,124 to 1,125 flops | scan stitch, 817432c |
| ECO room: 1.5 ns setup slack, 60% density near scheduler and ingress | missed: 0.025 ns and 99.8% | `checks/eco_room.tcl`, run 11 |
| DRC and LVS clean | missed: 25 DRC markers, one LVS short | sign-off, run 11 |

The RTL was frozen at commit 5954291. From then on an RTL change needs a
reason from a report, a review finding or a failing test, named in its
commit.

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
| `make signoff` | everything above from a clean checkout, the whole sign-off run and the project's own checks |
| `make model` | the Murphi protocol models and their fault variants (outside CI) |
| `make eco1`, `make eco2` | a functional ECO on the routed database before it: patch `eco/ecoN.patch` applied to a copy of the sources, synthesis of the copy, the patch laid into the database, GDS, and the proof against the patched RTL |
| `make check-eco1`, `make check-eco2` | the ECO's own checks: start cells moved at most 10 um and at most 200 of them, macros and power grid unchanged, new flops on start clock leaves and in scan chains |
| `make signoff-eco1`, `make signoff-eco2` | the sign-off run of an ECO (`signoff/packetizer_ecoN.toml`) and its checks |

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
