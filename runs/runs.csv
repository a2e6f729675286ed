run,commit,stage reached,wns_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2,note
001,496fbcf,synthesis,,,,,,82084,16343,LANES = 3 (4: 91035 cells; 5: 94935 cells)
002a,496fbcf,placement (stopped in repair),-563,,,,,81304,,ABC delay target not applied; scan-enable paths timed
002,061b526,placement,1.05,0,,0,,71865,15789,ideal clocks; no hold repair; chains not stitched
003a,(this record),clock tree,-7.3,-17,8.4,,,81537,17808,placement of 17:38; insertion 394.8 ps at SS
003b,(this record),global route,-27,-168,5.1,0,,,,estimated parasitics
003c,(this record),detailed route iteration 0,,,,,30451,,,M2 eolKeepOut 11124; stopped in iteration 1
004,c695f58,clock tree,-11.7,-13,8.3,,,71865,16323,insertion 367.1 ps at SS; skew 66.2 ps
004b,c695f58,global route,-34.6,-187,5.2,0,,,,interpolator products worst; detailed route stopped in iteration 0
005,(this record),clock tree,-0.7,-2.3,6.2,,,71865,16290,ICGx4 clock gates; insertion 336.3 ps and skew 57.7 ps at SS
006a,faf4647,global route (clock nets on M5 to M7),,,,,,,,overflow not removed after 25 extra iterations in 20 min; stopped
006,faf4647,global route,0.52,0,5.12,0,,77589,,three repair rounds on global routes; estimated parasitics
006b,533d26d,detailed route and finish,6.5,0,-5.7,0,0,77589,16353,sign-off timing at SS and FF with extracted parasitics; 5 hold endpoints and 599 slew pins missed; insertion 215.9 ps
006c,533d26d,sign-off DRC and LVS on the final database,,,,,95,77589,16353,LVS passes; DRC M6.W.2 and V7.M7.EN.1 at the M5-to-M8 stacks (62 of 308 windows); 3 of 7 M8 straps per net had no stack (8.71% drop)
007,aeccb2a,detailed route and finish (clean checkout),11.2,0,3.2,0,0,79308,16361,make signoff from an empty build/: every check but electrical passes; IR 1.49%; 40 slew pins and 1 capacitance pin over
007b,1e80903,ECO (Vt swap) and whole sign-off (clean checkout),11.2,0,3.2,0,0,79308,16361,SIGNOFF OPEN: 26 checks pass; 12 Vt swaps clear 40 slew pins; one capacitance pin (23.48 fF vs 23.04) pending
008a,(this record),global route (run 007's clock tree; clock trunk on M5 to M7),0.14,0,15.0,0,,79622,,trial: 13 extra iterations in 9 min 36 s; repair margins slew 30% and capacitance 20%; estimated parasitics
008b,29c9cfd,ECO with one buffer on run 007's final database,11.2,0,3.17,,,,,sign-off timing only: capacitance and slew met; 2 nets rerouted in a window; 8 min 32 s; 3 router markers at clock wires also on the unmodified database
008c,17cda8b,detailed route (fresh clone; stopped),-0.16,,13.46,0,,,,first closing attempt: global route 27 extra iterations and 4 repair rounds (estimates); detailed routing cut off by a machine stop; every stage was rebuilt in run 008
008d,6caf25e,finish (fresh clone; stopped before the ECO),,,,0,0,,16571,every stage to the final database; make then stopped because build/signoff does not exist in an empty build (fixed in f75cb0a)
008e,07fc219,ECO and whole sign-off (008d's clone continued at f75cb0a and 07fc219),7.79,0,8.57,0,0,79995,16571,SIGNOFF PASS (28 checks); before the ECO setup -7.87 ps and lane-0 port skew 60.7 ps; own checks: clock tree (353.7/95.7 ps at SS) and clock layers fail; scan shift lacked a model of the SLVT clock gate
008,07fc219,ECO and whole sign-off (fresh clone; one make signoff),7.79,0,8.57,0,0,79995,16571,SIGNOFF PASS (28 checks); 2 h 48 min; final DEF identical to 008e; own checks: clock tree (353.7/95.7 ps at SS; 93.8 ps skew at FF) and clock layers (70 trunk segments below M5) fail; scan shift stopped (no SLVT clock gate model; passes with 5217cd7)
008r,07fc219,release run on run 008 build (signoff --release),7.79,0,8.57,0,0,79995,16571,SIGNOFF PASS (29 checks: record 20 of 20); release 1.0
009a,scratch on 46034a1,global route trials on run 008's clock-tree database,-107.6,,-5.0,0,,,,first global route only; no adjustment on M5 to M7: 4 extra iterations (run 008 settings: 27; setup -218.7 ps; lane 0 clock net 276 um of guides); other trials in runs/009_clock_tree.rst
009b,scratch on 46034a1 (global route of 7189f7f),clock tree and global route on run 008's stitched database,0.27,0,15.01,0,,,,macro leaf buffers hung higher for arrival (not kept: 67.2 ps skew on the estimate against 57.7); global route stage 12 min 8 s; check_clock_guides passes
009c,scratch on 46034a1,clock tree on run 008's stitched database,,,,,,,,clock wires estimated at 33.5 ohm/um and 0.164 fF/um from sign-off's extraction (not kept: 351.5 ps and 69.9 ps at SS on its estimate)
009d,scratch on 46034a1 (eco.tcl of 7189f7f),ECO with one forced buffer on run 008 final database and sign-off drc and lvs,,,,,0,,,DRC pass (same 62 windows and stock markers as run 008) and LVS 7 of 7; first forced driver stopped by DRT-1231 on the Vt-swapped lane 0 clock gate
009e,4664c05,ECO and whole sign-off (fresh clone; one make signoff),5.50,0,-1.11,0,0,79153,16344,SIGNOFF FAIL: hold -1.1 ps at FF on one scan input of lane 1 after the trunk reroute (the ECO then had no hold step); clock tree 313.8/59.4 ps at SS and 195.7/40.8 ps at FF; clock layers 26 segments below M5; 1 h 27 min
009,f18ad4b,ECO and whole sign-off (fresh clone; one make signoff),7.40,0,2.94,0,0,79155,16344,SIGNOFF PASS (28 checks); clock tree 314.1/59.3 ps at SS and 195.4/40.2 ps at FF; own checks pass but clock layers (25 segments below M5; longest 8.5 um); ECO swapped 1 buffer to SLVT and 2 flops to RVT; 1 h 23 min
009r,f18ad4b,release run on run 009 build (signoff --release),7.40,0,2.94,0,0,79155,16344,SIGNOFF PASS (29 checks: record 20 of 20); release 1.1; clock layers listed in signoff/pending
010a,scratch on 6bfe78b,clock-tree stage twice on run 009's stitched database with the database written after each command,,,,,,,,17 snapshot pairs byte-identical; 25810 cells mirrored in both runs
010b,scratch on 6bfe78b,optimize_mirroring alone in fresh sessions on 010a's legalized database (20 runs),,,,,,,,25809 cells mirrored every time (1 and 4 threads; address randomization on and off); one database
010c,scratch on 079ce84,clock-tree stage with mirroring in a session of its own and global route twice side by side,0.16,,15.01,0,,,,databases identical between the two through global route; both mirroring sessions 25808 cells
010d,scratch (eco.tcl with the access-point change),ECO with a forced buffer beside the swapped lane 0 clock gate on run 008's final database; signoff --only slack electrical routing drc lvs,7.79,0,8.58,,0,,,routed in one round with 0 violations (2 min 20 s; 7.5 GB); slack electrical routing drc lvs pass
010e,scratch (eco.tcl of 079ce84),ECO on run 009's final database with the parasitics read before the SDC,7.40,,3.69,,,,,scan_in[7] hold read 2.72 ps against sign-off's 2.94; reference register offsets 0.22 ps at FF and 0.59 ps at SS; scan_in_buffer_7 moved to RVT
010f,079ce84,ECO and whole sign-off (fresh clone; one make signoff),5.58,0,3.87,0,0,79155,16344,SIGNOFF PASS (29 checks; faults not applicable); mirroring in its own session gave 25809 cells and a third database; ECO and sign-off worst paths within 0.15 ps; clock layers 25 segments; 1 h 37 min
010g,scratch on 079ce84,optimize_mirroring on one legalized database with 0 to 5000 characters added to the environment (8 runs),,,,,,,,25808 with 0 or 100 characters; 25809 with 1000; 25810 with 5000; same result for the same environment
010h,7fd0c9d,two builds to global route with environments 5000 characters apart; three ECO runs on run 008's final database,0.10,,15.01,0,,,,byte-identical through global route; the three ECO databases identical
010,94be157,ECO and whole sign-off (fresh clone; one make signoff; first machine),12.80,0,3.70,0,0,78867,16443,SIGNOFF PASS (29 checks; faults 20 of 20); clock tree 315.4/59.6 ps at SS and 196.7/40.6 ps at FF; own checks pass but clock layers (25 segments below M5; longest 5.5 um); ECO moved 2 cells to LVT for setup and 6 flops to RVT for hold; 1 h 29 min; the machine was replaced before the release run
011,94be157,ECO and whole sign-off (fresh clone; one make signoff; second machine of the same kind),12.80,0,3.70,0,0,78867,16443,SIGNOFF PASS (29 checks; faults 20 of 20); all 22 stage outputs byte-identical to run 010; runs/signoff.csv and layout picture equal to run 010's; own checks pass but clock layers (25 segments); 1 h 40 min
011i,94be157,second build on run 011's machine (fresh clone; make global_route then make eco),,,,,,,,all 22 stage outputs byte-identical to runs 011 and 010; detailed routing run alone (31 GB); not signed off on its own
011r,94be157,release run on run 011's build (signoff --release),12.80,0,3.70,0,0,78867,16443,SIGNOFF PASS (30 checks: record 20 of 20; faults 20 of 20); release 1.2; clock layers listed in signoff/pending; 14 min 24 s at 12 jobs
012a,f3f5b5f+,release 1.2 rebuilt from 94be157 (88 min; 22 digests equal run 010); patch placed and proved; incremental route of the patch,,,,,,,,start digests PASS; equiv 6/6 and frozen 7/7 on the placed patch (279 cells added; 0 removed/resized/moved); routing stopped on DRT-1231 in attempts 1 to 6 and on DRT-0255 (untouched clock net at the window edge; 349 markers left) in attempt 7 (runs/012_chi2_cut_eco.rst)
012,01a1b18,fresh clone; make signoff SIGNOFF_FLAGS=--record; stopped in its start's detailed routing after 30 min,,,,,,,,stopped once run 012a showed that its patch stage would stop at DRT-1231
012b,e1453e4,fresh clone; make signoff SIGNOFF_FLAGS=--record; stopped in its start's clock-tree stage after 13 min,,,,,,,,stopped for the same reason after attempt 6
013d,26089cb,development build on run 012a's start: patch routed beside held wires (passes a and b; 0 router markers); timing ECO made no change; sign-off run,13.2,0,3.9,0,144,79145,10177.6,SIGNOFF FAIL (26 passed; lvs: 12 shorts at new scan flops under held M2 wires; routing: 30 M2 shorts and 96 corner spacings between patch and held wires; drc: M2.S.6 8 and M3.S.6 34); frozen 7 of 7 (278 added; 429 nets rerouted); equiv 6 of 6; faults 23 of 23; own checks pass but clock layers (25; no worse than the start)
013,97c288b..773667c,fresh depth-1 clone; release 1.2 rebuilt from an empty build (22 digests equal run 010) and make signoff-1.2; release 1.3's patch route with corner rounds,12.8,0,3.7,0,0,78867,16443,release 1.2 SIGNOFF PASS (29 checks) from a depth-1 clone; release 1.3 not signed off: pass a's corner rounds left 60 of 74 corners and 88 markers and the route had not ended at landing (runs/013_chi2_cut_route.rst)
014a,a3e941f+,development build: patch route with every signal net routed again and every clock net held,,,,0,88,,,stopped by the kernel out of memory (49.0 GB) in the router's 7th iteration (stubborn tiles) with 88 markers left from the 5th (M2 spacing 78; M1 spacing 7; M2 shorts 3); the script had also left the patch's four clock leaves unrouted (runs/014_chi2_cut_reroute.rst)
014,2ad59b2,development build on run 013's start: every signal net and 63 clock nets routed again (0 markers in 7 iterations; 48 min 39 s on 14 threads); timing ECO made no change; sign-off run,13.0,0,4.2,0,0,79145,10178,SIGNOFF FAIL on record only (29 passed; no tfe_chi2_cut row before a --record run); routing/drc/lvs pass; frozen 7 of 7 (278 added; 56681 nets rerouted); equiv 6 of 6; faults 23 of 23; own checks pass but clock layers (25; no worse than the start)
014b,2ad59b2,second ECO run from run 014's start in another folder (synthesis to final views; 75 min; 30.6 GB),13.0,0,4.2,0,0,79145,10178,all 15 release 1.3 stage outputs byte-identical to run 014's (scripts/stage_digests.py --stages release-1.3); router markers by iteration equal
015,4775867,closing run from a depth-1 clone: release 1.2 rebuilt (22 digests equal run 010) and signed off; release 1.3 patched (every signal net and 63 clock nets routed again; 0 markers in 7 iterations; 42 min 28 s on 14 threads; 31.2 GB) and signed off; release run,13.0,0,4.2,0,0,79145,10178,SIGNOFF PASS tfe (29) and tfe_chi2_cut (29) in make signoff --record; release run SIGNOFF PASS (31; lock 1 of 1; record 20 of 20); frozen 7 of 7 (278 added; 0 moved; 56681 nets rerouted); 15 release 1.3 digests equal run 014; own checks pass but clock layers (25; no worse than the start) (runs/015_release_1_3.rst)
016a,c0a8606,release 1.3 from RTL in the development build: synthesis to global route,-0.34,-0.34,,,,73883,,72777 cells after synthesis; placed WNS -0.34 ps; stopped at global route: scripts/check_clock_guides.py failed on one leaf (79.8 um of guides for a 32.5 um pin box)
016b,c0a8606,synthesis without ABC's buffer pass (trial): placement,0.18,0,,,,69359,,65353 cells after synthesis; repair inserted 3211 buffers where it inserted 773 (runs/016_area.rst)
016c,c0a8606,synthesis without ABC's buffer pass and with full-adder cells (trial): synthesis to finish,103.4,0,-23.6,0,0,64900,,60703 cells after synthesis with 2764 FAx1; placed WNS -0.64 ps; detailed route 0 violations; stitch to finish 51 min; 28.0 GB; post-route hold before the ECO as in release 1.2
016d,c0a8606,full-adder cells through the kit's adder map (trial): synthesis,,,,,,,,62657 cells after synthesis; the inverted-input map gave 1954 fewer
016e,1dba251,synthesis mapped in one pass for every unit but the divider (trial of the flow now committed): placement,0.05,0,,,,55397,,52605 cells after synthesis and 6944 um2 of standard cells; repair inserted 2339 buffers; 50% of release 1.3's frozen core
016f,1dba251,016e with the trial RTL of the register file; configuration registers and MAC lane: synthesis,,,,,,,,49622 cells after synthesis; 6594 um2 of standard cells; 6162 flops (the specification's estimate for release 2.0)
016g,1dba251,release 1.3's RTL on the synthesis of 1dba251 in a clone: make signoff (ECO stage of 518c597),7.5,0,3.6,0,0,,9510.5,60672 cells after synthesis; detailed route 0 violations; the timing ECO first stopped on a BUFx4 class without access points and ran with the access-point stage; SIGNOFF FAIL with 27 passed: clocks (clock slew 84.3 ps at 14 interpolator pins at TT) and record; wire 448660 um (runs/016_first_layouts.rst)
016h,0a3e584,release 2.0's RTL in a clone with the outline derived (frozen_core empty): synthesis to placement,0.18,0,,,,52105,,49589 cells after synthesis; derived core 197.856 x 123.660 um and die 200.016 x 125.820 um (25166 um2); 56% used; bit slices pass; check_floorplan passes but the frozen outline
017a,8d7b441,release 2.0's RTL at the derived outline (frozen_core set to it; committed in ee73a3f); the tree of the committed flow read level by level: clock tree,,,,,,,,49378 cells after synthesis (one of six different netlists of one script); clock tree estimate at SS 385.7 ps (lower context bank's read clock); registers' mean 347.0 ps; skew 64.0 ps (runs/017_first_full_pass.rst)
017b,8d7b441,with the first form of a8080b5's clock changes: root buffers at the clock ports; leaf buffers moved to their flops; macro leaves chosen by a delay model (first rule): clock tree (stopped),,,,,,,,registers' mean 322.1 ps at the macro step; macro pins 270 to 351 ps against it; stopped by a script error after the tree report
017c,16809d7,with a8080b5's clock changes before the stage split: 017b from the repeatable synthesis (49646 cells) with the macro rule's trials limited to nets within 60 um: global route,0.06,0,15.0,0,,,,clock tree estimate at SS 345.3 ps and skew 70.1 ps with the north field banks 47 to 56 ps after the registers' mean; global route 0 overflow after 9 extra iterations
017d,ee73a3f,the clock tree's build and its mending in two stages (a8080b5); macro trials also beyond 60 um; make signoff from the global route on (flow of 3faec62): make signoff,31.6,0,3.76,0,0,59648,8295.9,SIGNOFF FAIL with 29 passed and record failed (moved figures; pending); clock tree on sign-off's parasitics SS 315.5/57.1 ps and FF 203.8/43.8 ps; clock slew 27.6 ps; detailed route 0 violations in 1 h 16 min and 26.5 GB; wire 370126 um; ECO swapped 11 registers to RVT for hold; own checks: clock layers 28 segments and bit slices (1 flop one row off) fail; 49636 cells after synthesis; die 25166 um2 (runs/017_first_full_pass.rst)
017e,(this record),017d's built tree through flow/clock_repair.tcl with the slice flops held (scratch folder): clock tree,-1.34,-2.79,9.96,,,,,check_bitslice passes (worst 0.000 um); tree estimate as 017d's (SS 334.1/58.8 ps; FF 215.5/43.9 ps); not routed
018,6381c95,017d's placement and tree with the slice flops held; trunk routed alone with half of M6 held back and runs moved out of strap rows (flow/trunk_route.tcl); make signoff (views not built): make signoff,23.7,0,3.69,0,0,59654,8297.1,SIGNOFF OPEN with 29 passed and record open (pending); clock layers 4 segments (017d: 28) longest 3.2 um; bit slices pass on the routed database; detailed route 0 violations in 1 h 4 min and 27.1 GB; wire 370250 um; clock tree SS 315.9/58.0 ps and FF 196.7/37.4 ps on sign-off's parasitics; ECO 4 Vt swaps (runs/018_clock_layers.rst)
019a,cff6528,pins at release 1.3's places along their edges (flow/pin_positions.tsv) from the floorplan on: global route,0.47,,15.0,0,,,,placement +0.43 ps; clock tree estimate at SS 365.2 ps and skew 91.0 ps (limits 350 and 80) behind a branch buffer of 17 leaf buffers; stopped before detailed routing
019,9e4cd26,019a with the latest register's heavy branch buffer split in the clock stage (e667329) and the ECO's setup step reading paths after each swap (9e4cd26); built in parts from the floorplan on: make signoff,5.5,0,4.02,0,0,59286,8279.3,SIGNOFF OPEN with 28 passed and record open (pending); clock tree estimate SS 346.7/72.5 ps and on sign-off's parasitics SS 328.8/69.7 ps and FF 206.3/44.7 ps; clock layers 5 segments longest 3.8 um; bit slices and pins pass; detailed route 0 violations in 51 min and 26.5 GB; wire 372746 um; ECO 1 Vt swap for setup (-7.9 ps before); first ECO run crashed in getProperty (runs/018_clock_layers.rst)
020a,9f64bd2,closing attempt with the idle rule (e87b497) and scan_en's hold bound in the flow (9f64bd2): global route (stopped in hold repair),,,,0,,,,synthesis 49637 cells; placement +0.17 ps; tree estimate SS 348.9/72.5 ps; hold repair met 1037 endpoints at up to -202.9 ps (scan_en's clk_cfg start held against clk_core registers); stopped (runs/020_idle_rule_scan_enable.rst)
020,fa07016,closing run: depth-1 clone of 9091f45 from an empty build; brought to fa07016 after the clock guide gate stopped make at the trunk route; make signoff SIGNOFF_FLAGS=--record,16.1,0,-0.27,0,0,59520,8290.1,SIGNOFF FAIL with 27 passed; slack (hold -0.27 ps at one SRAM pin at FF after the ECO's Vt swaps) and crossings (reset entry without shift; mended in the configuration since) fail and record fails on the obsolete tfe:record row; clock guides 3 nets over the bound; clock layers pass (0 segments); clock tree SS 325.0/67.6 ps and FF 209.7/51.2 ps on sign-off's parasitics; detailed route 0 violations in 1 h 40 min and 26.8 GB; wire 372304 um; power 62.60 mW (estimate) (runs/020_idle_rule_scan_enable.rst)
021a,d4166f1,timing ECO with the hold-buffer step on run 020's routed database (stages to the ECO's access points kept their digests): make signoff SIGNOFF_FLAGS=--record,16.1,0,3.46,0,0,59521,8290.2,SIGNOFF FAIL with 28 passed; slack failed only on the pending row tfe:slack with nothing failing under it (removed in 7dbe63c); ECO 11 Vt swaps and 1 hold buffer at gen_bank[4]'s SRAM ce_in (-0.27 to +10.31 ps on the ECO's reading) (runs/021_hold_buffer_eco.rst)
021,7dbe63c,release 2.0's signed-off run: make signoff on 021a's build,16.1,0,3.46,0,0,59521,8290.2,SIGNOFF PASS with 30 passed; own checks pass but the clock guides at global route (3 nets over the bound; run 020's global route); clock tree SS 325.0/67.6 ps and FF 209.7/51.2 ps on sign-off's parasitics; wire 372304 um; power 62.60 mW (estimate) (runs/021_hold_buffer_eco.rst)
