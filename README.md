# khambalia-pkt: dual-lane video link packetizer

This block sits between the CSI-2 receiver controller and the link PHY of a
camera-side serializer. It checks CSI-2 packets (header ECC, payload CRC-16),
buffers them per virtual channel in SRAM banks, and sends them as segments on
two 40-bit lanes, each framed, scrambled and protected by an RS(255,239)
encoder. A back channel from the PHY carries I2C and GPIO commands to the
chip's bridge, and the responses return inside the forward frames. It is
built in sky130hd at 80 MHz, flat, with three streams (six SRAM macros), full
scan and clock gating.

![Routed base, run 31](runs/31_routed.png)

Release 1.9 is the main line with this README. **The base is signed off**:
the whole sign-off of run 31 (`signoff run signoff/packetizer.toml`, build
of commit f884551 with the records of commit 78d1996) ended SIGNOFF PASS.
Run 31 is run 30's routed database through the sign-off repair stage (run
record 36). **ECO 1 and ECO 2 are not signed off.** Laid into run 31 by
their scripts, both miss setup by about 0.52 ns at eight endpoints of the
grant loop through ECO 1's edit into the tunnel's `segment_ready[1]`, and
the slew limit at pins of nets that their edits drive or load (three in
ECO 1, eight with ECO 2). At ECO 2 the sign-off's equivalence check leaves the next state of one RS encoder parity register undecided (`g_lane[0].u_framer.u_encoder.remainder[118]`), which stays open as its `tool:` row. Each miss stands in `signoff/pending` with its
figure.

Release 1.8 (commit 805f554) had run 30's layouts, with no level signed off.
Release 1.7 (commit fa4d0d4) had run 29's base, not signed off, and no ECO
layouts. Release 1.6 (commit a2b98a8) had run 28's layouts, signed off with
SIGNOFF PASS for the base and ECO 1 and SIGNOFF OPEN for ECO 2 on the
sign-off's equivalence tool row alone. Earlier releases: 1.5 (commit
914366a), 1.4 (539e2a1), 1.3 (6b918c9), 1.2 (5897564), 1.1 (fc627ce) and 1.0
(7afe792); their run records say what each changed.

## Targets and results

All figures are from the whole sign-off runs of run 31 and its ECOs (build
of commit f884551, run record 36) unless the source says otherwise.

