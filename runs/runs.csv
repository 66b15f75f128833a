run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,cells,record
place-1,place,-1.089,-10.093,-0.208,,,812652,55454,place-1.rst
place-2,place (checks failed),,,,,,,56239,place-2.rst
place-3,place,-4.810,-90.778,-0.174,,,827278,56239,place-3.rst
place-4,place,0.205,0.000,-0.175,,,807628,55207,place-3.rst
cts-1,clock tree,1.582,0.000,0.051,,,886794,,cts-1.rst
grt-1,global route,0.074,0.000,0.021,0,,897830,,cts-1.rst
route-1,detailed route and antennas,,,,0,0,,,route-1.rst
signoff-1,final (ECO by sizing),-1.078,,0.027,0,,898600,,signoff-1.rst
signoff-2,final (ECO with buffering),-0.159,-0.159,,0,,,,signoff-2.rst
signoff-3,final (make signoff from a clean checkout),-0.159,-0.159,,0,69,900443,,signoff-3.rst
drc-1,DRC on signoff-2's GDS,,,,,69,,,drc-1.rst
signoff-4,final (two ECO rounds and open-net stage),-0.199,-0.461,,0,0 in 9 of 10 parts,,,signoff-4.rst
place-5,place (estimate pair 1000 um apart),0.451,0.000,-0.233,,,,,place-5.rst
cts-2,clock tree (split roots; edge repeaters; skew window 0.4 ns),1.498,0.000,0.050,,,,,cts-2.rst
grt-2,global route,1.392,0.000,0.032,0,,,,place-5.rst
signoff-5,final (estimate pair 1000 um apart; partial sign-off),0.494,0.000,-0.014,0,not finished,902570,,signoff-5.rst
close-1,closing ECO on signoff-5's layout (sign-off's slow and fast extraction),1.460,0.000,0.025,0,,,,close-1.rst
signoff-6,final (first closing round; stopped before DRC and LVS),0.491,0.000,0.031,0,not run,,,signoff-6.rst
signoff-7,final (second closing round; stopped after routing: stale pending rows),0.491,0.000,0.020,0,not run,,,signoff-8.rst
signoff-8,final (two closing rounds; SIGNOFF PASS),0.491,0.000,0.020,0,0,905730,,signoff-8.rst
release-1,release run on signoff-8's layout (SIGNOFF PASS),0.491,0.000,0.020,0,0,905730,,release-1.rst
rebuild-1,make signoff from a clean checkout (layout equal to the signed build; SIGNOFF PASS and every project check passed),0.491,0.000,0.020,0,0,905730,,rebuild-1.rst
eco1-1,ECO 1 mapping attempts (equivalence on unrouted patched databases; routing traps),,,,,,,,eco1-1.rst
eco1-2,ECO 1 routed on release 1.0's layout (sign-off open: antenna 2 nets; fanout 3 pins; DRC not finished),0.491,0.000,0.017,0,not finished,,,eco1-2.rst
rebuild-2,release 1.0 rebuilt from a clean checkout on a new machine; make signoff: release 1.0 SIGNOFF PASS and every project check passed on both databases (the ECO run was killed for want of memory and ran alone as eco1-4),0.491,0.000,0.020,0,0,905730,,rebuild-2.rst
eco1-3,ECO 1 with fanout buffers and antenna diodes on the rebuilt layout (antenna and fanout met; frozen with base layers and named exceptions),0.491,0.000,0.014,0,,,,eco1-3.rst
eco1-4,ECO 1 sign-off in make signoff on a clean clone (every check but DRC: one pSD.b marker in an empty site beside a new buffer),0.491,0.000,0.014,0,1,906208,,eco1-4.rst
eco1-5,ECO 1 stage again with the one-site gaps beside new cells filled (19 fill cells; frozen and project checks pass; DRC: every part but extra 0 ended with no counted marker),1.459,0.000,0.029,0,not finished,,,eco1-5.rst
rebuild-3,make signoff on the clean clone with ECO 1 (no stage redone): SIGNOFF PASS on camborne_demod and camborne_demod_eco1 and every project check passed on both databases,0.491,0.000,0.014,0,0,906208,,rebuild-3.rst
release-1.1,release run of ECO 1 on rebuild-3's ECO database (SIGNOFF PASS),0.491,0.000,0.014,0,0,906208,,release-1.1.rst
g100-place-1,place (100 MHz grade; ideal clocks),-0.370,-73.849,-0.152,,,,,g100-place-1.rst
g100-cts-1,clock tree (grade; release 1.x tree with the llr_clk tap at the leaf's depth),-0.006,-0.019,-0.096,,,,,g100-cts-1.rst
g100-cts-2,clock tree (grade; SRAM lead 0.6 ns; tap beside the pad),0.295,0.000,-0.181,,,,,g100-cts-1.rst
g100-cts-3,clock tree (grade; LLR port registers balanced),0.295,0.000,-0.181,,,,,g100-cts-1.rst
g100-cts-4,clock tree (grade; leaf tap; pad drivers; three delay cells),0.298,0.000,-0.096,,,,,g100-cts-1.rst
g100-grt-1,global route (grade; on g100-cts-4),-0.069,-2.852,0.033,0,,,,g100-grt-1.rst
g100-cts-5,clock tree (grade; SRAM lead 1.0 ns; spares within reach),0.677,0.000,-0.183,,,,,g100-cts-1.rst
g100-grt-2,global route (grade; on g100-cts-5),0.121,0.000,-0.226,0,,5049029,,g100-grt-1.rst
g4-rebuild-1,release 1.0 and ECO 1 rebuilt on the period variable and the stage settings (final netlists and databases equal to rebuild-3's),1.460,0.000,0.026,0,,,,g4-rebuild-1.rst
g100-route-1,detailed route (grade; on g100-grt-2),,,,0,0,,,g100-route-1.rst
g100-eco-1,ECO rounds (grade; on g100-route-1; clk insertion 3.889 and skew 1.72 ns on the extraction; first closing round stopped by DRT-0222),0.450,,-0.008,0,,,,g100-eco-1.rst
g100-final-1,final (grade; clk insertion 3.892 and skew 1.724 ns: not a sign-off candidate; LLR port hold +0.350 fast and setup +0.586 slow),0.488,0.000,-0.014,0,,,,g100-eco-1.rst
g100-cts-6,clock tree (grade; SRAM clocks tapped nearer the pad; delay cells in front of leaf buffers; no read lead cells),0.340,0.000,0.050,,,5036678,,g100-cts-6.rst
g100-grt-3,global route (grade; on g100-cts-6),0.141,0.000,0.046,0,,5041788,,g100-route-2.rst
g100-route-2,detailed route (grade; on g100-grt-3; clk insertion 3.082 and skew 0.763 ns on the nominal extraction),,,,0,0,,,g100-route-2.rst
g4-rebuild-2,release 1.0 rebuilt from scan stitching on the grade's clock tree and ECO settings (final netlist and database equal to rebuild-3's; ECO 1 not rerun: inputs equal),1.460,0.000,0.026,0,,,,g4-rebuild-2.rst
g100-eco-2,ECO rounds and closing rounds (grade; on g100-route-2; late-register step; clk insertion 2.784 and skew 0.469 ns on the final extraction),0.239,,0.031,0,,,,g100-eco-2.rst
g100-final-2,final (grade; sign-off candidate),0.353,0.000,0.034,0,,5044188,,g100-eco-2.rst
g100-signoff-1,sign-off of the grade without drc and lvs (--only; 23 passed; marker run's bench fault fails bench gatesim coverage and mutants),0.220,,0.031,,,924760,90715,g100-signoff-1.rst
g100-tap-1-place,place (grade with the TAP's falling-edge updates; ideal clocks),-0.483,-74.990,-0.234,,,,,g100-tap-1.rst
g100-tap-1-cts,clock tree (grade with the TAP mend; 6 SRAM clocks tapped nearer the root),0.388,0.000,0.050,,,5036731,,g100-tap-1.rst
g100-tap-1-grt,global route (grade with the TAP mend),0.110,0.000,0.029,0,,5041974,,g100-tap-1.rst
g100-tap-1-route,detailed route (grade with the TAP mend),,,,0,0,,,g100-tap-1.rst
g100-tap-1-final,ECO and closing rounds and final (grade with the TAP mend; clk insertion 2.777 and skew 0.473 ns on the final extraction),0.385,0.000,0.039,0,,5047361,,g100-tap-1.rst
g100-signoff-2,whole sign-off of the grade with the TAP mend (SIGNOFF PASS; 29 passed),0.047,,0.036,,0,927930,90314,g100-signoff-2.rst
g100-release-1,release run on g100-tap-1's database with the busy-port bench (SIGNOFF PASS; 30 passed),0.047,,0.036,,0,927930,90314,g100-release-1.rst
g100-release-1-rebuild,clean clone rebuilt to GDS and make signoff with the release bars (SIGNOFF PASS; 30 passed; final database equal to g100-tap-1's),0.047,,0.036,0,0,927930,90314,g100-release-1.rst
