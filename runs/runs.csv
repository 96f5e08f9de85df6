run,level,stage,commit,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,notes
rpc_tile-place-0,rpc_tile,place,f526ebb,-20.2,-331.0,-,-,-,1906,10727,chain registers at the output edges; chain budgets 405 ps in and 315 ps out
rpc_tile-place-1,rpc_tile,place,23e7d0f,37.2,0.0,-,-,-,1932,10886,chain registers after the input pins; chain budgets 465 ps in and 255 ps out; lane_id 0 ps
rpc_tile-place-2a,rpc_tile,place,23e7d0f,13.3,0.0,-,-,-,1989,11423,one product per filter row; both start sums; back color read early; rounding in F2; utilization after scan swap 70.8% fails
rpc_tile-place-2b,rpc_tile,place,23e7d0f,12.1,0.0,-,-,-,1927,10774,waiting pick in the job store; back color read early; rounding in F2
rpc_tile-place-2c,rpc_tile,place,f00abfd,7.1,0.0,-,-,-,1963,10929,as 2b with a copy of fx and fy and alpha per channel; utilization after scan swap 70.0% fails
rpc_tile-place-2d,rpc_tile,place,f00abfd,11.9,0.0,-,-,-,1916,10843,waiting pick alone; without the lint waiver
rpc_tile-place-2e,rpc_tile,place,f00abfd,24.9,0.0,-,-,-,1924,10753,back color read early alone; without the lint waiver
rpc_tile-place-2f,rpc_tile,place,f00abfd,21.7,0.0,-,-,-,1930,10768,rounding in F2 alone; without the lint waiver
rpc_tile-place-2g,rpc_tile,place,f00abfd,10.5,0.0,-,-,-,1926,10735,as 2b on this commit
rpc_tile-place-2h,rpc_tile,place,f00abfd,37.2,0.0,-,-,-,1932,10886,RTL as committed; same netlist as place-1
rpc_tile-place-2i,rpc_tile,place,f00abfd,4.0,0.0,-,-,-,1925,10827,RTL as committed with the lint waiver on scan_in
rpc_tile-place-2j,rpc_tile,place,f00abfd,4.0,0.0,-,-,-,1925,10827,as 2i with one blank line added; same netlist
rpc_tile-place-2k,rpc_tile,place,f00abfd,4.0,0.0,-,-,-,1925,10827,as 2i with two blank lines added; same netlist
rpc_tile-place-2l,rpc_tile,place,f00abfd,4.0,0.0,-,-,-,1925,10827,as 2i with three blank lines added; same netlist
rpc_tile-place-2m,rpc_tile,place,f00abfd,10.5,0.0,-,-,-,1926,10735,as 2g with one blank line added; same netlist
rpc_tile-place-2n,rpc_tile,place,f00abfd,10.5,0.0,-,-,-,1926,10735,as 2g with two blank lines added; same netlist
rpc_tile-place-2o,rpc_tile,place,f00abfd,10.5,0.0,-,-,-,1926,10735,as 2g with three blank lines added; same netlist
rpc_tile-place-2p,rpc_tile,place,f00abfd,7.3,0.0,-,-,-,1928,10863,waiting pick and back color read early
rpc_tile-place-2q,rpc_tile,place,f00abfd,37.4,0.0,-,-,-,1916,10736,waiting pick and rounding in F2; early sign-off failed on the 0 ps budget of lane_id
rpc_tile-place-2r,rpc_tile,place,f00abfd,13.7,0.0,-,-,-,1940,10784,back color read early and rounding in F2
rpc_tile-place-3,rpc_tile,place,e99169a,23.8,0.0,-,-,-,1913,10728,waiting pick and rounding in F2; lane_id budget 65 ps; equivalent; floorplan check and early sign-off pass; views at SS and TT and FF
rpc_top-place-0,rpc_top,place,e99169a,-122.2,-2104.4,-,-,-,79263,46569,first placement of the top on the designed floorplan; tile views from the placed tile; worst paths the core reset fan-out and the grant into the band counters
rpc_top-place-0b,rpc_top,place,3a644c1,-39.1,-407.8,-,-,-,79273,46438,after the throughput change and the tile views at SS TT FF; placed netlist equivalent to the RTL
rpc_top-place-1a,rpc_top,place,3a644c1,14.8,0.0,-,-,-,79470,47722,reset leaves per unit and lane from one stretcher output; registered reads and grant report in the crossbar; third write stage; output skid register; dispatch credit flags; ready from registers
rpc_top-place-1b,rpc_top,place,3a644c1,5.4,0.0,-,-,-,79484,-,as 1a with the partner chosen for both first-grant candidates and the partner priority in a register; stretcher fan-out worst
rpc_top-place-1,rpc_top,place,3a644c1,15.9,0.0,-,-,-,79491,47955,as 1b with a stretcher copy for the units and for each four lanes; equivalent; floorplan check passes; SLVT 3.0%; window ratio 1.036
rpc_tile-cts-0,rpc_tile,cts,261711f,13.0,0.0,5.8,-,-,2086,-,tree builder's defaults with 40 ps skew bound; tree 242 to 253 ps at SS; 1713 hold buffers; utilization 77.7%
rpc_tile-cts-1,rpc_tile,cts,261711f,8.1,0.0,5.6,-,-,1991,11546,delay cells and sized clock gates free; leaf slew 50 ps; tree 223 to 236 ps estimated; 643 hold cells
rpc_tile-route-0,rpc_tile,route,261711f,13.1,0.0,-,1,0,2004,-,clock gates copied; routed tree 168.9 to 186.8 ps at SS fails the clock check
rpc_tile-route-0b,rpc_tile,route,261711f,9.0,0.0,-,0,0,2014,-,as route-0 with a BUFx4 root; tree 200.1 to 211.9 ps; equivalence without a verdict on the copied gates
rpc_tile-route-1,rpc_tile,route,261711f,12.8,0.0,6.0,0,0,2006,11775,no gate copies; clock cells padded; clock nets on M2 to M5; tree 208.9 to 222.0 ps and 13.1 ps skew; equivalent
rpc_tile-signoff-1,rpc_tile,signoff,261711f,14.4,0.0,5.4,0,0,2006,11775,SIGNOFF FAIL on record only; drop 0.40% at 5.16 mW; utilization 74.7%
rpc_top-cts-1a,rpc_top,cts,2a408d7,-,-,-,-,-,-,-,SRAM clock pins joined after the tree one level above the nearest register; SRAMs 45 ps late at SS; hold repair from -220 ps stopped
rpc_top-cts-1,rpc_top,cts,2a408d7,4.3,0.0,-7.5,-,-,80676,-,SRAM clock pins at -35 ps latency built as skew; tile clock pins 371 to 388 ps; SRAM lead 27 ps at SS; 12219 hold buffers
rpc_top-grt-1a,rpc_top,grt,2a408d7,-,-,-,28652,-,83164,-,stock repair after global route buffered 16466 nets over the tiles; not routed
rpc_top-route-1a,rpc_top,route,2a408d7,2.4,0.0,5.6,4,6,81646,-,setup and hold repair alone on the global routes; 10% of M2 to M5 kept back; banks abutted; clk pin 0.064 um wide
rpc_top-route-1,rpc_top,route,2a408d7,27.9,0.0,3.6,4,0,81393,66047,banks 0.192 um apart; clk pin 0.032 um wide; newer tile views; slack extracted at both corners; 3 slew faults
rpc_top-signoff-1,rpc_top,signoff,28dd232,27.2,0.0,-67.6,-,0,81393,66047,sign-off of route-1 stopped during drc with 75 of 307 windows done; func hold 4.4 ps at SS and 2.0 ps at FF; shift hold -67.6 ps on 2 scan_in endpoints; IR 1.64% VDD and 1.85% VSS
rpc_tile-route-2a,rpc_tile,route,3d9e10a+,7.7,0.0,6.1,0,0,2024,-,outline 27.864 x 111.51 um sized from the routed area; tree 177.0 to 192.5 ps at SS fails the clock check
rpc_tile-route-2b,rpc_tile,route,3d9e10a+,-,-,-,0,0,2024,-,two BUFx4 ahead of the clock root; tree 240.2 to 256.2 ps at SS fails the clock check
rpc_tile-route-2,rpc_tile,route,35f7d6a,10.4,0.0,5.7,0,0,2034,11969,one BUFx4 ahead of the clock root; clock gates' SE on scan_en; lane number registered; tree 215.7 to 225.2 ps and 9.5 ps skew; 68% routed
rpc_top-place-2a,rpc_top,place,3d9e10a+,-71.8,-71.8,-,-,-,83780,-,strip 743.904 x 212.49 um; core reset synchronizer placed at the south edge; recovery to the east stretcher copies misses
rpc_top-route-2,rpc_top,route,0ea300c,20.1,0.0,3.2,0,0,85962,66296,core reset in a region mid channel; top scan inputs timed in the layout; tile instances derated; tile pins 323 to 346 ps at SS
rpc_top-route-3a,rpc_top,route,0b6bb47+,-25.3,-,-0.3,0,0,86079,-,"SLEW_MARGIN 10 at placement; tile clock pins 410 to 422 ps estimated; worse on setup and hold, not kept"
rpc_top-route-3,rpc_top,route,b599867,20.1,0.0,3.2,0,0,85962,66301,route-2 rebuilt and the slew ECO: five nets buffered halfway to their worst load and routed again with no violation
rpc_tile-signoff-3,rpc_tile,signoff,35f7d6a,12.9,0.0,6.0,0,0,2005,11969,SIGNOFF PASS; drop 0.46% at 5.15 mW; utilization 68.8%; clock 218.7 ps mean and 9.2 ps skew at SS
rpc_top-signoff-2,rpc_top,signoff,0ea300c,-,-,-,-,-,-,66296,stopped after electrical failed on 2 pins 1.2 ps over the slew limit; slack and gate-level simulation passed
rpc_top-signoff-3,rpc_top,signoff,b599867,24.1,0.0,3.7,0,0,10550,66261,"SIGNOFF FAIL on ir alone (VDD 2.37%, VSS 1.85%); DRC clean in 330 of 1650 windows; levels and goals pass"
rpc_top-signoff-4,rpc_top,signoff,b599867,24.1,0.0,3.7,0,0,10550,66261,the same layout with the VDD drop listed; SIGNOFF OPEN
rpc_tile-route-3a,rpc_tile,route,acc6d0b+,12.1,0.0,6.1,0,0,2036,-,lane register exception; tile drop 0.61% VDD and 0.70% VSS at cells 4.7 um from the last M5 strap; not kept
rpc_top-drop-1a,rpc_top,ir,b599867+,-,-,-,-,-,-,-,Top route 3 regridded with full-width stacks over the tiles; ir alone: VDD 2.04% VSS 1.85%
rpc_top-drop-1b,rpc_top,ir,b599867+,-,-,-,-,-,-,-,as 1a with a VSS and VDD M8 pair 1.0 um apart on the tiles' mid-height; ir alone: VDD 1.52% VSS 1.76%
rpc_top-route-4a,rpc_top,route,acc6d0b+,5.0,0.0,5.2,4,0,86168,-,new grid; last tile's result outputs looped back (dropped); 19884 hold buffers; partial sign-off: ir 1.52% VDD 1.80% VSS; setup -1.1 ps at SS on disp_stall
rpc_top-route-4b,rpc_top,route,acc6d0b+,-38.7,-,5.6,3,0,85302,-,as 4a with the chains stitched gate by gate; 9690 hold buffers; setup -13.6 ps in the layout's final report
rpc_tile-route-3b,rpc_tile,route,acc6d0b+,9.3,0.0,6.2,0,0,2035,-,M5 strap pairs centred; partial sign-off: setup +9.0 ps hold +5.6 ps drop 0.28% VDD 0.25% VSS
rpc_top-route-4c,rpc_top,route,acc6d0b+,14.4,0.0,1.4,5,0,86275,71915,as 4b without the loop and with 15 ps setup margin; 9919 hold buffers; partial sign-off: slack passes
rpc_tile-route-3,rpc_tile,route,7648e9a,8.2,0.0,5.6,0,0,2023,-,lane exception in the views and functional sign-off only; partial sign-off: setup +10.9 ps hold +5.0 ps drop 0.30% and 0.30%
rpc_top-route-4,rpc_top,route,7648e9a,24.3,0.0,5.6,10,0,85586,60854,route-4c on rpc_tile-route-3; 12971 hold buffers; flat timing agrees but at SS on 22 slacks of the last tile's east chain
rpc_tile-signoff-4,rpc_tile,signoff,638a2f8,10.9,0.0,5.0,0,0,1993,11948,make signoff from a fresh clone; SIGNOFF PASS; drop 0.30% VDD and VSS at 5.16 mW; 4 exceptions
rpc_top-signoff-5,rpc_top,signoff,638a2f8,11.3,0.0,5.8,0,320,10182,60889,make signoff from a fresh clone; SIGNOFF FAIL on drc alone: M6.W.2 and V7.M7.EN.1 at the 20-cut stacks over the tiles; drop 1.52% VDD 1.78% VSS at 263.3 mW; routed ECO repaired setup from -4.7 ps
rpc_top-drop-1c,rpc_top,ir,5695db6+,-,-,-,-,-,-,-,Top route 4 regridded with the M8 pair and eight cuts a level over the tiles; ir alone: VDD 1.79% VSS 1.88%
rpc_top-route-5a,rpc_top,route,b543649+,10.2,0.0,5.5,5,-,85368,-,eight cuts a level over the tiles (uncommitted); ECO report +10.2 ps setup; sign-off slack alone: setup -2.9 ps at SS on disp_stall into u_frame.stall; DRC not run
rpc_top-route-5b,rpc_top,route,b543649+,16.3,0.0,5.5,-,-,-,-,route-5a with the routed ECO extracting before it reads the constraints; ECO report +16.3 ps setup; sign-off slack alone: setup +14.6 ps at SS hold +5.5 ps at FF; DRC not run
rpc_top-signoff-6,rpc_top,signoff,1d8146f,14.6,0.0,5.5,0,0,9965,-,make signoff from a fresh clone; SIGNOFF FAIL on drc alone: the pending rows M6.W.2 and V7.M7.EN.1 had nothing under them; drop 1.79% VDD 1.88% VSS at 262.4 mW; flat timing failed at SS as Flat timing 2
rpc_tile-signoff-5,rpc_tile,signoff,f45fc4c,10.9,0.0,5.0,0,0,1993,11948,make signoff from a fresh clone; SIGNOFF PASS; drop 0.30% VDD and VSS at 5.16 mW; DRC --seed 2 alone also passes on the same 36 windows
rpc_top-signoff-7,rpc_top,signoff,f45fc4c,14.6,0.0,5.5,0,0,9965,58832,make signoff from a fresh clone; SIGNOFF PASS; drop 1.79% VDD 1.88% VSS at 262.4 mW; 11297 hold buffers; make signoff failed on flat timing at SS alone
rpc_top-drc-seed2,rpc_top,drc,1d8146f,-,-,-,-,0,-,-,DRC alone with --seed 2 on the layout of rpc_top-route-5b; pass in 7645 s; 330 windows with 143 outside the default draw
rpc_top-drc-seed3,rpc_top,drc,f45fc4c,-,-,-,-,0,-,-,DRC alone with --seed 3 in the CI clone; pass in 8621 s; 330 windows with 144 outside the default draw; 474 of 1650 with the default draw
rpc_tile-drc-seed2,rpc_tile,drc,f45fc4c,-,-,-,-,0,-,-,DRC alone with --seed 2 in the CI clone; pass in 1734 s on all 36 windows
rpc_tile-release-1,rpc_tile,release,f45fc4c,10.9,0.0,5.0,0,0,1993,11948,signoff run --release after the whole run of the same clone; SIGNOFF PASS with 28 checks; record of 17 figures compared
rpc_top-release-1,rpc_top,release,f45fc4c,14.6,0.0,5.5,0,0,9965,58832,signoff run --release after the whole run of the same clone; SIGNOFF PASS with 31 checks; record of 19 figures compared; DRC on the default 330 windows
rpc_top-drc-seed2b,rpc_top,drc,f45fc4c,-,-,-,-,0,-,-,DRC alone with --seed 2 in the whole run's clone after the release runs; pass in 2990 s; 330 windows with 143 outside the default draw; 573 of 1650 with the default draw and seed 3
rpc_top-views-trial,rpc_top,clock,c5718c2+,-,-,-,-,-,-,-,trial: the top's layout read tile views written as the sign-off timer times; setup -76.7 ps at placement; tree of 2617 buffers and 19 levels; make clock-top failed on insertion 659.9 ps at SS with 78.0 ps skew; not kept (Flat timing 3; Top clock 1)
rpc_top-clock-trial,rpc_top,eco,c5718c2+,16.4,0.0,5.5,-,-,-,-,trial: the router's evening of the routed tree in the routed ECO; each evening round cost up to 30 ps of setup and was undone; make clock-top 71.7 ps again; not kept (Top clock 1)
rpc_top-drc-seed4,rpc_top,drc,f45fc4c,-,-,-,-,0,-,-,DRC alone with --seed 4 in the whole run's clone of f45fc4c; pass in 6344 s on 5 threads; 330 windows with 96 outside the earlier four draws' union (Top DRC 1)
rpc_top-drc-seed5,rpc_top,drc,f45fc4c,-,-,-,-,0,-,-,DRC alone with --seed 5 in the whole run's clone of f45fc4c; pass in 6260 s on 5 threads; 330 windows with 60 new; 729 of 1650 with the default draw and seeds 2 to 5 (Top DRC 1)
rpc_tile-signoff-6,rpc_tile,signoff,bda10db,10.9,0.0,5.0,0,0,1993,11948,make signoff from a fresh clone; SIGNOFF PASS; every figure as rpc_tile-signoff-5
rpc_top-signoff-8,rpc_top,signoff,bda10db,14.6,0.0,5.5,0,0,9965,58832,make signoff from a fresh clone; SIGNOFF PASS with the sign-off tile views; final DEF equal to rpc_top-signoff-7's; every recorded figure as rpc_top-signoff-7; make signoff: every step passed in 120 min 52 s
rpc_top-drc-seed6,rpc_top,drc,f45fc4c,-,-,-,-,-,-,-,DRC alone with --seed 6 on 3 threads; stopped after 169 of 330 windows; no verdict
rpc_tile-release-2,rpc_tile,release,bda10db,10.9,0.0,5.0,0,0,1993,11948,signoff run --release after the whole run of the same clone; SIGNOFF PASS with 28 checks in 13 min on 8 threads; record of 17 figures compared
rpc_top-release-2,rpc_top,release,bda10db,14.6,0.0,5.5,0,0,9965,58832,signoff run --release after the whole run of the same clone; SIGNOFF PASS with 31 checks in 68 min on 11 threads; record of 19 figures compared; DRC on the default 330 windows
rpc_top-power-1,rpc_top,power,bda10db,-,-,-,-,-,-,-,"scripts/power_breakdown.py on rpc_top-signoff-8: 262.4 mW = 23.3 standard cells + 96.6 SRAM views + 60.0 SRAM allowance + 82.5 tile allowance; SRAM clock pins 91.1 mW, 34.7 of it while ce_in is low"
rpc_top-route-6a,rpc_top,grt,69caa7b+,-2.4,-,0.1,-,-,85553,-,trial: SRAM clock gates and one set of tile views with release 1.1's tree settings; tree 623.0 to 639.8 ps at SS (tile pins to 402.7 ps); 10777 hold buffers at the tree and global route; not kept (Top clock 2)
rpc_top-route-6b,rpc_top,grt,69caa7b+,16.9,-,5.3,-,-,84847,-,trial: as route-6a with clock gates upsized and a forced BUFx24 root and large trunk buffers; tree 540.4 to 565.9 ps; stopped in detailed routing when the forced root split placement B lopsided (Top clock 2)
rpc_top-clock-2,rpc_top,cts,02fd998,-,-,-,-,-,-,-,"seven tree settings on three placements at the tree stage, then two routed; kept: clock gates upsized to ICGx4 and BUFx12f to BUFx24 on the trunk; latest register at SS 578.9 / 611.7 / 595.1 ps on placements A / B / C"
rpc_top-route-6,rpc_top,route,02fd998,22.8,0.0,6.0,0,0,9812,55922,SRAM clock gates; one set of tile views; clock gates upsized; routed ECO report +22.8 ps setup; make clock-top: insertion 559.8 ps skew 54.3 ps tile pins 316.8 ps at SS; 5500 hold buffers; final DEF equal in the whole runs of 02fd998 and ff88326
rpc_top-route-6d,rpc_top,route,02fd998+,11.1,0.0,5.4,0,-,-,-,"placement D: floorplan and placement with release 1.1's tile views on four threads, the rest as route-6; make clock-top: insertion 548.1 ps skew 40.7 ps tile pins 302.0 ps at SS, skew 29.0 ps at FF; data paths and sign-off not run"
rpc_top-power-2,rpc_top,power,ff88326,-,-,-,-,-,-,-,"226.8 mW against 262.4: SRAM views 61.2 mW against 96.6; standard cells 23.4; allowances 142.1; clock network 8.09 mW against 7.66"
rpc_top-signoff-9a,rpc_top,signoff,02fd998,27.9,0.0,5.0,0,0,9812,55922,"whole run stopped: both sign-offs passed (SIGNOFF PASS, 27 and 30 checks), then the timer check's planted fault rewrote the tile views with its timer settings and the top began to rebuild; mended in ff88326"
rpc_tile-signoff-7,rpc_tile,signoff,ff88326,10.9,0.0,5.0,0,0,1993,11948,make signoff from a fresh clone; SIGNOFF PASS; layout of rpc_tile-signoff-6 byte for byte; power 5.133 mW
rpc_top-signoff-9,rpc_top,signoff,ff88326,27.9,0.0,5.0,0,0,9812,55922,make signoff from a fresh clone; SIGNOFF PASS; power 226.8 mW against the goal of 236.0; drop 1.78% and 1.87%; final DEF equal to rpc_top-route-6; make signoff: every step passed in 91 min
rpc_top-drc-route6-seed2,rpc_top,drc,02fd998,-,-,-,-,0,-,-,DRC alone with --seed 2 on 3 threads on the layout of rpc_top-route-6; pass in 8159 s; with the default draw 472 of 1650 windows
rpc_tile-cts-2a,rpc_tile,route,6b4c3f6+,8.1,0.0,5.8,0,-,-,-,"root buffer BUFx5 RVT in place of BUFx4 RVT; make clock-tile: 205.8 to 215.6 ps at SS (9.8 ps apart); 36 root cells and 18 root pairs estimated on the routed tile; not kept (Tile clock tree 2)"
rpc_tile-cts-2b,rpc_tile,route,6b4c3f6+,-,-,-,-,-,-,-,tree builder bounded to 15 ps of skew with the BUFx5 root; six levels; 257.7 to 273.0 ps at SS; not kept (Tile clock tree 2)
rpc_tile-cts-2c,rpc_tile,route,6b4c3f6+,-,-,-,-,-,-,-,"leaf slew 40 ps: 224.2 to 235.0 ps at SS; 60 ps: 204.3 to 215.7 ps; the tree builder's defaults: 213.5 to 227.7 ps; all with the BUFx5 root; not kept (Tile clock tree 2)"
rpc_top-route-7a,rpc_top,route,6b4c3f6+,-,-,-,-,19,-,-,"top on the views of rpc_tile-cts-2a; the routed slew repair buffered 80 nets (48 on rpc_top-route-6) and its router left 19 violations on M6 over depth copy 6; stage stopped; not kept (Tile clock tree 2)"
rpc_top-signoff-9b,rpc_top,signoff,6b4c3f6,27.9,0.0,5.0,0,0,9812,55922,make signoff from a fresh clone on a new machine; SIGNOFF PASS at both levels; every step passed in 44 min on 12 threads; final DEFs of both levels and the record equal to rpc_top-signoff-9
rpc_tile-signoff-8,rpc_tile,signoff,2435187,10.9,0.0,5.0,0,0,1993,11948,make signoff from a fresh clone; SIGNOFF PASS; layout and figures of rpc_tile-signoff-7
rpc_top-signoff-10,rpc_top,signoff,2435187,27.9,0.0,5.0,0,0,9812,55922,make signoff from a fresh clone; SIGNOFF PASS; layout and figures of rpc_top-signoff-9; make signoff: every step passed in 44 min on 12 threads
rpc_tile-release-3,rpc_tile,release,2435187,10.9,0.0,5.0,0,0,1993,11948,signoff run --release after the whole run of the same clone; SIGNOFF PASS with 28 checks in 5 min on 8 threads; record of 17 figures compared
rpc_top-release-3,rpc_top,release,2435187,27.9,0.0,5.0,0,0,9812,55922,signoff run --release after the whole run of the same clone; SIGNOFF PASS with 31 checks in 27 min on 11 threads; record of 19 figures compared; DRC on the default 330 windows
rpc_top-drc-route6-seed3,rpc_top,drc,6b4c3f6,-,-,-,-,0,-,-,DRC alone with --seed 3 on 3 threads on the layout of rpc_top-route-6; pass in 3512 s; with the default draw 478 of 1650 windows
rpc_top-drc-route6-seed2b,rpc_top,drc,6b4c3f6,-,-,-,-,0,-,-,DRC alone with --seed 2 on 3 threads on the layout of rpc_top-route-6 again on a new machine; pass in 3527 s; the same 142 windows beyond the default draw as rpc_top-drc-route6-seed2
rpc_top-drc-route6-seed4,rpc_top,drc,6b4c3f6,-,-,-,-,0,-,-,DRC alone with --seed 4 on 3 threads on the layout of rpc_top-route-6; pass in 3398 s; 96 windows not drawn before
rpc_top-drc-route6-seed5,rpc_top,drc,6b4c3f6,-,-,-,-,0,-,-,DRC alone with --seed 5 on 3 threads on the layout of rpc_top-route-6; pass in 3376 s; 62 windows not drawn before
rpc_top-drc-route6-seed6,rpc_top,drc,6b4c3f6,-,-,-,-,0,-,-,DRC alone with --seed 6 on 3 threads on the layout of rpc_top-route-6; pass in 3453 s; 73 windows not drawn before
rpc_top-drc-route6-seed7,rpc_top,drc,6b4c3f6,-,-,-,-,0,-,-,DRC alone with --seed 7 on 3 threads on the layout of rpc_top-route-6; pass in 3362 s; 69 windows not drawn before; with the default draw and seeds 2 to 6: 876 of 1650 windows (scripts/drc_windows.py)
rpc_top-route-8a,rpc_top,route,1a75239+,-149.0,-297.0,5.3,-,0,-,-,"first layout of the mended status and reset logic, before the ports' early reset; the routed slew repair buffered a net again behind an INVx1, legalized the buffer 11 um off beside the SRAMs and its input net took 149 um for 20 um (600 ps of slew); not kept (Top route 8)"
rpc_top-route-8b,rpc_top,route,1a75239+,15.1,0.0,5.3,-,0,-,-,"as route-8a, with the routed slew repair sizing x1 and x2 inverters and buffers up to x4 instead of buffering behind them: 34 sized, 19 buffered (Top route 8)"
rpc_top-signoff-11a,rpc_top,signoff,1a75239+,14.5,0.0,5.3,0,0,-,-,"sign-off on rpc_top-route-8b while the testbench was being changed: timing, drop, DRC and crossings passed; bench, coverage, mutants, gatesim, levels and record failed; power 226.0 mW"
rpc_top-route-8,rpc_top,route,43a6914,20.9,0.0,6.0,0,0,9919,55187,"final RTL of the mended reset and status logic; routed slew repair 4 sized, 9 buffered; make clock-top: insertion 609.5 ps skew 64.3 ps tile pins 349.7 ps at SS; 7671 hold buffers; final DEF equal in the working tree and the whole run (Top route 8)"
rpc_tile-signoff-9,rpc_tile,signoff,1a75239+,10.9,0.0,5.0,0,0,1993,11948,sign-off of the unchanged tile with the new testbench; SIGNOFF PASS
rpc_top-signoff-11,rpc_top,signoff,1a75239+,18.4,0.0,5.8,0,0,9919,55187,"sign-off on rpc_top-route-8 in the working tree; every check passed but record (excepted endpoints 341, recorded 349 for release 1.2); power 229.0 mW; drop 1.87%"
rpc_top-drc-route8-seed2,rpc_top,drc,43a6914,-,-,-,-,0,-,-,DRC alone with --seed 2 on 3 threads on the layout of rpc_top-route-8 beside the whole run; pass in 4027 s; 133 windows beyond the default draw; with it 463 of 1650 windows (runs/rpc_top-drc-route8.txt)
rpc_tile-signoff-9b,rpc_tile,signoff,43a6914,10.9,0.0,5.0,0,0,1993,11948,make signoff from a fresh clone; SIGNOFF PASS; layout of rpc_tile-signoff-8 byte for byte
rpc_top-signoff-11b,rpc_top,signoff,43a6914,18.4,0.0,5.8,0,0,9919,55187,"make signoff from a fresh clone; SIGNOFF PASS at both levels; final DEF equal to rpc_top-route-8; make signoff failed on proof-stripe-mutant (the receiver's new port reset unconnected in the miter) and reset-x-broken (the planted fault left the port reset in place), both mended in c480706; 61 min on 12 threads"
rpc_tile-signoff-10,rpc_tile,signoff,c480706,10.9,0.0,5.0,0,0,1993,11948,make signoff from a fresh clone; SIGNOFF PASS; layout and figures of rpc_tile-signoff-8
rpc_top-signoff-12,rpc_top,signoff,c480706,18.4,0.0,5.8,0,0,9919,55187,"make signoff from a fresh clone; SIGNOFF PASS; power 229.0 mW against the goal of 236.0; drop 1.78% and 1.87%; final DEF equal to rpc_top-route-8; make signoff: every step passed in 63 min on 12 threads"
rpc_top-route-9a,rpc_top,route,3abd86c+,-24.2,-,-,-,61,-,-,"first layout of the ports' reset; the placer put most write registers of lanes 6 and 7 behind depth copy 6; the repair at global route inserted 3261 buffers and ended at -24.2 ps; the routed slew repair found 67 nets up to 524 ps and the router left 61 violations over copy 6; stage stopped; not kept (Top route 9)"
rpc_top-route-9b,rpc_top,grt,3abd86c+,-64.0,-,-,-,-,-,-,"an INCLUSIVE region over each depth copy's pin channel: the legalizer moved cells by up to 124 um, HPWL +10%, 8.3% of the die above 100% wire use; judged at global route and dropped (Top route 9)"
rpc_top-route-9c,rpc_top,grt,3abd86c+,-,-,-,-,-,-,-,"the depth copies' write registers FIRM through the clock tree: the tree one level deeper, the top's registers clocked at 654 to 734 ps and the tile pins at 451 to 484 ps; judged at global route and dropped (Top route 9)"
rpc_top-route-9,rpc_top,route,6559ded,21.4,0.0,7.5,0,0,9951,57063,"write registers FIRM beside their copy pins through global placement, freed before detailed placement; global route wire use 9.03%; routed slew repair 1 sized, 2 buffered; make clock-top: insertion 533.6 ps skew 45.3 ps tile pins 294.6 ps at SS; 7116 hold buffers; a rerun from placement and the whole run gave the same final DEF (Top route 9)"
rpc_tile-signoff-11,rpc_tile,signoff,1d19fe8,10.9,0.0,5.0,0,0,1993,11948,make signoff from a fresh clone; SIGNOFF PASS; layout and figures of rpc_tile-signoff-8
rpc_top-signoff-13,rpc_top,signoff,1d19fe8,23.4,0.0,7.1,0,0,9951,57063,"make signoff from a fresh clone; SIGNOFF PASS; power 226.4 mW against the goal of 236.0; drop 1.78% and 1.87%; final DEF equal to rpc_top-route-9; make signoff: every step passed in 122 min on 12 threads beside the DRC run below"
rpc_top-drc-route9-seed2,rpc_top,drc,1d19fe8,-,-,-,-,0,-,-,DRC alone with --seed 2 on 3 threads on the layout of rpc_top-route-9 beside the whole run; pass in 9165 s; 143 windows beyond the default draw; with it 473 of 1650 windows (runs/rpc_top-drc-route9.txt)
