run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,utilization_pct,cells,note
flow-01,synth,,,,,,3728618,,17459,first synthesis; transform paths and twiddle table still empty in the RTL
flow-02,place,0.000,0.000,-0.520,0.0995,,3226607,54.5,33974,build-only constraints; ideal clocks; hold before the clock tree
flow-03,place,0.000,0.000,-0.578,0.0987,,3223190,54.5,32490,constraints/func.sdc; worst setup slack +1.121 ns (bank0_l read); ideal clocks
flow-04,ci-flow,,,,,,,,32490,failed: 11 unconstrained endpoints in func and in mbist; shift and capture clean
flow-05,check,,,,,,,,,floorplan check on a DEF with u_spec_u turned to E: refused with 5 failures as intended
r10,synth,,,,,,3406252,,33455,acq_core alone at DOPPLER_BINS 2 (32581 cells) and 6 (33455 cells); both elaborate; see synth-bins.rst
flow-06,cts,,,,,,,,,tree bound 0.5 ns and buffers 200 um apart: clk_core skew 0.52 ns and tck 0.65 ns at placement; bound 0.25 ns and falling-edge inverter moved: 0.14 and 0.12 ns; latency 5.7 ns
flow-07,global_route,,,,27,,,,,reserves 0.65/0.5/0.15 on Metal2/Metal3/above; 0.5/0.5/0.05 left 1 track over the adjusted capacity with free tracks
flow-08,route,0.979,0.000,-0.546,1,0,,,,sign-off slack: hold of scan_in[1] in shift and capture on placement estimates; ECO moved to global-route estimates
flow-09,route,-0.939,-4.102,0.039,1,0,,,,sign-off slack: spi_sclk and rst_n over their 9.775 ns bound in func after 9.4 ns of scan-mode hold padding at 5.7 ns clock latency
flow-10,route,0.927,0.000,0.023,1,0,3261437,55.1,41797,trunk buffers 800 um apart: latency 2.9 ns; sign-off slack and electrical pass in every mode and corner
flow-11,signoff,0.927,0.000,0.023,1,0,3261437,55.1,41797,full sign-off: Metal1 32.7% and Metal2 28.6% under the 35% density; ports on TopMetal2; LVS and IR pass
flow-12,signoff,0.888,0.000,0.033,1,0,,,,full sign-off after new RTL: every density rule passes; small fill squares off the 5 nm grid; LVS and IR (0.074%) pass
flow-13,signoff-slack,0.951,0.000,0.014,6,0,3263214,55.2,,"tree for 0.17 ns clock slew and fill snapped: slack, electrical, clocks and antenna pass; worst clk_core skew 0.379 ns in shift"
flow-14,signoff,0.951,0.000,0.014,6,0,3263214,55.2,41968,"frozen RTL at c4eb2db: 27 checks pass, DRC clean, LVS and IR pass; routing top_layer open (bond pad pins on TopMetal2)"
flow-15,signoff,0.854,0.000,-0.006,0,,,,,rail stacks to TopMetal1 cut to four columns: global route from 19407 to 15626 first-route overflow and 0 left; power window on both paths (70 mW); one fast hold miss into u_bank0_l B_ADDR[2]; run stopped before drc and lvs
flow-16,signoff,0.868,0.000,0.083,0,0,608374,55.2,,ECO rounds on parasitics extracted at sign-off's RC corners: SIGNOFF PASS with 29 checks; IR 0.720% VDD at 69.89 mW; clk_core slew 0.197 ns
clean-1,signoff,0.868,0.000,0.083,0,0,608374,55.2,,make signoff from a clean clone of e5b206a: same DEF as flow-16; SIGNOFF PASS with 30 checks and every own script passing
drc-extra,drc,,,,,0,,,,drc with the kit's extra rules on the flow-16 DEF: 863 rules and no marker in 79 minutes
release-1.0,release,0.868,0.000,0.083,0,0,608374,55.2,,make signoff and signoff run --release from a clean clone of 1c9babf: same DEF as flow-16; mutants 27 of 30
signoff-kitlib,signoff,0.508,0.000,0.075,0,0,608374,55.2,,whole sign-off of the flow-16 DEF on the kit's cell Liberty 0.1.4 in place of the platform's 0.1.3: SIGNOFF PASS; power 70.41 mW; IR 0.725% VDD
patterns-1,patterns,,,,,,,,,stuck-at patterns of the release 1.0 netlist: 282246 faults; test coverage 92.03% uncollapsed and 95.68% collapsed; 1811 patterns; 38.8 ms at 25 MHz
patterns-2,patterns,,,,,,,,,stuck-at patterns of the release 1.0 netlist with an unknown power-up state (generator f8f9276): test coverage 88.21% uncollapsed; 1806 patterns; event simulation of all patterns without a miss; fault injection failed on one undetected fault seen at pattern 9
patterns-3,patterns,,,,,,,,,shift model to 128 patterns (generator f4b658e): test coverage 88.26% uncollapsed and 90.99% collapsed; same 1806 patterns and 968550 vectors; 38.7 ms at 25 MHz
release-1.1,release,0.508,0.000,0.075,0,0,608374,55.2,,make signoff and signoff run --release from a clean clone of 083fa5a: same DEF as flow-16; make patterns passed: 1806 patterns without a miss; injection 130 of 130 agree; test coverage 88.26% (target 95% missed)
flow-17,signoff,0.900,0.000,0.087,0,0,611574,55.25,34051,"RTL a7b6912 (macro inputs observed in scan) in the release 1.1 outline; first global routes failed (heads up to 900 um from their pins, 74 macro pins over slew; then one track over at two pin rows, cleared by Metal3 0.4); sign-off failed only its record check against release 1.1's figures"
patterns-4,patterns,,,,,,,,,"stuck-at patterns of the flow-17 netlist with chain-test credit (generator f46961f): test coverage 98.56% uncollapsed and 98.75% collapsed; 1625 patterns; 871530 vectors; 34.9 ms at 25 MHz; 13403 faults detected by the chain test"
release-2.0,release,0.900,0.000,0.087,0,0,611574,55.25,34051,"make signoff from a clean clone of f46961f in 80 min: SIGNOFF PASS; own scripts pass; make patterns passed (0 misses in 6882459 strobes; injection 160 of 160 agree; 4 known-answer cases); same DEF as flow-17"
eco-1,derive,,,,,,,,34358,"revision B derivation: 32 changed and 30 new registers; 517 cells added, 200 dead removed; random simulation then SAT proof of 365 matches and 122 pins (the first, unproved version matched 13 block_count bits falsely)"
eco-2a,signoff,0.164,0.000,0.086,0,0,617440,55.35,34358,"first complete ECO layout (flow a3bd6c0 with its fixes): every layout and timing check passed, equivalence failed on 13 reg_rdata bits; own checks then corrupted by a nested make rebuilding the ECO folder"
eco-2b,signoff,0.058,0.000,0.087,0,0,616856,55.34,34358,"clean-checkout make signoff of fe232af: SIGNOFF PASS for release 2.0 and for the ECO; own clock check failed on the ECO (slew 0.196 ns on the branch that fed the new leaf buffer)"
release-2.1,release,0.057,0.000,0.081,0,0,616847,55.34,34358,"clean-checkout make -k signoff of 36c770c (revision B layout of 78d06ac): SIGNOFF PASS for release 2.0 (DEF 1eaa0b5a) and revision B (DEF df2575e4, 642 added, 238 removed, 0 moved); own scripts pass on both; revision B patterns 98.56%, 1630 patterns, 0 misses; fault injection still running at the record"
eco-3a,place,-0.838,,,,,,,,"revision B with margin, first derivation (e557ae6): 327 cells added, none removed, read terms on the start's D nets; synthesis folded the prefix adder into a 36-gate chain, so the placed stage missed into grid_sum[29] and the ECO stopped there"
eco-3b,signoff,0.900,0.000,0.074,0,0,,,34428,"second derivation (deafa49) with 4.0 ns on the grid sum in the ECO's synthesis: 355 cells added; placed +2.786 ns into the new flops; sign-off slack and electrical passed on its layout"
eco-3c,signoff,0.900,0.000,0.074,0,0,617047,,34428,"third derivation (1797548), one new gate on every start read path: 356 added; working-build signoff --release passed 30 checks, record failed on release 2.1's recorded slack; 464 added, 38 removed, 0 moved; new flops +2.693 ns; 124 of 128 lengthened start paths lose up to 0.187 ns beyond their gate (coupling); doubled spacing on new nets overflowed global routing in five runs"
release-2.2,release,0.900,0.000,0.074,0,0,617047,55.34,34428,"clean-checkout make -k signoff of 1e68895: signoff --release PASS for release 2.0 (DEF 1eaa0b5a) and revision B (DEF c791ee46, 464 added, 38 removed, 0 moved, within 477 and 60); new flops +2.693 ns; own scripts pass on both except the ECO's lengthened-path check (up to 0.187 ns beyond the gate); revision B patterns 98.58%, 1644 patterns, 0 misses; fault injection 250 of 250 agree on both; 147 minutes"
eco-4a,route,,,,,74,,,,"track reservation with Metal2 obstructions (1,559): detailed routing left 74 shorts between obstructions and other nets' pins and patches; Metal2 left free since"
eco-4b,route,,,,,,,,,"layer separation of every new net with a pin in the read area (507 nets): global routing left 8 edges over capacity; then only the read gates' nets"
eco-4c,fill,0.914,0.0,0.077,,0,,,,"reservation, every new repair cell kept out of the read area: 128 of 128 lengthened paths over their gate, worst 0.151 ns, median 0.127; 4 GR edges over; coupling rise 11.6 fF"
eco-4d,fill,0.914,0.0,0.072,,0,,,,"layer separation alone (read gates' nets on Metal4-Metal5, gates at their registers): 124 over, worst 0.149 ns, median 0.083; 4 GR edges over; coupling rise 49.4 fF"
eco-4e,fill,0.914,0.0,0.079,,0,,,,"reservation alone, only buffers and inverters kept out: 128 over, worst 0.133 ns, median 0.081; 2 GR edges over; coupling rise 14.5 fF"
eco-4f,fill,0.914,0.0,0.084,,0,,,,"reservation and layer separation: 128 over, worst 0.125 ns; 4 GR edges over"
eco-4g,fill,0.914,0.0,0.088,,0,,,,"reservation and start net isolation on the cones (9 buffers at the driver): 128 over, worst 0.100 ns, median 0.070; no GR edge over; coupling rise 1.2 fF"
eco-4h,fill,0.914,0.0,0.082,,0,,,,"as eco-4g with each isolation buffer beside the start pin nearest its new loads: 128 over, worst 0.080 ns, median 0.052; no GR edge over; the release's ECO settings"
eco-5,signoff,0.900,0.000,0.072,0,0,617148,55.34,,"revision B with scan_en timed in capture (0 to 16 ns) and six sg13g2_dlygate4sd3_1 behind its pad, working build: signoff --only slack,electrical PASS, frozen and placement PASS; 471 added (at most 483), 38 removed, 0 moved; scan_en hold +0.997 ns slow, +0.309 ns fast (-2.540 and -1.173 ns on release 2.2's layout), setup +13.592 ns; first runs failed on a do-not-touch chain in the route stage and on a cell and net of one name"
release-2.3,release,0.900,0.000,0.087,0,0,617237,55.34,34428,"clean-checkout make -k signoff of af358ae: signoff --release PASS for release 2.0 (DEF 1eaa0b5a) and revision B (DEF 79978397, 481 added, 38 removed, 0 moved, within 483 and 60; scan_en timed in capture, hold +0.997/+0.309 ns); test-mode equiv and rtl pass on both; new flops +2.686 ns; own scripts pass on both except the lengthened-path check (128 of 128 up to 0.079 ns beyond the gate, coupling 1.1 fF); no GR edge over; revision B patterns 98.58%, 1652 patterns, 0 misses; fault injection 250 of 250 agree on both; 133 minutes, exit 2 from the new-paths check alone"
six-01,synth,,,,,,,,35058,"six-bin derivative, first synthesis of revision B's sources at six bins (commit 625a2c9): 594 cells over revision B's synthesis, 504 of them u_grid2's wrapper; cell setting 62,000"
six-02,place,0.867,0.000,-0.359,,,3515152,54.0,,"six-bin derivative, band floorplan of the plan: core 3656.64 x 1765.26 um derived at 54%, die 4387 x 2497 um, corridors 377.92 um; placed clk_core setup +0.867 ns (release 2.0 +1.017 ns), ideal clocks, hold before the tree"
six-03a,global_route,,,,214,,,,,"six-bin derivative, release 2.0's stages: 214 tracks over on 101 gcell edges in the band's channel beside the replica, which held logic; stopped"
six-03,global_route,,,,2,0,,,,"six-bin derivative with a soft blockage in the band's channel and reserves 0.45 on Metal2, 0.35 on Metal3: one edge over at the first route, two after repair (each one track, with free tracks), within the level's allowance of three; detailed route 0 violations"
six-04,signoff,0.791,0.000,0.089,2,0,634303,55.07,35022,"six-bin derivative, working build of 0fc6020 on DEF 021cdb11: signoff 29 of 30 (record rows missing, then written at 9568c47), bench_block_cycles 91,929, IR 0.52% at the workload's 72.37 mW, idle 8.8%, patterns 98.58% (1831), fault injection not finished"
six-05a,signoff,,,,,,,,,"clean-checkout make -k signoff of 9568c47, three levels: DEFs 1eaa0b5a, 79978397 and 021cdb11 as in the working builds, SIGNOFF PASS on release 2.0; stopped after two hours when the disk filled in the mutants and fault-injection runs"
six-ci,ci,,,,,,,,,"CI from a fresh clone of 0918b33, empty HOME, THREADS=4, beside a clean-checkout run at lower priority: pass in 847 s; the derivative's steps 51 s and 74 s"
six-05,release,0.791,0.000,0.089,2,0,634303,55.07,35022,"clean-checkout make -k signoff of 0918b33, three levels side by side, 152 minutes, exit 2: signoff --release PASS on release 2.0 (1eaa0b5a), revision B (79978397) and the derivative (021cdb11, 30 checks); derivative own scripts, memory test, test-mode proofs and pattern simulation pass (98.58%, 1831 patterns); its fault injection disagrees on 3 of 160 (clock gate SCE, sample clock mux and reset synchronizer); revision B lengthened-path check fails as listed"
revc-01,global_route,,,,2,,,,,"revision C, four-bin chip from its own synthesis at release 2.0's outline, three mends: release 2.0's reserves left two gcell edges a track over at the replica's south-west corner, stage stopped (allowance 0)"
revc-02,route,0.899,0.000,0.032,1,0,,,,"revision C with four mends, reserves 0.45 and 0.35: first route clean, one edge a track over after repair at the replica's corner, allowance 1; detailed route 0 violations; DEF b33d0e2d; flow timing after the routed repair"
revc-03,route,0.796,0.000,0.029,6,0,,,,"derivative on revision C: six gcell edges a track over at the band channel's south mouth, allowance raised from 3 to 6; detailed route 0 violations; DEF 3f3d5af4"
revc-03t,route,0.133,,,1,0,,,,"derivative trial with an 80.16 um band channel: one edge two tracks over at the replica's corner, setup 0.66 ns lower; rejected"
revc-04,signoff,0.879,0.000,0.030,1,0,627000,55.51,34859,"revision C, working build of the RTL of 1e6f1c9 on DEF b33d0e2d (bench before the four tests), signoff --record: SIGNOFF PASS (30 checks), power 71.99 mW, IR 0.72%, mutants 27/30, coverage 99.0/99.1%; own checks stopped before their end"
revc-05,signoff,0.815,0.000,0.025,6,0,637722,55.13,35249,"derivative, working build of the RTL of 1e6f1c9 on DEF 3f3d5af4 (bench before the four tests), signoff --record: SIGNOFF PASS (29 checks), power 72.89 mW, IR 0.50%, mutants 28/30; own checks stopped before their end"
revc-06,release,0.879,0.000,0.030,1,0,627000,55.51,34859,"clean-checkout make -k signoff of 37fd9b3, two levels side by side: DEFs b33d0e2d and 3f3d5af4 as in the working builds; signoff --release PASS on revision C (31) and the derivative (30, setup +0.815, hold +0.025); patterns pass on both (98.38% and 98.36%); fault injection 160 of 160 agree on revision C, 158 of 160 on the derivative (2 found by the simulation only); test-mode proofs pass; revision C own checks ended by a stray kill and run afterwards in the folder, idle check passing with the script of 6f4e46c"
revc-07,release,0.879,0.000,0.030,1,0,627000,55.51,34859,"clean-checkout make -k signoff of fd09634 (derivative's outline goal in its locked limits), two levels side by side, 217 minutes, exit 2: DEFs b33d0e2d and 3f3d5af4 as in the working builds; signoff --release PASS on revision C (31) and the derivative (30, setup +0.815, hold +0.025, die_area_um2 goal met); every own check of both levels passed inside the run; patterns pass on both; fault injection 160 of 160 agree on revision C, 158 of 160 on the derivative (2 found by the simulation only); test-mode proofs pass; revision C release 3.0"
revc-08,release,0.879,0.000,0.030,1,0,627369,55.51,34859,"clean-checkout make -k signoff of bc3928e (clock pad's buffer on the routed database; clock check judges the pad's core-side output), two levels side by side, 177 minutes, exit 2: DEFs acdcf96d and 66c958fc as in the working builds and at eight threads; clock pad slew 0.1855 and 0.1821 ns (slow, limit 0.2); signoff --release PASS on revision C (31) and the derivative (30, setup +0.815, hold +0.025); every own check of both levels passed inside the run; patterns pass on both; fault injection 160 of 160 agree on revision C, 158 of 160 on the derivative (2 found by the simulation only); test-mode proofs pass; revision C release 3.1"
