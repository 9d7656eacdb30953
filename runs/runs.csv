run,date,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,commit,note
rse_lane-01,2026-12-21,rse_lane,place,-93.2,-70079.1,14.2,,,6971,46063,646171d,first lane RTL on 116.10 x 186.30 um; fill buffer to result paths 36 cells deep
rse_lane-02,2026-12-21,rse_lane,place,52.8,0.0,13.0,,,6065,35751,32bc656,outline 110.43 x 181.98 um for 52% utilization
rse_lane-03,2026-12-21,rse_lane,place,50.2,0.0,13.2,,,6183,36800,e622911,whole CI target with its checks; placed netlist equivalent; early sign-off passed
rse_lane-04,2026-12-21,rse_lane,place,39.0,0.0,17.5,,,5758,34347,d42228a,dont-use list before floorplan and post-placement repair; chains traced through clock inverters
rse_lane-05,2026-12-21,rse_lane,cts,,,,,,5758,34347,d42228a,tree probe only; SRAM clock 53 to 59 ps early at slow with -latency_as_skew; slacks not valid before the constraints are re-read
