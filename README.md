# khambalia-pkt: dual-lane video link packetizer

This block sits between the CSI-2 receiver controller and the link PHY of a
camera-side serializer. It checks CSI-2 packets (header ECC, payload CRC-16),
buffers them per virtual channel in SRAM banks, and sends them as segments on
two 40-bit lanes, each framed, scrambled and protected by an RS(255,239)
encoder. A back channel from the PHY carries I2C and GPIO commands to the
chip's bridge, and the responses return inside the forward frames. It is
built in sky130hd at 80 MHz, flat, with three streams (six SRAM macros), full
scan and clock gating.

![Routed base, run 29](runs/29_routed.png)

Release 1.7 is the main line with this README, and **no level is signed off
at it**. It mends three faults of release 1.6 (design review rows K-1 to
K-4): every reset synchronizer now asserts as well as releases on an edge of
its own clock, so no reset clears flops between the edges of the logic that
loads from them, and the grant-to-lane check keeps a grant only until its
header's first byte leaves. The first is checked by `make
check-reset-crossings`, which failed with 852 findings on release 1.6 and
passes on the base and on both patched ECO copies, and the second by a case
of `test=lanes`. The benches of all three levels pass. The reset change
alters the netlist, so the base was laid out again (run 29, run record 34),
with synthesis building choices whose arms agree as the RTL gives them from
power-up, a site of padding beside the frame scheduler's registers, and
useful skew at the registers that the routed ECO rounds leave short.
On run 29 the sign-off's slack group misses setup by 0.010 ns at one
endpoint (`credit[12]` into `u_tunnel.outstanding[4]`), its clocks group
misses the clock slew limit at the 20 clock pins behind the new delay
cells (313.7 ps against 150), and the gate-level runs from all ones fail
because the bench's bridge model takes a word before the block's reset has
acted; electrical, DRC and LVS pass. The whole sign-off was not run on this
commit's build (run record 34 lists what was run).

ECO 1 and ECO 2 are not laid out at release 1.7. ECO 1's edit
(`eco/eco1_edit.tcl`, written by `eco/eco1_edit.py`) names its points by
the nets of run 27's synthesis, which it finds again in the routed netlist
by simulation. Run 29's routed netlist carries two of them only as their
complements (`late_sum7_n` and an early sum bit), does not carry
`late_asks`, and has another form of the read decode that the edit
changes, so the edit must be written anew for
the new netlist, and ECO 2's points follow from ECO 1's routed netlist.
`make eco1` stops on the new base at the edit's own check, since the nets
it starts from are no longer driven by the cells it was written for. The committed `eco/eco1_edit.tcl` runs at commit
a2b98a8, on run 28's routed base.

Release 1.6 (commit a2b98a8) had run 28's layouts, signed off with SIGNOFF
PASS for the base and ECO 1, and SIGNOFF OPEN for ECO 1 with ECO 2 on the
sign-off's equivalence tool row alone (run records 26 to 33). Those layouts
hold the reset faults above. Earlier releases: 1.5 (commit 914366a), 1.4
(539e2a1), 1.3 (6b918c9), 1.2 (5897564), 1.1 (fc627ce) and 1.0 (7afe792);
their run records say what each changed.

## Targets and results

The base column is run 29 at release 1.7: its sign-off groups `slack`,
`electrical`, `clocks`, `drc` and `lvs` (`signoff run --only` on the build
of commit 18983b7), and the flow's own reports. The last column is
release 1.6, from the whole sign-off runs of run 28 and its ECOs (run
records 26 and 30), which no longer describe the delivered RTL.

| Target (specification) | Base, run 29 (release 1.7) | Release 1.6: run 28; ECO 1; ECO 1 and 2 | Source |
|---|---|---|---|
| core_clk 80 MHz, setup at ss 1.60 V 100 C, 3% uncertainty, 5% OCV | missed by 0.010 ns at 1 of 18,638 endpoints (estimate) | met, +0.164; +0.150; +0.150 ns (estimate) | sign-off `slack` |
| hold, 50 ps uncertainty, every corner | met, +0.043 ns (estimate) | met, +0.073; +0.072; +0.074 ns (estimate) | sign-off `slack` |
| slew, load and fanout limits | met | met | sign-off `electrical` |
| cfg_clk 40 MHz, bc_clk 46.875 MHz, shift 25 MHz | periods in the `slack` group above; clock slew missed, 313.7 ps at tt at 20 pins behind delay cells | met; clock slew at most 125.2 ps at tt against 150 | sign-off |
| global route without overflow at the gate's defaults (project) | met: none at any route of the route stage | met | route stage (run record 34) |
| outline a rectangle, aspect at most 1.4 | 1,939.36 x 1,452.68 um die, the frozen outline, core aspect 1.338 | the same | floorplan check |
| starting utilization 48% | 47.36% | 47.41% | floorplan check |
| about 33,000 cells | 41,980 synthesized (three streams, the count nearest 33,000) | 42,189 | synthesis |
| SRAM macros (6 to 10 accepted) | 6 | 6 | design |
| link payload 470 bytes per 51 cycles (5,898 Mb/s) | 5,898 Mb/s (all three levels' benches) | 5,898 Mb/s | bench `test=workload` |
| ingress at the input ceiling (5,120 Mb/s) | 5,120 Mb/s (all three levels' benches) | 5,120 Mb/s | bench `test=workload` |
| grant to lane output at most 11 cycles | 11 cycles at most in all twelve runs, with the record that holds on legal traffic | 11 cycles, with the record that stopped on one lane of short segments | assertion in the top module |
| resets of one domain alone leave the others as specified | no register, SRAM input or clock-gate enable loads from flops that a reset clears between its clock edges | 852 such findings | `make check-reset-crossings` |
| full scan, eight chains within 10% | 8 chains of 1,131 flops | 8 chains of 1,131 flops; ECO revisions within 0.4% | scan stitch |
| signals on met1 to met4, DRC and LVS clean, IR drop within 3% | DRC and LVS pass; IR not run on run 29 | clean; IR 0.196% | sign-off |
| ECO: at most 150 cells added, 200 moved, 10 um | ECO 1 and ECO 2 not laid out (their edit must be written anew) | ECO 1: 106 added, 36 moved, 8.28 um; ECO 2: 27 added, 3 moved, 7.36 um | `make check-ecoN` |
| ECO room (project provision): 1.5 ns and 60% density near the ECO logic | not measured on run 29 | missed: grant loop 0.306 ns, density up to 99.8% | `checks/eco_room.tcl` (run record 27) |

The setup and hold rows are estimates because they include the paths through
the SRAM macros, which are timed on the macro's typical view with a 10%
derate (integration notes, section SRAM timing).

Open at release 1.7: the base's sign-off (above), the layouts of ECO 1 and
ECO 2, and from release 1.6 the ECO room (the east column's density, about
82% of its rows, rules it out, and the base keeps one free stretch per 30 um
square of the ECO logic, and one beside each clock gate of the ingress
control register, in its place; run record 27) and ECO 2's equivalence item,
a limit of the command. The last two stand as measured on run 28.

The RTL was frozen at commit 5954291. From then on an RTL change needs a
reason from a report, a review finding or a failing test, named in its
commit; three such changes are in: two of run record 12, and the reset
synchronizers of run record 34 (the grant record of that release is an
assertion that synthesis does not read).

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

The route stage stops when global routing leaves overflow or setup below
-0.25 ns. The ECO stages start from whatever routed database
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
| `checks/` | the project's own checks: floorplan, scan shift, reset, reset crossings, ECO room, IR share, hand-off views, outline of the two revisions |
| `signoff/` | sign-off configuration, limits and open items |
| `doc/` | specification, interface, design review, protocol models, integration notes |
| `runs/` | run table and records |
| `tools/` | everything that names the team's tools |
