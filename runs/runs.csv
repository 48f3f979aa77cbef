run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,record,note
regions_overlapping,tile,place,,,,,,,21938,tile_regions.rst,landed units with a stand-in network interface; legalization failed 44079 sites short
regions_disjoint,tile,place,0.0,0.0,,0.0966,,3896.1,23859,tile_regions.rst,landed units with a stand-in network interface; ideal clocks
first_synthesis,tile,synth,5.0,,,,,3914.9,25859,tile_first_synthesis.rst,STORE_DEPTH 16; slack as synthesis estimates it after layout
first_placement,tile,place,0.0,0.0,,0.0961,,4525.7,27533,tile_first_synthesis.rst,ideal clocks; worst end +78 ps in the FPU
first_placement,array_top,place,0.0,0.0,,,,7144.3,44601,array_top_first_placement.rst,tile abstract without timing; paths through tiles untimed
gates_where_placed,tile,cts,19.5,0.0,15.0,,,,25342,tile_clock_tree.rst,stand-in network interface; unit gates where placement left them; latency 202 to 266 ps and skew 64 ps at SS
gates_at_centre,tile,cts,48.1,0.0,15.0,,,,25387,tile_clock_tree.rst,stand-in network interface; unit gates at the die centre; latency 181 to 260 ps and skew 79 ps at SS
gates_at_clock_pin,tile,cts,53.9,0.0,15.0,,,,25123,tile_clock_tree.rst,stand-in network interface; unit gates above the clk pin; latency 191 to 257 ps and skew 66 ps at SS
skew_bound_25,tile,cts,98.5,0.0,15.0,,,,25603,tile_clock_tree.rst,stand-in network interface; latency up to 334 ps for 3 ps less skew; bound kept at 50 ps
first_backend,tile,route,89.5,0.0,13.3,0,2,4684.8,29241,tile_backend.rst,full tile; sign-off setup +98 ps and hold +10 ps; 9 slew misses on the scan_en tree
scan_tree_repair,tile,route,34.7,0.0,13.2,0,2,4701.4,29281,tile_backend.rst,scan trees repaired at the clock tree only; 18 slew misses at sign-off
scan_tree_kept,tile,route,57.9,0.0,14.0,0,2,4705.2,29293,tile_backend.rst,scan trees repaired and kept; sign-off setup +69 ps and hold +10 ps; electrical passed
pins_clear_of_straps,tile,route,25.7,0.0,13.7,0,0,,29304,tile_backend.rst,trial with N and S pins 0.084 um clear of the M5 straps; no router marker
eco_tight_uncertainty,tile,eco,6.0,0.0,4.8,0,2,,29002,tile_backend.rst,stand-in network interface; test of the ECO stage with 100 ps setup and 30 ps hold uncertainty; from -16.3 ps setup and -8.8 ps hold
noise_cures_on,array_top,route,,,,,,,53300,array_top_backend.rst,trial; crosstalk buffering put 26778 buffers on nets into or over the tiles at global routing; GRT-0232 congestion
sram_pins_off_track,array_top,route,-371.9,-6736.9,15.0,0,,8151.2,53475,array_top_backend.rst,trial; noise cures off; global routes clean; DRT-0073 no access to 1646 turned SRAM pins
buffer_distance_60,array_top,cts,20.6,0.0,15.0,,,8043.1,52908,array_top_backend.rst,trial; 60 um between tree buffers; clk latency 798 to 978 ps at SS; dropped
first_make_backend,array_top,eco,10.5,0.0,11.6,0,4219,8282.4,55912,array_top_backend.rst,make array_top-backend; turned SRAM pins leave the router's violations; clk latency 495 to 621 ps and skew 126 ps at SS
first_signoff,array_top,signoff,-2.2,-2.2,11.5,0,7187,8283.5,55936,array_top_backend.rst,sign-off on make array_top-backend; clocks pass at 574 ps mean arrival and 61 ps skew; routing and lvs fail on router shorts; electrical 14 slew pins; ir 5.45% VDD
release_1,tile,signoff,61.1,0.0,12.2,0,1,4564.8,28304,tile_signoff_release_1.rst,whole sign-off run of a clean checkout at ddcdfc9; 25 checks pass; drc fails on one marker
drc_release_layout,tile,signoff,,,,,1,,,tile_drc.rst,--only drc on the release_1 layout; V0.M1.AUX.3 at (59.81 17.15) in u_dyn_router._283_ (OAI21x1 placed MY) where the router's M1 jog and patches cross the A2 stub; 36 of 81 windows
pin_stub_eco,tile,signoff,61.2,0.0,12.2,0,0,4564.8,28304,tile_drc.rst,ECO routes again the 14 nets that crossed a pin stub of their own; drc passes on 36 of 81 windows and on 36 more drawn with --seed 2; slack electrical routing and lvs pass
read_gather_two_cycles,array_top,eco,33.9,0.0,8.4,0,4247,8138.5,53079,array_top_crossings.rst,make array_top-finish on 4 threads; register port read data gathered over two cycles; sign-off slack on this layout +54.2 ps setup at SS and +7.8 ps hold at FF; crossings rtl equiv and gatesim pass
flat_old_floorplan,array_top,final,-6.1,-6.1,9.9,,,8282.4,55912,checks.rst,flat timing with the eight routed tiles of release_1 on the layout of first_make_backend (rebuilt at 5822847); func and bist miss at scan_out[29] at SS
release_2,tile,signoff,61.2,0.0,12.2,0,0,4564.8,28304,tile_signoff_release_2.rst,whole sign-off run of a clean checkout at 6dd9647 (frozen RTL; pin stub ECO); SIGNOFF PASS with 26 checks
standing_srams,array_top,eco,87.5,0.0,13.7,0,0,7929.2,51202,array_top_standing_srams.rst,SRAMs standing in 84 um bands; no router violation; the sign-off run's IR fed at the bumps read VDD 3.64% (code bank 1)
clean_build_6dd9647,array_top,eco,148.2,0.0,13.1,0,0,7880.5,49929,array_top_standing_srams.rst,clean checkout with the frozen RTL and the pin stub ECO; 30 stubs repaired; mesh still at the bump pitch
mesh_10um_stub_open,array_top,finish,70.2,0.0,10.3,0,1,7955.2,51446,array_top_standing_srams.rst,M8 and M9 every 10 um; pin stub repair with both stubs of a NAND3x1 pin blocked left net6977 open; extraction refused the layout (RCX-0577)
mesh_10um,array_top,eco,70.3,0.0,10.3,0,0,7955.2,51446,array_top_standing_srams.rst,M8 and M9 every 10 um; 35 of 36 crossed stubs repaired; net6977 left crossing one stub of a NAND3x1 pin; the layout of release_2
release_2,array_top,signoff,89.5,0.0,12.5,0,0,7956.2,51470,array_top_signoff_release_2.rst,whole sign-off run of a clean checkout at 6dec81e; 27 pass; gatesim failed on the edge link model and ir on a stale pending row; both pass when run again at 62a7970; drop VDD 1.04% VSS 1.09%
clock_balance,array_top,finish,125.5,0.0,12.1,0,0,7895.1,49880,array_top_clock_balance.rst,SRAM gates a tree level up and 22 BUFx4 before SRAM gates and lockup leaves; clk spread without derates 62.2 to 56.8 ps at SS and 41.4 to 36.5 ps at FF; ECO reroutes the nets around a net that the stub repair left open
closure_1,tile,final,61.2,0.0,12.2,,0,4564.8,28304,closure_1.rst,make signoff of a clean checkout of cb239b2; SIGNOFF PASS
closure_1,array_top,final,153.7,0.0,12.3,,0,7847.2,49889,closure_1.rst,make signoff of a clean checkout of cb239b2; SIGNOFF PASS; SRAM clock balance; project checks pass
release_1.0,tile,final,61.2,0.0,12.2,,0,4564.8,28304,release_1.0.rst,make signoff RELEASE=1 of a clean checkout of 25528d4; SIGNOFF PASS with the release bars; layout as closure_1
release_1.0,array_top,final,153.7,0.0,12.3,,0,7848.3,49889,release_1.0.rst,make signoff RELEASE=1 of a clean checkout of 25528d4; SIGNOFF PASS with the release bars; project checks pass; layout as closure_1
power_bases_1.0,array_top,final,,,,,,7847.2,49889,power_bases_1.0.rst,"sign-off power of every bench run at SS and TT on the release 1.0 layouts; idle 14.3% (SS) and 11.5% (TT) of full load by simulation, 8.9% and 6.9% estimate; R by simulation 1.180 and 1.110 at SS, 1.191 and 1.126 at TT"
gating_trial_a,array_top,route,,,,,,8013.6,51461,idle_power_gating.rst,every arbiter register behind its core gate with the inferred gates below it; tree depth 5 to 13 and every latency about 70 ps later (592.8 ps at routing with derates); dropped
gating_trial_e,array_top,finish,106.9,0.0,12.6,,0,8021.1,51425,idle_power_gating.rst,"load-enabled wide registers on the free clock; insertion 515.4 ps, global skew 63.2 ps, path skew 93.2 and 92.3 ps; idle top cells 2.62 mW at SS"
gating_trial_raise_all,array_top,cts,-18.6,-118.1,-91.3,,,8363.9,56004,idle_power_gating.rst,362 other gates raised 685 levels; latency 386.8 to 778.9 ps; dropped
gating_1,array_top,final,104.6,0.0,9.0,,0,7969.4,51292,idle_power_gating.rst,"8c915b6; sign-off slack,clocks,electrical pass; idle 9.5% of full load at SS by simulation (6.2% estimate); check-clock-top fails path skew 118.8 and 121.3 ps; flat timing passes; ECO took 7 rounds after 6522 router markers"
balance_trial_raise,array_top,balance,,,,,,,,idle_power_gating.rst,post-route clock balance with raises onto the buffers' input nets; top sinks drifted from 437.9-519.9 to 445.3-548.4 ps over six rounds; dropped
balance_trial_narrow,array_top,balance,,,,,,,,idle_power_gating.rst,resize and pad in a window 40 ps wide; 451.7-507.7 ps with 368 sinks outside and no move left; dropped
closure_2,tile,final,61.2,0.0,12.2,,0,4564.8,28304,closure_2.rst,make signoff at 80e2fc6 in the working checkout (layouts already built); SIGNOFF PASS; layout as release 1.0
closure_2,array_top,final,105.7,0.0,12.8,,0,8017.7,51876,closure_2.rst,make signoff at 80e2fc6 in the working checkout (top built at eba0157 with the clock balance stage); SIGNOFF PASS; every project check passes; idle 9.5% and two tiles 18.8% at SS by simulation; path skew 90.9 ps
release_1.1_start_2,array_top,final,,,,,,,,release_1.1.rst,make signoff RELEASE=1 at b0d1a0c; tile SIGNOFF PASS; the top's sign-off run killed out of memory after 62 minutes beside four drop runs; stopped; three drop runs at a time again in cc88b98
release_1.1,tile,final,61.2,0.0,12.2,,0,4564.8,28304,release_1.1.rst,make signoff RELEASE=1 at cc88b98 on a clean checkout; SIGNOFF PASS with the release bars; layout of closure_2 byte for byte
release_1.1,array_top,final,105.7,0.0,12.8,,0,8017.7,51876,release_1.1.rst,make signoff RELEASE=1 at cc88b98 on a clean checkout; SIGNOFF PASS with the release bars; every project check passes; layout of closure_2 byte for byte
bist_hold_build_1,array_top,eco,105.4,0.0,12.4,,0,7960.8,51143,bist_hold.rst,top with bist_hold and the balance stage of release 1.1; a round read open nets and the rounds drifted (669 sinks outside after six); not judged
bist_hold_build_2,array_top,final,114.4,0.0,13.1,,0,7937.4,50905,bist_hold.rst,balance repairs each round's route; closed in three rounds; check-clock-top FAIL path skew at SS 100.7 ps setup and 103.9 ps hold
bist_hold_build_3,array_top,eco,,,,,,,,bist_hold.rst,balance window ends at the tiles' latest register; a repair around 1498 whole-die M1 markers rerouted 12651 nets; ECO stopped with 116 pin stubs crossed
bist_hold,tile,final,61.2,0.0,12.2,,0,4564.8,28304,bist_hold.rst,make signoff at e85310e in the working checkout (both levels built on a new machine); SIGNOFF PASS; layout of release 1.1 (final DEF checksum of release_1.0)
bist_hold,array_top,final,126.2,0.0,7.9,,0,7897.5,50387,bist_hold.rst,make signoff at e85310e; SIGNOFF PASS; every project check passes; build 4 (many markers routed again as they are); path skew 96.1 ps; idle 9.7% and two tiles 19.0% at SS by simulation
stop_reservation,tile,final,61.2,0.0,12.2,,0,4564.8,28304,stop_reservation.rst,make signoff at 2509bb0 (tests and extra bench for an x31 reservation kept through stop or reset); both levels rebuilt on a new machine byte for byte as bist_hold; SIGNOFF PASS
stop_reservation,array_top,final,126.2,0.0,7.9,,0,7897.5,50387,stop_reservation.rst,make signoff at 2509bb0; SIGNOFF PASS; every project check passes; figures equal bist_hold
