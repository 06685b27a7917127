# One row per run, appended by runs/record.py from a build or copied from a run's figures; see the .rst records
run,commit,stage,cells,cell_area_um2,core_um,gpl_wns_ns,setup_wns_ns,setup_tns_ns,hold_wns_ns,overflow_tracks,drc,note
scratch-netlist,be21c8f,stitch,29290,409062.3,1671.18x1914.88,,0.172,0.000,0.328,68893,,"scratch netlist of the ports and SRAMs, not the design; trial of the flow (01, 02, 03)"
s4-first,7e6dd01,stitch,46641,547171.0,1842.30x1893.12,-0.963,-0.963,-15.217,0.292,38939,,"RTL 0042f64, STREAMS=4; global placement only; clock and scan-tie nets routed too; gcell list capped at 20000 (05)"
s4-repair,7e6dd01+changes,place,46641,547171.0,1842.30x1893.12,-0.963,0.614,0.000,0.292,44726,,"setup repair after placement; nets over 1000 pins left out of the route (05)"
s4-wide,7e6dd01+changes,place,46641,547171.0,1783.42x1955.68,-4.183,0.504,0.000,0.422,51117,,"inner channels 59.56 um, middle 60.26 um (05)"
s4-middle-cap,7e6dd01+changes,place,46641,547171.0,1842.30x1893.12,-7.916,0.718,0.000,0.334,43507,,"25% density cap on the middle channel during global placement (05)"
s4-pins,7e6dd01+changes,place,46641,547171.0,1842.30x1893.12,-4.912,0.837,0.000,0.270,52452,,"AXI and tunnel pins moved east on the south edge (05)"
s4-cap40,7e6dd01+changes,place,46641,547171.0,1842.30x1893.12,-3.385,0.924,0.000,0.199,11891,,"40% density cap over the array during global placement (05)"
s4-cap30,7e6dd01+changes,place,46641,547171.0,1842.30x1893.12,-3.303,0.916,0.000,0.207,2894,,"30% cap (05)"
s4-cap20,7e6dd01+changes,place,46641,547171.0,1842.30x1893.12,-3.111,0.826,0.000,0.201,1235,,"20% cap, kept (05)"
s4-cap12,7e6dd01+changes,place,46641,547171.0,1842.30x1893.12,-4.974,0.328,0.000,0.268,454,,"12% cap (05)"
s3-official,817432c,stitch,40597,473598.0,1909.46x1438.88,-0.641,0.594,0.000,0.203,198,,"RTL 31274e3, STREAMS=3, flow 817432c; equivalence passed, early sign-off PARTIAL with nothing failed, floorplan check clean (06)"
s3-margin,54ae49b,stitch,41919,480682.3,1919.58x1438.88,-0.609,0.704,0.000,0.209,820,,"RTL 31274e3, STREAMS=3, flow 54ae49b: synthesis keeps 3 ns on the scheduler's paths; equivalence passed, early sign-off PARTIAL with nothing failed, floorplan check clean (08)"
s3-pitch67,54ae49b+changes,place,41919,480682.3,1901.64x1452.48,-1.211,0.344,0.000,0.204,231,,"inner channels 45.76 um (row pitch 67 x 6.9) (08)"
s3-pitch68,54ae49b+changes,place,41919,480682.3,1884.16x1466.08,-0.709,0.564,0.000,0.204,526,,"inner channels 52.66 um (row pitch 68 x 6.9) (08)"
s3-margin45,54ae49b+changes,place,42946,483299.8,1923.26x1438.88,-0.191,0.939,0.000,0.204,566,,"RTL 31274e3, synthesis margin 4.5 ns on the scheduler (08)"
s3-final,bb4f111,stitch,42772,484878.8,1925.56x1438.88,-0.940,0.807,0.000,0.205,443,,"flow and RTL at bb4f111 (scheduler rework 5954291), synthesis margin 4.5 ns; equivalence passed, early sign-off PARTIAL with nothing failed, floorplan check clean (10)"
s3-signoff1,caebdd2,signoff,59644,598202.5,1925.56x1436.16,,-0.101,,0.070,3965,25,"whole sign-off run, SIGNOFF FAIL with 21 passed; routed with the gate widened (MOST_OVERFLOW=10000 LEAST_SETUP_SLACK=-5); DRC deck m4.2 19 and npc.2 6, router markers 52 (11)"
s4-trial-kit-abstract,1a3a936+trial,global_route,46641,547171.0,1842.30x1893.12,,0.086,0.000,0.081,82242,,"four-stream trial placement of record 05, func SDC with a trial bound from cfg_clk to bc_clk, SRAM abstract as the kit's; flow figures at global route (backend 01)"
s4-trial-open-abstract,1a3a936+trial,route,46641,547171.0,1842.30x1893.12,,0.171,0.000,0.106,1995,47,"same with the SRAM's met3 and met4 obstructions taken from its GDS and met3/met4 cut 0.1; markers at the copied obstructions (backend 01)"
s4-trial-margins,b12aac8+trial,final,46641,547171.0,1842.30x1893.12,,0.194,0.000,0.097,3216,50,"clock sink slew and repair margins; sign-off setup +0.414 and hold +0.087 ns, clocks passed, 18 slew and 15 antenna misses (backend 01)"
s3-backend1,a587e6d,final,40597,473598.0,1909.46x1438.88,-0.641,-2.268,-2.268,0.088,2957,61,"clean clone; the lockup path was not yet bounded; sign-off clock slew 302.6 ps at 53 pins and one supply short (backend 02)"
s3-backend2,caebdd2,final,42772,484878.8,1925.56x1438.88,-0.940,-0.312,-1.735,0.064,3965,61,"clean clone of the flow that s3-signoff1 signed off; flow figures after the routed ECO (backend 02)"
s3-backend3,5628c90,final,42772,484878.8,1925.56x1438.88,-0.940,-0.147,-0.322,0.089,4436,106,"setup margins 0.3 and 0.15 ns and the met3 band along the SRAM edges; detailed route stopped at 222 markers after 23 rounds, hand-off extraction refused 12 shorts (backend 02)"
s3-backend4,4be889a,final,42772,484878.8,1925.56x1438.88,-0.940,-0.555,-4.145,0.075,3808,80,"run 3's clock tree without the met3 band; sign-off setup -0.190 ns at 6 endpoints, hold +0.074, clocks passed, 1 slew, 27 antenna and 15 short misses (backend 02)"
s3-fetch-select,7fb3fd0,stitch,42195,479005.7,1917.28x1438.88,-0.973,0.627,0.000,0.211,219,,"RTL 6f1bf45: registered fetch select and ingress drop settings; synthesis and placement only, core 1,917.28 um wide from the smaller netlist (12)"
fp-trial1,c06099c+changes,place,42772,484878.8,1925.56x1438.88,-6.710,0.708,0.000,0.248,803,,"RTL 5954291; horizontal channels without rows, south pins east, fixed die (13)"
fp-trial2,c06099c+changes,place,42772,484878.8,1925.56x1438.88,-0.496,0.830,0.000,0.203,71,,"as fp-trial1 with a 25% cap over the west and middle channels (13)"
fp-trial3,c06099c+changes,global_route,42772,484878.8,1925.56x1438.88,-0.730,-3.789,-175.456,0.138,71000,,"ECO logic padded by 3 sites; clock tree stage setup -3.79 ns, first global route about 71,000 tracks, stopped (13)"
fp-trial4,c06099c+changes,global_route,42772,484878.8,1925.56x1438.88,-0.496,-1.053,-4.802,0.240,1952,,"no padding; first global route 183 tracks, 1,952 after repair (13)"
fp-trial5,b01441d,global_route,42772,484878.8,1925.56x1438.88,-0.748,-0.272,-1.229,0.511,158,,"soft blockages at the channel mouths and crossings; first global route 124 tracks, 158 after repair (13)"
base-A,32f1197,global_route,42195,479005.7,1925.56x1438.88,-1.290,-0.272,-1.165,0.455,260,,"RTL with run record 12's fixes; middle channel 58 um with rows at 25%; first global route 144 tracks, gate failed on overflow (14)"
base-B,32f1197+changes,global_route,42195,479005.7,1925.56x1438.88,-1.217,-0.584,-3.264,0.355,1725,,"middle channel without rows; first global route no overflow, repair grew it to 1,725 (14)"
base-C,32f1197+changes,global_route,42195,479005.7,1925.56x1438.88,-0.945,-0.688,-2.251,0.300,6455,,"middle rows at 15%, clock tree repair margin 0.5 ns; repair added 2,250 buffers (14)"
eco-scratch1,36ee1f1,eco,59372,,1925.56x1438.88,,0.739,,0.310,,81,"scratch RTL change (INGRESS bit 2) laid into the base routed database: 33 cells added, 18 removed, no start cell moved; slack through the new cells on placement estimates; proved equal to the patched RTL (eco 01)"
eco-scratch2,36ee1f1,eco,59424,,1925.56x1438.88,,0.163,,0.289,,90,"second scratch change (INGRESS bit 3) on eco-scratch1's database: 66 cells added (42 repair buffers, 2 diodes), 14 removed, 1 start cell moved 0.46 um; proved equal to the patched RTL (eco 01)"
base-K-signoff,4c6c43c,signoff,42189,577720,1925.56x1438.88,-1.911,-0.366,-0.495,0.085,10,31,"routed past the gate, which counted its 10 tracks of overflow as none (corrected in 19); SIGNOFF FAIL with 22 passed (stale open rows for lvs, record and the grid short; new clock slew at 3 pins); DRC m4.2 2 and npc.2 16, router markers 31 (16)"
eco1-attempt,4c6c43c,eco,41935,,1925.56x1438.88,,,,,,,"ECO 1 on run 16's layout: 161 points and 487 registers differ after resynthesis, about 3,569 cells to copy against 150; the stage stopped on a dont_touch port net (17)"
strip-S1,d4c0948+changes,global_route,42189,,1925.56x1438.88,-0.814,-0.211,-0.408,0.400,88,,"3 rows along each SRAM row's read edge, 40% cap; overflow at the north channel's mouth (18)"
strip-S2,d4c0948+changes,global_route,42189,,1925.56x1438.88,,-0.021,-0.021,0.456,2,,"2 rows along each read edge (18)"
strip-S3,d4c0948+changes,global_route,42189,,1925.56x1438.88,,-0.585,-12.327,0.393,1,,"2 rows along rows 0 and 1 only (18)"
trial-19A,351a70e,final,42189,,1925.56x1438.88,,-0.528,-2.461,0.510,1,31,"npc.2 padding, diode-only antenna repair; routed past a gate that read 0 by the old count; flow figures after the routed ECO rounds, 138 antenna nets (19)"
trial-19B,351a70e+strips,final,42189,,1925.56x1438.88,,-0.271,-0.463,0.417,7,52,"as 19A with one row along each SRAM read edge; routed past the gate; partial sign-off: setup met, 1 load and 32 slew pins, 179 antenna nets (19)"
trial-19C,621696b+clock,global_route,42189,,1925.56x1438.88,,-0.252,-0.677,0.455,2,,"corrected overflow count, clock leaf drivers upsized; gate stopped (19)"
trial-19D,621696b+clock+strips,global_route,42189,,1925.56x1438.88,,-0.891,-4.935,0.421,6,,"as 19C with strips; gate stopped (19)"
trial-19E,3d7599f-padding,global_route,42189,,1925.56x1438.88,,-0.146,-0.272,0.442,1,,"no clock NDR, antenna margin 50; gate stopped (19)"
trial-19F,3d7599f-padding+strips,global_route,42189,,1925.56x1438.88,,-1.945,-6.420,0.434,10,,"as 19E with strips; gate stopped (19)"
trial-19G,3d7599f,global_route,42189,,1925.56x1438.88,,0.021,0.000,0.503,8,,"read-ahead registers padded; +0.022 ns and 1 track after repair, 8 after the fresh route; gate stopped (19)"
trial-19H,3d7599f+changes,global_route,42189,,1925.56x1438.88,,0.020,0.000,0.365,9,,"channel straps cut one pitch past the east macros, diodes routed incrementally; 4 tracks after repair and after the diodes, 9 after the fresh route; gate stopped (19)"
eco2-stage,c0ef770+padding,eco,,,1925.56x1438.88,,-0.643,-22.590,0.085,,31,"ECO 2 on ECO 1's stage run B: 8 cells added, 5 start cells moved up to 9.66 um, no repair; stage run with new-cell padding; proved equal to the RTL with both patches; sign-off slack and hold as ECO 1, new slew and capacitance misses on the DROP_CRC copy (21)"
trial-22A,36b85fd,global_route,42195,479006,1925.56x1438.88,-1.645,0.021,0.000,0.495,1,,"committed flow of record 19; 1 track by the router's summary at every route, on a met4 strap column crossed by a channel's met3 pair (22)"
trial-22B,36b85fd+changes,global_route,42195,479006,1925.56x1438.88,-1.456,-1.384,-114.811,0.378,86,,"no repair inside global placement, repair after it; the buffers stacked in legalization (22)"
trial-22C,36b85fd+changes,global_route,42195,479006,1925.56x1438.88,-1.337,-0.663,-4.185,0.026,10793,,"rows in the south and north channels at 40%; 4 threads (22)"
trial-22D,36b85fd+changes,global_route,42195,479006,1925.56x1438.88,-1.660,-0.144,-0.284,0.366,2,,"channel met3 pairs end in the east column (22)"
trial-22E,36b85fd+changes,global_route,42195,479006,1925.56x1438.88,-1.734,-0.035,-0.065,0.389,0,,"as 22D with every other strap pair in the east column; the gate read 1 stale track (22)"
trial-22F,ce355d7,final,42195,479006,1925.56x1438.88,-1.587,-0.202,-0.409,0.430,0,31,"as 22E with alternate rail vias; the gate read 40 stale tracks; same as run 22 without strips, 200 limit misses after the ECO rounds (22)"
trial-22G,825212b,final,42195,479006,1925.56x1438.88,-0.953,0.108,0.000,0.436,0,31,"read strips; 4 threads; ECO rounds to -1.612 ns, which commit c0c6713 stops (22)"
trial-22H,c0c6713+changes,final,42195,479006,1925.56x1438.88,-0.953,0.138,0.000,0.403,0,31,"0.3 ns margin in the route stage's repair; -0.025 ns routed, -0.860 ns after the first ECO round; 4 threads (22)"
trial-22I,c0c6713+changes,global_route,42195,479006,1925.56x1438.88,-0.953,0.027,0.000,0.368,8,,"capture registers above their read pins; 4 threads (22)"
trial-22J,c0c6713+changes,global_route,42195,479006,1925.56x1438.88,-1.256,,,,6,,"as 22H with the capture registers fenced in the strips; stopped at the repair route; 4 threads (22)"
run-22,c0c6713,final,42195,479006,1925.56x1438.88,-0.953,-0.386,-0.980,0.424,0,31,"first layout through the gate at its defaults; setup after the ECO stage's one round; sign-off (not recorded): setup and clocks met, open antenna 212 nets, 11 slew pins, 9 routing markers at SRAM top-edge pins (22)"
run-23,2a1478b,final,42189,479006,1925.56x1438.88,-0.953,-0.472,-1.044,0.427,0,31,"cell abstract without the diode's gate area; sign-off (not recorded): setup -0.062 ns at 1 endpoint, 134 antenna nets, 111 slew pins behind the diodes, 7 routing markers, DRC clean, IR 0.230% (23)"
trial-22M,a081c49+changes,final,42189,479006,1925.56x1438.88,-0.953,-0.587,-1.333,0.429,0,31,"diodes ahead of the ECO round's repair; sign-off up to corners: setup -0.209 ns, 136 antenna nets, 12 slew pins (23)"
trial-23A,a081c49+changes,route,42189,479006,1925.56x1438.88,-0.953,,,,0,37,"met3 kept off the SRAM top edges before detailed routing, on run 22's clock tree database: 37 router markers against 31 (23)"
trial-23B,2a1478b+changes,global_route,42189,479006,1925.56x1438.88,-0.960,-0.296,-1.390,0.466,0,,"east SRAM column 0.5 um west (met4 track phase of the west column); no overflow, stopped at the gate's setup bound (23)"
run-24,59dad19,final,42189,479006,1925.56x1438.88,-0.953,-0.221,-0.501,0.427,0,31,"useful skew at the ready registers, slew repair behind the ECO round's diodes; sign-off: setup +0.049 ns, hold +0.092 ns, 130 antenna nets, 31 slew pins, 10 routing markers, 1 m4.2, IR 0.214% (23)"
eco1-run24,b701052,eco,,,1925.56x1438.88,,-0.748,,0.084,,31,"ECO 1 on run 24: 115 added (21 repair, 4 diodes), 114 moved, 9.66 um; proof exit 0; check-eco1 ok (20)"
eco2-run24,b701052,eco,,,1925.56x1438.88,,-0.750,,0.084,,31,"ECO 2 on ECO 1's run 24 database: 10 added, 1 removed, 4 moved, 9.66 um; proof exit 0; check-eco2 and same outline ok (21)"
trial-24A,6c68f54+changes,route,42189,479006,1925.56x1438.88,,-0.139,,,0,28,"east SRAM column 0.42 um east (58.42 um middle channel); markers left at the two east pins still under straps; 371 antenna nets after detailed routing (24)"
trial-24B,6c68f54+changes,global_route,42189,479006,1925.56x1438.88,,0.121,0.000,0.366,1,,"straps kept one met4 track off the SRAM top-edge pins, 58 um middle channel; stopped at the route gate, 1 track at (1,594, 828) um (24)"
trial-24C,6c68f54+changes,global_route,42189,479006,1925.56x1438.88,,,,,2,,"straps kept met4 spacing off the top-edge pins, 58 um middle channel; stopped at the route gate, 2 tracks at the south edge (24)"
trial-24D,6c68f54+changes,eco,42189,479006,1925.56x1438.88,-0.953,-0.233,-0.810,0.390,0,31,"run 24's route; ECO round repair on placement estimates at 20% margin, bridges after the diodes: 146 antenna nets, 86 limit misses (24)"
trial-24E,6c68f54+changes,eco,42189,479006,1925.56x1438.88,-0.953,-0.223,-0.493,0.433,0,31,"run 24's route; bridges after the ECO round's diodes: 81 antenna nets, 55 limit misses (24)"
trial-24F,6c68f54+changes,final,42189,479006,1925.56x1438.88,-0.953,-0.224,-0.490,0.432,0,31,"as 24E with up to three rounds of bridges: 70 antenna nets; sign-off (antenna, slack, electrical): setup +0.050 ns, 70 antenna nets, 34 slew pins (24)"
trial-24G,6c68f54+changes,eco,42189,479006,1925.56x1438.88,-0.953,-0.224,-0.490,0.432,0,31,"as 24F with placement estimates read before the extraction: figures as 24F (24)"
trial-24H,6c68f54+changes,eco,42189,479006,1925.56x1438.88,-0.953,-0.207,-0.450,0.429,0,31,"bridges ahead of the diodes: 73 antenna nets, 81 limit misses (24)"
trial-24I,6c68f54+changes,eco,42189,479006,1925.56x1438.88,-0.953,-0.339,-1.168,0.430,0,31,"as 24F with slew and load repair in the first bridge round: 75 antenna nets, 35 limit misses (24)"
trial-24J,6c68f54+changes,final,42189,479006,1925.56x1438.88,-1.018,-0.272,-1.356,0.419,0,24,"both pin changes: no antenna net after detailed routing; sign-off (antenna, slack, electrical, routing): setup -0.095 ns at the tunnel's inputs, 4 slew pins, antenna and routing clean (24)"
trial-24K,6c68f54+changes,global_route,42189,479006,1925.56x1438.88,-1.018,-0.057,-0.119,0.405,2,,"24J with the tunnel's clock delay at the clock tree stage; stopped at the route gate, 2 tracks at the middle channel's mouth (24)"
trial-24L,6c68f54+changes,final,42189,479006,1925.56x1438.88,-1.018,-0.265,-0.831,0.414,0,24,"24J with the tunnel's clock delay in the routed ECO stage; sign-off: setup +0.140 ns, 4 slew pins (24)"
trial-24M,04b876b,final,42189,479006,1925.56x1438.88,-1.018,-0.265,-0.831,0.414,0,24,"24L with a last round of slew and load repair; sign-off slack, electrical, antenna and drc pass (24)"
run-25,04b876b,final,42189,479006,1925.56x1438.88,-1.018,-0.265,-0.831,0.414,0,24,"whole sign-off: 28 checks pass, clocks fail at 150.9 ps against 150 on one leaf that also drove a far SRAM clock buffer (24)"
trial-24N,04b876b+changes,final,42189,479006,1925.56x1438.88,-1.018,-0.265,-0.830,0.414,0,24,"far SRAM clock buffers on copies of their leaf drivers; sign-off clocks, slack, electrical, antenna and routing pass (24)"
run-26,4dc3bae,final,42189,479006,1925.56x1438.88,-1.018,-0.265,-0.830,0.414,0,24,"far SRAM clock buffers on copies of their leaf drivers; whole sign-off recorded: SIGNOFF PASS, setup +0.140 ns, hold +0.103 ns, IR 0.179%, no antenna, DRC or routing marker (24)"
eco1-run26,4dc3bae,eco,,,1925.56x1438.88,,-1.259,,0.088,,24,"ECO 1 on run 26: 113 added (24 repair), 168 moved, 9.20 um; proof passes; check-eco1 ok; sign-off recorded: SIGNOFF OPEN, setup -0.890 ns, 29 slew pins, equivalence item undecided (tool row) (20)"
eco2-run26,4dc3bae,eco,,,1925.56x1438.88,,-1.259,,0.088,,24,"ECO 2 on ECO 1's run 26 database: 11 added, 1 removed, 7 moved, 9.66 um; proof passes; check-eco2 and same outline ok; sign-off recorded: SIGNOFF OPEN, setup -0.892 ns, 33 slew pins, clock slew 178.35 ps (21)"
trial-25A,fc627ce+changes,eco,,,1925.56x1438.88,,-1.015,,0.088,,24,"ECO 1 on run 26, lane 1's masks from the forced term's halves: 140 added (16 repair buffers taken back), a start cell moved 11.04 um (25)"
trial-25B,fc627ce+changes,eco,,,1925.56x1438.88,,-1.037,,0.088,,24,"as 25A with tap buffers for the count's start nets: a new cell 184.5 um from its first place (25)"
trial-25C,fc627ce+changes,eco,,,1925.56x1438.88,,-1.105,,0.088,,24,"as 25B with the ready flag's inverted copy and grant gates beside their drivers: a start cell moved 11.04 um (25)"
trial-27A,fc627ce+changes,global_route,42189,479006,1925.56x1438.88,,,,,4,,"ECO reserve at the middle of each square's registers ahead of legalizing, tunnel registers included; gate stopped (25)"
trial-27B,fc627ce+changes,global_route,42189,479006,1925.56x1438.88,,-0.598,-2.889,0.390,2,,"as 27A without the tunnel's response store; gate stopped on overflow and setup (25)"
trial-27C,fc627ce+changes,global_route,42189,479006,1925.56x1438.88,,0.016,0.000,0.438,10,,"reserve for the ECO logic's registers only, ahead of legalizing; gate stopped (25)"
run-27,898f52d,final,42189,479006,1925.56x1438.88,-1.020,-0.286,-0.706,0.381,0,24,"ECO reserve after legalizing, 82 stretches of 26 sites over the emptiest rows; whole sign-off recorded: SIGNOFF PASS, setup +0.163 ns, hold +0.073 ns, IR 0.196%, no antenna, DRC or routing marker (25)"
trial-27E,fc627ce+changes,global_route,42189,479006,1925.56x1438.88,,,,,2,,"run 27 with the ID read-back registers as anchors too; gate stopped (25)"
trial-27F,fc627ce+changes,global_route,42189,479006,1925.56x1438.88,,0.102,0.000,0.455,2,,"27E with a double stretch at the ingress control register; gate stopped (25)"
trial-27G,fc627ce+changes,final,42189,479006,1925.56x1438.88,,-2.029,-138.326,0.290,0,24,"27F with half stretches at the read-back registers: the routed repair's third and limits rounds took setup from -0.249 to -2.029 ns; not taken (25)"
trial-27H,fc627ce+changes,final,42189,479006,1925.56x1438.88,,-0.315,-0.857,0.389,0,24,"run 27 with a double stretch at the ingress control register; sign-off FAIL: port skew 0.520 ns, clock slew 151.5 ps, 4 npc.2; ECO 1 -0.379 and ECO 2 -1.084 ns in the flow; not taken (25)"
trial-25D,fc627ce+changes,eco,,,1925.56x1438.88,,-1.227,,0.053,,24,"ECO 1 on run 27, the edit of 25C (25)"
trial-25E,fc627ce+changes,eco,,,1925.56x1438.88,,-0.765,,0.053,,24,"masks take the wait bit and the ready flag's copy directly (25)"
trial-25G,fc627ce+changes,eco,,,1925.56x1438.88,,-0.884,,0.053,,24,"masks' ready flag through an inverter beside its flop; sign-off setup -0.510 ns, 17 slew pins (25)"
trial-25H,fc627ce+changes,eco,,,1925.56x1438.88,,-0.785,,0.053,,24,"grant gates take over their drivers, 30% slew margin on every net; sign-off setup -0.456 ns, 2 slew pins (25)"
trial-25K,fc627ce+changes,eco,,,1925.56x1438.88,,-0.747,,0.054,,24,"lane 0's mask after the ask gate, a21boi masks; sign-off setup -0.442 ns at the ID gates, 2 slew pins (25)"
trial-25M,fc627ce+changes,eco,,,1925.56x1438.88,,-0.313,,0.054,,24,"ID value inside the read mux; sign-off setup +0.017 ns, 6 slew pins (25)"
trial-25O,fc627ce+changes,eco,,,1925.56x1438.88,,-0.304,,0.054,,24,"30% slew margin on new cells' nets, two ask inverters; sign-off setup +0.154 ns, 2 slew pins (25)"
eco1-run27,96ef2d1,eco,,,1925.56x1438.88,,-0.307,,0.054,,24,"ECO 1 on run 27 (trial 25P): 106 added, 4 removed, 16 resized in place, 36 moved, 8.28 um; proof passes; check-eco1 ok; sign-off recorded: SIGNOFF PASS, setup +0.150 ns, hold +0.072 ns (25)"
trial-25Q,032ffac,eco,,,1925.56x1438.88,,-0.652,,0.054,,24,"ECO 2 on ECO 1's run 27 database, the CRC test after the register: 11 added, 1 removed, 1 resized, 2 moved, 9.66 um; sign-off recorded: SIGNOFF OPEN, setup -0.632 ns at 8 endpoints, clock slew 186.81 ps (25)"
eco2-run27,a4c26a6,eco,,,1925.56x1438.88,,-0.307,,0.056,,24,"ECO 2 with the CRC test in the packet end record: 26 added, 1 removed, 2 resized, 3 moved, 9.66 um; proof passes; check-eco2 and same outline ok; sign-off recorded: setup +0.150 ns, clock slew 185.46 ps, equivalence item undecided (tool row) (25)"
trial-26A,5897564+changes,eco,,,1925.56x1438.88,,-0.308,,0.056,,24,"ECO 2 on run 27 with ECO 1 kept out of the ingress control register's stretch and drop_crc in it; partial sign-off (clocks): 121.4 ps at drop_crc, 176.0 ps at copy_drop_crc (26)"
trial-26B,5897564+changes,eco,,,1925.56x1438.88,,-0.308,,0.056,,24,"as 26A with the stretch kept for copy_drop_crc; drop_crc 42.6 um from its first place as on run 27; not signed off (26)"
trial-28A,5897564+changes,global_route,42189,479006,1925.56x1438.88,,-0.910,,,0,,"rooms beside the ingress control register's clock gates at placement; the clock tree came out different; gate stopped on setup (26)"
trial-28B,5897564+changes,global_route,42189,479006,1925.56x1438.88,,-0.267,-0.809,0.384,0,,"rooms added after the clock tree, one over its gate; gate stopped on setup at tun_rsp_valid (26)"
trial-28C,5897564+changes,global_route,42189,479006,1925.56x1438.88,,-0.296,-0.717,0.410,1,,"as 28B with clock tree cells held; gate stopped on setup and 1 track of overflow (26)"
trial-28D,5897564+changes,final,42189,479006,1925.56x1438.88,,-0.301,-0.720,0.384,0,24,"rooms in the routed ECO stage's first round; the copy gate's room pushed the two ingress control registers 51 and 56 um west; not taken (26)"
run-28,b9081f1,final,42189,479006,1925.56x1438.88,-1.020,-0.289,-0.709,0.387,0,24,"rooms beside the ingress control register's clock gates in the routed ECO stage's first round, registers held; whole sign-off recorded: SIGNOFF PASS, setup +0.164 ns, hold +0.073 ns, IR 0.196%, no antenna, DRC or routing marker (26)"
eco1-run28,b9081f1,eco,,,1925.56x1438.88,,-0.319,,0.053,,24,"ECO 1 on run 28, kept out of the rooms: 106 added, 4 removed, 16 resized in place, 36 moved, 8.28 um; proof passes; check-eco1 ok; sign-off recorded: SIGNOFF PASS, setup +0.150 ns, hold +0.072 ns (26)"
eco2-run28,b9081f1,eco,,,1925.56x1438.88,,-0.319,,0.055,,24,"ECO 2 on ECO 1's run 28 database, its two flops in the rooms: 27 added, 1 removed, 2 resized, 3 moved, 7.36 um; proof passes; check-eco2 and same outline ok; sign-off recorded: SIGNOFF OPEN on the equivalence tool row alone, setup +0.150 ns, new flops' clock slew 109.5 and 119.8 ps (26)"
trial-29A,32fdeaa+changes,route,42390,,1925.56x1438.88,-1.120,-1.262,,,16758,,"clock-edge reset synchronizers, synthesis as before (FLOW-064); placement 180 tracks of overflow; route stage's repair failed (34)"
trial-29B,1cfdee7,route,41980,478481.4,1925.56x1438.88,-0.877,0.025,0.000,0.095,1,,"synthesis with -needed_arms; 1 track of overflow at the route gate (34)"
trial-29C,1cfdee7+changes,route,41980,478481.4,1925.56x1438.88,-0.877,,,,5,,"29B and improve_placement after the placement's setup repair; dropped (34)"
trial-29D,bf63d11,final,41980,478481.4,1925.56x1438.88,-0.827,-1.337,-6.261,0.267,0,24,"a site of padding beside the scheduler's registers; no overflow; routed ECO round 1 -0.441 to -1.337 ns; sign-off setup -0.840 ns, 4 pins over the slew limit (34)"
trial-29P,bf63d11+changes,final,41980,478481.4,1925.56x1438.88,-0.827,-0.482,-10.002,0.263,0,24,"29D with useful skew at registers left short and slew drivers sized; sign-off electrical passes, setup -0.066 ns (34)"
run-29,18983b7,final,41980,478481.4,1925.56x1438.88,-0.827,-0.314,-6.401,0.263,0,24,"29P and a sizing-only setup pass (trial 29Q); sign-off electrical passes, setup -0.010 ns at one endpoint, hold +0.043 ns (34)"
trial-30A,0606f1d,final,42154,,1925.56x1438.88,-0.773,-1.163,,0.139,0,24,"mended command FIFO clear; global route -0.812 ns, gate widened to -0.9 ns; routed -0.863, routed ECO's first round -2.170 at read_data through the counters' XOR chain (35)"
trial-30C,490a1ae,route,42200,,1925.56x1438.88,-0.435,-1.110,-4.335,0.462,35,,"counts registered; repair on global routes left 35 tracks of overflow, chasing the core reset's 45-buffer chain (35)"
trial-30E,490a1ae+changes,route,42200,,1925.56x1438.88,,-3.146,-87.004,-0.469,1536,,"reset tree taken off and rebuilt with a west branch; repair on global routes left 1,536 tracks (35)"
trial-30F,490a1ae+changes,route,42200,,1925.56x1438.88,-0.435,-2.368,-11.723,0.294,11044,,"west branch on global placement's reset tree; global route -0.481 ns, repair at a fifth of each limit left 11,044 tracks (35)"
trial-30H,490a1ae+changes,route,42200,,1925.56x1438.88,-0.435,-0.484,-1.968,0.216,1,,"30F with hold alone repaired on global routes; 1 track of overflow at the gate (35)"
run-30,811e643,final,42200,576130,1925.56x1438.88,-0.435,-1.354,-6.926,0.104,1,24,"30H with the gate at 1 track; routed -0.695 ns; sign-off setup -0.777 ns (5 endpoints), hold -0.043 ns, 5 slew pins, port skew 0.582 ns, 3 npc.2 markers (35)"
trial-30J,811e643+changes,eco,42200,,1925.56x1438.88,-0.435,-1.495,-7.682,0.095,1,24,"run 30 with one routed ECO round; the limits round alone lost 0.64 ns (35)"
trial-30K,811e643+changes,eco,42200,,1925.56x1438.88,-0.435,-2.223,-9.716,0.389,1,24,"run 30 with weak buffers on the worst paths sized up in the last round; dropped (35)"
trial-31A,885ac92+changes,fix,42200,,1925.56x1438.88,-0.435,-0.777,-1.443,-0.043,1,,"run 30 through a first repair stage on the sign-off's extraction: the router's hold repair put in 119 buffers and left the end at -0.043 ns, its setup sizing took back every step (36)"
trial-31B,885ac92+changes,fix,42200,,1925.56x1438.88,-0.435,-0.329,,0.071,1,,"own hold cell and timed sizing, changed cells alone legalized; a grown cell put 357.56 um away (36)"
trial-31C,885ac92+changes,fix,42200,,1925.56x1438.88,-0.435,0.051,0.000,0.071,1,,"buffer runs cut, cells within 12 um free; figures before routing; six cells pushed over 12 rows, one 385 um (36)"
trial-31E,885ac92+changes,final,42200,,1925.56x1438.88,-0.435,-0.008,-0.013,0.073,1,24,"first make run, clkbuf_1 on the tunnel registers, one round; sign-off groups: clock slew 168.06 ps at tt, slew 4 pins (36)"
trial-31F,885ac92+changes,fix,42200,,1925.56x1438.88,-0.435,-0.015,-0.015,0.073,1,24,"two rounds at 0.05 ns; the stage's check (36)"
trial-31-padding,885ac92+changes,route,42200,,1925.56x1438.88,,-1.112,,,,,"and2_0 padded on both sides in every stage; route gate stop at global route (36)"
trial-31G,885ac92+changes,fix,42200,,1925.56x1438.88,-0.435,-0.415,-0.550,0.360,1,24,"three rounds at 0.10 ns; the second round moved 628 cells up to 67 um; start of the third round; stopped (36)"
trial-31H,885ac92+changes,fix,42200,,1925.56x1438.88,-0.435,-0.115,-0.115,0.074,1,24,"one round at 0.15 ns; the stage's check, 3 slew pins (36)"
trial-31I,38d6a0c,final,42200,576222,1925.56x1438.88,-0.435,0.078,0.000,0.074,1,24,"clock cells at registers left short, two rounds; whole sign-off: slew at load_slew24349/A 1.069 ns, which the router's timer read at 0.60 ns (36)"
run-31,f884551,final,42200,576256,1925.56x1438.88,-0.435,0.072,0.000,0.047,1,24,"OpenROAD's slew list and repeaters; whole sign-off SIGNOFF PASS with the records of 78d1996; ECO 1 -0.520 ns at 8 endpoints (36)"
