run,commit,stage,wns_ps,tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,cells,note
synth-1,uncommitted,synthesis,14.8,0,,,,5598.6,43954,first count on the RTL of 05:33; SS with ideal clocks and no wires after fanout buffering
place-1,uncommitted,placement,-666.3,-308091,,,,,47224,scan_en and test_mode free in the flow SDC; false port paths at the func period
synth-2,486a3b7,synthesis,,,,,,5671.8,44884,clean checkout in CI form; 7279 flops; 35 clock gates
place-2,486a3b7,placement,27.1,0,,,,,47892,clean checkout; test inputs held per mode; record loop +44.5 ps; utilization 53.3%
route-1,3fe8336,global route,-159.0,-26376,9.4,0,,,,6128 hold buffers at the tree; loop select fanout and 109 ps launch-capture skew
route-1s,3fe8336,sign-off on routed GDS,-127.7,-19880,1.3,0,0,7557.2,,signoff timing/layout/decks: IR 5.70%/6.11%; clock-pin slew 99.4 ps at TT; 7361 slew misses on scan_en; LVS and DRC pass; 62.6 mW
ci-2,3fe8336,global placement,,,,,,,,clean CI build in 1016 s; audit 0 cells off the list and SLVT 0.0%; four-state netlist check 0 unknown
flowtest-1,uncommitted,sign-off preview,-91.9,,-8.5,0,55,7423.1,,test layout of the flow under development; routing and LVS pass; slack clocks electrical drc power ir fail
