# khambalia-pkt: dual-lane video link packetizer

This block sits between the CSI-2 receiver controller and the link PHY of a
camera-side serializer. It checks CSI-2 packets (header ECC, payload CRC-16),
buffers them per virtual channel in SRAM banks, and sends them as segments on
two 40-bit lanes, each framed, scrambled and protected by an RS(255,239)
encoder. A back channel from the PHY carries I2C and GPIO commands to the
chip's bridge, and the responses return inside the forward frames. It is
built in sky130hd at 80 MHz, flat, with three streams (six SRAM macros), full
scan and clock gating.

![Routed base, run 28](runs/28_routed.png)

The base revision is signed off: the whole sign-off of run 28 (flow at
commit b9081f1), recorded with `--record`, reads SIGNOFF PASS with all 29
checks passed. ECO 1 on it (`packetizer_eco1`) reads SIGNOFF PASS as well,
with all 30 checks passed. The block as delivered is **not signed off**,
because the ECO revision that is delivered, ECO 1 with ECO 2
(`packetizer_eco2`), reads SIGNOFF OPEN: its 29 other checks pass, and the
sign-off's equivalence check leaves one encoder register undecided at its
SAT limit, which stays open as a limit of the command (see Tools). The
project's ECO room check fails on the base.

Release 1.6 is the main line with this README. It changes no layout and
no RTL: the testbench gains a case at the end of `test=lanes` in which lane
0, after a short segment from an empty queue, must take the waiting segment
in the next cycle, as the specification's booking rule says. It catches the
one mutant that could change an output and had no test (27, the scheduler's
early-room table), so the sign-off's mutant check now catches 28 of 30 (2
proved equivalent) and 18 of 20 at all three levels (run record 29). The
ECO patches were regenerated on the new testbench, with the same RTL hunks.
`make signoff THREADS=8` from a clean checkout of commit 0dd8167 (61
minutes) rebuilt the three layouts byte for byte and read the same verdicts
and slacks as below: SIGNOFF PASS for the base and ECO 1, SIGNOFF OPEN for
ECO 1 with ECO 2 on the equivalence tool row alone, and only the project's
ECO room check failed. A second such run from a clean checkout of commit
856e50a (66 minutes), after a retry of that tool row, wrote the same three
layouts and read the same verdicts and slacks (run record 30). Three more
retries of the tool row, at commits 8b63e2a, ca34e95 and a71b49d, left
the same register undecided (run records 31, 32 and 33).

Release 1.5 had the same layouts and sign-off
figures as release 1.4: the flow at commit b9081f1 and the ECO
edits of commits 96ef2d1 and a4c26a6, signed off at commit 26ac3fb (run
record 26), with hand-off views from commit b02037b, where the SPEF of each
corner comes from the sign-off's extractor and the Liberty views are
written from it (run record 27). Release 1.5 takes the integration notes'
clock tree delays, minimum period, scan chains and wrapper slacks from run
28's views, adds the slack between `cfg_clk` and `core_clk` and the clock
pin skew it allows, and holds the notes' pin, clock and scan tables to the
views with `make check-notes`. The ECO 1 bench gains a directed case that
reaches the forced tunnel header before *D* + 12 (review finding E-2), with
no RTL change. `make signoff THREADS=8` from a clean checkout of commit
914366a (56 minutes) rebuilt the three layouts byte for
byte, read SIGNOFF PASS for the base and ECO 1 and SIGNOFF OPEN for ECO 1
with ECO 2 on the equivalence tool row alone, with the same slacks as the
recorded runs, and failed only on the project's ECO room check (grant loop
0.306 ns). Release 1.4 (commit 539e2a1) had the same layouts and views,
release 1.3 (commit 6b918c9) run 28's layout with the router's extraction
in its views, release 1.2 (commit 5897564) run 27's, release 1.1 (commit
fc627ce) run 26's and release 1.0 (commit 7afe792) run 16's. `signoff run
--release` was not run, since its bars allow nothing open at any level.

