run,level,stage_reached,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,commit_note
slice-01-synth,tsd_slice,synth,,,,,,8305.9,"PENDING_ENTRIES 8 to 24; 16 gives 13,830 cells, 24 gives 17,484"
slice-02-place,tsd_slice,3_place,-0.078,-0.078,-0.005,0,,8201,"first placement; cfg_in to ring node unregistered, all else met"
slice-03-place-pe24,tsd_slice,3_place,-0.090,-0.123,-0.005,,,8967,"PENDING_ENTRIES 24 for comparison; same cfg_in paths fail"
slice-04-early,tsd_slice,3_place,,,,,,,"early sign-off; needs [[timing.port]] entries for the slice budgets"
slice-05-place,tsd_slice,3_place,0.115,0.000,-0.007,0,,9033,"24 entries, cfg_in registered at the pin; all setup met at placement"
top-01-early,tsd_top,synth,,,,,,,"early sign-off of the top's SDC; shift-mode port loads raised to 10 fF"
top-02-place,tsd_top,3_place,0.042,0.000,0.004,0,,6831,"L outline, bands, pins, mesh; hub placed mid-spine; global route without overflow"
top-03-hub-foot,tsd_top,3_place,-0.730,-61.721,0.004,795466,,7101,"hub registers kept to the foot: 795k overflow; dropped"
slice-06-cts,tsd_slice,4_cts,0.065,0.000,0.010,,,9170,"tree with SRAM clocks hung after it; scan_en setup off in the flow, hold margin 10 ps, chains stitched by leaf: 1,087 hold buffers"
slice-07-route,tsd_slice,6_final,0.125,0.000,0.008,0,0,9216,"routed to GDS; SRAM clocks moved off gated leaves; sign-off layout groups pass but ir (0.50%)"
slice-08-pdn,tsd_slice,6_final,0.109,0.000,0.009,0,0,9201,"M5 straps every 2.7 um: static drop 0.19%; flow figures, both corners extracted"
slice-09-signoff,tsd_slice,6_final,0.115,0.000,0.009,0,0,9201,"whole sign-off run: all checks pass but mutants (40% and 55%) and the figure record, both pending"
top-04-scan,tsd_top,4_cts,-0.045,-0.254,0.008,,,8429,"scan swap and location stitch; tree on the placed views: 11,205 hold buffers; dropped"
top-05-views,tsd_top,6_final,0.135,0.000,0.010,0,0,7836,"tree on views of the slice's routed tree, chains restitched by clock leaf: 114 hold buffers"
top-06-route,tsd_top,6_final,0.133,0.000,0.009,0,0,7717,"centre-line M7 pairs and pad feed points (drop 1.32%), lower scan ports at the bottom edge, balance on the slice's mean"
top-07-route,tsd_top,6_final,0.114,0.000,0.006,0,38,7728,"scan ports back on the top edge; first whole sign-off: all pass but drc (38 M4.S.2 in the slices) and levels"
slice-10-eco,tsd_slice,6_final,0.115,0.000,0.009,0,,9201,"110 V4 supply vias at the tag SRAMs' pin edges removed in the final stage"
top-08-chains,tsd_top,6_final,0.148,0.000,0.005,0,0,7703,"segments of 69 or 70 top flops after each slice chain, 722 flops a chain at most; whole sign-off run: SIGNOFF PASS"
top-09-notch,tsd_top,6_final,0.149,0.000,0.010,0,0,7974,"trial: notch obstruction pulled back 0.072 um, router markers 1,436 to 0; on the next layout sign-off routing failed (3 wire ends near the edge)"
slice-11-review,tsd_slice,6_final,0.137,0.000,0.008,0,0,9189,"credit spent from the pin register (V2); make signoff from a clean clone of dce0c31: SIGNOFF PASS"
top-10-edge,tsd_top,6_final,0.124,0.000,0.013,0,0,7655,"review's RTL changes, notch obstruction at the die edge; make signoff from a clean clone of dfb6228: 12 steps passed, SIGNOFF PASS, 1,436 router markers"
top-10-review,tsd_top,6_final,0.129,0.000,0.007,0,0,7660,"notch windows and closed tracks (V4): 0 router markers; make signoff from a clean clone of dce0c31: 12 steps passed, SIGNOFF PASS at both levels"
top-11-model,tsd_top,6_final,,,,,,,"hand-off models against the routed top at the 718 mesh ports, func: arcs within 1.3 ps (pass); with the BUFx4 driver, request and ack inputs off by up to 10.9 ps setup, 9.7 ps hold at SS (lumped pin capacitance), listed miss"
top-12-handoff,tsd_top,6_final,,,,,,,"hand-off SDC of each level, mode and corner read back against the project SDC: 0.000 ps (one file a mode: 13.3 ps at the top, pessimism credit of the reference pin); abstract cut to the L; mesh pin table"
top-13-release,tsd_top,6_final,0.129,0.000,0.007,0,0,7660,"release 1.0: make signoff RELEASE=--release and make views from a clean clone of 88045d4, SIGNOFF PASS at both levels; second draw (--seed 2) SIGNOFF PASS at both levels"
top-14-eco1,tsd_top,6_final,0.129,0.000,0.008,0,0,7673,"ECO 1 on the release 1.0 database: 126 BUFx4 at the mesh pins with 70 um or more of port wire; frozen: 126 added, 0 moved, 252 nets rerouted; driven model check passes (4.3 ps at most, was 10.9); figures recorded without drc and mutants"
top-15-release,tsd_top,6_final,0.129,0.000,0.008,0,0,7673,"release 1.1: make signoff RELEASE=--release and make views from a clean clone of 52d0ff7, SIGNOFF PASS of tsd_slice and tsd_top_eco1 (frozen: 126 added, 0 moved), bench cases of 5ef448b in the release draw"
top-16-compact,tsd_top,6_final,0.130,0.000,0.014,0,0,7667,"compact outline: 88.896 um spine (C1), global route without overflow, spine worst square 95.6% (release 1.1 97.3%), no router marker; hold repaired after routing (457 buffers); record run without drc and mutants, 27 passed; driven model check 1.0 ps"
top-17-release,tsd_top,6_final,0.130,0.000,0.014,0,0,7667,"release 1.2 candidate cb0d982 from a clean clone: every build step, both tops' checks and SIGNOFF PASS tsd_slice; both tops' sign-off runs side by side ran out of memory twice; the compact top alone SIGNOFF PASS --release (31 passed); make views passed; release 1.2 not made"
top-18-release,tsd_top,6_final,0.130,0.000,0.014,0,0,7667,"release 1.2: make signoff RELEASE=--release and make views from a clean clone of 598fc94, the two tops' sign-off runs one after the other; SIGNOFF PASS of tsd_slice, tsd_top_eco1 (setup +128.6 ps, hold +8.5 ps against the 7.2 ps goal) and tsd_top_compact (figures in this row); the compact top's second DRC draw passed, 1,604 of 2,208 windows in neither draw"
ghz-01-retime,tsd_top,6_final,-0.0585,-33.073,0.0083,0,,,"release 1.2's routed slice, compact top and flat design re-timed at 1.000 ns with the grade's settings and nothing else changed: slice -43.4 ps (S1 SRAM loop, S0 set match and accept, clock gates, scan inputs, ring node), top and flat -58.5 ps (hub); no spine link, mesh port or hold miss"
ghz-02-rc,tsd_top,6_final,,,,,,,"wire estimate fitted per layer against extraction on each level (flow/rc): top hold error of the 200 worst endpoints at global route 17.0 to 10.4 ps worst, mesh inputs' mean 3.2 to 1.2 ps; setup still 15 to 23 ps pessimistic"
ghz-03-layout,tsd_top,6_final,0.080,0.000,0.014,0,0,7664,"1 GHz grade in the working build: both levels laid out at 1.000 ns (synthesis at the period, fitted wire estimate, budgets 700/800/700 ps, M8 and M9 at 2.0 um, no RTL change); record runs SIGNOFF PASS tsd_slice_ghz (setup +26.3 ps, hold +8.3 ps) and tsd_top_ghz (figures in this row; drop 1.36%, 462 mW); hold of 7.2 ps before detailed routing not met (three attempts)"
top-19-set-index,tsd_top,6_final,0.148,0.000,0.014,0,0,7669,"set index with page[8] twice (all 256 sets at every page size; bench run set_spread) and scan_en timed in shift at both levels (flat census of untimed ports, scan enable report, slice scan_en budget 5.0 ns / -200 ps); make signoff RECORD=--record from a clean clone of 895508b: SIGNOFF PASS tsd_slice, tsd_slice_ghz, tsd_top_compact (figures in this row) and tsd_top_ghz (+80.6 / +14.4 ps); the 850 MHz slice's own skew 54.1 ps against 50 missed"
