run,level,stage,commit,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,notes
synth-engine,pse_engine,synth,ab590e4,0.103,0.000,-0.047,,,2992.3,25069,OFFSETS 16; 3536 flops; 22589 less buffers and ties; reg-to-reg 0.520; flow uncommitted
synth-table,pse_table,synth,ab590e4,0.150,0.000,-0.047,,,1515.9,11058,2509 flops; 10138 less buffers and ties; reg-to-reg 0.590; table RTL uncommitted at this run
synth-tile,pse_tile,synth,ab590e4,0.305,0.000,-0.017,,,911.9,5620,2356 flops; 5456 less buffers and ties; partitions as views from their netlists; top RTL uncommitted
synth-engine-offsets12,pse_engine,synth,ab590e4,0.103,0.000,-0.047,,,2811.1,23299,OFFSETS 12 trial; 3492 flops; 21045 less buffers and ties; reg-to-reg 0.527
synth-engine-offsets20,pse_engine,synth,ab590e4,0.103,0.000,-0.047,,,3446.2,29844,OFFSETS 20 trial; 3600 flops; 26473 less buffers and ties; reg-to-reg 0.532
synth-engine-adder-map,pse_engine,synth,ab590e4,0.103,0.000,-0.047,,,2986.8,24859,recipe trial with FAx1 and HAxp5 map; reg-to-reg 0.374; not adopted
synth-engine-abc-speed,pse_engine,synth,ab590e4,0.103,0.000,-0.047,,,3018.5,21391,recipe trial with the ORFS speed script; reg-to-reg 0.492; not adopted
pd-engine-density62,pse_engine,place,04df078,0.130,0.000,-0.040,14547,,3255.3,25765,density 0.62; grt adjustments 0.5 on M2-M3 and 0.3 on M4-M5; utilization 51.4%; area and cells with taps; flow uncommitted
pd-engine-density45,pse_engine,place,04df078,0.126,0.000,-0.040,0,,3338.1,26175,density 0.45; grt adjustment 0.25; utilization 53.0%; lookup pins at the west end; flow uncommitted
pd-table-density62,pse_table,place,04df078,0.050,0.000,-0.040,128527,,1971.4,15890,density 0.62; no channel blockage; grt adjustments 0.5 and 0.3; utilization 53.3%; flow uncommitted
pd-table-soft,pse_table,place,04df078,0.001,0.000,-0.040,32366,,2112.7,17202,density 0.35; soft blockage in the pin channels; grt 0.25; utilization 52.9%; flow uncommitted
pd-table-soft-north,pse_table,place,04df078,0.003,0.000,-0.040,34332,,2081.6,16991,as pd-table-soft with the E2 and E3 pins over the SRAMs; utilization 52.8%; flow uncommitted
tile-place-standin,pse_tile,place,8047714,-0.111,-3.855,0.005,,,2468.4,13157,stand-in netlist and abstracts for flow bring-up only; flow uncommitted
tile-place-1,pse_tile,place,8047714,-1.067,-55.802,0.028,,,2250.1,14280,global placement reverted at overflow 0.195; 10354 buffers and inverters; s_axis_tvalid to u_dispatch.credit 27 cells; table not timed; 40 logic cells in the table-E0 channel; flow uncommitted
pd-engine-place,pse_engine,place,8047714,0.124,0.000,-0.040,0,,3361.3,26415,final; density 0.45; lookup pins mid south edge; utilization 52.3%; reg-to-reg 0.201; hold is the input margin at ideal clock; flow uncommitted
pd-table-place,pse_table,place,8047714,0.003,0.000,-0.040,26134,,2017.7,14530,final; no rows in the pin channels; density 0.35; utilization 52.6%; 966 overflow in pin channel markers; flow uncommitted
tile-place-plain-trial,pse_tile,place,8047714,-1.079,-67.190,0.031,,,,,global placement not timing driven; reverted at overflow 0.25; not adopted; flow uncommitted
scan-engine,pse_engine,scan,454b1cd,0.116,0.000,-0.043,,,3360.9,26404,10 chains of 353 to 354 flops; scan wire 5593 um; no buffers; shift simulation passed (394 shifts); flow uncommitted
scan-table,pse_table,scan,454b1cd,-0.007,-0.029,-0.040,,,2017.3,14521,8 chains of 313 to 314 flops; scan wire 4411 um; SI loads on rsp_data outputs (placed WNS +0.003); shift simulation passed (354 shifts); flow uncommitted
scan-tile,pse_tile,scan,454b1cd,-1.074,-57.721,-0.007,,,2428.7,20244,7 chains of 369 to 370 on clk and 1 of 90 on s_axil_aclk; 65 scan buffers; all 56 chains passed the shift simulation; setup misses were there after placement (WNS -1.067); flow uncommitted
targets-placed-engine,pse_engine,place,23fad17,,,,,,3315.3,24840,own targets on 3_scan.odb; utilization 52.28%; SLVT 6.45%; hold buffers not judged before hold repair; area without taps; targets scripts uncommitted
targets-placed-table,pse_table,place,23fad17,,,,,,,13656,own targets on 3_scan.odb; utilization 52.56%; SLVT 9.73%; hold buffers not judged before hold repair; targets scripts uncommitted
targets-placed-tile,pse_tile,place,23fad17,,,,,,,14344,own targets on 3_scan.odb; widest channel 10.80 um; SLVT 16.99% of top cells and 7.99% of 127360 tile cells; clock items need the tree; targets scripts uncommitted
flat-placed-ss,pse_tile,place,23fad17,-1.069,-63.822,-0.010,,,,,flat sta at SS func with placed netlists and estimated SPEF joined on the partition pins; ideal clocks; scan_shift setup 0.312; read with -path top to u_table 0.272 against -0.121 joined; estimate only
flat-placed-ff,pse_tile,place,23fad17,-0.725,-17.600,-0.010,,,,,flat sta at FF func as flat-placed-ss; scan_shift setup 0.397; worst SRAM input hold 0.008 with ideal clocks; estimate only
tile-gplace-stacked,pse_tile,place,4309194,,,,0.141,,865.2,,global placement probe with the stations stacked in their channel; GPL-0305 at iteration 2430; bins 128 and 256 and density 0.75 diverge the same way; flow uncommitted
tile-gplace-packed,pse_tile,place,4309194,,,,0.0996,,865.2,,global placement probe with the stations packed into their channel rows; converged at iteration 351; flow uncommitted
tile-place-2,pse_tile,place,4309194,0.000,0.000,0.0099,0.0996,,1733.6,8474,packed stations; plain global placement then repair; worst setup +10.2 ps; 1599 buffers added; 368 logic cells left in channels; scan_en unbuffered; engine abstract of 07:05; flow uncommitted
tile-place-3,pse_tile,place,4309194,0.000,0.000,0.0096,0.100,,1814.5,8733,final; free channels blocked in global placement; 98 cells moved to the strips; scan_en repaired; worst setup +9.3 ps; 1864 buffers added; 1 logic cell in a channel; engine views of 07:54 and table views of 07:03 and 07:04; flow uncommitted
pd-table-tall,pse_table,groute,e45e2ca,0.001,0.000,-0.040,1779,,2033.3,14976,200.016 x 155.52; logic region 62.9 um; north strip 6.5 um without rows; channels 16.024 um; utilization 43.7%; 518 in pin channel markers; flow uncommitted
pd-table-tall-short,pse_table,groute,e45e2ca,0.000,0.000,-0.040,4571,,2039.4,14898,200.016 x 146.88; logic region 56.4 um; north strip 4.3 um; channels 16.024 um; utilization 46.4%; 760 in pin channel markers; flow uncommitted
pd-table-north11,pse_table,groute,938bc00,0.000,0.000,-0.038,302,,2063.4,14619,200.016 x 159.84; logic region 62.9 um; north strip 10.8 um; channels 16.024 um; utilization 42.6%; 79 in pin channel markers; flow uncommitted
pd-table-north11-ch18,pse_table,groute,938bc00,0.002,0.000,-0.040,70,,2070.0,17176,208.224 x 159.84; north strip 10.8 um; channels 18.076 um; utilization 41.0%; 11 in pin channel markers; flow uncommitted
pd-table-north15-ch17,pse_table,groute,938bc00,0.000,0.000,-0.040,54,,2151.9,17341,204.336 x 164.16; north strip 15.1 um; channels 17.104 um; utilization 40.9%; 4 in pin channel markers; flow uncommitted
pd-table-north15-ch18,pse_table,groute,938bc00,0.000,0.000,-0.040,0,,2066.5,17104,208.224 x 164.16; north strip 15.1 um; channels 18.076 um; tap halo 8.2 um leaves a row segment 1.7 um wide in each channel with 1373 cells; utilization 39.9%; flow uncommitted
pd-table-halo92,pse_table,groute,332799e,0.000,0.000,-0.040,116,,2085.1,14839,as pd-table-north15-ch18 with tap halo 9.2 um and no rows in the channels; 25 in pin channel markers; not adopted; flow uncommitted
pd-table-groute,pse_table,groute,332799e,0.000,0.000,-0.040,0,,2066.5,17104,final; make place-table groute-table; 208.224 x 164.16; logic region 62.9 um; north strip 15.1 um; channels 18.076 um; utilization 39.85%; no overflow in any region; engine width to follow 98.496; flow uncommitted
tile-place-4,pse_tile,place,332799e,0.000,0.000,0.0094,,,1844.5,8862,table abstract of 08:29 (208.224 x 164.16); outline 434.16 x 336.96; worst setup +11.3 ps; one pin each for s_axil_aclk and s_axil_aresetn; flow uncommitted
tile-htree-1,pse_tile,cts,332799e,,,,,,,,H-tree taps 18.0 ps apart at SS with M6 wire estimate; 13 pads; tap insertion 500.7 ps inflated by the 662 fF clk pin of the placement views; flow uncommitted
tile-cts-single-leaf,pse_tile,cts,332799e,,,-0.210,,,,,all top registers on one leaf tree; register arrivals 404 to 601 ps at SS; scan_in hold -210 ps; not adopted
tile-cts-1,pse_tile,cts,332799e,0.000,0.000,0.0083,,,2135.3,11286,six leaf trees padded to the partition mean; register skew 82.6 ps SS and 78.1 ps FF; tap spread 45.3 ps SS in the M5 estimate; 1904 hold buffers with HB cells freed; placement views with ideal clock; flow uncommitted
cts-engine,pse_engine,cts,4309194,0.017,0.000,0.009,,,3776.6,29915,BUFx12 tree; SRAM taps 90 and 96 ps ahead at SS and 49 and 53 at FF; flop mean 359.8 SS 180.0 FF; 3072 hold cells 8.40% of area; SLVT 5.65%; placement parasitics; flow uncommitted
groute-engine,pse_engine,route,4309194,-0.018,-0.112,0.006,0,,3814.3,30230,global route repair; 3345 hold cells 9.06% of area; slack on placement parasitics; flow uncommitted
final-engine,pse_engine,final,4309194,-0.028,,-0.009,0,2,3814.3,30230,SPEF from extract_parasitics at SS and FF; 2 M4 markers at g_buffer[1]; SRAM leads 102 and 106 ps SS and 57 and 60 FF; flop mean 345.8 SS 177.5 FF; slew misses to 624 ps; flow uncommitted
cts-table,pse_table,cts,4309194,0.010,0.000,0.009,,,,,restitched on the reworked placement; 2 root buffers; flop mean 355.4 SS 186.9 FF against the engine's 359.8 and 180.0; SRAM leads -6.5 to 28.7 ps at FF; 766 hold cells 3.68% of area; SLVT 9.54%; flow uncommitted
signoff-engine-copy,pse_engine,signoff,4309194,-0.038,,-0.009,,2,,,signoff --only layout decks timing from a copy without tb/pending (the full run stops with two pending lists); 13 passed; failed routing slack electrical; 227 slew pins at SS; drc lvs ir power passed
route-table,pse_table,route,4309194,,,,0,,,,global route clean after the tree; DPL-0036 in legalization after the global-route repair; no detailed route; flow uncommitted
signoff-engine-1,pse_engine,signoff,83f7c43,-0.038,-0.507,-0.009,0,2,3768.7,,SIGNOFF OPEN; 24 passed; open routing (2 M4 markers) slack electrical (227 slew pins; 10 scan_out unbuffered); power 13.4 mW
tile-groute-1,pse_tile,route,332799e,-0.038,-0.510,-0.095,1306,,,,M2-M7 with 0.25 on M2-M5 and 0.05 on M6-M7; 5 overflow iterations; overflow in the E1 and E3 station channels; no repair at global route; H-tree on a 0.16 um wide rule; placement views; flow uncommitted
tile-route-1,pse_tile,route,332799e,-0.445,-6.228,-0.067,,3654,2135.3,11286,detailed route stopped after 3 passes (9481 4515 3654); extracted timing mixes the engine final views with leaves balanced for ideal partition clocks; worst setup scan_in[13] to u_engine0 at 1433 ps slew; GDS with the engine final GDS and the table abstract; flow uncommitted
tile-place-5,pse_tile,place,ef8ccf7,-0.003,-0.005,0.0100,,,2023.0,9828,channels 11.664 um beside each other; E1 stations fenced in the south strip under E1 and both station sets spread at 0.6; 320 ps slew limit on every pin; scan_in into the engines false in func; engine final views of 09:29 and table placement views; flow uncommitted
tile-cts-2,pse_tile,cts,ef8ccf7,0.000,0.000,0.0075,,,2319.3,12131,engine taps 15.9 ps apart at SS with the M6 estimate; table left out of the tap balance and the leaf mean (placement view); leaves at 513.7 ps; register skew 52.1 ps SS and 52.5 ps FF (M5 estimate); flow uncommitted
tile-groute-2,pse_tile,route,ef8ccf7,-0.187,-7.180,-0.051,0,,2319.3,12131,global route with no overflow after 28 iterations (13 min 40 s); 645694 um; before repair; worst setup scan_out[21] from u_engine1; flow uncommitted
tile-repair-2,pse_tile,route,ef8ccf7,-0.135,-0.444,-0.0013,,,2512.8,13470,two repair rounds on routes read from the database; 334 repair buffers and 1043 hold buffers; the nine setup misses are scan_out ports of E1; hold buffers 11.1% of cell area; a third round stopped with GRT-0228; flow uncommitted
route-table-diag,pse_table,route,ef8ccf7,,,,0,,,,route stage steps again with a placement check after each repair; 344 of 750 repair_design buffers outside rows (213 in the north strip and 131 in the channel halos); DPL-0036 again inside repair_timing -hold at the placer's default reach; flow uncommitted
route-table-legalize-all,pse_table,route,ef8ccf7,-0.089,-0.413,-0.000,0,,2429.3,19242,every cell legalized at 100 um after each repair at global route; placement buffers in the channel segments pushed up to 50 um; setup repair ended at -30.3 ps on rsp_data[670]; stopped before detailed route; not adopted; flow uncommitted
route-table-2,pse_table,route,ef8ccf7,0.012,0.000,-0.000,0,0,2428.4,19244,repair buffers legalized at 100 um with unchanged cells held in place; BUFx24 kept out of the repair; setup repair +5.0 ps at global route; 223 hold buffers; hold cells 4.36% of area; SLVT 9.66%; detailed route 73 min at 4 threads with 0 markers after 36 passes; slack on placement parasitics; flow uncommitted
eco-table-1,pse_table,eco,5d8c0d6,-0.068,-0.427,-0.001,,,,,ECO stage stopped from outside 35 minutes in during its detailed route; figures are the extracted timing before the ECO; flow uncommitted
eco-table-2,pse_table,eco,5d8c0d6,-0.109,-0.205,0.0075,,0,,,one round on the extracted SPEF; 178 slew buffers; 8 scan_out port buffers; 97 hold buffers; 792 nets routed again with 0 markers; slew misses 254 to 95 at SS; worst setup req_group[23] through two HB4 cells in a channel segment; flow uncommitted
final-table,pse_table,final,5d8c0d6,-0.109,,0.0075,,0,,,SPEF from extract_parasitics at SS and FF; 373193 fillers; GDS with 0 errors; views one corner a session; flop mean 374.8 SS 201.4 FF; SRAM leads -10.1 to 36.4 ps at FF; hold cells 4.73% of area; SLVT 10.87%; flow uncommitted
signoff-table-1,pse_table,signoff,5d8c0d6,-0.110,,0.0075,,108,2340.6,,SIGNOFF FAIL; 22 passed; failed slack (setup -110.4 ps SS; outputs -40.6 ps SS) electrical (95 slew pins at SS; 9 inputs unbuffered) clocks (clock pin slew 70.3 ps at TT) ir (6.95% at the SRAM clock buffers) drc (108 M4.S.2 markers at SRAM pin edges in 72 of 357 windows); power 35.9 mW
eco-engine-1,pse_engine,eco,ef8ccf7,0.002,0.000,-0.003,,0,,28827,5_route to 5_2_eco in one round on extracted parasitics; 60 HB4 to BUFx2 on input paths; 57 slew buffers; 10 scan_out buffers; 94 hold buffers; g_buffer[0] up 48 nm; 981 nets rerouted in 29 passes (47 min at 4 threads); slew 159 pins at SS (worst 0.723 ns); flow uncommitted
signoff-engine-2,pse_engine,signoff,ef8ccf7,0.002,,-0.003,,0,3783.1,,SIGNOFF FAIL after the ECO; 24 passed; failed routing (stale pending row) electrical (159 slew pins at SS; stale port_buffers row) slack (hold -2.6 ps on pending[375] to pattern_value[38]/SI; stale setup row) record (setup moved); power 13.4 mW; flow uncommitted
cts-table-branch-1,pse_table,cts,5d8c0d6,,,,,,,,SRAM clock branch behind the root chain in a copy of the flow; head center sides and bottom middle top of each channel; 6 BUFx12 deep; SRAM leads 2.8 to 3.3 ps SS and -5.2 to -4.8 ps FF after repair; not adopted
cts-table-branch-2,pse_table,cts,5d8c0d6,0.007,0.000,0.009,,,2238.4,18252,branch ahead of the root chain; 5 BUFx12 deep; leads 100.5 to 101.0 ps SS and 44.3 to 44.7 ps FF; 744 hold cells 3.57%; not adopted
cts-table-branch-3,pse_table,cts,5d8c0d6,0.007,0.000,0.009,,,,18252,as cts-table-branch-2 with BUFx16f at center and channel tops and sram_lead 115; leads 117.6 to 118.3 ps SS and 51.3 to 51.8 ps FF; 744 hold cells 3.57%; reg-to-reg into SRAM addr_in 45.6 ps; adopted in the table settings; flow uncommitted
groute-table-branch-3,pse_table,route,5d8c0d6,-0.007,-0.036,0.009,0,,2416.2,19124,route stage up to detailed routing on cts-table-branch-3 in a copy of the flow; 772 repair buffers; 101 hold endpoints; leads 118.8 to 119.7 ps SS and 51.7 to 52.5 ps FF; 843 hold cells 3.73%; worst input cfg_wdata[13]; not routed in detail; flow uncommitted
tile-route-2,pse_tile,route,ef8ccf7,,,,,10510,2512.8,13470,detailed route of tile-repair-2 stopped after 4 passes (21372 12751 11962 10510) at 8 5 5 and 18 min a pass; M2 and M4 shorts and eol keep-outs; densest rows in the E3 channel (65%) and the west end of the E1 fence (63%); a cut run of 4 passes lost its database; no GDS; flow uncommitted
tile-place-6,pse_tile,place,ef8ccf7,-0.012,-0.012,0.0100,,,2024.3,9881,as tile-place-5 on the table final views of 13:52 and the engine views of 14:04 to 14:07; worst path from u_engine1 to a scan_out port; flow uncommitted
tile-cts-3,pse_tile,cts,ef8ccf7,-0.077,-0.178,0.0084,,,2318.6,12189,all five taps balanced: 15.9 ps apart at SS with the M6 estimate and 44.8 ps with the M5 estimate; table latency 379.7 ps against the engine's 295.7 ps; partition flop mean 519.6 ps SS; register skew 61.8 ps SS; worst path scan_in[54] into the table before the func exception covered it; 1685 HB cells; flow uncommitted
signoff-engine-3,pse_engine,signoff,3501350,0.002,,-0.003,,0,3783.1,,SIGNOFF OPEN with --record; 25 passed; open slack (hold -2.6 ps) electrical (159 slew pins at SS); power 13.4 mW; drc on 36 of 140 windows
coverage-freeze,all,coverage,5d8c0d6,,,,,,,,signoff --only coverage at pse_engine pse_table pse_tile: lines and branches 100% at every level (291/127 engine 108/34 table 595/234 tile)
tile-route-3,pse_tile,route,394e6ff,-0.105,-0.510,-0.075,,10510,,,tile-repair-2 database (engine 09:29 views and table placement views) routed with TILE_DROUTE_END_ITER=3 in build/tile_capped; 4 passes 21372 12751 11962 10510; finish and GDS by hand with TILE_BUILD_DIR; slack from the finish report on the final views
flat-final,pse_tile,flat,f7ff138,-0.525,,-0.072,,,,,make flat-timing on tile-route-3 with sign-off SPEF of every level; func SS -524.5/-58.3 FF -225.9/-71.9; scan_shift hold -21.1 SS -62.7 FF; skew 204.6 SS 176.0 FF; insertion 656.9 SS
check-targets-tile,pse_tile,targets,f7ff138,,,,,,,,tap spread 188.4 SS 150.2 FF; insertion 656.9 SS; skew 204.6 SS 176.0 FF; hold buffers 11.07%; channels free space 30.24 um; SLVT 4.41% top 6.14% whole
signoff-table-2,pse_table,signoff,3501350,-0.110,,0.0075,,108,2340.6,,SIGNOFF OPEN; 23 passed; open ir drc slack clocks electrical, all on the open list; record within 2% of signoff-table-1
signoff-tile-1,pse_tile,signoff,b1d8a42,-0.093,,-0.075,,,2512.8,,SIGNOFF FAIL on tile-route-3 with --record; 19 passed; failed macros routing ir lvs slack clocks electrical (open list written after the run began); open mutants drc levels; power 59.4 mW
signoff-tile-pending,pse_tile,signoff,c327855,,,,,,,,--only macros routing ir lvs slack clocks electrical levels on tile-route-3 with the open list in place: all eight OPEN; SIGNOFF PARTIAL
clean-partitions,all,build,ffc7581,,,,,,,,make -j2 THREADS=4 backend-engine backend-table on a fresh clone with an empty build folder; table routed database and SS and FF views byte-identical to the ones the top uses; engine ECO stopped with GRT-0232 on a route that differs from the one its ECO was set up on (runs/clean_build.rst)
scan-final,all,scan,8b19058,,,,,,,,scan shift simulation on the routed databases: engine 10 chains 3536 flops; table 8 chains 2509 flops; top 56 chains 19327 flops through the partitions' routed databases; every chain shifted its pattern through
tile-groute-probe-1,pse_tile,route,6b3f382,,,,24885,,,,two-iteration global route of this pass's first placement (stations placed as before; rows restored) on both final views; 22263 of the overflow on M6 at x 140-200 um; the full global route of that placement was stopped in its overflow loop after 24 iterations; flow uncommitted at the run
tile-place-7,pse_tile,place,6b3f382,-0.025,-0.116,0.0094,,,,,stations at the pins they serve; tapcell halo from the floorplan (36 rows in the stacked channel); BUFx16f and BUFx24 kept out of signal repair; station fences filled at 0.55; both final views
tile-groute-probe-2,pse_tile,route,6b3f382,,,,897,,,,two-iteration global route of tile-cts-4; 535960 um of wire before the overflow loop (603595 before the station fix)
tile-cts-4,pse_tile,cts,6b3f382,-0.006,-0.009,0.0086,,,,,taps 15.8 ps apart at SS with the M6 estimate and 44.8 ps SS and 44.0 ps FF with the M5 estimate; table tap 195.0 ps plus 379.7 ps inside against engine taps 188.4 to 233.2 ps plus 295.7 ps; top registers mean 537.9 ps skew 73.4 ps at SS
tile-groute-3,pse_tile,route,6b3f382,-0.162,-6.761,-0.136,0,,,,clock nets on M2 to M7; 0 overflow after 29 iterations (18 min 30 s); worst hold a crossing from s_axil_aclk with one leaf buffer at 133.7 ps at FF
tile-repair-3,pse_tile,route,6b3f382,-0.1265,-0.1355,0.0098,,,,,two rounds; 2194 and 60 hold cells; hold cells 17.1% of the top's cell area with the tree stage's; worst setup m_result_ready to engine_res_credit[2] with 706 ps slew at the flop
tile-route-4,pse_tile,route,6b3f382,,,,,16014,,,detailed route of tile-repair-3 stopped after three passes (25144 16557 16014)
tile-repair-4,pse_tile,route,2ac0b7c,0.005,0.000,0.0100,0,,,,clock nets on M4 to M7; global route 0 overflow after 29 iterations with setup -186.2 ps and hold -96.3 ps before repair; 825 and 148 hold cells; hold cells 11.8% of the top's cell area; same databases at four and six threads
tile-route-5,pse_tile,route,2ac0b7c,,,,,11025,,,detailed route of tile-repair-4 stopped in its eighth pass (24196 15561 14773 12654 11881 11430 11025); after the fourth pass 9404 of 12654 markers in the 40 x 40 um square at E0's west end
tile-groute-probe-3,pse_tile,route,2ac0b7c,-0.558,,-0.110,0,,,,region adjustments of 0.6 0.4 0.6 on M2 M3 M4 in the rows under E0 and E1; resource report read 22581365 tracks on M3 and 22326427 on M4; void; not kept
tile-route-6,pse_tile,route,2ac0b7c,-0.061,-0.066,-0.0127,,12654,,,tile-repair-4 routed with TILE_DROUTE_END_ITER=3 (four passes) in build/pse_tile/probe/cap; finish with TILE_FINISH_DB and GDS by hand (151 cells 0 errors); slack from the finish report; no ECO
signoff-tile-2,pse_tile,signoff,5ae30d4,-0.0047,,-0.0127,,12654,,,SIGNOFF FAIL on tile-route-6 with --record; 19 passed; failed clocks (clock pin slew 125.5 ps at TT on 10 collector pins, not yet listed); open mutants macros routing ir drc lvs slack electrical levels; macros failed on an engine abstract file written over by a floorplan rerun; IR 31.5% VDD and 74.7% VSS from the route's VDD to VSS short; power from the partitions' own runs
signoff-tile-2-partial,pse_tile,signoff,5ae30d4,,,,,,,,--only macros clocks on the same layout with the engine abstract written again from its final database (same SHA-256 as the one the top used) and the clock slew row in place: macros found nothing under its row (row then removed); clocks OPEN
flat-final-2,pse_tile,flat,5ae30d4,-0.788,,-0.030,,,,,make flat-timing on tile-route-6 with sign-off SPEF of every level; func SS -788.2/-29.2 FF -458.4/-30.4; scan_shift hold -22.9 SS -26.3 FF; worst setup scan_in[18] into E1's chain whose func exception names partition pins that the flat netlist lacks; skew 189.9 SS 153.2 FF
check-targets-tile-2,pse_tile,targets,5ae30d4,,,,,,,,tap spread 89.8 SS 88.5 FF (E2 277.7 ps at SS); insertion 639.0 SS; skew 189.9 SS 153.2 FF; hold cells 11.84% top 9.01% whole; SLVT 9.12% top 6.58% whole; channels free space 30.24 um
floorplan-tile-4,pse_tile,floorplan,5ae30d4,,,,,,,,check_floorplan.py on 5_2_repair.odb of tile-repair-4: 1 miss, four logic cells in the table to E0 channel (a collector clock gate among them); on 6_final.odb the script stops on a routed net's wire bounds
signoff-tile-2-macros,pse_tile,signoff,5ae30d4,,,,,,,,--only macros on the layout of tile-route-6 with the engine abstract written again and its row removed: 11 of 11 passed; SIGNOFF PARTIAL
clean-engine-eco-retry,pse_engine,eco,ffc7581,-0.0089,-0.0109,0.0032,,824,,,ECO stage in the clean clone with -allow_congestion on its incremental global route (not committed); detailed route 8863 and 824 markers after two passes; killed by the kernel for memory in its third pass while flat timing and a sign-off run ran beside it
tile-place-8,pse_tile,place,b7441a0,0.0002,0.000,0.0093,,,,,E0 and E1 raised to y = 41.04 um on the previous pass's engine and table views (not rebuildable); wire buffers that repair placed over E0 filled the rows under its south edge to 97%; flow uncommitted
tile-repair-5,pse_tile,route,b7441a0,-0.0167,-0.0167,0.0094,0,,,,global route of tile-place-8: 0 overflow after 27 iterations and demand 909718 (990509 in tile-repair-4); 593 hold cells at repair and 2264 in all (10.14% of the top's cell area); worst setup u_table to scan_out[53]; flow uncommitted
tile-route-7,pse_tile,route,b7441a0,,,,,1080,,,detailed route of tile-repair-5 stopped in its ninth pass (12335 5060 4593 2367 1935 1436 1203 1080); 449 of the 1080 in x 280-320 y 20-40 um on the rows of wire buffers under E0; flow uncommitted
tile-repair-6,pse_tile,route,b7441a0,-0.0315,-0.0315,0.0100,0,,,,as tile-repair-5 without the tree stage's hold repair: 2102 hold cells in all (9.48%); worst setup u_engine1 to scan_out[21]; detailed route 13847 5724 5383 after three passes then stopped; flow uncommitted
tile-place-9,pse_tile,place,bc29f74,0.0004,0.000,0.0093,,,,,E0 and E1 at y = 43.2 um; 1518 repair buffers moved from over the table and E0 into the strip before legalization; previous pass's engine and table views
tile-repair-7,pse_tile,route,bc29f74,0.0104,0.000,0.0100,0,,,,global route of tile-place-9: 0 overflow after 17 iterations and demand 876948; 1786 and 48 hold cells in two rounds and none at the tree stage; 1833 in the database (8.39% of the top's cell area)
clean-engine-eco-2,pse_engine,eco,b7441a0,,,,,576,,,ECO stage in the clean clone on the route of run clean-partitions with -allow_congestion (not committed) at four threads; 8863 and 824 markers then DRT-1231 on pattern_mask[72] restarted the route; 15408 4314 3688 824 647 582 and then 576 for eight passes; stopped; the flow now finishes the engine from its routed database
final-engine-2,pse_engine,finish,13c940e,-0.0089,-0.0109,0.0032,,2,3772.4,,make in the clean clone: finish from the routed database of run clean-partitions; GDS 97 cells 0 errors; SS TT FF views one session a corner; abstract 109415 bytes
signoff-engine-4,pse_engine,signoff,13c940e,-0.0089,,0.0032,,2,3772.4,,SIGNOFF FAIL with --record in the clean clone; 23 passed; failed routing (two M4 markers at an SRAM's read_data pins) slack (setup -8.9 ps on lkp_rsp_data[62]; the hold row had nothing under it) electrical (slew 256 pins at SS; 10 scan_out ports unbuffered); --only routing,slack,electrical with the rows updated: all three OPEN
signoff-table-3,pse_table,signoff,13c940e,-0.110,,0.0075,,108,2340.6,,SIGNOFF OPEN with --record in the clean clone on the table rebuilt there byte for byte; 21 passed; open ir drc slack clocks electrical, the same figures as signoff-table-2
scan-final-2,all,scan,013b34a,,,,,,,,make in the clean clone: stitched and routed databases of the engine (10 chains 3536 flops) and table (8 chains 2509 flops) and the crossed-chain case; every chain shifted its pattern through and the crossed pair was named
check-targets-engine-2,pse_engine,targets,013b34a,,,,,,,,final database of run final-engine-2: utilization 55.98% (miss; open row) SLVT 5.58% hold cells 9.14%; table unchanged: 41.01% 10.87% 4.73%
signoff-engine-5,pse_engine,signoff,013b34a,-0.0089,,0.0032,,2,3772.4,,SIGNOFF OPEN with --record in the clean clone after the open rows of signoff-engine-4 were written; 23 passed; open routing slack electrical
tile-place-10,pse_tile,place,013b34a,0.0056,0.000,0.0093,,,,,make in the clean clone on the rebuilt engine and table; 1515 repair buffers moved from over the partitions into the strip; H-tree taps 19.0 ps apart at SS
tile-repair-8,pse_tile,route,013b34a,0.0174,0.000,0.0100,0,,,,global route 0 overflow after 11 iterations demand 862615; repair 1317 and 33 hold insertions; 2205 hold cells (9.94% of the top's cell area)
tile-route-8,pse_tile,route,013b34a,,,,,592,,,make in the clean clone; detailed route without a pass limit: 9992 3720 3017 1260 840 749 674 572 497 442 266 after eleven passes then between 219 and 592 up to pass 49; passes grew to five minutes; stopped in its fiftieth pass
tile-route-9,pse_tile,route,013b34a,-0.0539,-0.2926,-0.0087,,266,,,tile-repair-8 routed by the stage script with TILE_DROUTE_END_ITER=10 (eleven passes) in build/pse_tile/cap of the clean clone; 266 markers mostly on M6 and M7 along the south edges of E0 and E1; finish with TILE_FINISH_DB and GDS by hand (149 cells 0 errors); no ECO; slack from the finish report
scan-final-3,pse_tile,scan,013b34a,,,,,,,,clean clone: the top's 56 chains and 19327 flops shift through on the stitched databases and on the routed ones of all three levels
flat-final-3,pse_tile,flat,013b34a,-0.111,,-0.0087,,,,,make flat-timing in the clean clone on tile-route-9 with the sign-off SPEF of every level; func SS -111.1/+4.4 FF +128.6/-8.7; scan_shift hold +18.6 SS -6.8 FF; worst setup cfg_wdata[17] into E0's input flop
check-targets-tile-3,pse_tile,targets,013b34a,,,,,,,,tap spread 40.5 SS 45.6 FF (E2 latest); insertion 624.3 SS; skew 164.9 SS 128.1 FF; hold cells 9.94% top 8.71% whole; SLVT 8.58% top 6.42% whole; channels free space 11.66 um (passes)
signoff-tile-3,pse_tile,signoff,013b34a,-0.0448,,-0.0087,,266,2265.1,,SIGNOFF OPEN with --record in the clean clone on tile-route-9; 19 passed; open mutants routing ir drc lvs slack clocks electrical levels; every miss under a row; 32 shorts in the layout check; IR 40.8% VDD 36.9% VSS from the shorts
tile-eco-1,pse_tile,eco,013b34a,-0.2421,-0.4300,0.0039,,3703,,,tile_eco.tcl on the route of tile-route-9 in the clean clone; before: setup -53.9 ps hold -8.7 ps at FF; 242 cells changed 470 nets rerouted; DRT-1231 at cfg_wdata[21]/SI restarted the route; 13213 7017 6282 4460 4201 4017 3866 3787 3763 3703 after ten passes; not used for finish
tile-route-10,pse_tile,route,5caa25b,-0.0503,-0.0841,-0.0070,0,2,,,"trial folder on the views of final-engine-2 and signoff-table-3: E0 and E1 moved 24 nm west onto the top's M5 tracks; markers 9572 3034 2350 542 205 127 90 47 47 4 4 2 then 2 to the twentieth pass (38 minutes); the two are M6 spacing to the notch keep-out on net2880; 56 slew pins at SS (runs/pse_tile_route5.rst)"
tile-eco-2,pse_tile,eco,5caa25b,-0.1776,-0.1869,0.0098,,2,,,"ECO round with repair_design and buffering on tile-route-10: 176 cells changed, 338 nets routed again, markers 2441 226 144 16 8 7 7 2 2 2; setup fell to -177.6 ps through two BUFx2 cells that repair_design put on the table's scan_out wire"
tile-place-11,pse_tile,route,5caa25b,,,,,,,,"repair_design -max_wire_length 150 at placement, after the tree and at global route, with the scan outputs first on the west edge in descending order; global route repair stopped with DPL-0036 on two repeaters; flow uncommitted"
tile-repair-9,pse_tile,route,5caa25b,0.0095,0.000,0.0102,0,,,,"as tile-place-11 without the limit at global route: repair round 1 setup -135.5 ps hold -24.9 ps; 2821 and 23 hold cells against 1153 and 43; flow uncommitted, not kept"
tile-repair-10,pse_tile,route,5caa25b,0.0057,0.000,0.0100,0,,,,"scan outputs first on the west edge in descending order alone: demand 877218; repair round 1 setup -88.1 ps hold +1.7 ps; 2865 and 39 hold cells against 1153 and 43, so the order was not kept; flow uncommitted"
tile-eco-3,pse_tile,eco,9efa407,-0.0542,-0.0542,0.0098,,0,,,"ECO round without repair_design or buffering on the route of tile-route-10: 84 cells changed, 171 nets routed again (one with a route marker); markers 319 66 40 20 20 1 1 1 1 0; hold SS +18.3 ps; the one setup miss is u_table/scan_out[7] to scan_out[55]"
clean-build-3,all,build,9efa407,,,,,,,,"make -k -j3 signoff in a fresh clone with an empty build folder: first make at 7da5348 (partitions; the top stopped on its view stamp, fixed in 940aa0e) from 03:22, second make at 9efa407 from 05:29 to 07:25; table byte-identical to the second clean build; the engine's post-tree placement differed from the second build's (HPWL 233923.5 against 233923.1 um) and so did everything after it (runs/clean_build.rst)"
route-engine-4,pse_engine,route,9efa407,-0.018,-0.112,0.006,0,2,,,"clean-build-3: detailed route 14805 3809 3453 260 44 17 ... 2; hold cells 9.06% of cell area"
tile-route-11,pse_tile,route,9efa407,,,,0,0,,,"clean-build-3: global route demand 856335, repair 1036 and 36 hold cells; detailed route 9855 3657 2724 1001 545 443 331 295 209 201 93 83 14 12 12 12 0 (clean at pass 16; pass 11 took 19.5 minutes)"
tile-eco-4,pse_tile,eco,9efa407,-0.0260,-0.0260,0.0100,,0,,,"clean-build-3: before setup -27.0 ps hold FF -2.1 ps; 97 cells changed, 198 nets routed again; markers 299 94 63 9 8 8 0; finish and GDS 151 cells 0 errors"
signoff-engine-6,pse_engine,signoff,9efa407,-0.0353,,-0.0071,,2,,,"make signoff in clean-build-3 (no --record): SIGNOFF FAIL, 24 passed; new: hold -7.1 ps at FF on one scan path, setup -35.3 ps on 28 endpoints; record failed on setup_slack_ns; rerun with --record under the rows written from it"
signoff-table-4,pse_table,signoff,9efa407,-0.110,,0.0075,,108,,,"make signoff in clean-build-3: SIGNOFF OPEN, 23 passed; the same figures as signoff-table-3"
signoff-tile-5,pse_tile,signoff,9efa407,-0.0110,,0.0098,,0,2256.4,,"make signoff in clean-build-3: SIGNOFF FAIL, 20 passed; failed only on stale rows (routing, hold and port skew now pass) and record (power 5.5 mW against 95.0 with the old shorts); setup -4.1 ps on one input, output setup -11.0 ps on scan_out[53]; slew 41 pins at SS; clock-pin slew 21 pins at TT; IR 39.98%/38.98% at the first row over the table; 4 LVS shorts through the engines; 136 M4.S.2 in the table's outline"
signoff-tile-4,pse_tile,signoff,9efa407,-0.0405,,0.0098,,0,2263.9,,"trial folder on the layout of tile-eco-3 (views of the second clean build): routing, hold and port skew pass; setup -9.3 ps, output setup -40.5 ps on scan_out[55]; IR 40.8% at the first row over the table"
flat-final-4,pse_tile,flat,9efa407,-0.0450,,-0.0049,,,,,"clean-build-3: func SS -45.0/+15.7 ps (table's last scan flop to scan_out[53]); func FF +135.0/-4.9 ps (inside E0, the engine's own hold miss); scan_shift SS +450.1/+26.6, FF +473.2/+2.4"
check-targets-tile-4,pse_tile,targets,9efa407,,,,,,,,"clean-build-3: taps 49.3 SS 53.0 FF (E2 latest); insertion 619.8 SS 383.7 FF; skew 158.6 SS 94.2 FF; hold cells 9.82% top 8.63% whole; SLVT 8.56% top 6.44% whole; channels 11.66 um"
check-targets-engine-3,pse_engine,targets,9efa407,,,,,,,,"clean-build-3: utilization 55.95% (miss) SLVT 5.60% hold cells 9.06%; table 41.01% 10.87% 4.73% (pass)"
floorplan-tile-5,pse_tile,floorplan,9efa407,,,,,,,,"clean-build-3: engine 0 misses, table 0 misses, top 1 miss (four collector clock gates of the E2 and E3 slots in the table to E0 channel)"
scan-final-4,all,scan,9efa407,,,,,,,,"clean-build-3: every chain of every level shifted its pattern through on the stitched and on the routed databases; the crossed-chain case failed as it should"
tile-route-12,pse_tile,route,8d6ce68,-0.0372,-0.0793,-0.0081,0,2,,,"trial folder on the views of the second clean build with the grid's partition halo at 0.54 um above and below (not committed): repair 1133 and 46 hold cells; markers 10005 3745 2822 1050 641 499 357 323 266 172 4 4 2 then 2; ECO round 135 cells 265 nets, markers 678 183 126 45 25 25 2 2 2, setup -7.3 ps hold FF +8.5 ps"
signoff-tile-6,pse_tile,signoff,8d6ce68,-0.0202,,0.0085,,1,2256.8,,"trial folder on tile-route-12: VDD drop passes, VSS 25.4% at (220.887, 188.46), the first row's VSS rail at the straps' end; one M2 marker against the notch keep-out; setup -20.2 ps on five endpoints; not recorded"
signoff-engine-7,pse_engine,signoff,8d6ce68,-0.0353,,-0.0071,,2,3768.7,,"signoff --record on the engine of clean-build-3 under the rows written from signoff-engine-6: SIGNOFF OPEN, 24 passed; open routing slack electrical"
signoff-table-5,pse_table,signoff,8d6ce68,-0.110,,0.0075,,108,2340.6,,"signoff --record on the table of clean-build-3: SIGNOFF OPEN, 22 passed; open ir drc slack clocks electrical"
signoff-tile-7,pse_tile,signoff,8d6ce68,-0.0110,,0.0100,,0,2256.4,,"signoff --record on the top of clean-build-3 under the rows written from signoff-tile-5: SIGNOFF OPEN, 21 passed; open mutants ir drc lvs slack clocks electrical levels; power 95.0 mW where the make run of the same layout read 5.5 mW, and IR 42.2% VDD 39.5% VSS where it read 39.98% and 38.98% (cause not looked into)"
eco-engine-2,pse_engine,eco,955ba43,,,,,,,,"sizing-only ECO round on the routed engine of clean-build-3 with the SRAM move still set: before setup -35.2 ps hold FF -7.1 ps; 53 hold cells swapped, 11 port buffers, 61 hold cells; 772 nets routed again; first route stopped on DRT-1231 (hit[61]/SI), second began at 15019 markers (4047 after its second pass, about 20 minutes a pass); stopped"
eco-engine-3,pse_engine,eco,955ba43,,,,,,,,"as eco-engine-2 without the SRAM move: 125 cells changed, 252 nets; first route 548 markers after pass 0, then DRT-1231 on pattern_mask[72]/SI; the second attempt began from thousands of markers; stopped"
eco-table-3,pse_table,eco,955ba43,,,,,,,,"full ECO round on the table rebuilt with its SRAM clock branch: before setup -33.7 ps hold FF -1.2 ps slew SS 233; 377 cells changed, 748 nets; first route stopped on DRT-1231 (bank_data[277]/SE), second at 6403 markers at 70% of its first pass; stopped"
eco-engine-4,pse_engine,eco,188cb58,,,,,,,,"as eco-engine-3 with a site of padding beside the new cells, before pattern_mask[72]/SI joined the reroute pins: the first route stopped on DRT-1231 on the same pin, pattern_mask[72]/SI, and the second began from 6835 markers at 60% of its first pass; stopped"
tile-groute-taps-1,pse_tile,route,955ba43,-0.0175,,0.0100,,,,,"trial folder on the views of clean-build-3 with the H-tree split at E2 and E3 and the tree stage on an M6 estimate: tree stage spread 2.5 ps, insertion 225.3 ps; global route after repair: taps 226.7 226.7 231.6 261.1 251.5 ps at SS (table E0 E1 E2 E3), spread 34.4 ps"
tile-groute-taps-2,pse_tile,route,955ba43,,,,,,,,"as tile-groute-taps-1 with the tree stage on an M5 estimate: tree stage spread 11.2 ps, insertion 253.4 ps; global route 252.3 252.4 231.8 237.8 230.9 ps at SS, spread 21.6 ps; 10.3 ps at FF"
tile-grepair-taps-3,pse_tile,route,955ba43,-0.0175,,0.0100,,,,,"as tile-groute-taps-2 with the taps trimmed on the global route before repair: spread 21.6 to 6.1 ps, 5.3 ps after repair; 1495 and 73 hold cells (1072 in clean-build-3); worst setup -17.5 ps on scan_out[53]"
tile-ir-probe-1,pse_tile,pdn,955ba43,,,,,,,,"analyze_power_grid on the placed top with the top straps as sources, placement parasitics, activity 0.2 (a probe, not sign-off): grid halo 1.08 um all round (clean-build-3) VDD 51.65% VSS 54.89%; halo 0.432 um above and below VDD 1.12% VSS 2.29%"
tile-route-13,pse_tile,route,7ad5ef4,-0.0524,-0.0859,0.0095,0,0,,,"trial folder on the views of clean-build-3, flow of 7ad5ef4 but for the trim at global route, which took sizes below the cell's own only (tile-grepair-taps-3): markers 9297 3026 2209 580 310 295 205 124 113 96 38 32 5 5 4 0 (clean at pass 16, 42 minutes at six threads); routed taps 240.7 239.1 215.1 240.7 247.7 ps at SS (table E0 E1 E2 E3), spread 32.6 ps; ECO round with the tap trim: spread 4.8 ps trimmed, 134 cells and 252 nets, markers 991 66 33 16 16 0; after it setup -52.4 ps (scan_out[53]) hold FF +9.5 ps; taps 4.3 ps at SS and 18.3 ps at FF; hold cells 10.5% of the top's cell area"
signoff-tile-8,pse_tile,signoff,7ad5ef4,,,,,1,,,"trial folder on tile-route-13, --only ir drc routing lvs: IR VDD passes, VSS 2.27% at clkbuf_2_2_0_clk_leaf_north (171.6, 192.8) in the channel under E2 and E3; 1 M7 spacing marker between clk_htree_north_2 and net3310 at (220.8, 192.4); 108 M4.S.2 in the table's outline; LVS 4 shorts through the engines of clean-build-3"
eco-table-4,pse_table,eco,dc2f472,-0.1178,-0.3000,-0.0070,,1,,,"table rebuilt from its tree stage with its SRAM clock branch and a site of padding beside the ECO round's cells: tree stage SRAM lead 51.3 to 51.8 ps at FF (placement parasitics); route markers 11258 3693 3183 388 52 15 12 12 then 1 to pass 64; ECO before setup -33.7 ps hold FF -1.2 ps slew SS 233, 377 cells and 748 nets, markers 11395 667 522 49 6 6 then 1; after it setup -117.8 ps hold FF -7.0 ps slew SS 119; SRAM lead on the extracted route -4.2 to 34.7 ps at FF (banks 2 and 3 under 4 ps), flops 372.8 ps mean at SS; not kept"
eco-engine-5,pse_engine,eco,6f5adc4,0.0100,0.0000,0.0100,,4,,,"sizing-only ECO round on the routed engine of clean-build-3 with pattern_mask[72]/SI among the reroute pins: before setup -35.2 ps hold FF -7.1 ps; 53 hold cells swapped, 11 port buffers (buf_release and the 10 scan outputs), setup met by sizing, 61 hold cells; 125 cells and 252 nets; markers 548 194 187 12 5 5 4 4 4 4 4 4 4 6 4 4 4 (41 minutes); after it setup +10.0 ps hold FF +10.0 ps, slew 240 pins at SS; 4 M4 markers at the SRAM pins (the route stage's 2, and read_data[46] of g_buffer[1] rerouted onto 3); SRAM lead 56.4 and 59.7 ps at FF, flops 344.0 ps mean at SS on the extracted route"
signoff-engine-8,pse_engine,signoff,6f5adc4,0.0089,,,,4,3774.2,,"signoff --record on the engine of eco-engine-5: SIGNOFF FAIL, 19 passed; setup and hold met (rows to remove), port buffers pass; rtl, equiv and structure fail on a loop through buf_release: the port buffer's input net kept the port's name, so the written netlist joined the port to the buffer's input; routing and LVS fail on a short between read_data[46] and read_data[238] of g_buffer[1], which the round had routed again from the route stage's markers; slew 240 pins at SS; IR, DRC, power pass"
eco-engine-6,pse_engine,eco,db58852,0.0100,0.0000,0.0100,,2,,,"sizing-only ECO round on the routed engine of clean-build-3 as committed in db58852 (port nets keep their names, marked nets keep their wires): before setup -35.2 ps hold FF -7.1 ps; 53 hold cells swapped, 11 port buffers, 61 hold cells; 125 cells and 250 nets; markers 512 187 179 10 3 3 then 2 (37 minutes); after it setup +10.0 ps hold FF +10.0 ps slew 238 pins at SS, the route stage's 2 markers; SRAM lead 56.4 and 59.7 ps at FF; flops 344.0 ps mean at SS, 176.2 ps at FF; hold cells 9.17% of cell area"
signoff-engine-9,pse_engine,signoff,db58852,0.0097,,0.0100,,2,3774.2,,"signoff --record on the engine of eco-engine-6: SIGNOFF FAIL, 23 passed, only on the three rows that no longer fail (setup, hold, port buffers); rtl, equiv, structure and LVS pass; routing the route stage's 2 M4 markers; slew 238 pins at SS, 114 at TT, 109 at FF; IR 0.31%; power 13.4 mW"
signoff-engine-10,pse_engine,signoff,db58852,0.0097,,0.0100,,2,3774.2,,"signoff --record on the same engine under the rows written from signoff-engine-9: SIGNOFF OPEN, 24 passed; open routing electrical"
check-targets-engine-4,pse_engine,targets,db58852,,,,,,,,"engine of eco-engine-6: utilization 55.99% (miss), SLVT 5.58%, hold cells 9.17%"
slew-engine-probe-1,pse_engine,route,955ba43,,,,,,,,"session on the engine of clean-build-3 (5_1_groute.odb with its global routes, both corners): 74 pins over 0.32 ns at SS on the global route, where the final SPEF gives 238; _44964_/A1 344 to 451 ps, place2377/A 321 to 403 ps, _45491_/A 394 to 423 ps, _32810_/B 671 to 605 ps; the violators sit on 41 nets, most driven by placement buffers with 17 to 23 pins"
tile-route-14,pse_tile,route,db58852,,,0.0100,0,0,,,"the top from synthesis on the table of clean-build-3 and the engine's views (those of clean-build-3 to its tree stage, of eco-engine-5 from its global route, of eco-engine-6 for its ECO round), flow of db58852: tree stage spread 11.2 ps, insertion 253.4 ps; global route demand 855706, no overflow; taps on the global route 252.9 252.8 232.3 260.8 251.2 ps at SS (table E0 E1 E2 E3), 13.8 ps after the trim, 34.5 ps after repair; 1497 and 55 hold cells, setup +5.7 ps; markers 9439 3335 2377 695 327 129 92 92 12 10 10 0 (clean at pass 12, 63 minutes at six threads)"
tile-eco-5,pse_tile,eco,db58852,-0.0900,-0.1857,0.0094,,0,,,"ECO round on tile-route-14: before setup -83.5 ps hold FF -2.5 ps; routed taps 249.0 246.8 213.3 245.6 254.8 ps at SS, spread 41.6 ps, trimmed to 14.9 ps (E1 14.4 ps early at its last size); 5 port buffers (scan_out[1..3], s_axil_bresp[0], s_axil_rresp[0]); 121 cells and 234 nets, markers 855 75 38 1 1 0; after it setup -90.0 ps on scan_out[53] from the table's chain, hold FF +9.4 ps, taps 15.3 ps at SS; hold cells 10.43% of the top's cell area; finish and GDS 148 cells 0 errors"
scan-final-5,all,scan,db58852,,,,,,,,"engine of eco-engine-6 (10 chains, 3536 flops) and top of tile-eco-5 (56 chains, 19327 flops) on their final netlists: every chain shifted its pattern through; the table's final netlist is that of clean-build-3 (scan-final-4)"
floorplan-tile-6,pse_tile,floorplan,db58852,,,,,,,,"top of tile-route-14: 1 miss, the four collector clock gates of the E2 and E3 slots in the table to E0 channel, as before"
signoff-tile-9,pse_tile,signoff,db58852,-0.0682,,0.0094,,0,2271.7,,"signoff --record on the top of tile-eco-5: SIGNOFF FAIL, 20 passed, failed only on the rows that no longer fail (LVS shorts, port buffers); setup -26.7 ps on m_result_ready (2 endpoints), output setup -68.2 ps on scan_out[53] (3 ports); slew 38 pins at SS; clock-pin slew 4 pins at TT (67.8 ps); IR 8.41% VDD 6.56% VSS at the table's supply pins, power 95.0 mW of which 89.5 mW in the partitions; routing passes; 120 M4.S.2 in the table's outline; hold passes"
signoff-table-6,pse_table,signoff,db58852,-0.110,,0.0075,,108,2340.6,,"signoff --record on the table of clean-build-3 again, the same layout as signoff-table-5, for the sign-off outputs that the top's flat timing reads: SIGNOFF OPEN, 21 passed (lock not applicable in that folder); open ir drc slack clocks electrical"
flat-final-5,pse_tile,flat,db58852,-0.0783,-0.2501,0.0017,,,,,"tile-eco-5 with the sign-off SPEF of signoff-engine-10, signoff-table-6 and the second top run: func SS -78.3/+14.5 ps (scan_out[53] from the table's last scan flop; top to E2 -57.7 ps, top to E0 -35.8 ps); func FF +104.9/+1.7 ps (E1 to top); scan_shift SS +450.6/+26.8, FF +473.3/+1.7; flop latency 498.4 to 657.2 ps at SS (skew 158.8), 299.3 to 402.2 ps at FF (skew 102.9)"
signoff-tile-10,pse_tile,signoff,db58852,-0.0682,,0.0094,,0,2271.7,,"signoff --record on the same top under the rows written from signoff-tile-9: SIGNOFF OPEN, 21 passed; open mutants ir drc slack clocks electrical levels"
check-targets-tile-5,pse_tile,targets,db58852,,,,,,,,"tile-eco-5 with flat-final-5 and the SPEF of signoff-tile-10: taps 15.3 ps at SS (pass), 32.9 ps at FF (E2 and E3 latest); latest flop 657.2 ps at SS; skew 158.8 ps at SS and 102.9 ps at FF; hold cells 10.43% of the top (miss), 8.79% whole; SLVT 8.75% top, 6.44% whole; channels 11.66 um"