Run record 26 says how run 28 came about: the first round of the routed
ECO stage keeps a stretch of one scan flop beside each clock gate of the
ingress control register, so that ECO 2's two new flops stand about 15 um
from their gates rather than 38 and 44 um, and their clock pins meet the
slew limit. Placement, the clock tree and the routes are run 27's
up to that round. Run record 25 says how run 27 and the ECO edits came
about: a free stretch of a flop's width in each 30 um square of the ECO
logic, an ECO 1 edit that adds about one gate to each path it touches, and
ECO 2's CRC test in the packet end record, as the specification's fallback
says.

## Targets and results

Base figures are from the whole sign-off of run 28, ECO figures from the ECO
stages and the recorded sign-off runs on that base (run record 26), all at
the commits above.

| Target (specification) | Base revision (run 28) | ECO revisions (ECO 1; ECO 1 and 2) | Source |
|---|---|---|---|
| core_clk 80 MHz, setup at ss 1.60 V 100 C, 3% uncertainty, 5% OCV | met, +0.164 ns (estimate) | met, +0.150 ns at both levels (estimate) | sign-off |
| hold, 50 ps uncertainty, every corner | met, +0.073 ns (estimate) | met, +0.072 and +0.074 ns (estimate) | sign-off |
| cfg_clk 40 MHz, bc_clk 46.875 MHz, shift 25 MHz | met; clock slew at most 125.2 ps at tt against 150 | met at both levels, clock slew at most 125.2 ps (ECO 2's new flops 109.5 and 119.8 ps) | sign-off |
| port budgets (west 5.0 ns, east 6.25 and 9.6 ns, south 13.75 and 6.8 ns) | sign-off `sdc`, `constrained` and `slack` port items pass | as the base (outline, pins and budgets frozen) | sign-off |
| slew, load and fanout limits | met | met at both levels | sign-off |
| global route without overflow at the gate's defaults (project) | met: none at the route stage's last route (router's summary) | the ECO stages route incrementally from it | run records 25 and 26 |
| outline a rectangle, aspect at most 1.4 | 1,939.36 x 1,452.68 um die (2,817,270 um2, the frozen outline), core aspect 1.338 | same outline and 360 pins as the base (`make check-same-outline`: ok) | floorplan check; `make check-same-outline` |
| starting utilization 48% | 48.00% at RTL freeze; 47.41% for the timing-fixed RTL in the frozen outline | same cells plus the ECOs' | floorplan check |
| signals on met1 to met4, no met5 | met | met | sign-off routing |
| static IR drop within 3% per rail, 4 mW per SRAM | 0.196% (3.53 mV), fed at the assumed met5 crossings (the project keeps 2%) | 0.196% (3.53 mV) at both levels | sign-off |
| about 33,000 cells | 42,189 synthesized (three streams, the count nearest 33,000) | the layouts add 106 and then 27 cells to run 28's (4 and then 1 removed), by the ECO checks' count | `make check-ecoN` |
| SRAM macros (6 to 10 accepted) | 6 | 6 | design |
| link payload 470 bytes per 51 cycles (5,898 Mb/s) | 5,898 Mb/s | 5,898 Mb/s (ECO 1 and ECO 1+2 benches) | bench `test=workload`; eco/README.rst |
| ingress at the input ceiling (5,120 Mb/s) | 5,120 Mb/s | 5,120 Mb/s | bench `test=workload`; eco/README.rst |
| grant to lane output at most 11 cycles | 11 cycles at most in all twelve runs | 11 cycles at most with ECO 1 | assertion in the top module, every bench run |
| full scan, eight chains within 10% | 8 chains of 1,131 flops | 8 chains of 1,131 to 1,134 and 1,131 to 1,136 flops (0.3% and 0.4%) | floorplan check; `make check-ecoN` |
| DRC and LVS clean | clean: no DRC, LVS or routing marker, no antenna net | clean at both levels (DRC, LVS, routing, antenna) | sign-off |
| ECO: at most 150 cells added, 200 moved, 10 um | | ECO 1: 106 added, 4 removed, 16 resized in place, 36 moved, 8.28 um; ECO 2: 27 added, 1 removed, 2 resized, 3 moved, 7.36 um; proofs pass | `make check-ecoN`, sign-off goals |
| ECO room (project provision): 1.5 ns and 60% density near the ECO logic | missed: grant loop 0.306 ns, density up to 99.8% (means 90.9, 82.1 and 91.0%); ingress paths 2.492 and 6.192 ns pass | | `checks/eco_room.tcl` on run 28 with the hand-off SPEF of commit b02037b (run record 27) |

The setup and hold rows are estimates because they include the paths through
the SRAM macros, which are timed on the macro's typical view with a 10%
derate (integration notes, section SRAM timing).

Two items stay open. The ECO room is ruled out by the east column's
density (about 82% of its rows), and the base keeps one free stretch per
30 um square of the ECO logic, and one beside each clock gate of the
ingress control register, in its place. Run record 27 splits the grant
loop's timing half on run 28's databases: the worst path, from the frame
cycle counter into a framer's fetch test, loses 0.22 ns to routed
parasitics against the placement estimate and about 0.29 ns to the clock
tree's OCV; 1.5 ns there needs an RTL change to the frozen base. ECO 2's equivalence item is a
limit of the command.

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
| `make check-notes` | the pin, clock and scan tables of the integration notes against the base's hand-off views |
| `make signoff` | everything above from a clean checkout, the whole sign-off run of every level and the project's own checks |
| `make usage` | the router's wires per gcell on the route stage's last global route, by region and as a map |
| `make model` | the Murphi protocol models and their fault variants (outside CI) |
| `make eco1`, `make eco2` | a functional ECO on the routed database before it: the edit `eco/ecoN_edit.tcl` laid into that database and routed, GDS, a picture of the changed region, and the proof against the patched RTL (`eco/ecoN.patch` applied to a copy of the sources) |
| `make check-eco1`, `make check-eco2` | the ECO's own checks: start cells moved at most 10 um and at most 200 of them, macros and power grid unchanged, new flops on start clock leaves, in scan chains and in the rooms kept beside their clock gates |
| `make signoff-eco1`, `make signoff-eco2` | the sign-off run of an ECO (`signoff/packetizer_ecoN.toml`) and its checks |

The route stage stops when global routing leaves overflow or setup below
-0.25 ns. The ECO stages start from whatever routed database
`build/packetizer/final/` holds and never rebuild it; the ECO revisions
above started from run 28's, which `make gds` builds at commit b9081f1.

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

On run 26's ECO 1 the sign-off command's equivalence check stopped at its
fixed SAT conflict limit, which `patience` does not raise, and left the next
state of one ingress register (`u_ingress.stage[10]`) undecided, also on a
retry with signoff 1.6d. That stood open as a `tool:` row, with the
project's own proof of ECO 1's routed netlist against the patched RTL
(`make eco1`) in its place. On run 27's ECO 1 the same check proves every
register, and the row is gone. On ECO 1 with ECO 2 it leaves one register
undecided in the same way, on run 27 (also with `patience = 4`, and again
in a later retry) and on run 28 (also in retries at commits 6b918c9,
539e2a1, 3ebcdd0, 989ddbc, 8b63e2a, ca34e95 and a71b49d with signoff
1.6d, run records 27, 29, 30, 31, 32 and 33): a parity register of the RS encoder
(`g_lane[1].u_framer.u_encoder.remainder[84]`) that ECO 2 does not touch.
That item stays open in `signoff/pending` as a `tool:` row, and the
project's own proof of ECO 2's routed netlist against the patched RTL
(`make eco2`, which ends EQUIVALENT) stands in for it.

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
