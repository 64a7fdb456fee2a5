run,level,stage,commit,wns_ps,tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,cells,utilization_pct,note
S1,sf_slice,detailed placement,764ba8d,-11.1,-200.5,,,,7077,44612,59.6,VB_DEPTH 24; first real RTL
S2,sf_slice,detailed placement,764ba8d,-78.8,-35074,,,,7065,43931,59.6,newer RTL with S0 path through replay wake; scan_en timed at 937 ps
S3,sf_slice,clock tree,764ba8d,-71.2,-1018,4.1,,,8234,53967,63.4,hold repair added 6076 buffers on chains stitched by location
S4,sf_slice,clock tree,764ba8d,-142.3,-5743,-170.0,,,7593,45363,61.3,chains by clock net; SRAM clock pins 312 ps of wire from one leaf
S5,sf_slice,clock tree,764ba8d,-30.9,-172,6.1,,,7491,44200,61.0,one buffer per SRAM channel clock; 57 hold buffers
S6,sf_slice,detailed placement,2f0fefd,-4.5,-8.4,0.8,,,6212,37069,56.8,VB_DEPTH 12 and 8-entry inputs; starting utilization 53.4%
C1,sf_cluster,detailed placement,edc6a49,-610,-5856000,,0 (scratch global route),,,34524,82,stand-in slice views; scan_en setup timed at 937 ps; die 763.7 x 418.8 um
S7,sf_slice,detailed placement,d2771f6,-2.6,-3.5,0.8,,,6247,37353,59.7,core 600 rows; starting utilization 56.8%; pins LOCKED; check_floorplan 13 of 13
C2,sf_cluster,detailed placement,d2771f6,-617,-96492,,,,,34524,81,slice of S7 (600 rows) with stand-in arcs; die 763.7 x 402.3 um (1.90); GPL_TIMING_DRIVEN=0 after GPL-0307
S8,sf_slice,detailed route (stopped),a252b9a,0.0,0.0,-14.1,0,DRT-0255 x23,6906,40185,61.1,16.1 um SRAM channels; place WNS +1.2 ps; SRAM origin 0.012 um off the M4 grid
S9,sf_slice,detailed placement,127e9b6,-0.1,-0.1,-0.1,,,6288,37673,59.1,SRAM origins on the M4 grid; check_floorplan 14 of 14
S9,sf_slice,clock tree,127e9b6,-8.4,-46.5,-9.2,,,6906,40109,61.2,SRAM clock pairs on BUFx12f
S9,sf_slice,final (routed; GDS),127e9b6,-45.5,-3220.4,-1.4,0,0,6951,40292,61.3,detailed route 0 violations in 1 h 44 min; 0 antenna violations; sign-off setup -45.5 ps (221 endpoints) hold -0.6 ps
S9e,sf_slice,ECO (Vt swaps; GDS),127e9b6,-7.0,-7.0,-15.6,0,,6951,40292,61.3,153 Vt swaps on the routed database; SLVT 2.5%; hold at in0_flit ports -15.6 ps (14)
C3,sf_cluster,detailed placement,e99bd1b,-217,-66834,-34.9,,,,,80.1,slice views of S9 at CTS; no unit region; ideal clock
C3,sf_cluster,clock tree,0940cb2,-315.5,-20509,-82.9,,,9428,42920,81.1,no insertion delay; 10117 hold buffers; repair capped at 40%
C3,sf_cluster,final (routed; GDS),c7353e5,-245.4,-31905.7,-98.8,0,3,10314.3,52698,81.4,"routed with the slice views of S9 at CTS; detailed route 3 markers after 57 iterations in 2 h 54 min (6 threads); GDS streamed with the slice cell empty, since replaced by ADDITIONAL_GDS"
C3r,sf_cluster,relink (final slice views),c7353e5,-229.0,,-89.1,,257,10314.3,52698,81.4,sign-off figures; 77 top nets in the final slice obstructions (lvs 4 shorts); rerouting them stopped at 4237 markers
S10,sf_slice,clock tree,56b5c75,-41.6,-3948.1,-51.2,,,6598.4,38981,60.1,own clock tree from cts_pre.tcl (gate copies of 24 registers; root; 8 trunks; 47 regions); placement parasitics; SRAM write-data hold misses
S10,sf_slice,final (routed; GDS),56b5c75,-58.9,-2815.2,-23.5,0,0,6715.5,40095,60.5,detailed route 0 violations after 6 iterations (about 25 min; 8 threads); register latency 218 to 289 ps (mean 255) at SS; 1319 of 1324 input-port registers within 20 ps of their mean
C4,sf_cluster,clock tree,e7089f9,-34.4,-970.0,-87.9,,,12775.4,66723,82.2,new RTL (row channels; registered ready and credits; second reset level; 8-entry ack buffer); hooks of 9fec5ef; slice views of S10 at global route; tree builder balanced to the slices (151 delay buffers; 10406 hold buffers); top registers 762 to 921 ps at SS
C4b,sf_cluster,clock tree,9fec5ef,-52.7,-1667.8,-38.4,,,11056.8,55058,81.7,own clock tree (cts_pre.tcl); top registers 579 to 661 ps at SS; 3873 hold buffers
C4b,sf_cluster,global route,9fec5ef,,,,0,,,,,no overflow on M2 to M7 with 576 mesh pins an edge and 4232 slice pin buffers; repair after global routing stalled in repair_design and was stopped after 28 min
S10e,sf_slice,ECO (Vt swaps; GDS),07198ae,8.6,0.0,-23.3,0,,6715.5,40095,60.5,302 Vt swaps with widths held; NOT USABLE: the incremental global-route session took the wires off 901 nets (sign-off lvs); hold and slew buffers off after DRT-1231 twice
S10f,sf_slice,ECO (Vt swaps written into the routed DEF),(uncommitted trial),54.4,,-78.5,0,,,40095,60.5,NOT USABLE: every wire kept but the database read from the DEF times SRAM pin nets with no wire delay
S10g,sf_slice,ECO (Vt swaps by odb on the routed base; GDS),2607f5c,-2.4,-6.6,-23.5,,,6715.5,40095,60.5,302 Vt swaps listed by eco.tcl and made by swapMaster in eco_apply.tcl; wires of 41341 nets unchanged; SPEF equal to the base's but for master names; 5 clock-gating misses from in0_valid (sign-off +1.9 ps)
S11,sf_slice,final (routed; GDS),ea9f816,-78.9,-6473.4,-20.4,0,0,,,,SRAM leaves on the trunks; gate copies of 16 registers; wide root and trunk wires; detailed route 0 violations in 22 min; register latency 213 to 303 ps (mean 259.6 with the SDC's clock driver); hold misses on scan-shift paths
S11e,sf_slice,ECO (Vt swaps; GDS),65f0407,4.6,0.0,-20.4,0,,,,,472 swaps with every wire kept; sign-off: setup passes; hold -20.4 ps at FF on 179 endpoints; clocks pass (TT slew within 60 ps)
S12,sf_slice,final (routed; GDS),3d78de8,-69.0,-6048.5,3.6,0,0,7405.7,48590,,hold margin 25 ps in the repair after global routing (7845 endpoints; 41 min); detailed route 0 violations in 22.7 min
S12e,sf_slice,ECO (Vt swaps; GDS),3d78de8,4.7,0.0,3.6,0,,7405.7,48590,,426 swaps; sign-off: slack and clocks pass; electrical 52 pins over the slew limit at SS; slew swaps of commit after 3d78de8 leave 15 in the flow's count
C5,sf_cluster,clock tree,005c735,-41.9,-1520.0,-38.8,,,,68306,,RTL of 005c735 (SR-15 and SR-16 changes); H-tree along the spine with its own slice branch; gate copies of 16 registers; grid G1; S10 views; 2769 hold buffers; top registers 648 to 713 ps and slice pins 484 to 489 ps at SS
C5,sf_cluster,global route,005c735,,,,0,,,78539,,no overflow; repair_design 180 s with 138 port nets over the slices kept from it; 9898 hold buffers in 6891 s
C5,sf_cluster,final (routed; GDS),005c735,-109.6,-4481.2,-2.6,0,1,13473.2,78539,82.4,detailed route 35 min (8 threads) with 1 M5 spacing marker beside the sensor; final stage read S12's ECO'd slice views; sign-off on dd84e72: setup -100.9 ps (63) hold -3.9 ps (12) port skew 57.6 ps; lvs passes; flat func SS setup -143.6 ps
S12e2,sf_slice,ECO (Vt swaps and driver sizing; GDS),3dfb35f,2.6,0.0,3.1,0,,7405.9,48590,,3 drivers widened and their nets routed again; sign-off: SS slew passes; FF 5 pins up to 327.5 ps on a 58 um net routed again
S12e3,sf_slice,ECO (driver copies at a 10% margin; GDS),5b18c61,-13.3,,3.0,0,,,48595,,6 nets; a copied driver's input net on the S2 to S3 paths routed again with 50 ps of wire delay
S12e4,sf_slice,ECO (buffer for the far loads; GDS),122845a,3.6,0.0,3.0,0,,,48593,,3 nets; sign-off: electrical passes at every corner; routing 8 spacing markers beside kept wide clock wires
S12e5,sf_slice,ECO (S12e4 with wide clock nets routed again; GDS),69bf4a3,-10.7,,-7.0,0,,,48593,,3 clock nets routed again; taken back
C6,sf_cluster,clock tree,c07a4f5,-35.8,-1407.0,-36.8,,,,68610,,RTL with two ack channels a port; S12 views; 658 mesh pins an edge; register-branch buffer beside the root; 3125 hold buffers
C6,sf_cluster,global route (first attempt),dc76197,,,,9846,,,,,M2-M6 blocked in the margins too: pins under a slice's M7 straps could not step to a free M7 track
C6,sf_cluster,global route,fb3abaa,,,,0,,,,,M2-M6 blocked in the channels and beside the rows only; repair_design 232 s; 10177 hold buffers on 9492 endpoints in 10298 s
C6,sf_cluster,final (routed; GDS),fb3abaa,-106.0,-3933.8,-6.6,0,4,14261.8,82226,82.7,detailed route 58 min with 4 markers on M3 at the bottom edge of the sensor's keep-out; worst setup rst_n to ahb_hreadyout and AHB-Lite inputs over slice 5 on M7
S12e6,sf_slice,ECO (S12 base; rerouted nets with 72 nm clearance; GDS),8acb000,2.9,,3.0,,0,,48593,,views/sf_slice written from it; its sign-off died with its machine
S13,sf_slice,final (routed; scan chains reordered after the tree),1348d47,-79.5,,-5.6,0,,,46951,,synthesis to final 55 min (S12 about 3 h); 481 hold endpoints after global routing; ECO not finished (machine replaced)
C7,sf_cluster,clock tree,f150c01,-50.5,-2396.2,-22.1,,,,,,RTL with 15-entry ingress buffers; S12e6 views with full-outline obstructions; 407 hold buffers (C6 3125); scan chain steps between leaves 16651 to 1833
C7,sf_cluster,global route,f150c01,,,,6459,,,,,slices as BLOCK masters get no M7 from global routing: the south-edge nets had no layer over them
S14,sf_slice,final (routed),149ef8c,-65.8,-6650.7,-5.2,0,0,7492.0,46951,63.1,committed flow from synthesis in 50 min
S14e,sf_slice,ECO (Vt and hold swaps; 2 slew nets split; GDS),425ad8b,0.1,,2.0,,0,,46953,,479 swaps (29 for hold); 161 nets rerouted with the default rule; earlier attempts in record S13
C8,sf_cluster,global route,149ef8c,-15.5,,,0,,,,,slices as CORE masters for the first global route; 994 hold endpoints and 157 buffers in 2117 s
C8,sf_cluster,final (routed; GDS),5290441,-29.3,-271.3,-5.0,0,3,14081.1,74182,82.6,detailed route about 60 min with 3 markers at the keep-out's bottom edge; worst setup the 15-entry ingress credit loop (all SLVT)
S14e2,sf_slice,ECO (rerun of the stage by make slice-abstract; GDS),a081046,0.06,,2.15,,0,,46953,,same figures as S14e; 16 pins over the slew limit in the final report (332.73 ps); views of 0b91e3f written from it
S15e,sf_slice,ECO in routing rounds with extraction (GDS),ea4aefd,0.12,,2.17,,0,,46953,,0 slew pins; 2 rerouted nets 24 nm beside wide trunk wires by the stage's own count; sign-off lvs failed (11 M2 shapes lost in the GDS: extraction had reordered the written wires)
C9,sf_cluster,clock tree,402b228,-50.8,-2478.5,-21.7,,,13787.7,71175,82.5,RTL b111200 (registered credit flags); derated slice views; 396 hold buffers at the tree
C9,sf_cluster,global route,402b228,-48.6,,,0,,,,,setup left in ahb_hsel/ahb_hready to u_ahb_slave/offset[7] (enable logic split across the keep-out); 941 hold endpoints and 1561 buffers (derated slice inputs)
C9,sf_cluster,final (routed; GDS),402b228,-90.0,-434.7,1.5,0,1,13967.6,73078,82.6,detailed route 44 min with 1 marker at the keep-out's bottom edge (C8: 3); worst setup ahb_hready to u_ahb_slave/offset[7]
S15e2,sf_slice,ECO in routing rounds; extraction in a child session (GDS),4e46961,0.12,,2.17,,0,,46953,,sign-off on a25ec34: SIGNOFF OPEN with 27 checks passing; routing open on 2 M4 spacing markers beside clock trunk wires
C9e,sf_cluster,ECO (7 attempts; no result),a25ec34,,,,,97,,,,the router stopped on DRT-1231 at one SE pin of the egress whatever was routed; with its scan-enable net freed it left 97 markers; the base was signed off (SIGNOFF FAIL: equiv and rtl on ms0_snp1_flit[16] from the scan reorder)
S16,sf_slice,final (routed; laid out again from the floorplan after the scan fix),c07d67e,-77.6,-7720.2,-4.6,0,0,7492.4,46951,63.1,184 hold buffers at global routing; S14: -65.8 / -5.2
S16e,sf_slice,ECO (GDS),c07d67e,4.8,0.0,1.6,,0,7492.4,46954,63.1,540 swaps (35 for hold); sign-off on c07d67e: SIGNOFF OPEN with 27 checks passing; routing open on 9 markers beside wide clock wires
S16e2,sf_slice,ECO with the complete clearance check (GDS),179fc92,4.8,0.0,1.6,,0,7492.4,46954,63.1,views byte-identical to S16e; sign-off on 179fc92: SIGNOFF OPEN with 27 checks passing; the same 9 markers
C10,sf_cluster,clock tree,c07d67e,-71.9,-1377.0,-34.2,,,13837.6,71323,82.5,6 threads against S15e2's views; keep-out sides (78 cells); south pins six tracks apart; 128 region buffers; worst the ingress 0 credit loop
C10,sf_cluster,global route,c07d67e,-38.7,-41.1,,0,,,,,credit loop the only setup miss; 636 hold endpoints and 1883 hold buffers (40 min)
C10,sf_cluster,final (routed; GDS),c07d67e,-41.8,-175.9,-21.8,0,3,,73536,,detailed route 59 min on 6 threads with 3 markers; final report with S16e's views; east port registers 75 ps late at FF (clock_register_0 on 103.7 um of M4)
C10e,sf_cluster,ECO (GDS),179fc92,-32.6,-69.7,-2.7,,0,14049.4,73688,82.6,384 Vt swaps and 152 hold buffers; 264 nets routed again to 0 markers; sign-off on 179fc92: SIGNOFF FAIL only on 4 stale pending rows (equiv rtl routing clocks pass); setup -32.6 (37) / hold met
C11,sf_cluster,global route,f5a038e,-1.3,-7.6,,0,,,,,4 threads; credit counters at their flags' loads (470 cells); about 1030 hold buffers (46 min)
C11b,sf_cluster,global route,3bc234a,-1.4,-5.7,,0,,,,,4 threads; from the floorplan with clock nets on M5 to M7; 1269 hold buffers (37 min); not routed
S16r,sf_slice,5 nets routed again on a copy of S16e read back with wide segments as rectangles,9affc17,,,,,0,,,,3 threads; signoff --only routing: every item passes (record S16r-C10s)
C10s,sf_cluster,142 port nets routed again on a copy of C10e with 0.160 um M7 spacing,8e03357,-32.6,,,,0,,,,4 threads; signoff --only parasitics slack electrical routing: slew misses 5 -> 1 (clk 326.3 ps); setup misses 37 -> 34
S16e3,sf_slice,ECO (GDS) on S16's routed base,9affc17,4.8,0.0,1.6,,0,7492.4,46954,63.1,8 threads on 5 cores; wires read back through a DEF before each routing round; no clearance rounds; sign-off on 9649b8b: SIGNOFF PASS (29 passed)
S17,sf_slice,final (routed; release run from a clean checkout),752caee,-72.7,-7310.7,-4.5,0,0,,46951,63.1,release run; 8 threads
S17e,sf_slice,ECO (GDS; release run),752caee,4.8,0.0,1.0,,0,7492.2,46953,63.1,511 swaps (44 for hold); sign-off --release: SIGNOFF FAIL (27 passed; routing 9 markers; electrical 5 pins up to 322.1 ps)
C12,sf_cluster,global route (release run),752caee,-1.4,,,0,,,,,8 threads; 1275 hold buffers (32 min); same figure as C11b on 4 threads
C12,sf_cluster,final (routed; GDS; release run),752caee,-23.5,-344.4,-4.3,0,1,,72765,82.6,detailed route 93 min ending on 1 marker at the sensor keep-out
C12e,sf_cluster,ECO (GDS; release run),752caee,-2.2,-4.9,1.5,,1,13970.2,72769,82.6,249 swaps (165 for hold) and 4 hold buffers; sign-off --release: setup -4.3 ps (4) / hold +6.8 ps; 6 slew pins up to 361.6 ps; 1 routing marker
S17e2,sf_slice,ECO (GDS) of 9affc17 on S17 (the release run's routed slice),ecaaa09,4.9,0.0,0.9,,0,7492.2,46953,63.1,8 threads; 1 slew swap and 44 hold swaps (511 in all); 2 routing rounds (138 and 2 nets); sign-off on ecaaa09: SIGNOFF PASS (29 passed; setup +4.90 ps / hold +3.78 ps)
S17d,sf_slice,second clean build to the routed base and ECO (stopped),974ab30,,,,0,53,,,,8 threads; 3_place.odb equal to S17's; differs from the clock tree on; ECO stopped on 53 markers (FLW-0930); again on 5874228 after routing the whole block
C14,sf_cluster,global route,ecaaa09,-0.2,,,0,,,,,8 threads; 1500 hold buffers; against S17e2's views; port spacing on 147 nets
C14,sf_cluster,final (routed; GDS),ecaaa09,-7.1,-13.2,-2.1,0,4,14095.1,76783,82.6,detailed route 66 min ending on 4 markers at the keep-out's west pin strip; setup misses all in ingress 0's credit loop
C14s,sf_cluster,the ECO's 166 Vt swaps on C14's routed base (wires unchanged),5874228,5.4,0.0,6.8,,4,,,,signoff --only parasitics slack electrical corners: setup +5.37 ps / hold +6.84 ps; no slew or capacitance miss
C14e,sf_cluster,ECO (GDS),725eb13,5.4,0.0,6.8,,4,13983.8,72958,82.6,"166 swaps; repair step: nothing to repair; sign-off on 725eb13: SIGNOFF FAIL (22 passed; slack failed only on its stale pending row, --only slack PASS +5.37 / +6.84 ps); open: routing 4, size, bench and workload-bound"
S18,sf_slice,global route (stopped in detailed routing),9fda0b8,-0.3,,,0,4053,,,61.7,"8 threads; 24-entry pending table (ab2884f); 41,775 cells at synthesis; incremental route after repair stopped on GRT-0116 before 9fda0b8 (full route again after it); 287 hold buffers; stopped after the first optimization pass for the ack input change"
C15,sf_cluster,final (routed; GDS merge not possible with committed views),07bca75,-12.7,,-6.7,0,1,,,,7 threads against S17e2's views; GRT -1.52 ps with 1174 hold buffers; DRT 2 h 11 min ending on 1 marker (M5 spacing of decode_offset[2] to the keep-out obstruction at its bottom edge); check_floorplan 16 of 16 on 6_final.odb
S19,sf_slice,final (routed; before the ECO stage),71c6603,-63.6,,-2.6,0,0,,,66.4,"8 threads; 24-entry pending table and 8-entry ack inputs; 42,565 cells at synthesis; GRT full route again after both incremental routes (FLW-1021); 934 hold buffers; DRT 46.5 min to 0 violations"
S19e,sf_slice,ECO (GDS) and views,71c6603,-9.2,-53.0,3.0,,0,8580.8,57487,66.4,380 Vt swaps (31 for hold); 22 slew pins up to 334.2 ps on u_egress.u_snp.u_queue/net12606; worst setup from in0_valid to the request input's clock gate copies; views committed
S20,sf_slice,ECO stage (stopped),6bface0,-77.8,-4454.1,-10.1,0,75,8507.0,53866,66.5,branch s20 (buffer gates opened at the write pointer); 8 threads beside C16; CTS -34.6 ps; GRT -1.38 ps; DRT to 0 violations; ECO Vt swaps met setup at the 5 ps margin with hold -6.8 ps on 72 port endpoints; 80 hold buffers; DRT-1231 three times; whole block routed again stayed at 75 markers; stopped before the pass over the markers' nets; figures before the ECO stage
C16,sf_cluster,final (routed; before the ECO stage),0f16191,-10.93,-25.3,-23.9,0,1,13964.2,72469,82.6,8 threads against S19e's views; keep-out edge bands; GRT +0.096 ps with 659 hold buffers; DRT 1 h 59 min ending on 1 marker (M5 short of u_spine_rsp_east/net5636 with the band below the keep-out); check_floorplan 16 of 16 on base 6_final.odb; ECO stage with the flow of a54bdf5
S19e2,sf_slice,ECO (GDS) and views,48ec452,2.1,0.0,5.8,,0,8468.0,53607,66.4,ECO stage of 48ec452 on S19's routed base; 8 threads; 388 Vt swaps incl. clock_region_buffer_8 and _9 to RVT and 17 request-input gates to LVT; 1 buffer halfway on the 52-load snoop-queue net; 73 nets routed in a child session to 0 violations; sign-off PASS (setup +2.07 ps; hold +5.12 ps); views committed (aed4b54)
C16e,sf_cluster,ECO (GDS),48ec452,5.4,0.0,-0.0,,1,13965.1,72479,,ECO stage of 48ec452 on C16's routed base against S19e2's views; 8 threads; 224 swaps; 9 hold buffers; 44 nets routed in child sessions (first stopped on DRT-1231; second 127 -> 1 violation: the route stage's own marker); flow hold -0.0 ps is scan_en to an SE pin; sign-off setup +5.36 ps / hold +0.06 ps; check_floorplan 16 of 16 on eco 6_final.odb
