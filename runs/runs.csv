run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
001_window_depth_32,2026-12-25,e755a00,6_place,0.000,0.000,,,,7593.6,WINDOW_DEPTH 32: 24938 synthesized and 27183 placed cells; setup slack +0.094 ns at SS with ideal clocks
002_window_depth_48,2026-12-25,e755a00,6_place,0.000,0.000,,,,8654.1,WINDOW_DEPTH 48: 32647 synthesized and 35743 placed cells; setup slack +0.025 ns at SS with ideal clocks