| Target (specification) | Base, run 31 | ECO 1 | ECO 1 and ECO 2 | Source |
|---|---|---|---|---|
| core_clk 80 MHz, setup at ss 1.60 V 100 C, 3% uncertainty, 5% OCV | met, +0.072 ns (estimate) | missed, -0.520 ns at 8 of 18,719 endpoints (estimate) | missed, -0.522 ns at 8 of 18,725 endpoints (estimate), ECO 1's | sign-off `slack` |
| hold, 50 ps uncertainty, every corner | met, +0.047 ns (estimate) | met, +0.047 ns (estimate) | met, +0.047 ns (estimate) | sign-off `slack` |
| cfg_clk 40 MHz, bc_clk 46.875 MHz, shift 25 MHz | periods met in the `slack` group; clock slew 120.4 ps at tt | the same | the same | sign-off `slack`, `clocks` |
| port budgets: CSI-2 5.0 ns, lanes 6.25 ns, back channel 9.6 ns from the `bc_clk` pin, AXI 13.75 ns, tunnel 6.8 ns | budgets met; port register skew 0.384 ns (limit 0.5) | budgets met; skew 0.390 ns | budgets met; skew 0.390 ns | sign-off `slack`, `clocks` |
| slew, load and fanout limits | met | slew missed at 3 pins of ECO 1's cells (worst 0.786 ns against 0.75) | slew missed at 8 pins: ECO 1's 3, and 0.783 ns on the net of `stream_enable[0]`, which ECO 2's read mux loads | sign-off `electrical` |
| global route without overflow (project) | 1 track at the gate, cleared by the detailed router | - | - | route stage (run record 35) |
| outline a rectangle, aspect at most 1.4 | 1,939.36 x 1,452.68 um die, the frozen outline, core aspect 1.338 | the same | the same | floorplan check, `frozen` |
| starting utilization 48% | 47.82% of the placeable core | - | - | floorplan check of `make ci` on a clean clone of commit 103cc35 |
| about 33,000 cells | 42,194 synthesized (three streams, the count nearest 33,000) | 109 added, 64 moved, 7.36 um at most | 31 added, 3 moved, 9.66 um at most | synthesis, `make eco1`, `make eco2` |
| SRAM macros (6 to 10 accepted) | 6 | 6 | 6 | design |
| link payload 470 bytes per 51 cycles (5,898 Mb/s) | 5,898 Mb/s | 5,898 Mb/s | 5,898 Mb/s | bench `test=workload` |
| ingress at the input ceiling (5,120 Mb/s) | 5,120 Mb/s | 5,120 Mb/s | 5,120 Mb/s | bench `test=workload` |
| grant to lane output at most 11 cycles | 11 cycles at most in all twelve runs | the same | the same | assertion in the top module |
| resets of one domain alone leave the others as specified | no register, SRAM input or clock-gate enable loads from flops that a reset clears between its clock edges; the core reset clears the command FIFO with `bc_clk` stopped | the same | the same | `make check-reset-crossings`, `test=bc_reset` |
| full scan, eight chains within 10% | 8 chains of 1,136 to 1,137 flops | 3 flops added to chain 1 | 3 flops added | scan stitch, `make check-eco1` |
| signals on met1 to met4, DRC and LVS clean, IR drop within 3% | DRC, LVS, routing, antenna pass; IR drop 0.19% | the same | the same; the sign-off's equivalence check leaves one RS encoder register undecided (tool row) | sign-off |
| ECO: at most 150 cells added, 200 moved, 10 um | - | 109 added, 64 moved, 7.36 um | 31 added, 3 moved, 9.66 um | `make eco1`, `make eco2` |
| ECO room (project provision): 1.5 ns and 60% density near the ECO logic | not measured on run 31 | - | - | `checks/eco_room.tcl` (run record 27) |

The setup and hold rows are estimates because they include the paths through
the SRAM macros, which are timed on the macro's typical view with a 10%
derate (integration notes, section SRAM timing).

The ECO levels' setup miss follows from the base's repair: the tunnel's
`segment_ready` registers, which sign-off holds within 0.5 ns of the mean
clock arrival as port registers, now carry a `clkbuf_4` on their clocks in
place of a `clkdlybuf4s15_1`, 0.2 ns less delay, and the grant loop through
ECO 1's edit ends at `segment_ready[1]`. The ECO stages keep the clock
tree, as the sign-off's frozen check requires, and their own repair times
on the router's extraction, which read -0.834 ns there.

The project's proof of ECO 1's routed netlist against its patched RTL
(`make eco1`) ends EQUIVALENT on run 31. That of ECO 2 (`make eco2`) ended
INCONCLUSIVE at its 1,200 s budget on run 31 as on run 30, so it fails and is
not a pass. A trial with a 3,600 s budget on 6 threads, by hand with a copy
of `tools/prove.sh`, ended INCONCLUSIVE as well (run record 36).

Open at release 1.9: the ECO levels' misses above, the ECO room (run record
27), and ECO 2's equivalence row of `signoff/pending`. The RTL was frozen at commit
5954291. From then on an RTL change needs a reason from a report, a review
finding or a failing test, named in its commit; five such changes are in:
two of run record 12, the reset synchronizers of run record 34, and the
command FIFO's clear and the registered counts of run record 35.

## Using the repository

The test command, which CI runs, is:

    make ci

It runs the sign-off command's front checks (lock, design, bench, coverage,
mutants), the reset crossing check, synthesis and the layout through global
placement and the scan stitch, the equivalence check of that netlist against the RTL, the early
sign-off on the placed layout, and the floorplan check.

Other targets:

