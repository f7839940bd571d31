run,date,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,commit,note
2026-12-22-scratch-flow-checks,2026-12-22,scratch,6_place,-76.0,-3349.4,5.1,,,1982.6,0a2d876,scratch partition and SDC; fatal checks seen failing on damaged inputs
2026-12-22-spc_parser-place,2026-12-22,spc_parser,6_place,-31.3,-40.6,8.1,,,5533.8,2d15882,LANES 6; setup func slow; hold worst mode and corner; ideal clocks; flow files uncommitted
2026-12-22-spc_top-place,2026-12-22,spc_top,6_place,-183.8,-8006.7,6.8,,,4453.6,2d15882,setup func/bist/tap slow; shift met; ideal clocks; flow files uncommitted
