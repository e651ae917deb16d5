run,level,commit,stage reached,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
tile-synth-1,tile,5b89225,synthesis,,,,,,5851.4,"first synthesis of the tile RTL (a463e79 with edits): 47554 cells against 27000 planned; outline re-derived to 88 x 144 um"
tile-place-1,tile,5700358,global placement,,,,,,,"failed in the stitching hook (EST-0104 inconsistent parasitics state); parasitics now estimated before the repair"
tile-place-2,tile,6fc6408,detailed placement,46.8,0.0,-0.3,0,,5681.5,"RTL 3df373c; scan_en port buffer left with 5776 loads, so the tree moved to a fresh session before resize"
tile-place-3,tile,73ce850,detailed placement,49.7,0.0,-0.2,0,,5729.4,"RTL 3df373c; slow-corner setup and fast-corner hold with ideal clocks; SLVT 21.1%; scan_en tree of 109 buffers"
tile-ci-unconstrained,tile,6fc6408,floorplan,,,,,,,"broken copy without the res_* output delays: check_setup stops the floorplan (FLW-0920)"
tile-ci-unmatched,tile,6fc6408,synthesis,,,,,,,"broken copy naming hyp_actives*: the SDC stops on the unmatched name"
tile-ci-macro,tile,6fc6408,floorplan,,,,,,,"broken copy with a bank across the notch corner: macro check stops the floorplan (FLW-0925)"
tile-ci-supply,tile,6fc6408,floorplan,,,,,,,"broken copy without the VSS connection rule: supply pin check stops the floorplan (FLW-0922)"
tile-place-4,tile,e757afb,detailed placement,49.7,0.0,-0.2,0,,5729.4,"rerun by the first make tile-cts, because the stored placement hash predated the placement inputs of 73ce850; figures equal tile-place-3"
tile-cts-1,tile,0632e0d,clock tree,37.5,0.0,10.0,,,6013.2,"flow of 0632e0d without the keep-out and with a 10 ps setup margin; two upper tree buffers 6 um from the notch's inner corner; 2022 hold buffers, most on scan inputs; skew 27 ps at SS"
tile-cts-2,tile,0632e0d,clock tree,,,,,,,"failed in the hook after the tree (ODB-1112): the keep-out removal also tried the placer's system-reserved blockage"
tile-cts-3,tile,0632e0d,clock tree,14.3,0.0,9.8,,,6014.3,"8 um keep-out moves both buffers to 11 um from the corner; a 10 ps setup margin leaves 14.3 ps on the reduction's peak compare"
tile-cts-4,tile,0632e0d,clock tree,25.5,0.0,9.8,,,6014.3,"20 ps setup margin; skew 31 ps at SS and 23 ps at FF, mean insertion 285 ps at SS and 160 ps at FF; SLVT 19.9%"
tile-grt-1,tile,5778ad3,global route,20.1,0.0,10.0,0,,6019.7,"routed without overflow (M2 37%, M3 36%), then failed in its hook (invalid command ::clock_arrival::measure): the stage reads the written SDC, which does not source the port-budget procedures"
tile-grt-2,tile,5778ad3,global route,20.1,0.0,10.0,0,,6019.7,"same database; the gate passed on figures scaled by 1e12 (ps converted twice), fixed in 5778ad3"
top-place-1,top,16aae8a,global placement,,,,,,,"GPL-0305 after the overflow stalled at 0.356: each bank in a tile's notch counted twice by the placer (2006 um2); placeholder tile views, 94 um tile"
top-place-2,top,16aae8a,global placement,,,,,,,"overflow target raised by that floor: 1389 cells left over tile boxes up to 44 um from a row, DPL-0036"
top-place-3,top,16aae8a,detailed placement,-265.4,-1748.3,7.5,,,4042,"tiles as cover cells during global placement; no setup repair yet, scan_en unbuffered (78 ns slew); placeholder tile views, 94 um tile"
top-place-4,top,16aae8a,global placement,,,,,,,"tile re-derived to 88 x 144 um; spine over the arms without rows strands cells at the tile pins, GPL-0305"
top-place-5,top,c370488,detailed placement,79.6,0.0,-14.6,7576,,3893,"spine rows kept, scan_en buffered, setup repair before legalization; spine over arm 3 overflows (848), detector there"
top-place-6,top,c370488,detailed placement,,,,,,,"spine over the arms held to 20% by partial blockages: DPL-0004 on 246 taps in those rows"
top-place-8,top,c370488,detailed placement,-79.5,-202.1,-1.3,37769,,3960,"every unit held to its cavity's channel: M2 overflow 26720 in the channels"
top-place-9,top,c370488,detailed placement,49.1,0.0,-14.5,7642,,,"only the detector and result queue held to channel 3: spine overflow arms 0-3 15/88/5/0"
top-place-10,top,c370488,detailed placement,46.3,0.0,-14.5,6999,,,"scan runs change channel only on the spine"
top-place-11,top,66a8063,detailed placement,39.1,0.0,-14.3,6929,,3548,"channels 1-3 keep rows within 100 um of the spine; spine overflow arms 0-3 12/101/2/1; 5550 units over tile arms from reader-to-detector nets; hold at fast corner with ideal clocks; placeholder tile views"
tile-grt-3,tile,5778ad3,global route,20.1,0.0,10.0,0,,6019.7,"same database as tile-grt-2; 65 hold buffers and 8 resized or inserted cells for setup at global route; gate read +20.1 ps setup and +10.0 ps hold"
tile-route-1,tile,5778ad3,detailed route,,,,0,0,6019.7,"12772 violations after the first pass, 0 after the seventh; 31 minutes on 8 threads, 14.8 GB peak; 159657 um of wire, 431126 vias; 46776 fill cells"
tile-final-1,tile,5778ad3,final,,,,0,0,6019.7,"stopped in the stock final report (ODB-1111): it deletes every routing obstruction before the DEF, and the notch's are system-reserved"
tile-final-2,tile,f52445e,final,15.7,0.0,3.0,0,0,6019.7,"extracted, each corner reading the SPEF; worst hold is scan_in[6] against a reference pin chosen at the tree, 3.0 ps at FF; SLVT 19.9%; GDS written"
top-place-12,top,66a8063,detailed placement,-405.2,-10078.0,-339.5,6046,,3571,"first run on the tile's own views (build/tile, 19:36): with ideal clocks every path into a tile is short by the view's 753.6 ps macro clock tree delay (bc_chip -72 ps, scan_in -405 ps); spine overflow arms 0-3 4/59/0/0"
top-place-13,top,59831ed,detailed placement,-56.2,-96.2,,6207,,,"first placement on the routed tile's views (tile-final-2); the tile's 287 to 297 ps internal clock latency is taken off the required time at every tile input while the top's clocks are ideal; spine nets over arms 0-3 182/441/441/379"
tile-grt-4,tile,313eb63,global route,20.1,0.0,10.0,0,,6021.5,"20% slew margin in the repair at global route: 7 buffers on 7 nets, one of them the group[6] fan-out that sign-off read at 336 ps against 320 at FF"
tile-route-2,tile,313eb63,detailed route,,,,0,0,6021.5,"12827 violations after the first pass, 0 after the fifth; 25 minutes on 8 threads, 14.7 GB peak; 159693 um of wire, 431801 vias"
tile-final-3,tile,313eb63,final,3.5,0.0,1.1,0,0,6021.5,"no slew or load violator at either corner; routing moved the reduction's peak compare from +15.7 to +3.5 ps at SS; worst hold scan_in[6] against the tree stage's reference pin"
tile-signoff-3,tile,a0282d9,sign-off,3.5,0.0,2.3,0,0,6021.5,"signoff run signoff/tile.toml on tile-final-3 after the stale gatesim row was removed: SIGNOFF PASS, 27 passed; IR 0.294%; 17.7 mW on the virus"
tile-grt-5,tile,c2474ac,global route,31.6,0.0,16.0,0,,6143.8,"repair at global route with 30 ps setup and 16 ps hold margins: 1731 hold buffers, most on scan-chain inputs, and 21 cells for setup; utilization 58.9%"
tile-route-3,tile,c2474ac,detailed route,,,,0,0,6143.8,"13087 violations after the first pass, 0 after the seventh; 30 minutes on 8 threads, 14.7 GB peak; 160840 um of wire, 438453 vias"
tile-final-4,tile,c2474ac,final,9.8,0.0,5.1,0,0,6143.8,"no slew or load violator at either corner; skew 45 ps at SS and 28 ps at FF, mean insertion 255 ps at SS and 146 ps at FF; SLVT 19.1%"
tile-signoff-1,tile,f52445e,sign-off,15.7,0.0,4.3,0,0,6019.8,"signoff run on tile-final-2: FAIL on electrical (28 pins over the 320 ps slew limit at FF), gatesim (top's writer assertion from the all-ones start) and record (no recorded row); IR 0.295%; 17.7 mW on the virus"
tile-signoff-2,tile,313eb63,sign-off,3.5,0.0,2.3,0,0,6021.5,"signoff run --record on tile-final-3: electrical passes; FAIL only on the stale tile:gatesim:* row after the top's fix; IR 0.294%"
tile-signoff-4,tile,c2474ac,sign-off,9.8,0.0,6.7,0,0,6143.9,"signoff run --record on tile-final-4: SIGNOFF PASS, 26 passed; worst hold hyp_active[5] at FF; IR 0.295%; 17.7 mW on the virus; skew 45 ps, port skew 11 ps"
top-place-14,top,058cae2,detailed placement,,,,67478,,,"edits before 058cae2: rows cut by the tile L, but the stock tapcell command cut them again by the tile boxes, so the cavities stayed empty; trial route 67,478 overflow"
top-place-15,top,058cae2,detailed placement,,,,9427,,,"edits before 058cae2: caps and taps placed into the L-cut rows, cells in the cavities; spine rows over the arms kept; trial route 9,427 overflow (M2 4,130)"
top-place-16,top,058cae2,detailed placement,,,,11789,,,"spine over the arms without rows; trial route 11,789 overflow: 6,336 over tiles, 3,687 cavities and channels, 1,094 spine beside banks, 558 spine over arms"
top-place-17,top,af410bf,detailed placement,-271.5,-2496.5,,,,,"scan runs by clock domain with 5 lockup latches, test clock muxes dont_touch; legalization moved cells up to 38.7 um, +23% wirelength; ideal clocks"
top-cts-1,top,af410bf,clock tree,,,,,,,"edits before af410bf: failed in the hook, no register leaf found for the banks (register test by master class)"
top-cts-3,top,af410bf,clock tree,-493.6,-37887.7,-503.5,,,,"edits before af410bf: tree with the tiles' insertion: 11-buffer delay chain ahead of the register tree, top registers about 400 ps after the tile pins; 5,481 hold buffers; scan steps ADC to AXI"
top-cts-4,top,af410bf,clock tree,-488.0,-16968.4,-890.8,,,,"edits before af410bf: delay chain derated 0.7, lockup latches; worst hold a lockup from adc_clk to an axi_clk scan input (unrelated clocks)"
top-cts-7,top,af410bf,clock tree,,,,,,,"edits before af410bf: SDC stopped on three test clock muxes; the tree builder had cloned the ADC mux and put 18 and 21 delay buffers on the muxes' core_clk inputs"
top-cts-10,top,af410bf,clock tree,-670.2,-305796.2,-1279.2,,,,"edits before af410bf: derate 0.4, mux test inputs off the tree, clone merged, domains ordered ADC-core-AXI; gated registers 440 ps after tile pins, clock gate enables -586 ps"
top-cts-11,top,af410bf,clock tree,-234.7,-62981.9,-352.4,,,,"tree without the tiles' insertion; 611 hold buffers; misses in the AXI domain (setup -234.7, hold -233.1), scan_out ports -243.5, core -121.8; not routed (runs/top/clock.rst)"
top-early-cts-11,top,af410bf,clock tree,,,,14577,,,"signoff run signoff/top.toml --early build/top/cts.odb: lock, placement (taps), constrained, exceptions and sdc pass in modes func and shift (SIGNOFF PARTIAL); trial global route of the same database 14,577 overflow"
scan-shift-tile-1,tile,fb0ec2b,final,,,,,,,"make scan-shift-tile on tile-final-4: 8 of 8 chains (718 and 719 flops) shift with their stated length and polarity, 26 clock gates open, 117 s; negative run on a netlist with a broken link fails"
scan-shift-top-placed-1,top,63d60c1,detailed placement,,,,,,,"make scan-shift-top-placed on a placed top before the lockup latches, with the routed tile netlist: 16 of 16 chains (3,088 to 3,093 stages) pass, 227 clock gates, 91 min; no clock tree, chains composed from the stitch log"
tile-clock-1,tile,796fe0f,final,,,,,,6143.9,"make clock-report-tile on tile-final-4: func and shift pass at SS/TT/FF, mean insertion 254.7/185.1/146.1 ps, skew 44.9/34.2/28.2 ps, worst clock slew 61.5 ps at SS; no SDC clock transition limit; shift holds the scan flops' SE pins"
tile-final-checks-1,tile,940b04b,final,,,,,,6143.9,"make final-checks-tile: SLVT 19.1% of cells and 16.9% of area (bound 35%); L utilization 58.4% of core rows and 55.8% of the L at final, 53.3% of the L at the floorplan (open item)"
tile-ir-map-1,tile,940b04b,final,,,,,,6143.9,"make ir-map-tile: VDD 1.936 mV 0.277% at (63.4, 58.6), VSS 2.064 mV 0.295% at (19.8, 13.5), same as sign-off; 59% of the tile's 0.5% share; maps before any ECO"
flat-timing-1,top,619a8ef,flat timing (placed top),-1052.0,-478899.7,-721.1,,,,"make flat-timing-placed: func and shift at SS and FF on the placed top (no tree, no top SPEF) with tile-final-4 read by instance; fails as it must without a tree; tile paths whose clocks part inside the tile equal the tile's sign-off (+9.8 ps)"
top-cts-12,top,7a72e32,clock tree,-234.7,-62981.9,-352.4,,,,"floorplan to tree again after the M9 straps were centred on their own bumps (they had been swapped, VDD under the VSS bumps): every figure equal to top-cts-11; cavity check of the tree passes"
top-cts-13,top,7a72e32,clock tree,,,-562.8,,,,"trial hand balance after the tree (not committed): leaves delayed towards the latest leaf, tile pins towards it less 254.7 ps; hold repair passed 5,900 buffers with -562.8 ps left on s_axi_rdata, stopped; port budgets not re-read, s_axi_aclk not delayed with the AXI registers"
top-cts-14,top,7a72e32,clock tree,-250.2,,-479.5,,,,"trial hand balance of the core domain only (not committed): 155 of 229 leaves delayed towards the 75th percentile of leaf means (650.1 ps), SDC read again; hold repair stopped at its buffer limit (RSZ-0060) after 7,041 buffers, -479.5 ps left on s_axi_rdata[11]"
scan-shift-top-cts-1,top,12dacd3,clock tree,,,,,,,"make scan-shift-top-placed on the tree of top-cts-11 (4_cts.odb) with the routed tile netlist: 16 of 16 chains pass through the 5 lockup latches, 227 clock gates open, 101 min; the top's final netlist does not exist"
top-cts-15,top,a30d802,clock tree,-297.1,-6040.3,-223.8,,,,"trial (not committed): the committed tree without its repair, timed one corner a session: worst setup scan_out[15] and the detector's test sum, worst hold fill_count SI"
top-cts-16,top,a30d802,clock tree,-297.0,-80550.6,-239.0,,,,"trial (not committed): top-cts-15 with 155 of 229 core leaves delayed towards the 75th percentile (650.1 ps); setup misses spread over the core domain, not kept"
top-grt-1,top,ed1d14e,global route,,,,,,,"edits before 812eea7: pin access stopped, no access point for bc_chip[0] of the tiles in columns 1 and 2 (DRT-0073), whose pins lie 16 and 32 nm off the top's M5 grid"
top-grt-2,top,812eea7,global route,,,,330,,,"full layer capacity and 286 tile pin tracks: 30 congestion iterations left 330 units in 724 s; the incremental route after the stage's repair ran 27 minutes and was stopped"
top-grt-3,top,812eea7,global route,,,,326,,,"edits before a30d802: stage repair skipped, 10 iterations; the empty incremental route around power recovery stopped on the overflow (GRT-0116)"
top-grt-4,top,812eea7,global route,,,,326,,,"edits before a30d802: that incremental route with -allow_congestion dropped the routes; parasitics estimate stopped (EST-0005)"
top-grt-5,top,812eea7,global route,,,,326,,,"edits before a30d802: empty incremental route skipped; the antenna repair without a diode cell dropped the routes (EST-0005)"
top-grt-6,top,812eea7,global route,-438.9,-104518.4,-373.7,326,,,"edits before a30d802: antenna repair skipped; the route hook stopped below the floors of -300 and -450 ps (two-corner session)"
top-grt-7,top,a30d802,global route,-438.9,-104518.4,-373.7,326,,,"first-pass floors of -500 ps: passes; 148 units in 124 gcells by the congestion report (all layers of an edge together), 326 by the router's layer count; 429464 um of wire"
top-route-1,top,a30d802,detailed route,,,,326,31844,,"8 threads, 20 iterations allowed: 42,793 violations after iteration 0 (14 min), 31,844 after iteration 1 (20 min more); stopped as not converging"
top-route-2,top,e991684,detailed route,,,,326,28461,,"12 threads, iterations 0 to 6 in 3 h 1 min: 42,793 to 28,461 violations, 26,010 of them in cavity 3 (detector); 378,009 um of wire, 385,878 vias"
top-final-1,top,e991684,final,,,,,28461,,"the stock drop analysis of the final report stopped: end caps and fillers cut off from the grid in the row segments between cavity 0's west edge and bank 0 (PSM-0069)"
top-final-2,top,e991684,final,-442.3,-103732.3,-338.9,,28461,4028.9,"stock drop analysis left out; GDS written; two-corner session of the flow (hold inflated on the AXI outputs); top cell area without tiles and banks"
scan-shift-top-route-1,top,e991684,global route,,,,,,,"make scan-shift-top-placed on grt.odb with the routed tile netlist: 16 of 16 chains pass through the 5 lockup latches, 227 clock gates, 6,297 s; the final netlist has the same cells and connections apart from fill, taps and end caps"
top-final-checks-1,top,e991684,final,,,,,,4028.9,"make final-checks-top: SLVT 24.6% of cells and 23.6% of area (bound 35%); make check-top-cavities on 6_final.odb passes (121,701 instances, none on an L)"
top-signoff-1,top,e991684,sign-off,-442.3,,-388.3,,27543,4028.9,"signoff run signoff/top.toml --record on top-final-2: SIGNOFF FAIL, 17 passed; grid, routing, drc (23,651 markers), lvs (132 shorts), ir (grid not in one piece), slack, clocks and electrical listed; structure and crossings lacked entries; 178.3 mW under the virus"
top-signoff-logic-1,top,e9a2625,sign-off,,,,,,,"signoff run --only structure,crossings after the [[allow]] and [[crossing]] entries: both pass; the scan-end crossing is listed as scheme other and not verified"
flat-timing-2,top,b8c1876,flat timing (routed top),-442.3,-41703.4,-388.3,,,,"make flat-timing on top-signoff-1's final netlist and SPEF with the signed-off tile by instance: fails; worst ends inside the top; tile-internal paths +9.8 ps setup at SS and +6.6 ps hold at FF; port hold -41.5 ps at FF; 2,064 top nets unannotated"
top-clock-1,top,b8c1876,final,,,,,,,"make clock-report-top on top-final-2 with top-signoff-1's SPEF: core_clk 298.1 to 786.8 ps at SS (skew 488.7 ps, slew 424.1 ps), scan_clk skew 570.7 ps; no SDC clock transition limit"
top-ir-map-1,top,b8c1876,final,,,,,,,"make ir-map-top after top-signoff-1: fails, as it must, on the missing voltage file (the sign-off run did not analyse the drop because VDD and VSS are not each in one piece)"
top-hold-1,top,95c5cc8,clock tree,-243.5,-3772.9,15.6,,,,"trial (hold_repair.tcl before 40deb8b) on the tree of top-cts-12: hold repaired in a session with SS alone (-209.1 to +14.6 ps, 369 cells), then with FF alone (-46.3 to +15.0 ps, 637 cells); SS alone afterwards: setup -243.5 ps as before, hold +15.6 ps"
top-cts-17,top,95c5cc8,clock tree,-280.2,-4064.5,-319.5,,,,"trial (not kept): edits before 40deb8b with -balance_levels in CTS_ARGS; figures at SS alone before the one-corner hold repair; core_clk register arrivals at SS 326.9 to 874.3 ps (p5 432.7, p95 777.1) against 349.5 to 749.6 ps on the tree of top-cts-12"
top-place-18,top,40deb8b,detailed placement,-225.4,-817.7,-20.1,,,3758.2,"bank blockage during global placement: 70 detector cells left on bank 3 in global placement (2,655 with a region of three boxes, 2,885 before), rows beside the bank up to 97% filled after legalization (over 100% before); row parts under 11.4 um removed; flow figures, ideal clocks"
top-cts-18,top,40deb8b,clock tree,-200.0,-11388.1,15.6,,,3852.2,"tree of top-place-18; the flow's two-corner repair left -229.1 / -350.1 ps after 5,412 hold buffers; one-corner sessions then: SS 0 cells (hold +15.6 ps), FF 38 cells (hold +2.6 to +15.0 ps); figures at SS alone: worst setup scan_out[14], u_window_writer/pair_count (35 hold buffers on its path), u_detector/noise_carry_q (-172.9 ps)"
top-cts-19,top,40deb8b,clock tree,-634.8,-222349.8,15.3,,,,"trial (not kept): tree built with insertion delay and the tiles hung afterwards on the net nearest their target (322.5 ps); core_clk arrivals p5 to p95 535.9 to 651.7 ps (388.7 to 748.3 on top-cts-18), but the clock gates' enables miss by up to 615 ps, the AXI registers arrive at 1,102 ps, and setup at SS alone is -634.8 ps"
top-grt-8,top,40deb8b,global route,-392.2,-57921.1,-373.9,0,,4480.4,"edits before 40deb8b: the router's final table gives 0 overflow on every layer; the hook read the first pass's old report (148 units), which the router does not rewrite without overflow; two-corner figures"
top-grt-9,top,40deb8b,global route,-392.2,-57921.1,-373.9,0,,4480.4,"the route hook reads the router's final table when no report is written: 0 overflow units; make check-route-overflow passes its five set cases, three of which must stop"
top-signoff-tool-1,top,95c5cc8,final,,,,,,,"signoff run --only macros,placement on top-final-2 with signoff 1.6d: both tool items open as before, the tiles read as their LEF boxes (51,440 macro overlaps, 12,774 placement overlaps)"
top-grid-check-1,top,40deb8b,clock tree,,,,,,,"make check-top-grid on the tree of top-cts-18: fails, VSS not connected (PSM-0069): 27 cells in the lowest row of channels 0 and 1, whose outer rail lies on the die's edge; VDD connected"
top-place-19,top,40deb8b,detailed placement,-158.7,-381.9,-11.6,,,3759.7,"edits before the next commit: lowest row removed; flow figures, ideal clocks"
top-cts-20,top,40deb8b,clock tree,-153.7,-4055.4,15.1,,,3852.2,"edits before the next commit: the flow's repair 208 hold buffers (two-corner -159.1 / -327.5 ps); SS session 316 cells, FF session 549 (hold +14.5 ps at FF); figures at SS alone; worst ends scan_out[14] and g_column[2].u_reduce/peak (-112.0 ps); make check-top-grid passes"
top-cts-21,top,40deb8b,clock tree,-220.8,-3569.5,15.2,,,,"trial (not kept) on the placement of top-place-19: 10 of 18 core_clk clock gates moved up their tree before repair, by 77 to 175 ps each within their enables' slack; the flow's repair 188 hold buffers, SS session 130, FF 237; setup at SS alone -220.8 ps (scan_out[14]) against -153.7 ps"
top-grt-10,top,40deb8b,global route,-327.7,-64932.1,-347.7,0,,4315.6,"edits before the next commit: 0 overflow units by the router's final table; two-corner figures"
top-route-4,top,7e3a5ac,detailed route,,,,0,156,,"12 threads, iterations 0 to 6 in 43 min 29 s: 13,439 to 156 violations; 118 where the spine meets the tiles of columns 1 and 2, 2 in cavity 3"
top-eco-1,top,4a83dfc,detailed route,-249.7,,-82.5,,,,"ECO timing sessions on top-route-4's extracted wires: SS hold -82.5 to -68.6 ps (149 cells, RSZ-0064 on u_window_reader/pass_time_q[20]/SI), FF hold -69.4 to +15.0 ps (1,031 buffers); routing only the 2,064 touched nets counted 440,736 violations at 30% of iteration 0 (guides kept) and 254,467 at 20% (other nets' guides cleared); both stopped"
top-eco-2,top,4d828cd,detailed route,,,,0,88,,"ECO routing session: every signal wire removed, global route 0 overflow, detailed route 12 threads, iterations 0 to 10 in 58 min 27 s: 13,111 to 88 violations, 82 where the spine meets the tiles of columns 1 and 2; 345,770 um of wire, 341,028 vias"
scan-shift-top-route-2,top,7e3a5ac,global route,,,,,,,"make scan-shift-top on the netlist of top-grt-10 (before the ECO) with the routed tile netlist: 16 of 16 chains pass through the 5 lockup latches, 227 clock gates, 6,763 s"
top-final-3,top,bf07fc9,final,-338.3,-78191.9,-322.1,,88,4401.6,"final stage of the second pass after the ECO (top-eco-2): GDS and layout picture; flow figures from its two-corner session"
top-signoff-2,top,bf07fc9,sign-off,-279.5,-38730,-134.3,,84,4194.6,"signoff run signoff/top.toml --record on top-final-3 (33 min): SIGNOFF FAIL, 19 passed; grid whole (its pending row failed the run as no longer needed); open: routing (84), drc (23,398 V6 spacing in the grid's M2-to-M7 via stacks, 5 at the tile corners), lvs (12 shorts), ir (VDD 3.90%, VSS 2.34%), slack (setup SS -279.5 ps, hold FF -2.8 ps, hold shift -134.3 ps), clocks (port skew 231.3 ps, slew 361.0 ps), electrical (1,103 slew pins)"
top-final-checks-2,top,bf07fc9,final,,,,,,4194.6,"make final-checks-top on top-final-3: SLVT 23.1% of cells and 22.7% of area; make check-top-cavities passes (121,849 instances, none on an L)"
top-clock-2,top,bf07fc9,final,,,,,,,"make clock-report-top with top-signoff-2's SPEF: core_clk 232.6 to 742.5 ps at SS (skew 509.8 ps, slew 324.6 ps), scan_clk 529.8 ps; FF core_clk 150.6 to 480.3 ps"
top-ir-map-2,top,bf07fc9,final,,,,,,,"make ir-map-top on top-signoff-2's drop: VDD worst 27.3 mV (3.90%) at (211.5, 138.5) um in channel 2, VSS 16.4 mV (2.34%); at the tile pins 1.32% (VDD) and 1.27% (VSS), with the tile's own 0.28% and 0.29%; maps runs/top/ir_vdd.png and ir_vss.png"
flat-timing-3,top,bf07fc9,final,-293.5,-39266.4,-19.5,,,,"make flat-timing on top-signoff-2's netlists and SPEF: fails with the top's own misses (func SS setup -293.5 ps; shift hold -134.3 ps); tiles' internal paths +9.8 / +29.1 ps at SS and hold +6.7 ps at FF; through a tile port hold -19.5 ps at SS and -19.2 ps at FF; 2,059 top nets without SPEF annotation (not traced)"
top-eco-3,top,30a3fd5,detailed route,,,,0,108,,"trial (not kept): the ECO also repaired slew at SS (213 buffers, 64 resized) and hold in mode shift at SS and FF (2,183 and 2,384 buffers, case on the scan flops' SE pins); with FF func 916 and SS func 296 hold buffers, 8,680 nets touched; whole top routed again, 11 iterations in 54 min 51 s: 15,881 to 108 violations, 102 at the tile corners of columns 1 and 2"
top-signoff-3,top,30a3fd5,sign-off,-645.1,-244200,-11.2,,,,"trial (not kept): signoff run on top-eco-3's final stage: shift-mode hold passes at SS and misses 6.7 ps at FF (was -134.3 ps), slew 211 pins over at SS (was 1,103), but setup at SS -645.1 ps on 1,252 ends (ctrl_enable to pair_count through 20 hold buffers from the shift session), scan_out setup -414.6 ps, func hold -11.2 ps at FF; drop 3.92% / 2.36%; LVS 15 shorts, one of them VSS to a detector net; V6 spacing 23,265 markers (channel 1 among them); SIGNOFF OPEN with 20 passed; runs/signoff.csv keeps top-signoff-2's figures"
scan-shift-top-final-1,top,bf07fc9,final,,,,,,,"make scan-shift-top on the final netlist of top-final-3 (6_final.v, after the ECO) with the routed tile netlist: 16 of 16 chains (3,088 to 3,093 stages) pass through the 5 lockup latches, 227 clock gates, 6,427 s"
top-place-20,top,95a2514,detailed placement,-144.6,-578.7,15.3,,,,"third pass: M7 straps in VSS-VDD pairs on a 10 um pitch, cut pitch on the rail stacks; flow figures, ideal clocks"
top-cts-22,top,95a2514,clock tree,-182.3,,15.0,,,,"tree of top-place-20; one-corner sessions SS 426 cells (hold -222.2 to +15.1 ps), FF 642 cells (-48.5 to +15.0 ps); grid check passes; setup at SS alone"
top-cts-23,top,95a2514,clock tree,-197.2,-20994.0,15.0,,,,"trial (not kept): 165 copies of the 19 clock gates, at most 20 registers each; SS session 210 cells, FF 493; setup at SS -215.2 ps after the sessions against -210.2 ps (TNS -11,134.9 ps) for top-cts-22 (runs/top/clock.rst section 9)"
top-shift-1,top,415eabd,detailed route,,,-134.3,,,,"mode shift at SS on top-route-4's extracted wires: 935 hold ends below 0, 556 launched by AXI registers, 301 by input ports, 78 inside core_clk; paths into the AXI registers from elsewhere keep at least 80.5 ps (runs/top/route.rst section 11)"
top-mm-1,top,415eabd,detailed route,,,,,,,"trial: one session with modes func and shift (read_sdc -mode, define_scene): openroad stops with signal 11 in ArrivalVisitor::enqueueRefPinInputDelays; scenes defined before the SDCs: STA-1572 mode func not found"
top-grt-11,top,95a2514,global route,,,,111,,,"tile west slots closed on M2 to M6: 109 overflow units on M6 in the last gcell of channel 2, which the closure cut; stopped in detailed routing's first minutes"
top-grt-12,top,95a2514,global route,-336.9,,-371.6,0,,,"slots closed on M2 to M5: 0 overflow units (router's final table); two-corner figures"
top-eco-4,top,9a82863,detailed route,-249.7,,15.1,,,,"ECO session SS on top-route-4: slew and load repair (210 slew and 2 load violations, 213 buffers, 64 resized), then hold (296 buffers); setup unchanged"
top-eco-5,top,ebbd5ca,detailed route,-181.4,-422.1,15.1,,,,"ECO session SS on top-route-4 with setup repair between slew and hold: 156 cells resized (63 up, 93 Vt) and 15 pin swaps, setup -249.7 to -181.4 ps, violating ends 214 to 5 (worst scan_out[14]); hold 140 ends to +15.1 ps; 673 cells added or resized in all"
top-route-5,top,ebbd5ca,detailed route,,,,0,3962,,"third pass (not kept) on top-grt-12: M7 straps in VSS-VDD pairs at the edges of every channel, tile west slots closed on M2 to M5; 15,856, 7,498, 6,727, 4,378, 4,173 and 3,962 violations after iterations 0 to 5 (10 to 15 min each), 3,948 of them in the spine within 5 um of the channels' east edges; stopped"
top-place-21,top,d881b66,detailed placement,-316.8,-776.0,15.7,,,,"fourth pass: single M7 straps on the 10.8 um pitch, cut pitch on the rail stacks; worst u_reduce peak[17] of column 3 into u_detector/exponent_q[0] through INVx1 drivers on long nets; flow figures, ideal clocks"
top-cts-24,top,d881b66,clock tree,,,,,,,"tree of top-place-21: the flow's two-corner repair inserted 6,620 hold buffers, reached the resizer's cap (RSZ-0060) and stopped the stage; the tree hook now repairs setup only"
top-cts-25,top,e29b422,clock tree,-430.3,,11.5,,,,"tree of top-place-21 with setup-only repair in the stage (85 buffers, 367 resized, worst scan_out[14]); one-corner sessions SS 2,908 cells (hold -366.4 to +14.5 ps on 1,273 ends, setup -462.4 to -430.3 ps), FF 4,216 cells (hold -79.8 to +11.5 ps); grid check passes"
top-grt-13,top,e29b422,global route,-605.6,,-378.3,167,,,"global route of top-cts-25: the hook stops the flow below the setup floor of -500 ps (FLW-0996), 89 overflow units in its report (167 in the router's table); the fourth pass ends here"
top-place-22,top,8535599,detailed placement,-158.7,-381.9,15.6,,,,"fifth pass: the stages up to the route at the second pass's settings; the same figures as top-place-19, placement repeated"
top-cts-26,top,8535599,clock tree,-153.7,,14.5,,,,"tree of top-place-22: SS session 316 cells, FF 549 (hold +14.5 ps), as top-cts-20; grid check passes"
top-grt-14,top,8535599,global route,-327.7,,-347.7,0,,,"0 overflow units, the same figures as top-grt-10; the detailed route of top-route-4 (same stage inputs) is taken for the ECO"
top-eco-6,top,8535599,detailed route,-181.4,,15.0,,,,"ECO timing sessions on top-route-4's extracted wires: SS1 setup -249.7 to -181.4 ps and hold +15.1 ps (673 cells), FF1 hold -65.9 to +15.0 ps (929 cells), SS2 setup -288.9 to -181.4 ps by sizing (134 cells), FF2 hold -42.3 to +15.0 ps (36 cells)"
top-eco-7,top,8535599,detailed route,,,,0,125,,"ECO routing session after top-eco-6: 7,327 grid V6 arrays respaced to a 340 nm pitch, every signal wire removed, global route 0 overflow, detailed route 12 threads, iterations 0 to 10 in 59 min 12 s: 10,770 to 125 violations"
top-final-4,top,8535599,final,,,,,125,4228.2,"final stage after top-eco-7: GDS and layout picture"
top-signoff-4,top,8535599,sign-off,-274.1,-24090,-135.9,,124,4228.2,"signoff run signoff/top.toml --record on top-final-4: SIGNOFF OPEN, 20 passed, every miss listed in signoff/pending; setup -263.5 ps at SS (234 ends) and scan_out -274.1 ps, hold -5.2 ps at FF (6 ends), shift hold -135.9 ps, router violations 124, LVS 12 shorts, DRC 2 markers (V6 none), slew 194 pins at SS, drop 3.94% / 2.31%"
top-final-checks-3,top,8535599,final,,,,,,4228.2,"make final-checks-top on top-final-4: SLVT 23.5% of cells and 23.1% of area; make check-top-cavities passes (122,051 instances, none on an L)"
top-ir-map-3,top,8535599,final,,,,,,,"make ir-map-top on top-signoff-4's drop: VDD worst 27.6 mV (3.94%) at (211.5, 138.5) um in channel 2, VSS 16.2 mV (2.31%) at (211.5, 91.3) um; at the tile pins 1.32% (VDD) and 1.27% (VSS); maps redrawn"
top-clock-3,top,8535599,final,,,,,,,"make clock-report-top with top-signoff-4's SPEF: core_clk 235.8 to 742.9 ps at SS (skew 507.1 ps, slew 307.5 ps), scan_clk skew 524.5 ps and slew 599.9 ps at SS; FF core_clk 151.2 to 473.6 ps; no SDC clock transition limit"
views-1,both,8535599,final,,,,,,,"make views after tile-signoff-4 and top-signoff-4: GDS, LEF, Liberty of each corner, netlist, SPEF of each corner and SDC of both levels in build/views"
flat-timing-4,top,8535599,final,-263.5,-24625.5,-135.9,,,,"make flat-timing on top-signoff-4's netlist and SPEF: FAIL with the top's misses; func SS setup -263.5 ps and hold -27.0 ps, func FF hold -14.1 ps, shift hold -135.9 / -129.1 ps; tile paths keep their sign-off slack; tile-port hold -27.0 ps at SS and -8.0 ps at FF; 2,059 unannotated top nets"
scan-shift-top-final-2,top,8535599,final,,,,,,,"make scan-shift-top on the ECO's netlist, written from the last timing session and identical to top-final-4's 6_final.v, with the routed tile netlist: 16 of 16 chains (3,088 to 3,093 stages), 227 clock gates, 7,273 s"
top-tool-1,top,68cd334,final,,,,,,4228.2,"signoff run signoff/top.toml --only macros,placement on top-final-4, to try the tool rows again: both checks still read each tile as its LEF box (50,136 macro overlaps, 12,902 placement overlaps); the rows stay open as tool rows"
top-eco-8,top,aa64bbf,detailed route,-203.1,,15.0,,,,"second ECO round's timing sessions on top-eco-7's route (make stage eco2): 504 hold buffers on paths below +20 ps at SS listed, 158 removed at FF and 145 hold cells inserted again; SS1 setup -267.0 to -203.1 ps by the sessions' extraction, then 45, 45 and 5 cells; worst ends scan_out[14] -203.1, scan_out[9] -98.7, scan_out[10] -76.6 ps, then the dwell gate's enable -51.9 ps"
top-eco-9,top,aa64bbf,detailed route,,,,0,146,,"second ECO round's routing session after top-eco-8: every signal wire removed, global route 0 overflow, detailed route 12 threads, iterations 0 to 10 in 61 min 55 s: 13,213 to 146 violations, most where the spine meets the tiles of columns 1 and 2"
top-final-5,top,aa64bbf,final,,,,,146,4240.4,"final stage after top-eco-9: GDS and layout picture"
top-signoff-5,top,aa64bbf,sign-off,-259.6,-11310,-140.2,,136,4240.4,"signoff run signoff/top.toml --record on top-final-5: SIGNOFF OPEN, 20 passed; setup -259.6 ps at SS (160 ends, TNS -11.3 ns, the column reductions' merge again), scan_out -236.6 ps, hold at FF +4.9 ps (passes), shift hold -140.2 ps (588 ends), router violations 136, LVS 14 shorts, DRC 11 markers (6 M4.S.2, 5 V4.S), slew 180 pins at SS, drop 3.98% / 2.35%"
flat-timing-5,top,aa64bbf,final,-259.7,-15305.8,-140.2,,,,"make flat-timing on top-signoff-5's netlist and SPEF, the top's SPEF now read before the tiles' (commit 8cab642): FAIL with the top's misses; func SS setup -259.7 ps, through a tile port -151.7 ps; func FF hold -5.7 ps on 3 ends from the top into the tile of column 2, north row (sign-off through the views +4.9 ps); shift hold -140.2 / -132.3 ps; no judged net without parasitics"
flat-probe-1,top,68cd334,final,,,,,,,"flat timing sessions on top-signoff-4 outside make, to trace flat-timing-4's tile-port hold: with the tiles' SPEFs read after the top's, the worst tile-port hold is +49.6 ps at SS (-27.0 before) and the top's own worst hold at FF -5.8 ps; a trial tile view with 70 ps on the clock pin read boundary setup within 8 ps of flat and output hold 15 to 18 ps too kind; not kept"
top-final-checks-4,top,aa64bbf,final,,,,,,4240.4,"make final-checks-top and make check-top-cavities on top-final-5: SLVT 23.5% of cells and 23.1% of area; cavity check passes (122,227 instances, none on an L)"
top-ir-map-4,top,aa64bbf,final,,,,,,,"make ir-map-top on top-signoff-5's drop: VDD worst 27.9 mV (3.98%) at (211.5, 138.5) um in channel 2, VSS 16.4 mV (2.35%) at (211.5, 91.3) um; at the tile pins 1.32% (VDD) and 1.27% (VSS); maps redrawn"
top-clock-4,top,aa64bbf,final,,,,,,,"make clock-report-top with top-signoff-5's SPEF: core_clk 232.6 to 726.0 ps at SS (skew 493.4 ps, slew 315.5 ps), scan_clk skew 516.5 ps and slew 574.4 ps at SS; FF core_clk 150.1 to 467.9 ps; no SDC clock transition limit"
top-eco-10,top,aa64bbf,detailed route,-282.1,,25.4,0,221,,"trial third ECO round on top-eco-9's route outside make, with placement estimates for the nets that the ECO leaves without wires: 237 hold buffers listed, 70 removed at FF; SS1 read -231.1 ps before repair and -92.8 ps after, and the next session crashed in write_spef (signal 11 in extSpef::writeITerm) on the saved database, which held 19 buffers that the setup repair had removed; run again with the setup repair kept from removing buffers, the sessions ran through (SS1 -139.0 ps, SS2 -232.1 ps before and -255.4 ps after sizing) and the route left 221 violations and -282.1 ps at SS by the flow's extraction; not kept"
views-2,both,e6062dc,final,,,,,,,"make views after tile-signoff-4 and top-signoff-5: GDS, LEF, Liberty of each corner, netlist, SPEF of each corner and SDC of both levels in build/views"
scan-shift-top-final-3,top,e6062dc,final,,,,,,,"make scan-shift-top on top-signoff-5's netlist (the second ECO round's) with the routed tile netlist: 16 of 16 chains (3,088 to 3,093 stages), 227 clock gates, 8,740 s"
top-place-23,top,ab76430,placement,-11.1,-11.1,,,,,"trial with the west register of columns 1 to 3 alone (reduction and dwell registers still gated): the placement stage's setup repair ends at -11.07 ps; not kept"
top-cts-27,top,ab76430,clock tree,-198.3,,14.8,,,,"trial tree of top-place-23: the tree stage's repair inserted 6,516 hold buffers; one-corner sessions SS (setup -198.3 ps, hold -22.7 to +17.7 ps, 2 cells) and FF (hold -2.7 to +14.8 ps, 59 cells); not kept"
top-grt-15,top,ab76430,global route,-246.5,-18895.8,,89,,,"trial global route of top-cts-27: 89 overflow units; a session at SS alone with placement estimates reads -246.5 ps from column 2's north_wins_q through 16 hold buffers into its gated peak register (TNS -18.9 ns); the detailed route was stopped after 33 min for top-grt-16; not kept"
top-place-24,top,ab76430,placement,-74.1,-92.2,,,,,"trial, not kept: west register of columns 1 to 3, reduction and dwell registers ungated: after the placement stage's setup repair the flow's two-corner session reports worst slack 0.00 ps; a session at SS alone (ideal clocks, placement estimates) reads -74.1 ps from column 3's peak register into the detector's exponent register, 3 ends below zero, TNS -92.2 ps; make top-views: spine use over arms 0 to 3 on M2 58/190/191/187 of 333 tracks, M4 52/141/160/162 of 250, M6 30/97/100/109 of 187; its trial global route (3 congestion iterations) overflows 7,730 units, 6,439 on M2"
top-cts-28,top,ab76430,clock tree,-403.6,-6544.5,15.0,,,,"trial, not kept: tree of top-place-24: the tree stage's repair inserted 6,244 hold buffers; one-corner sessions SS (setup -403.6 ps on scan_out[14], hold -1.2 to +15.9 ps, 1 cell) and FF (hold -36.1 to +15.0 ps, 91 cells); SS alone with placement estimates: core_clk worst -138.0 ps from a column 2 tile's res_peak into column 2's peak register, TNS -6.5 ns; grid check passes"
top-grt-16,top,ab76430,global route,-374.2,,-405.8,0,,,"trial, not kept: global route of top-cts-28: 0 overflow units; the stage's two-corner session reads setup -374.2 ps at slow and hold -405.8 ps at fast"
top-route-6,top,ab76430,detailed route,,,,0,672,,"trial, not kept: detailed route of top-grt-16, 12 threads, iterations 0 to 6 in 59 min 19 s: 13,807 to 672 violations"
top-eco-11,top,ab76430,detailed route,-443.7,-7060.8,15.0,,,,"trial, not kept: first ECO round's sessions on top-route-6: SS1 321 ends below zero (TNS -26.5 ns) to 77, hold -55.3 to +15.3 ps (309 cells); FF1 hold -82.5 to +15.0 ps (1,133 cells); SS2 214 ends to 83 (TNS -7.1 ns); FF2 10 cells; worst end scan_out[15] at -443.7 ps throughout; the second round's listing on FF2's database finds 150 of 7,569 hold buffers on paths below +20 ps, the worst -68.5 ps"
top-eco-12,top,ab76430,detailed route,,,,0,301,,"trial, not kept: first ECO round's route after top-eco-11, every signal wire removed, 12 threads, iterations 0 to 10 in 84 min 50 s: 14,004 to 301 violations, at the tile corners of columns 1 and 3 (x 112 and 312 um, y 144 um) and in cavity 3 (x 370, y 122 um); the trial took this route without the second round (a setting not in the repository)"
top-final-6,top,ab76430,final,,,,,301,,"trial, not kept: final stage after top-eco-12: GDS and layout picture (42,086 standard cells)"
top-signoff-6,top,ab76430,sign-off,-346.5,-43370,-30.4,,301,,"trial, not kept: signoff run signoff/top.toml on top-final-6; size, equiv and gatesim stopped in error (the synthesized netlist had not been copied to build/top), and the run was stopped before drc had finished, to be run again with that netlist; the new run was stopped when the trial was not kept; setup SS -296.1 ps on a column 2 tile's res_peak into column 2's peak register (570 ends, TNS -43.4 ns), scan_out -346.5 ps, hold FF -30.4 ps (11 ends), shift hold SS -314.5 ps (577 ends), slew SS 34 pins over, drop VDD 2.36% (VSS within 1.9%), 29 LVS shorts; mutants pass with 6 of 56 surviving"
function-top-1,top,cc668d1,function,,,,,,,"signoff run signoff/top.toml --only lock,design,bench,mutants: 4 passed; 5 of 55 mutants survive (array gate test enable, FIFO read-pointer synchronizer bit, column 3 gate-open flag, tile reporting at every symbol end, column 1 merge stuck on), 6 of 55 before; bench 52 s in the command"
function-tile-1,tile,cc668d1,function,,,,,,,"signoff run signoff/tile.toml --only lock,design,bench,mutants: 4 passed; 0 of 54 mutants survive with the tile's own bench, 3 of 54 before; the engine's bench alone catches 90% of the draw and 100% of its control part"
tile-final-5,tile,4bbd2fb,final,9.8,0.0,,0,0,6143.9,"make tile-final tile-abstract from an empty build folder on a new machine: the same figures as tile-final-4 (worst setup 9.77 ps at SS), its inputs being unchanged since c2474ac"
tile-signoff-5,tile,86dfe08,sign-off,9.8,0.0,6.7,0,0,6143.9,"signoff run signoff/tile.toml on tile-final-5 with the tile's own bench as the extra bench: SIGNOFF PASS, 27 passed; mutants 100% (0 of 54 survive), 90% by the engine's bench alone; record within 2% of runs/signoff.csv; IR 0.295%; 17.7 mW on the virus"
top-place-25,top,86dfe08,global placement,-157.9,-656.7,,,,,"trial A, not kept: the sixth pass's RTL with the scan stitch edited (not committed) to take the AXI domain first and the ADC domain last, lockup latches at their launching flop; SS alone with ideal clocks, worst u_detector/exponent_q[0], scan_out[14] (ADC end) -14.8 ps"
top-cts-29,top,86dfe08,clock tree,-250.9,-8150.0,15.0,,,,"trial A, not kept: SS alone after the tree and one-corner hold repair (436 cells at SS, 749 at FF); worst scan_out[0], whose run ends on an AXI register (363 AXI registers against 274 a run); column 2 merge -204.0, detector -150.4, window writer -108.0; 92 ends"
top-place-26,top,a71530a,global placement,-44.9,-109.8,,,,,"trial B, not kept: RTL of ab76430 with each column's choice and its tiles' totals registered ahead of the merge (a71530a without its window writer change), scan stitch of trial A; SS alone with ideal clocks; every register end met, 6 scan outputs below zero"
top-cts-30,top,a71530a,clock tree,-245.0,-8289.8,15.0,,,,"trial B, not kept: SS alone after the tree and one-corner hold repair (1232 cells at SS, 1090 at FF); worst scan_out[0] from u_axi_regs/s_axi_rdata[10]; 90 window writer ends to -182.7 ps (index_q at 383 ps into gated pair_count at 686 ps through about 30 hold cells); 140 ends"
top-grt-17,top,a71530a,global route,,,,,,,"trial B, not kept: stopped in its overflow iterations when trial C was started; no figure"
top-place-27,top,a71530a,global placement,-41.6,-197.7,,,,,"trial C, not kept: B with the window writer's write bus on the free clock and scan runs that each end on a core register (12 lockup latches); SS alone with ideal clocks; misses are ten AXI drop counter bits and scan_out[13] and [11] (-16.8 ps)"
top-cts-31,top,a71530a,clock tree,,,,,,,"trial C, not kept: failed in the tree stage; its two-corner repair inserted 382 hold buffers (worst hold -436.0 ps on s_axi_rdata[25]) and detailed placement could not place three of them in bank 3's wrapper in cavity 3 (DPL-0036)"
top-cts-32,top,a71530a,clock tree,-199.5,-1776.6,,,,,"trial C, not kept: again from top-place-27 with the tree stage's repair limited to setup (flow edit not committed); SS alone before hold cells, worst column 2 north_wins_q; hold at SS -371.8 ps took 4468 cells, then the FF session failed in detailed placement on two hold cells in bank 3's wrapper (DPL-0036)"
top-place-28,top,a71530a,global placement,-44.7,-239.8,,,,,"trial D, not kept: B with the tiles' peaks and indices registered as they report, ahead of the north-south compare (RTL not committed); SS alone with ideal clocks; every core register end met, ten AXI drop counter bits and three scan outputs below zero"
top-cts-33,top,a71530a,clock tree,-628.0,-77034.2,14.3,,,,"trial D, not kept: -180.7 ps at SS after the tree before hold cells; the one-corner sessions added 1927 hold cells at SS and 3304 at FF, and setup fell to -628.0 ps on 603 ends (column 2 merge through 37 hold cells, result queue, window writer, detector); global route stopped at its start"
scan-shift-compare-1,top,1db8460,detailed placement,,,,,,,"scan shift check by Verilator from three initial states against Icarus: tile final netlist identical output (125 s against 345 s), both tile negative runs fail their chain, placed top with a 128-bit pattern identical (667 s against 3,021 s), placed top in full 16 of 16 chains and 227 clock gates open in 444 s; runs/scan_shift.rst section 5"
tile-signoff-6,tile,ab94545,sign-off,9.8,0.0,6.7,0,0,6143.9,"make signoff-tile (signoff run signoff/tile.toml -j 4, stamp written) on tile-final-5: SIGNOFF PASS, 27 passed, the figures of tile-signoff-5"
top-place-29,top,f892259,detailed placement,-158.7,-381.9,,,,,"kept RTL and flow rebuilt from synthesis by make top-final: SS alone with ideal clocks, the figures of top-place-22 repeated"
top-cts-34,top,f892259,clock tree,-153.7,-4055.4,14.5,,,,"tree of top-place-29: SS session 316 cells, FF 549, as top-cts-26; core_clk arrivals at SS: 280 free registers 280 to 456 ps, 2,526 gated 447 to 736 ps, tile pins 349 to 477 ps (runs/top/route.rst section 16)"
top-place-30,top,a71530a,detailed placement,-41.6,-197.7,,,,,"trial C's RTL and flow placed again for the balance trials, 4 threads: the figures of top-place-27 repeated"
top-cts-35,top,a71530a,clock tree,-239.9,-41330.4,-31.9,,,,"trial F, not kept: tree of top-place-30 with a balance step in the stage's session (2,149 chain cells, target 859.5 ps, balanced at FF by the session's arrival query) and setup-only repair: -15.3 ps at SS before hold cells, hold -309.4 ps on 1,971 ends (mostly scan inputs); one-corner sessions 4,736 cells at SS and 4,395 at FF, then -239.9 ps at SS (281 ends, u_result_queue)"
top-cts-36,top,a71530a,clock tree,-221.0,-40728.9,-4.0,,,,"trial F2, not kept: tree of top-place-30 without repair, balanced in an SS-only session (2,331 LVT chain cells) and setup repaired there (-195.8 to -22.4 ps); one-corner hold sessions 2,794 cells at SS and 4,813 at FF; then -221.0 ps at SS on 261 result queue ends fed by det_ready through 12 hold cells, AXI drop count -48.8 ps, scan_out -26.9 ps; units balanced at SS within 790 to 802 ps spread 466 to 544 ps at FF"
top-cts-37,top,a71530a,clock tree,-210.7,-38484.0,-3.8,,,,"trial F3, not kept: F2's tree balanced with each chain limited by the groups' arrivals at FF measured in a session of their own; -19.3 ps at SS before hold cells, 3,163 and 5,018 hold cells, then -210.7 ps on the same 261 result queue ends"
top-cts-38,top,a71530a,clock tree,-157.9,-33203.4,10.6,,,,"trial F4, not kept: as F3 with an 800 ps target and the result queue's and detector's clock gates moved to nearer leaf nets (25 ps earlier and 40 ps later); -5.5 ps at SS before hold cells, 2,427 and 5,158 hold cells, then -157.9 ps on the result queue"
top-grt-18,top,f892259,global route,-327.7,,-347.7,0,,,"kept RTL and flow rebuilt by make top-final: 0 overflow units, the figures of top-grt-14 repeated"
top-route-7,top,f892259,detailed route,,,,0,156,,"detailed route of top-grt-18, 12 threads: 13,439 to 156 violations"
top-eco-13,top,f892259,detailed route,-181.4,,15.0,0,125,,"first ECO round on top-route-7: the sessions of top-eco-6 repeated (673, 929, 134 and 36 cells), 7,327 V6 arrays respaced, route to 125 violations as top-eco-7"
top-eco-14,top,f892259,detailed route,-203.1,,15.0,0,146,,"second ECO round on top-eco-13: 504 listed, 158 removed, 145 inserted again, SS -267.1 to -203.1 ps, route to 146 violations, as top-eco-8 and top-eco-9"
top-final-7,top,f892259,final,,,,,146,4240.4,"final stage after top-eco-14: GDS; the layout picture is byte for byte runs/top/final.png of top-final-5"