| Target | What it does |
|---|---|
| `make gds` | every stage from synthesis to the final database and GDS |
| `make handoff` | the hand-off views of the base (GDS, LEF, Liberty and SPEF per corner, netlist, SDC of both modes), their check against the DEF, the assumed chip mesh over the LEF and the Liberty views against flat timing; `REVISION=packetizer_eco2` or `make handoff-eco` for the ECO revision |
| `make check-same-outline` | outline and pins of the ECO revision against the base |
| `make check-notes` | the pin, clock and scan tables of the integration notes against the base's hand-off views |
| `make check-reset-crossings` | every register, SRAM input and clock-gate enable that loads from flops which a reset clears between the sink's clock edges, from the RTL (also run on the ECO copies' design files with `--design`) |
| `make signoff` | everything above from a clean checkout, the whole sign-off run of every level and the project's own checks |
| `make usage` | the router's wires per gcell on the route stage's last global route, by region and as a map |
| `make model` | the Murphi protocol models and their fault variants (outside CI) |
| `make eco1`, `make eco2` | a functional ECO on the routed database before it: the edit `eco/ecoN_edit.tcl` laid into that database and routed, GDS, a picture of the changed region, and the proof against the patched RTL (`eco/ecoN.patch` applied to a copy of the sources) |
| `make check-eco1`, `make check-eco2` | the ECO's own checks: start cells moved at most 10 um and at most 200 of them, macros and power grid unchanged, new flops on start clock leaves, in scan chains and in the rooms kept beside their clock gates |
| `make signoff-eco1`, `make signoff-eco2` | the sign-off run of an ECO (`signoff/packetizer_ecoN.toml`) and its checks |

The route stage stops when global routing leaves more than one track of
overflow or setup below -0.9 ns (`flow/backend.mk`). After the routed ECO
stage, the sign-off repair stage (`make fix`, `flow/fix.tcl`) times the
layout on the sign-off's extraction and mends what still misses there in
two rounds, then reports its result on a fresh extraction (run record 36). The ECO stages start from whatever routed database
`build/packetizer/final/` holds and never rebuild it; the ECO revisions
of release 1.6 started from run 28's, which `make gds` builds at commit
a2b98a8.

Each stage keeps its database under `build/packetizer/<stage>/` and reruns
only when the content of its inputs changes. The ECOs keep theirs under
`build/packetizer_eco1/` and `build/packetizer_eco2/`. `build/` may be a link to a
cache folder.

## Tools

The project's sign-off is the installed `signoff` command, configured in
`signoff/packetizer.toml` with the locked limits in
`signoff/packetizer.limits.toml`. Besides it the project needs OpenROAD,
KLayout, Verilator, Magic and Netgen as the sign-off command uses them,
Yosys for the sign-off command and the reset crossing check, Python 3 with the `klayout` module, and the rumur package for
`make model`. Synthesis, place and route, simulation and equivalence run on
the team's tools; `tools/README.rst` names them, their versions and the step
each one runs.

On run 26's ECO 1 the sign-off command's equivalence check stopped at its
fixed SAT conflict limit, which `patience` does not raise, and left the next
state of one ingress register undecided; on run 27's ECO 1 and since, it
proves every register. On ECO 1 with ECO 2 it leaves one parity register of
the RS encoder undecided in the same way, a register that ECO 2 does not
touch: `g_lane[1].u_framer.u_encoder.remainder[84]` on runs 27 and 28 (also
in retries at seven commits with signoff 1.6d, run records 27 and 29 to 33),
and `g_lane[0].u_framer.u_encoder.remainder[118]` on runs 30 and 31 (tried
again on run 31, run record 36). That item stays open in `signoff/pending`
as a `tool:` row. On run 28 the project's own proof of ECO 2's routed
netlist against the patched RTL (`make eco2`) ended EQUIVALENT and stood in
for it; on runs 30 and 31 it ended INCONCLUSIVE at its 1,200 s
budget, so nothing stands in for the row on the present layouts.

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
| `checks/` | the project's own checks: floorplan, scan shift, reset, reset crossings, ECO room, IR share, hand-off views, outline of the two revisions |
| `signoff/` | sign-off configuration, limits and open items |
| `doc/` | specification, interface, design review, protocol models, integration notes |
| `runs/` | run table and records |
| `tools/` | everything that names the team's tools |
