date,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,record
2026-12-24,parser_merge,scan,-217.5,,-10.5,,,,runs/parser_merge-scan-chain-ends.rst
2026-12-24,parser_merge,scan,14.4,,-11.1,,,,runs/parser_merge-scan-chain-ends.rst
2026-12-24,parser_merge,cts,-151.2,-2888.0,-57.3,,,,runs/parser_merge-cts-gate-copies.rst
2026-12-24,parser_merge,cts,-133.6,-29208.9,0.9,,,,runs/parser_merge-cts-gate-copies.rst
2026-12-24,parser_merge,cts,-145.2,-1001.9,-57.9,,,,runs/parser_merge-cts-gate-copies.rst
2026-12-24,parser_lane,cts,-63.5,-6692.3,0.9,,,,runs/parser_lane-cts-memory-buffers.rst
2026-12-24,parser_lane,cts,0.2,0.0,-20.8,,,,runs/parser_lane-cts-memory-buffers.rst
2026-12-24,parser_lane,grt,,,,,,,runs/parser_lane-grt-pin-tracks.rst
2026-12-24,parser_lane,route,,,,67,0,,runs/parser_lane-grt-pin-tracks.rst
2026-12-24,parser_merge,route,,,,46,1251,,runs/parser_merge-route-pin-access.rst
2026-12-24,parser_merge,route,,,,129,1268,,runs/parser_merge-route-pin-access.rst
2026-12-24,parser_lane,signoff,3.8,0.0,4.7,0,0,11471,runs/signoff-first-pass.rst
2026-12-24,parser_merge,signoff,-9.3,-139.9,6.4,0,0,4716,runs/signoff-first-pass.rst
2026-12-24,parser,signoff,-6.7,-6.7,0.7,0,0,,runs/signoff-first-pass.rst
2026-12-24,parser,route,8.9,0.0,5.1,0,0,,runs/parser-port-rows.rst
2026-12-25,parser_lane,signoff,3.7,0.0,7.0,0,0,11319,runs/signoff-closure.rst
2026-12-25,parser_merge,signoff,3.8,0.0,5.6,0,0,4633,runs/signoff-closure.rst
2026-12-25,parser,signoff,3.6,0.0,4.7,0,0,,runs/signoff-closure.rst
2026-12-25,parser,flat,-17.9,-17.9,-2.5,,,,runs/flat-timing-closure.rst
2026-12-25,parser,flat,11.3,0.0,2.2,,,,runs/flat-timing-closure.rst
2026-12-25,parser_lane,signoff,17.3,0.0,7.1,0,0,11482,runs/release-1.0.rst
2026-12-25,parser_merge,signoff,5.3,0.0,5.7,0,0,4708,runs/release-1.0.rst
2026-12-25,parser,signoff,26.5,0.0,0.5,0,0,,runs/release-1.0.rst
2026-12-25,parser_lane,signoff,4.9,0.0,4.9,0,0,10727,runs/release-1.1.rst
2026-12-25,parser_merge,signoff,9.2,0.0,5.4,0,0,4531,runs/release-1.1.rst
2026-12-25,parser,signoff,12.1,0.0,0.1,0,128,,runs/release-1.1.rst
2026-12-25,parser,flat,-1.5,-1.5,4.9,,,,runs/release-1.1.rst
2026-12-25,parser_lane,signoff,4.9,0.0,4.9,0,0,10727,runs/release-1.1.rst
2026-12-25,parser_merge,signoff,9.2,0.0,5.4,0,0,4531,runs/release-1.1.rst
2026-12-25,parser,signoff,12.1,0.0,0.1,0,0,,runs/release-1.1.rst
2026-12-25,parser,flat,-1.5,-1.5,4.9,,,,runs/release-1.1.rst
2026-12-25,parser,signoff,19.0,0.0,2.3,0,0,,runs/release-1.1.rst
2026-12-25,parser,flat,5.4,0.0,4.9,,,,runs/release-1.1.rst
2026-12-26,parser_lane,signoff,11.4,0.0,5.0,0,0,31092,runs/release-1.2.rst
2026-12-26,parser_merge,signoff,2.6,0.0,-1.5,0,0,10396,runs/release-1.2.rst
2026-12-26,parser_merge,signoff,9.3,0.0,1.7,0,0,10396,runs/release-1.2.rst
2026-12-26,parser,signoff,,,-2.1,0,,183251,runs/release-1.2.rst
2026-12-26,parser,signoff,16.0,0.0,1.7,0,0,183251,runs/release-1.2.rst
2026-12-26,parser_lane_eco,signoff,11.3,0.0,5.0,0,0,31092,runs/release-1.2.rst
2026-12-26,parser_eco,signoff,16.0,0.0,1.7,0,0,183251,runs/release-1.2.rst
2026-12-26,parser,flat,10.2,0.0,3.1,,,,runs/release-1.2.rst
2026-12-26,parser_eco,flat,9.0,0.0,4.1,,,,runs/release-1.2.rst
2026-12-26,parser_lane,signoff-ci,13.8,0.0,4.8,0,0,,runs/release-2.0.rst
2026-12-26,parser_merge,signoff-ci,9.3,0.0,1.7,0,0,,runs/release-2.0.rst
2026-12-26,parser,signoff-ci,21.8,0.0,0.9,0,0,,runs/release-2.0.rst
2026-12-26,parser,flat,14.2,0.0,2.1,,,,runs/release-2.0.rst
2026-12-26,parser_lane_1g6,signoff-ci,-49.8,-16280.0,4.8,0,0,,runs/release-2.0.rst
2026-12-26,parser_merge_1g6,signoff-ci,-17.8,-53.1,1.7,0,0,,runs/release-2.0.rst
2026-12-26,parser_lane_1g6,route-625,6.2,0.0,5.6,0,0,,runs/layout-625.rst
2026-12-26,parser_merge_1g6,route-625,-11.9,-11.9,4.2,0,0,,runs/layout-625.rst
2026-12-26,parser_1g6,route-625,-14.8,-14.8,1.7,0,0,,runs/layout-625.rst
2026-12-26,parser,flat-625-layout,-2.4,-2.4,,,,,runs/release-2.0.rst
2026-12-26,parser,flat-625-layout-trial2,-13.4,,32.7,,,,runs/credit-window.rst
2026-12-26,parser,flat-625-layout-trial5,-1.4,,-0.2,,,,runs/credit-window.rst
2026-12-26,parser,flat-625-layout-trial6,-4.5,,,,,,runs/credit-window.rst
2026-12-26,parser,flat-625-layout-trial7,-17.5,,,,,,runs/credit-window.rst
2026-12-26,parser,flat-689-layout-trial8,-7.3,,-3.9,,,,runs/credit-window.rst
2026-12-26,parser,flat-625-layout-trial9,-5.3,,-14.1,,,,runs/credit-window.rst
2026-12-26,parser_lane,signoff-slack-625-layout,4.1,0.0,5.3,,,,runs/release-2.0.rst
2026-12-26,parser_lane_1g6,signoff-slack-625-layout,4.1,0.0,5.3,,,,runs/release-2.0.rst
2026-12-26,parser_merge,signoff-slack,9.3,0.0,1.7,,,,runs/release-2.0.rst
2026-12-26,parser_merge_1g6,signoff-slack,-17.8,,1.7,,,,runs/release-2.0.rst
2026-12-26,parser,signoff-slack,16.2,0.0,4.6,,,,runs/release-2.0.rst
2026-12-26,parser_1g6,signoff-slack,-33.5,,4.6,,,,runs/release-2.0.rst
2026-12-26,parser,flat,9.6,0.0,5.0,,,,runs/release-2.0.rst
2026-12-26,parser,flat-1g6,-37.9,-1003.6,5.0,,,,runs/release-2.0.rst
2026-12-27,parser_lane,signoff-slack,4.1,0.0,5.3,,,,runs/release-2.0.rst
2026-12-27,parser_merge,signoff-slack,9.1,0.0,4.4,,,,runs/release-2.0.rst
2026-12-27,parser_merge_1g6,signoff-slack,-40.9,,4.4,,,,runs/release-2.0.rst
2026-12-27,parser,signoff-slack,9.5,0.0,4.1,,,,runs/release-2.0.rst
2026-12-27,parser_1g6,signoff-slack,-23.0,,4.1,,,,runs/release-2.0.rst
2026-12-27,parser,flat,-4.2,-4.2,3.4,,,,runs/release-2.0.rst
2026-12-27,parser,flat-1g6,-45.0,-1712.2,3.4,,,,runs/release-2.0.rst
2026-12-27,parser_lane,signoff-slack,4.1,0.0,5.3,,,,runs/release-2.0.rst
2026-12-27,parser_merge,signoff-slack,10.5,0.0,6.1,,,,runs/release-2.0.rst
2026-12-27,parser_merge_1g6,signoff-slack,-12.3,,6.1,,,,runs/release-2.0.rst
2026-12-27,parser,signoff-slack,21.7,0.0,4.1,,,,runs/release-2.0.rst
2026-12-27,parser_1g6,signoff-slack,-14.3,,4.1,,,,runs/release-2.0.rst
2026-12-27,parser,flat,9.0,0.0,5.5,,,,runs/release-2.0.rst
