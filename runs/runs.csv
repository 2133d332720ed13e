run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2,notes
synth-k16,2026-12-24,fda6cab,synth,1,,,,,121676,106575,synthesis estimate at SS; RTL working tree with uncommitted unit edits (file hash b762d9d61720); 26688 flops
synth-k8,2026-12-24,fda6cab,synth,-24,,,,,87620,102662,CANDIDATES=8 override of the same RTL; 22538 flops
place-k16,2026-12-24,fda6cab,place,23.6,0,9.1,,,130930,111083,ideal clocks at SS and FF with scan flops and 16 chains; no global route yet; early static drop 0.85%
place-k8,2026-12-24,97f3bc1,place,38.6,0,11.9,,,97558,106552,K=8; core 470.02 x 351.27 um at 63% start and 65% placed; ideal clocks at SS and FF with scan flops and 16 chains; early static drop 0.69%
route-k8-1,2026-12-24,553b81f,route,87.9,0,-33.1,0,42,,,K=8; tree with double-width clock rule (illegal width in this kit); extracted insertion 319-357 ps skew 37 ps at SS; 42 markers are VDD/VSS strap spacing on M8/M9; one corner macro clock pin at 114 ps slew after a detour
final-k8-2,2026-12-24,0143c9b,final,67.9,0,-22.5,0,42,,107344,K=8; double-spacing clock rule; route closed on signal nets in four router calls; ECO then final; insertion 315-352 ps skew 36 ps at SS and 223 ps skew 35 ps at FF (extracted); hold misses on s_axis inputs at FF; GDS merged with 42 abstract SRAMs
final-k8-3,2026-12-24,80d4ab8,final,79.1,0,-21.1,0,0,,107328,K=8; M8/M9 strap spacing 1 um clears the grid's 42 markers; insertion 350.8 ps skew 34.3 ps at SS and 223.2 ps skew 34.5 ps at FF (extracted); hold misses on s_axis inputs at FF; flow from power grid to GDS in 8 min 49 s; the slack and hold figures were timed without the extracted wires (signoff-slack-k8-3)
kit-trial-1,2026-12-24,80d4ab8,kit-trial,-58.6,-1360.9,6.6,,,101536,107467,final-k8-3 database with M1-M7 wire capacitance x1.12 and xp33 swapped to the next drive; SPEF read back before the SDC; frozen wires -37.7/-479.8 hold 6.2 (the final row was timed without parasitics); update wires before the swap -58.6/-1358.6; insertion 350.8 to 366.8 ps and skew 34.3 to 36.1 ps at SS; 27309 of 29324 xp33 swapped and 2015 of 14 functions need a remap; 0 SLVT flops; an unlegalised repair reached -14.8 with 2522 cells added
signoff-slack-k8-3,2026-12-24,80d4ab8,signoff slack,-24.1,,6.1,,,,,sign-off --only slack on the final-k8-3 DEF; setup misses at SS on 13 feature SRAM write-data pins (INVx1 driving 33 fF up the pin channel); hold met at FF; 28 min
route-k8-5,2026-12-24,ce82ca7,route,,,,0,50,,107383,output FIFO read fix and scan-chain inverters; 50 markers (42 shorts) left after 4 detailed-route calls at the raw groups' inner corners below the north feature row; rip-up of marker nets and the router's mending did not clear them (route_congestion.rst)
final-k8-4,2026-12-24,bb152a2,final,11.6,0,12.5,5626,0,104102,107469,flow timing on extracted wires read back from SPEF (not comparable with the rows before); global route with M4 0.15 and M5-M6 0.3 capacity cuts counts 5626 tracks over the cut capacity and no edge short of tracks; detailed route clean in one call; insertion 356.5 ps skew 42.3 ps at SS and 227.6 ps skew 30.1 ps at FF; SLVT 25.26%; 16 of 16 scan chains flush; global route to GDS in 7 min 10 s
signoff-k8-4,2026-12-24,bb152a2,signoff,18.3,0,4.7,,0,104102,107469,whole sign-off run on final-k8-4 in both modes at SS TT FF: FAIL on electrical port_buffers (18 ports without a buffer) and 27 checks passing; IR 2.67%; coverage 99.6/99.1%; mutants 90/95%; power 237 mW; 86 min
final-k8-5,2026-12-24,2ce823f,final,11.6,0,12.5,5626,0,104120,107471,"ECO adds a buffer on the 18 ports that sign-off found unbuffered (core_rst_n s_axis_tvalid scan_out[15:0]); flow slack unchanged; insertion 356.5 ps skew 42.2 ps at SS; the same final DEF (md5) from a clean clone in CI, from build/flow and from a second folder; CI from a clean clone in 15 min 51 s"
signoff-k8-5-timing,2026-12-24,2ce823f,signoff slack electrical,18.3,,4.7,,,104120,107471,"sign-off --only slack,electrical on final-k8-5: both pass (13 of 13 electrical items with the 18 port buffers; 36 of 36 slack items); grid passed in a partial run stopped before routing"
signoff-k8-5,2026-12-24,2ce823f,signoff,18.3,0,4.7,,0,104120,107471,whole sign-off run on final-k8-5 in both modes at SS TT FF: SIGNOFF PASS with 29 checks passing and record within 2% of runs/signoff.csv; IR 2.67%; coverage 99.6/99.1%; mutants 90/95% (4 survivors); 93 min
fx1,2026-12-24,e02aae6+,final,6.8,0,12.1,,0,,,"trial: SLVT clock tree and repair priced at 20% area for 1% of period; placement repair fell from +29.1 to -11.8 ps; insertion 311.3 ps skew 38.4 ps at SS; 219.6/50.4 ps at FF (frozen_closure.rst); working tree on e02aae6 with uncommitted flow changes, later d5d9df7 and b2dfaa4"
fx2,2026-12-24,e02aae6+,final,12.6,0,12.5,,0,,,trial: SLVT clock tree alone; insertion 293.1 ps skew 27.7 ps at SS; outer feature macro clock slew 101.7 ps at SS over a jogging 64 um wire
fx3,2026-12-24,e02aae6+,final,34.9,0,12.1,,0,,,trial: fx2 with the eight outer feature macros clocked two BUFx2 stages later and their clock wires on M6-M7; one macro clock wire detoured to 201 um: insertion 356.7 ps skew 89.5 ps at SS (clock script fails); 7 threads
fx4,2026-12-24,e02aae6+,final,35.1,0,12.7,,0,,,trial: fx3 with the repairs at high effort; insertion 314.7 ps skew 42.5 ps at SS; 7 threads; final DEF identical to final-k8-6; sign-off --only slack electrical clocks passed: setup +43.8 ps at SS func; hold +12.3 func FF and +3.5 shift FF
final-k8-6,2026-12-24,16d8506,final,35.1,0,12.7,0,0,108255,107812,SLVT clock tree and outer macros clocked later (frozen_closure.rst); insertion 314.7 ps skew 42.5 ps at SS and 211.4/36.2 ps at FF; SLVT 24.72%; 29673 xp33; global route 0 edges over real capacity (6142 tracks over the cut); detailed route clean in one call; the same final DEF (md5) from a clean clone; final netlist proved equal to the RTL (651 gate copies joined)
kit-eco-k8-5,2026-12-24,8a3d687,kit-eco,0.7,0,11.6,,0,,,kit-update ECO on final-k8-5 with the updated wires (M1-M7 capacitance x1.12): 0 banned instances left; 31885 instances changed (26600 swapped 2073 remapped 402 resized 730 added 3190 moved); insertion 373.1 ps skew 43.7 ps at SS (kit_eco.rst)
kit-eco-k8-6,2026-12-24,8a3d687,kit-eco,10.1,0,12.8,,0,110855,,kit-update ECO on final-k8-6 with the updated wires: 0 banned instances left; 32321 instances changed (27662 swapped 2011 remapped 46 resized 589 added 0 removed 4253 moved); insertion 326.4 ps skew 43.8 ps at SS and 218.6/37.2 ps at FF; SLVT 24.88%; 16 of 16 scan chains flush; final netlist proved equal to the RTL; sign-off frozen check passed
signoff-k8-6,2026-12-24,16d8506,signoff,43.8,0,3.5,,0,108255,107812,make signoff from a clean clone (105 min): flow to GDS and 9 of 9 own checks passing (final netlist proved equal to the RTL) then the whole sign-off run in both modes at SS TT FF: SIGNOFF PASS with 28 checks passing; hold +12.3 func FF; clock arrival 296.1 ps mean skew 36.2 ps slew 53.5 ps; IR 2.67%; power 237.5 mW; coverage 99.6/99.1%; mutants 90/95% (4 survivors); record renewed (signoff_k8_6.rst)
signoff-eco-k8-6,2026-12-24,daf3fd3,signoff,12.4,0,12.5,,0,110855,,whole sign-off run of signoff/remosaic_eco.toml on kit-eco-k8-6 against final-k8-6 with the updated extraction rules at SS TT FF: SIGNOFF PASS with 29 checks passing (frozen: outline pins pin order ports clock tree kept); clock arrival 307.3 ps mean skew 38.2 ps slew 55.0 ps; IR 2.68%; power 239.1 mW; 82 min; record written under remosaic-eco (kit_eco.rst)
release-1.0,2026-12-25,b57a8eb,signoff,43.8,0,3.5,,0,108255,,make signoff SIGNOFF_ARGS=--release from a clean clone (3 h 19 min for both blocks): frozen layout rebuilt to GDS (same DEF as final-k8-6) and the whole sign-off run under the release bars: SIGNOFF PASS with 29 checks passing and nothing open; record check 18 of 18 figures within 2% of signoff-k8-6; hold +12.3 func FF; clock arrival 296.1 ps mean skew 36.2 ps; IR 2.67%; power 237.5 mW (release_1_0.rst)
release-1.0-eco,2026-12-25,b57a8eb,signoff,12.4,0,12.5,,0,110855,,same make call: kit-update ECO on the frozen layout (0 banned; 32321 changed) with 17 of 17 own checks passing over both blocks and the views of both built and read back; then the whole sign-off run of signoff/remosaic_eco.toml under the release bars: SIGNOFF PASS with 30 checks passing (frozen: 0 changes); record check 18 of 18 within 2% of signoff-eco-k8-6; clock arrival 307.3 ps mean skew 38.2 ps; IR 2.68%; power 239.1 mW (release_1_0.rst)
record-1.0.1,2026-12-25,1d1806a,signoff,43.8,0,3.5,,0,108255,,"signoff run signoff/remosaic.toml --record on the frozen layout (same DEF as final-k8-6) with the SRAM macros' power counted once (kit views without their placeholder power): SIGNOFF PASS with 28 checks passing; power 142.2 mW (macros 105.5) for 237.5; IR VDD 1.07% VSS 1.42% (8.9 mV) for 2.15/2.67%; setup and hold unchanged at every mode and corner; power_mw renewed in runs/signoff.csv (macro_power.rst)"
record-eco-1.0.1,2026-12-25,1d1806a,signoff,12.4,0,12.5,,0,110855,,"signoff run signoff/remosaic_eco.toml --record on the kit-eco output of the same layout beside record-1.0.1: SIGNOFF PASS with 29 checks passing (frozen: 0 changes); power 143.8 mW (macros 105.6) for 239.1; IR VDD 1.07% VSS 1.42% (9.0 mV) for 2.15/2.68%; setup and hold unchanged; power_mw renewed (macro_power.rst)"
release-1.0.1-a1,2026-12-25,cdfa957,signoff,43.8,0,3.5,,0,108255,,"make signoff SIGNOFF_ARGS=--release from a clean clone (7541 s, exit 2): 20 of 20 own checks passing (views of both blocks with the self-standing SDC read back within 0.000 ps, both self-tests); frozen block SIGNOFF PASS with 29 checks under the release bars, record 18 of 18 within 2% of record-1.0.1; power 142.2 mW; IR 1.42% (release_1_0_1.rst)"
release-1.0.1-a1-eco,2026-12-25,cdfa957,signoff,,,,,,110855,,"same make call: the ECO'd block's whole sign-off run beside the frozen one was stopped by the kernel for want of memory after 27 checks passed (last ir and macros; routing goals record and verdict not reached); no release; make signoff runs the two runs one after the other again (release_1_0_1.rst)"
bypass-eco-1,2026-12-25,997a10b,eco,10.1,0,12.8,,0,110876,,"make bypass-synth bypass-eco bypass-timing bypass-figures bypass-clock bypass-scan-shift bypass-gds on the ECO'd layout rebuilt from the committed sources: 21 cells added (2 SDFH), 0 moved/removed/resized, 86 fillers out, 31 nets rerouted, 0 markers, 0 banned; setup SS +10.1 (shift +578.3), hold SS +23.3 FF +12.8 in every mode; insertion/skew SS 326.3/43.8 FF 218.6/37.2; SLVT 24.87%; 16 chains flush; signoff --only frozen 7/7, equiv 6/6, rtl 7/7 PASS (bypass_eco.rst)"
ci-1.1,2026-12-25,59b2a3e,ci,,,,,,,,".ci/run on a clean clone with a whole sign-off run beside it: 21 of 21 steps passed in 2023 s, the bypass block's ECO, figures, bench and sign-off's equiv and rtl checks (450 s) included"
release-1.0.1,2026-12-25,a18f987,signoff,43.8,0,3.5,,0,108255,,"make signoff SIGNOFF_ARGS=--release from a clean clone (17:27:27 to 20:38:06 UTC, 3 h 10.7 min, exit 0): 20 of 20 own checks passing (views of both blocks read back in 13 checks, SDC within 0.000 ps, both self-tests); frozen block SIGNOFF PASS with 29 checks under the release bars in 80.0 min, record 18 of 18 within 2%; power 142.2 mW (macros 105.5); IR VDD 1.07% VSS 1.42% (8.95 mV); same final DEF as final-k8-6 (release_1_0_1.rst)"
release-1.0.1-eco,2026-12-25,a18f987,signoff,12.4,0,12.5,,0,110855,,"same make call, after the frozen block's run: the ECO'd block's whole run under the release bars SIGNOFF PASS with 30 checks in 75.6 min (frozen: 0 changes; record 18 of 18 within 2%); power 143.8 mW (macros 105.6); IR VDD 1.07% VSS 1.42% (8.97 mV); clock arrival 307.3 ps skew 38.2 ps (release_1_0_1.rst)"
signoff-bypass-1,2026-12-25,f453256,signoff,14.1,0,12.5,,0,110876,,"signoff run signoff/remosaic_bypass.toml --record on the bypass-eco-1 layout (the bypass sources as in 997a10b), alone, 4177 s: SIGNOFF PASS remosaic-bypass with 29 checks (record not applicable: first record, 16 figures written to runs/signoff.csv); frozen 0 changes to outline/pins/pin order/ports/placement/clock tree (2 excepted new sinks); cells_added 21 removed 0 moved 0 resized 0 nets_rerouted 56; equiv 6/6, rtl 7/7 (1023 points on random cycles); mutants 90/95%; coverage 99.6/99.1%; power 143.8 mW; IR 1.07/1.42% (bypass_eco.rst)"
ci-1.2,2026-12-25,57d910b,ci,,,,,,,,".ci/run on a clean clone, alone on the machine: 21 of 21 steps passed in 1604 s (flow 418 s, kit-eco 254 s, sign-off's equiv and rtl on the bypass netlist 426 s)"
bypass-bench-flush-a,2026-12-25,ffe3fa7,bench,,,,,,,,"make bypass-bench with the flush samples' latency counted from t_last + 1 + j in cycles with m_axis_tready high (a trial form of the bypass bench, not committed): 14 of 23 runs pass; the 9 runs with link stalls fail at flush samples after a stall, 33 to 35 cycles before their error limit (bypass_eco.rst)"
bypass-bench-flush,2026-12-25,50b6111,bench,,,,,,,,"make bypass-bench with every flush sample checked from the later of t_last + 1 + j and the transfer of the frame's sample 28 places earlier: 23 of 23 runs pass, 0 samples unchecked, largest latency 31 (bypass_stall stall=30 seed=9); a hand-made mutant with 6 credits fewer for the flush fails 19 of 23 runs, one with 3 fewer passes all (bypass_eco.rst)"
signoff-bypass-bench-2,2026-12-25,50b6111,signoff,,,,,,,,"signoff run signoff/remosaic_bypass.toml --only design,bench,coverage,mutants,gatesim with its own output folder, beside the release 1.1 run's build steps: SIGNOFF PARTIAL, 5 of 5 checks passing; coverage 99.6/99.1%; mutants 90/95% (same survivors); gatesim 24 of 24 items (bypass_eco.rst)"
mutants-bypass-2..13,2026-12-25,50b6111,mutants,,,,,,,,"signoff run signoff/remosaic_bypass.toml --only mutants --seed N for N = 2 to 13, each with its own output folder: 12 of 12 draws pass (all 86.7 to 100%, control 90 to 100%); 2 mutants on lines the bypass patch adds, both caught; 38 survivors in the released logic (mutant_draws.rst)"
signoff-bypass-bench-3,2026-12-26,435bceb,signoff,,,,,,,,"signoff run signoff/remosaic_bypass.toml --only design,bench,coverage,mutants,gatesim with its own output folder, at low priority beside the release 1.1 run: SIGNOFF PARTIAL, 5 of 5 checks passing with the bench's new credit, held-input and steady-latency checks and the runs config_sweep and stalled bypass_malformed; coverage 99.6/99.1%; mutants 90/95% (default draw); gatesim 24 of 24 items in 1328 s (mutant_draws.rst)"
mutants-bypass-b2..b13,2026-12-26,435bceb,mutants,,,,,,,,"the same twelve draws (--seed 2 to 13, --only mutants, own output folders) with the bench's new checks and runs: 12 of 12 pass (all 86.7 to 100%, control 90 to 100%); the same mutants as the first draws; the six targeted survivors caught, no other verdict changed; 32 survivors left (mutant_draws.rst)"
ci-1.3,2026-12-26,435bceb,ci,,,,,,,,".ci/run on a clean clone with an empty HOME, at lower priority beside the release 1.1 run's frozen sign-off run: 21 of 21 steps passed in 1862 s"
release-1.1-a1,2026-12-25,ffe3fa7,signoff,,,,,,,,"make signoff SIGNOFF_ARGS=--release from a clean clone, started 22:58 UTC: flow and the frozen and ECO own checks passed; the views step failed after 33 s (no clock tree path in the FF model: the three corner sessions of a mode shared one model-constraint file); stopped at 23:21 UTC, fixed in 0500253 (release_1_1.rst)"
release-1.1,2026-12-26,0500253,signoff,43.8,0,3.5,,0,108255,,"make signoff SIGNOFF_ARGS=--release from a clean clone (2026-12-25 23:32:39 to 2026-12-26 04:25:12 UTC, 4 h 52.5 min): 29 of 29 own checks passing in 57 min (views of three blocks read back in 13 checks each, SDC within 0.000 ps, self-tests, bypass bench, ECO and checks); frozen block SIGNOFF PASS with 29 checks under the release bars in 80.8 min, record 18 of 18; power 142.2 mW; IR 1.07/1.42%; same final DEF as release 1.0.1 (release_1_1.rst)"
release-1.1-eco,2026-12-26,0500253,signoff,12.4,0,12.5,,0,110855,,"same make call: the ECO'd block's whole run under the release bars SIGNOFF PASS with 30 checks in 74.6 min (frozen 0 changes; record 18 of 18); power 143.8 mW; IR 1.07/1.42% (8.97 mV); same final DEF as release 1.0.1 (release_1_1.rst)"
release-1.1-bypass,2026-12-26,0500253,signoff,14.1,0,12.5,,0,110876,,"same make call, last: the bypass block's whole run under the release bars SIGNOFF PASS with 30 checks in 79.9 min (frozen 0 changes to outline/pins/pin order/ports/placement/clock tree; cells_added 21, removed/resized/moved 0, nets_rerouted 56; record 18 of 18); coverage 99.4/98.8% by the design runs alone; mutants 90/95%; power 143.8 mW; IR 1.07/1.42%; same final DEF as bypass-eco-1 (release_1_1.rst)"
eco-changes-nets,2026-12-26,4a38464,eco,,,,,,,,"scripts/eco_changes.py comparing each net's routing as drawn (merged runs, vias, patches) on the final DEFs of release-1.1: kit update 46,379 nets with other wires (5,484 rewired, 38,295 same pins, 2,600 added), equal to sign-off's nets_rerouted, where the text digest gave 47,798; bypass 56 as before; damaged copies: split run 0 nets, shorter run 1 net, extension value and MASK word exit 1 (kit_eco.rst)"
bypass-bench-next,2026-12-26,7b16c96,bench,,,,,,,,"make bypass-bench with the next-beat check (s_axis_tready high by 3W + 33 cycles after the last sample of a frame of whole lines with the link layer ready): 25 of 25 runs pass; 44 frame ends judged in 15 runs, all at 3W + 31 (bypass_eco.rst)"
mutant-flush-3,2026-12-26,435bceb,bench,,,,,,,,"hand-made defect of the patched RTL, flush shifts only while fewer than 25 are in flight: the bench of 435bceb fails 18 of 25 runs at latency 29 with the link layer ready (steady-latency bound); the same on 7b16c96 (bypass_eco.rst)"
mutant-idle-4,2026-12-26,7b16c96,bench,,,,,,,,"hand-made defect of the patched RTL, WAIT_OUT waits four cycles after the last sample has left: bench of 435bceb 25 of 25 pass; bench of 7b16c96 fails 15 of 25 (s_axis_tready still low 3W + 33 cycles after the last sample); survivor rmx_frame_ctrl.v:439 (one cycle late) passes 25 of 25 at 3W + 32 (bypass_eco.rst)"
signoff-bypass-bench-4,2026-12-26,7b16c96,signoff,,,,,,,,"signoff run signoff/remosaic_bypass.toml --only design,bench,coverage,mutants,gatesim with its own output folder (04:43 to 04:55 UTC): SIGNOFF PARTIAL, 5 of 5 checks pass; 16 bench runs; coverage 99.62% lines, 99.12% branches; mutants 90% all, 95% control, survivors 15, 22, 29, 95 as before; gatesim 24 of 24 in 726 s"
ci-1.4,2026-12-26,55adf49,ci,,,,,,,,".ci/run on a clean clone with an empty HOME, after the CI of stop 16 had failed with no space left on the disk (old clones and sign-off folders removed first): 21 of 21 steps passed in 1921 s, beside a sign-off function run, view builds and bench runs"
views-parasitics,2026-12-26,da04acf,views,,,,,,,,"make -j 4 views views-eco views-bypass and their self-tests on the final layouts of release 1.1 (04:54 to 05:22 UTC), SPEF from the open extractor that sign-off runs: 13 of 13 read-back checks each, self-tests pass; frozen mean clock arrival func SS 296.1 ps (was 290.3), frozen shift hold FF +3.45 ps (was +1.4), ECO'd input setup SS +12.4 ps (was +8.0), bypass +14.1 ps (was +9.1), each equal to sign-off's (views_parasitics.rst)"
eqcheck-bypass-4,2026-12-26,76f1c4c,equivalence,,,,,,,,"project equivalence script on the bypass netlist against the patched RTL with a guide from a fresh synthesis of the patched RTL (87,098 cells, 10 s): that synthesis proves EQUIVALENT in 40 s; the bypass netlist gives INCONCLUSIVE (exit 2) after 964 s, 23 points at the data inputs of u_axis_out.m_axis_tdata differ in states that no run carried to a port (bypass_eco.rst)"
ci-1.5,2026-12-26,a8d54d4,ci,,,,,,,,".ci/run on a clean clone with an empty HOME, with nothing else started on the machine: 21 of 21 steps passed in 1954 s; eco-figures 69 s and bypass-figures 81 s (40 and 57 s in ci-1.4) with the ECO change reports comparing wires as drawn; kit update 46,379 nets with other wires, bypass 56"
ci-1.6,2026-12-26,65c43ab,ci,,,,,,,,".ci/run on a clean clone with an empty HOME, with nothing else started on the machine (06:21 to 06:53 UTC): 21 of 21 steps passed in 1900 s; eco-figures 58 s, bypass-figures 52 s; flow 432 s and bypass-proof 523 s (502 and 474 s in ci-1.5)"
bench-before,2026-12-26,739d0f3,bench,,,,,,,,"scripts/run_bench.sh verilator with the bench before the change: 12 of 12 pass; flush samples after a link stall left unchecked: 467 (stall), 1,476 (random), 576 (small_w with stalls), 462 (stall with long stalls); no next-beat check (released_bench.rst)"
bench-flush-released,2026-12-26,b12ee47,bench,,,,,,,,"scripts/run_bench.sh verilator with the flush-latency, credit, held-input, steady-latency and next-beat checks in the released bench: 12 of 12 pass in 1.6 s; every sample judged (largest latency 30), 458 pad-completed samples counted as not bound; next beat judged after 26 frame ends (17 whole and 1 repaired at 3W + 31, 8 padded or early at 4W - 30 latest), 10 stalled frame ends not judged (released_bench.rst)"
bypass-bench-released,2026-12-26,b12ee47,bench,,,,,,,,"make bypass-src bypass-bench with the regenerated patch (MODE, bypass sample compare, status bit 11 only): 25 of 25 pass in 3.7 s; bypass sample and status counts as before (released_bench.rst)"
bench-flush-6,2026-12-26,b12ee47,bench,,,,,,,,"hand-made defect, flush shifts only while fewer than 22 are in flight: bench of 739d0f3 fails 10 of 12, new bench 10 of 12, in the stall run with long stalls at a flush sample after a stall (latency 36) that the old bench left unchecked (released_bench.rst)"
bench-flush-3,2026-12-26,b12ee47,bench,,,,,,,,"hand-made defect, flush shifts only while fewer than 25 are in flight: old bench 10 of 12, new bench 9 of 12 (steady latency 29); the stall run with long stalls passes the new bench, whose flush reference is the specification's later-of rule (latency 30) (released_bench.rst)"
bench-credit-late,2026-12-26,b12ee47,bench,,,,,,,,"hand-made defect, sample_return one register later (credit at s_axis_tready in cycle k + 3): old bench 0 of 12, new bench 6 of 12 (s_axis_tready low with 27 samples in flight in the 4 stall runs) (released_bench.rst)"
bench-held-flush,2026-12-26,b12ee47,bench,,,,,,,,"hand-made defect, s_axis_tready allowed in the flush: old bench 0 of 12, new bench 12 of 12 (s_axis_tready high after the end of a frame) (released_bench.rst)"
bench-fifo-always,2026-12-26,b12ee47,bench,,,,,,,,"hand-made defect, every result through the output FIFO: old bench 0 of 12, new bench 10 of 12 (latency 29 with the link layer ready) (released_bench.rst)"
bench-idle-4,2026-12-26,b12ee47,bench,,,,,,,,"hand-made defect, WAIT_OUT four cycles longer: old bench 0 of 12, new bench 8 of 12 (s_axis_tready still low 3W + 33 cycles after the last sample, malformed_lines on its repaired frame) (released_bench.rst)"
bench-pad-slow,2026-12-26,b12ee47,bench,,,,,,,,"hand-made defect, pads of a short line only while fewer than 4 are in flight: old bench 0 of 12, new bench 2 of 12 (still low 4W + 33 cycles after the beat that padded or ended a frame) (released_bench.rst)"
bench-status-kind,2026-12-26,b12ee47,bench,,,,,,,,"hand-made defect, a frame's status coded as a packet answer: both benches 12 of 12, the new one also at frame check: status beat 0 (released_bench.rst)"
bench-idle-4-stalled,2026-12-26,b12ee47,bench,,,,,,,,"hand-made defect, WAIT_OUT four cycles longer only after a frame with a link stall: both benches pass 12 of 12, the specification fixing no gap there; rise 7 cycles after the last output sample against 3 (released_bench.rst)"
signoff-bench-released,2026-12-26,bc3c9cc,signoff,,,,,,,,"signoff run signoff/remosaic.toml --only design,bench,coverage,mutants --out build/so_bench (08:01 to 08:07 UTC): SIGNOFF PARTIAL, 4 of 4 pass; bench 12 runs in 1.04 s of simulation (workload 0.64 s); coverage 99.62% lines, 99.11% branches; mutants 90% (27 of 30), 95% control (19 of 20), survivors 15, 22, 29, 95 as before (released_bench.rst)"
signoff-bench-bypass,2026-12-26,bc3c9cc,signoff,,,,,,,,"signoff run signoff/remosaic_bypass.toml --only design,bench,coverage,mutants --out build/so_bench_bypass after make bypass-src and make kit-update (08:11 to 08:18 UTC; a first attempt failed at once for want of build/kit_update): SIGNOFF PARTIAL, 4 of 4 pass; bench 12 runs, 1.83 s of simulation (workload 2.69 s walltime); coverage 99.62% lines, 99.12% branches (99.4/98.8% design runs alone); mutants 90% all, 95% control, survivors 15, 22, 29, 95 (released_bench.rst)"
bench-ready-stuck,2026-12-26,b12ee47,bench,,,,,,,,"hand-made defect, s_axis_tready never high again in idle once a frame has ended: old bench 11 of 12 (watchdog), passing workload; new bench 12 of 12, 8 at s_axis_tready still low 3W + 33 cycles after the last sample (released_bench.rst)"
proof-bypass-5,2026-12-26,739d0f3,equivalence,,,,,,,,"by hand: project equivalence script on the bypass netlist against the patched RTL, guide from a synthesis of the patched RTL built with the released synthesis's operator choices (133 of 149 operators followed): INCONCLUSIVE (exit 2) after 1,045 s, no relation between the registers (bypass_eco.rst)"
signoff-bypass-new-synth,2026-12-26,739d0f3,signoff,,,,,,,,"signoff run --only equiv on a copy of signoff/remosaic_bypass.toml with files.synth = a new synthesis of the patched RTL: FAIL, 224 of 22,668 registers undecided after 733 s (u_similarity.pair_low/pair_high bits 3 to 16, multiply-adds built in another form); files.synth stays the released synthesis with the patch (bypass_eco.rst)"
proof-bypass-chain,2026-12-26,85b0a55,equivalence,,,,,,,,"make bypass-equivalence at 4 threads, 130 s: patched RTL against its synthesis by tools/synth.tcl EQUIVALENT (mode replace, 24 s); that synthesis against files.synth EQUIVALENT (registers paired, strict, 54,510 points, 19 s); that synthesis against the bypass layout netlist (651 gate copies joined) EQUIVALENT (strict, 54,510 points, 21 s); make bypass-equivalence-selftest: bypass_data_bit OR2 swapped for AND2 gives exit 2 naming u_axis_out.m_axis_tdata[11] (28 s) (bypass_eco.rst)"
signoff-bench-scan-rtl,2026-12-26,0298750,signoff,,,,,,,,"signoff run signoff/remosaic.toml --only lock,design,bench with its own output folder, config run with +scan_clock and scan_clk at 10 ns: SIGNOFF PARTIAL, design 14 of 14, bench 16 of 16, lock not applicable, 19 s (mutant_survivors.rst)"
signoff-bench-scan-bypass,2026-12-26,0298750,signoff,,,,,,,,"signoff run signoff/remosaic_bypass.toml --only design,bench with its own output folder, config_sweep run with +scan_clock: SIGNOFF PARTIAL, design 14 of 14, bench 16 of 16, 19 s; with scan_clk's period still null the bench check had failed (period_ns is null; the runs applied 10.0 ns) (mutant_survivors.rst)"
mutants-bypass-c1,2026-12-26,0298750,signoff,,,,,,,,"signoff run signoff/remosaic_bypass.toml -j 4 --only mutants, default draw, bench with +scan_clock: PASS, 90% all, 95% control, survivors 15, 22, 29; 95 as before; 283 s (mutant_survivors.rst)"
mutants-bypass-c9,2026-12-26,0298750,signoff,,,,,,,,"the same with --seed 9: 93.3% all (was 90%), 95% control; scan_mode stuck at 1 at the mux (18) caught by test=config_sweep,scan_clock; survivors 21, 23; 101; 330 s (mutant_survivors.rst)"
mutants-bypass-c13,2026-12-26,0298750,signoff,,,,,,,,"the same with --seed 13: 93.3% all (was 90%), 95% control; scan_mode stuck at 0 at the mux (16) caught by test=config_sweep,scan_clock; survivors 2, 15; 103; 310 s (mutant_survivors.rst)"
mutants-bypass-c2,2026-12-26,0298750,signoff,,,,,,,,"the same with --seed 2: 96.7% all (was 93.3%), 90% control; scan_clk stuck at 1 at the mux (18) caught by test=config_sweep,scan_clock; survivors 6; 91, 97; 356 s (mutant_survivors.rst)"
mutants-bypass-c4,2026-12-26,0298750,signoff,,,,,,,,"the same with --seed 4: 90% all (was 86.7%), 90% control; scan_clk stuck at 0 at the mux (18) caught by test=config_sweep,scan_clock; survivors 2, 6, 12; 93, 97; 384 s (mutant_survivors.rst)"
mutant-check-1,2026-12-26,55a8d8c,bench,,,,,,,,"make mutant-check: 18 of 18 survivor patches caught on copies of the bypass sources, 14 by the clock-gate check in run test=config and 4 scan mux mutants by the bench in test=config_sweep,scan_clock, each passing on the unmutated copy; 4 min 24 s with 4 threads (mutant_survivors.rst)"
mutant-check-selftest-1,2026-12-26,55a8d8c,bench,,,,,,,,"make mutant-check-selftest: a stale patch, a harmless patch, an unknown check and a missing case are each refused, 4 of 4, 33 s (mutant_survivors.rst)"
gating-check-rtl,2026-12-26,c4061b0,bench,,,,,,,,"make gating-check: released bench with the clock-gate check bound in, 12 of 12 runs of design.json pass in Verilator, 81 of 81 gates, gate-cycles a run: 1,215 to 3,807 reset, 83,789 to 3,563,761 load, 129,222 to 2,567,054 idle, no gate error (mutant_survivors.rst)"
gating-check-bypass,2026-12-26,c4061b0,bench,,,,,,,,"make gating-check-bypass: the same on the patched copy, 12 of 12 runs of eco/bypass/design.json pass, 81 of 81 gates, 1,215 to 3,807 reset, 84,272 to 3,563,761 load, 148,352 to 2,567,054 idle gate-cycles a run (mutant_survivors.rst)"
gating-check-rtl-sim,2026-12-26,c4061b0,bench,,,,,,,,"SIMULATOR=sim scripts/gating_check.sh design.json: 12 of 12 pass in the four-state simulator, 1,053 to 3,645 reset gate-cycles a run, load and idle as in Verilator, 3.6 s (mutant_survivors.rst)"
gating-check-bypass-sim,2026-12-26,c4061b0,bench,,,,,,,,"SIMULATOR=sim scripts/gating_check.sh eco/bypass/design.json: 12 of 12 pass in the four-state simulator, 6.4 s (mutant_survivors.rst)"
netsim-scan-clock-synth,2026-12-26,bc18008,bench,,,,,,86821,102565,"bench run +test=config +scan_clock on make synth's netlist of the released RTL in the four-state simulator with the kit's cell models and flop wrappers, from unknown and from random starts 1 and 2: BENCH PASS each, 786 beats on scan_clk; layout netlists not simulated (mutant_survivors.rst)"
clock-rcx,2026-12-26,e573105,clock,,,,,,,,"make -j 2 of the three blocks' clock reports with -o on the final databases of release 1.1 (554 s, three extractions and six reports), SPEF from the final DEF in the open extractor that sign-off runs: every report passes; insertion and skew frozen 321.4 and 44.1 ps at SS (was 314.7 and 42.5), 216.4 and 36.4 ps at FF (211.4 and 36.2); ECO'd and bypass 333.3 and 45.7 ps at SS (326.4 or 326.3 and 43.8), 223.5 and 37.7 ps at FF (218.6 and 37.2); mean over all sinks at SS 296.1 and 307.3 ps, sign-off's mean arrival; core_clk net with ten times its capacitance gives FAIL at 561.7 ps and exit 1; views of the three blocks rebuilt on the copied SPEF read back in 13 checks each, models and SDCs byte for byte those of views-parasitics (clock_extraction.rst)"
ci-1.7,2026-12-26,f6a1d28,ci,,,,,,,,"scripts/ci.sh through .ci/run on a clean clone, empty HOME, beside a sign-off function run: 23 of 23 passed in 36.3 min; flow at make -j 2 431 s with the final extraction, gating 108 s, bypass-equivalence 153 s, bypass-proof (sign-off equiv and rtl) 542 s, which later commits take out of CI"
mutants-bypass-c1..c13,2026-12-26,739d0f3,mutants,,,,,,,,"signoff run signoff/remosaic_bypass.toml --only mutants, the default draw and --seed 2 3 4 6 7 8 11 12 13, one at a time with own output folders: 10 of 10 pass (all 86.7 to 96.7%, control 90 to 100%), 127 to 374 s each; every draw names the survivors of mutants-bypass-b* (mutant_survivors_control.rst)"
mutant-cases-1,2026-12-26,5bd759d,bench,,,,,,,,"new cases on the bypass copy: idle_drops and offsets_off pass unmutated (0.4 and 0.1 s); idle_drops fails on (12, 26) with status beat ffff read as efff and on (8, 21) with a status packet that no request explains, offsets_off fails on (7, 31) at output beat 311, each as a patch and as sign-off's mutated design; the thirteen patches (2, 97), (1, 22), (6, 96), (1, 29), (4, 6), (11, 25), (12, 7), (4, 12), (4, 93), (4, 97), (3, 13), (7, 100) and (13, 103) pass both cases and workload, reset_mid, bypass_reset, config_sweep, random, malformed_lines and the stalled bypass_malformed, as survivors should, and (4, 2) passes both cases in Verilator (mutant_survivors_control.rst)"
counters-bench-1,2026-12-26,29eddcf,bench,,,,,,,,"make bypass-counters-bench: 8 frames of 8200 one-sample lines at W = 96, 6,431,657 cycles, 9 status packets and 6,297,600 samples checked, BENCH PASS in 41 s with the build; the (2, 91) patch and sign-off's mutated design with mutant 91 fail on status packet 8 beat 4 (0040 for ffff) (mutant_survivors_control.rst)"
four-state-config-1,2026-12-26,29eddcf,bench,,,,,,,,"config in the four-state simulator: sign-off's mutated design of seed 4 with mutant 2 and the (4, 2) patch fail at output beat 117 (tdata 0Xxx), the design without a mutant and the unmutated copy pass; make bypass-bench-four-state passes config and config_sweep (mutant_survivors_control.rst)"
mutant-proofs-1,2026-12-26,9a4811d,proof,,,,,,,,"make mutant-proofs on the bypass copy, 5 proofs in 5.0 min: feat_slot (2, 97) 92 s and (1, 22) 47 s by abc pdr, reset_hold (3, 13) under 1 s by abc pdr, axis_out (4, 97) 104 s and (8, 27) 113 s by k-induction of depth 24 on smtbmc z3, all PASS; the harnesses fail on their broken patches (fetch_wraps_lost 5 s, reset_hold_short, fifo_data_bit 2 s, beat_last_set in the bounded step); input_group on (4, 12) undecided (abc pdr no answer in 15 min, induction of depth 24 fails on an unreachable start), so (4, 12) stays open (mutant_survivors_control.rst)"
mutants-bypass-d1,2026-12-26,f3ef26a,signoff,,,,,,,,"signoff run signoff/remosaic_bypass.toml -j 4 --only mutants with its own output folder, three draws side by side: PASS (mutant_draws.rst, Draws on the bench of release 1.1.1)"
mutants-bypass-d2,2026-12-26,f3ef26a,signoff,,,,,,,,"signoff run signoff/remosaic_bypass.toml -j 4 --only mutants --seed 2 with its own output folder, three draws side by side: PASS (mutant_draws.rst, Draws on the bench of release 1.1.1)"
mutants-bypass-d3,2026-12-26,f3ef26a,signoff,,,,,,,,"signoff run signoff/remosaic_bypass.toml -j 4 --only mutants --seed 3 with its own output folder, three draws side by side: PASS (mutant_draws.rst, Draws on the bench of release 1.1.1)"
mutants-bypass-d4,2026-12-26,f3ef26a,signoff,,,,,,,,"signoff run signoff/remosaic_bypass.toml -j 4 --only mutants --seed 4 with its own output folder, three draws side by side: PASS (mutant_draws.rst, Draws on the bench of release 1.1.1)"
mutants-bypass-d5,2026-12-26,f3ef26a,signoff,,,,,,,,"signoff run signoff/remosaic_bypass.toml -j 4 --only mutants --seed 5 with its own output folder, three draws side by side: PASS (mutant_draws.rst, Draws on the bench of release 1.1.1)"
mutants-bypass-d6,2026-12-26,f3ef26a,signoff,,,,,,,,"signoff run signoff/remosaic_bypass.toml -j 4 --only mutants --seed 6 with its own output folder, three draws side by side: PASS (mutant_draws.rst, Draws on the bench of release 1.1.1)"
mutants-bypass-d7,2026-12-26,f3ef26a,signoff,,,,,,,,"signoff run signoff/remosaic_bypass.toml -j 4 --only mutants --seed 7 with its own output folder, three draws side by side: PASS (mutant_draws.rst, Draws on the bench of release 1.1.1)"
mutants-bypass-d8,2026-12-26,f3ef26a,signoff,,,,,,,,"signoff run signoff/remosaic_bypass.toml -j 4 --only mutants --seed 8 with its own output folder, three draws side by side: PASS (mutant_draws.rst, Draws on the bench of release 1.1.1)"
mutants-bypass-d9,2026-12-26,f3ef26a,signoff,,,,,,,,"signoff run signoff/remosaic_bypass.toml -j 4 --only mutants --seed 9 with its own output folder, three draws side by side: PASS (mutant_draws.rst, Draws on the bench of release 1.1.1)"
mutants-bypass-d10,2026-12-26,f3ef26a,signoff,,,,,,,,"signoff run signoff/remosaic_bypass.toml -j 4 --only mutants --seed 10 with its own output folder, three draws side by side: PASS (mutant_draws.rst, Draws on the bench of release 1.1.1)"
mutants-bypass-d11,2026-12-26,f3ef26a,signoff,,,,,,,,"signoff run signoff/remosaic_bypass.toml -j 4 --only mutants --seed 11 with its own output folder, three draws side by side: PASS (mutant_draws.rst, Draws on the bench of release 1.1.1)"
mutants-bypass-d12,2026-12-26,f3ef26a,signoff,,,,,,,,"signoff run signoff/remosaic_bypass.toml -j 4 --only mutants --seed 12 with its own output folder, three draws side by side: PASS (mutant_draws.rst, Draws on the bench of release 1.1.1)"
mutants-bypass-d13,2026-12-26,f3ef26a,signoff,,,,,,,,"signoff run signoff/remosaic_bypass.toml -j 4 --only mutants --seed 13 with its own output folder, three draws side by side: PASS (mutant_draws.rst, Draws on the bench of release 1.1.1)"
mutant-check-2,2026-12-26,0317bc2,bench,,,,,,,,"make mutant-check with the merged table: 21 of 21 bench and clock-gate rows caught (14 gating, 4 +scan_clock, 2 idle_drops, 1 offsets_off), 15 rows listed for proofs, other benches or open; 5 min 28 s at 4 threads (mutant_survivors.rst)"
signoff-fn-released,2026-12-26,f6a1d28,signoff,,,,,,,,"signoff run signoff/remosaic.toml --only design,bench,coverage,mutants,gatesim with its own output folder: PARTIAL, 5 of 5 pass; coverage 99.62/99.11%, mutants 90/95% (survivors 15, 22, 29, 95), gatesim 24 of 24 in 709 s (released_bench.rst)"
signoff-fn-bypass,2026-12-26,8427847,signoff,,,,,,,,"signoff run signoff/remosaic_bypass.toml --only design,bench,coverage,mutants,gatesim with its own output folder: PARTIAL, 5 of 5 pass; coverage 99.62/99.12%, mutants 90/95% (survivors 15, 22, 29, 95), gatesim 24 of 24 in 681 s (released_bench.rst)"
ci-1.8,2026-12-26,8427847,ci,,,,,,,,"scripts/ci.sh through .ci/run on a clean clone, empty HOME, alone on the machine: 23 of 23 passed in 27.6 min; flow 423 s, gating 88 s, bypass-equivalence 170 s, no sign-off equiv/rtl of the bypass netlist"
own-checks-1.1.1,2026-12-26,6b5f84b,signoff,,,,,,,,"scripts/full_signoff.sh on a clean clone with build/ linked to an empty cache folder and HOME=/tmp, stopped by hand once its own checks were done and the first whole sign-off run had started: 30 of 30 own checks passed in 61.7 min (flow 601 s, views 325/339/360 s, view self-tests pass, bypass-equivalence 140 s); the three whole sign-off runs were not made, they are the release run still to come"
ci-1.9,2026-12-26,9590bb3,ci,,,,,,,,"scripts/ci.sh through .ci/run on a clean clone, empty HOME: 23 of 23 passed in 28.6 min; later commits change only the README and the run table"
bench-status-wait,2026-12-26,3434810,bench,,,,,,,,"scripts/run_bench.sh verilator: 11 of 12 pass with unchanged cycle counts; test=status_wait fails, samples (0, 23) to (0, 27) behind the waiting status of packet 0xC000 leave at latencies 33 to 37 (the run stops at its fifth error); +stall_after=3117 +stall_cycles=2000 alone gives the same five samples of frame B at 33 to 37; the four-state simulator agrees; make bypass-bench: 25 of 27 pass, status_wait and bypass_status_wait fail the same way; signoff --only design,bench: design passes, bench fails on this run alone"
bench-status-credits,2026-12-26,155e64c,bench,,,,,,,,"scripts/run_bench.sh verilator with status beats in the credit check: 12 of 12 pass with unchanged cycle counts, where the bench of f07eb6c failed status_wait at s_axis_tready low with 19 samples in flight, input sample (3, 22); status_wait judges s_axis_tready in 5612 cycles, 3387 of them with status beats in flight (at most 9), largest latency 29 (with +figures latency_cycles 29, and the run fails the throughput test there, 535 per kcycle behind the 2000-cycle stalls); make bypass-bench: 27 of 27 pass, bypass_status_wait largest latency 29; make gating-check: 12 of 12; the four-state simulator (run_bench.sh sim) also passes 12 of 12 (tb/README.rst)"
bench-status-unrepaired,2026-12-26,155e64c,bench,,,,,,,,"rmx_frame_ctrl.v, rmx_axis_out.v and remosaic.v of acdf81d~1 in a copy of rtl/: bench of f07eb6c 11 of 12, status_wait fails at latency 33 to 37 for samples (0, 23) on; new bench 11 of 12, status_wait fails at s_axis_tready high with 28 in flight (19 samples, 9 status beats), input sample (3, 22), and with +stall_after=3117 +stall_cycles=2000 alone the same in the second case; the four-state simulator fails status_wait the same way; gating check on it 0 of 1 (tb/README.rst)"
bench-status-charge-8,2026-12-26,155e64c,bench,,,,,,,,"hand-made defect, STATUS_BEATS 8 and no credit returned for a status packet's last beat: bench of f07eb6c 11 of 12 (status_wait, s_axis_tready low with 20 samples in flight); new bench 11 of 12 (status_wait, s_axis_tready high with 28 in flight (19 samples, 9 status beats) at both stalls) (tb/README.rst)"
bench-status-charge-8-return-9,2026-12-26,155e64c,bench,,,,,,,,"hand-made defect, STATUS_BEATS 8 with a credit returned for each of the 9 beats: the 5-bit count wraps after the first status packet and no frame is taken; both benches 0 of 12, eleven on the watchdog and config on the scan clock run's port check, and the credit check judges no beat (tb/README.rst)"
bench-status-charge-10,2026-12-26,155e64c,bench,,,,,,,,"hand-made defect, STATUS_BEATS 10, one credit lost per status packet: both benches 1 of 12 (workload passes), first errors s_axis_tready low with 15 to 27 samples and no status beat in flight, in malformed_lines latency 29 with the link ready"
layout-status-credits-a1,2026-12-26,71cfd8c,flow,38.1,0,12.7,,0,105761,107654,"make final gds kit-update kit-eco bypass-eco on the RTL of acdf81d with an empty build folder: synthesis 87358 cells, 102609.8 um2 (45 um2 over the old RTL's), which widened the core sized from it by two sites to a die of 474.44 x 355.59 um; frozen setup +38.1 hold +12.7 ps in the flow, insertion 327.5 ps skew 49.6 ps at SS; kit ECO setup +13.0 ps; the bypass ECO stopped on the driver names of the old netlist, and after the names were found by function (9e5114f) missed setup by 52 ps on the new NAND2xp5, closed with a NAND2x1p5 (71cfd8c); the layout of d56713a, which the fixed outline of d5d196f replaced"
signoff-frozen-status-a1,2026-12-26,71cfd8c,signoff,43.4,0,12.3,,0,105761,,"signoff run signoff/remosaic.toml --record on layout-status-credits-a1 (21:22 to 22:59, beside the own checks and a CI trial): SIGNOFF FAIL, 27 checks pass, goals fails on die_area_um2 168,707.5 um2 (at most 168,700); mutants 90/95% with survivors 15 22 29 95; coverage 99.62/99.12%; gatesim 24 of 24; hold +12.3 ps at FF in both modes; IR 1.42%; power 142.0 mW; the record it wrote was not kept; led to the fixed outline of 8caf9ab"
own-checks-status-a1,2026-12-26,71cfd8c,signoff,,,,,,,,the own-check steps of scripts/full_signoff.sh on layout-status-credits-a1: 30 of 30 passed in 48.6 min (views 654/585/406 s); the layouts of d56713a
ci-2.0,2026-12-26,08fef1b,ci,,,,,,,,"scripts/ci.sh through .ci/run on a clean clone, empty HOME, beside a sign-off run and the own checks: 23 of 23 passed in 28.3 min; the layout is that of layout-status-credits-a1"
layout-status-credits-b,2026-12-26,8caf9ab,flow,11.8,0,12.6,,0,107349,107742,"make final gds with the core fixed at the frozen outline (8704 sites by 1301 rows, 63.06% of the changed synthesis): frozen setup +11.8 hold +12.6 ps in the flow, insertion 328.1 ps skew 43.9 ps at SS and 222.0/44.7 ps at FF; SLVT 21.03%; 30485 xp33; own checks of the frozen block and its views pass; the frozen layout of this tree again from d5d196f"
signoff-frozen-status-b,2026-12-27,8caf9ab,signoff,11.8,0,12.1,,0,107349,,"signoff run signoff/remosaic.toml --record on layout-status-credits-b (23:27 to 01:24 UTC, beside the ECO trials): SIGNOFF PASS, 28 checks; die 168669.1 um2; setup +11.8/+50.5/+72.0 ps SS/TT/FF, hold +12.1 ps FF both modes; mutants 90/95% (survivors 15 22 29 95); coverage 99.62/99.12%; IR 1.42% (8.93 mV); power 142.3 mW; clock arrival 301.1 ps, skew 49.8 ps; record not kept"
kit-eco-status-b,2026-12-27,56895fd,kit-eco,-5.0,-5.2,12.8,,0,,,"kit-update ECO on layout-status-credits-b: banned route 37/33/26 markers in three calls, closed in six (562215b) but one call rerouted the clock net of feat_slot_0.u_sram_0 (11.5 to 19.8 fF, skew 63.4 ps at FF over the limit); with clock nets keeping their wires (56895fd) closed in four calls; setup -5.0 ps (TNS -5.2) at SS after three repair rounds, from the launch registers of feat_slot_0.u_sram_0 wd_in[16] and u_sram_1 wd_in[96] about 90 um from their pins; timing check FAIL"
ci-2.1,2026-12-27,8c69da1,ci,,,,,,,,"scripts/ci.sh through .ci/run on a clean clone of 8c69da1 (the tree of d56713a), empty HOME, with nothing else heavy on the machine: 23 of 23 passed in 37.8 min; flow 577 s with frozen setup +38.1 hold +12.7 ps (the layout of layout-status-credits-a1); kit ECO banned route closed in two calls, setup -0.9 ps after the swaps and +13.0 ps after one repair round; the ECO change script counts 67 of 1140 clock nets with other wires (a stricter check tried on these DEFs, not committed)"
layout-status-credits-c,2026-12-27,9454cba,kit-eco,11.2,0,12.8,,0,110298,,"make kit-eco on the frozen layout of layout-status-credits-b with the detoured macro inputs wired anew (9454cba): 7 nets below 20 ps of setup slack with wires over 1.4 times their span, wd_in[16] of feat_slot_0.u_sram_0 from 251.7 to 113 um of wire and wd_in[96] of u_sram_1 from 241.2 to 88 um; banned route 37/33/26/0 markers in four calls; setup +11.2 ps hold +12.8 ps after one repair round; 33434 instances changed (28313 swapped, 2172 remapped, 777 hold buffers, 3833 moved); insertion/skew 342.8/42.5 ps SS, 234.0/48.3 ps FF; bypass ECO on it (in own-checks-status-c) 21 cells added, setup +11.2 hold +11.9 ps, 110319 cells"
own-checks-status-c,2026-12-27,9454cba,signoff,,,,,,,,"the own-check steps of scripts/full_signoff.sh on layout-status-credits-b and -c: 30 of 30 passed in 53.3 min (views-eco 562 s, views-bypass 516 s; frozen views current from the b layout), beside signoff-frozen-status-c; a stricter ECO change script (clock wires compared, not committed) counts 14 of 1247 clock nets with other wires after the kit ECO"
signoff-frozen-status-c,2026-12-27,9454cba,signoff,11.8,0,12.1,,0,107349,,"signoff run signoff/remosaic.toml --record -j 8 on layout-status-credits-b (02:51 to 04:52 UTC, beside the own checks and a CI trial): SIGNOFF PASS, 28 checks; die 168669.1 um2; setup +11.8/+50.5/+72.0 ps SS/TT/FF, hold +12.1 ps FF both modes; mutants 90/95% (survivors 15 22 29 95); coverage 99.62/99.12%; gatesim 24 of 24; IR 1.07% (6.71 mV) VDD, 1.42% (8.93 mV) VSS; power 142.3 mW; clock arrival 301.1 ps, slew 48.7 ps; its figures are the frozen rows of runs/signoff.csv"
ci-2.2,2026-12-27,9454cba,ci,,,,,,,,"scripts/ci.sh through .ci/run on a clean clone of 9454cba (the fixed outline), empty HOME, beside signoff-frozen-status-c: 23 of 23 passed in 51.6 min; flow 642 s; kit ECO 1301 s, its banned route four calls of 185 to 360 s (37/33/26/0 markers), one repair round"
signoff-eco-status-c,2026-12-27,9454cba,signoff,17.4,0,12.2,,0,110298,,"signoff run signoff/remosaic_eco.toml --record -j 14 on layout-status-credits-c (04:52 to 06:46 UTC, alone): SIGNOFF PASS, 29 checks; setup +17.4/+82.7/+102.3 ps SS/TT/FF (worst u_softmax.weight_sample[72] to u_aggregate.product_q[175]), hold +12.2 ps FF both modes; frozen check: outline, pins, pin order, ports and clock tree unchanged, cells added 2949, resized 30485, moved 3833, removed 0, nets rerouted 49208 (as make kit-eco-figures); IR 1.07% (6.72 mV) VDD, 1.42% (8.96 mV) VSS; power 143.9 mW; clock arrival 315.6 ps, slew 50.9 ps; its figures are the ECO'd rows of runs/signoff.csv"
signoff-bypass-status-c,2026-12-27,9454cba,signoff,17.4,0,11.2,,0,110319,,"signoff run signoff/remosaic_bypass.toml --record -j 14 on the bypass ECO of layout-status-credits-c (06:46 to 08:40 UTC, alone): SIGNOFF PASS, 29 checks; setup +17.4/+82.7/+102.3 ps SS/TT/FF, hold +11.2 ps FF both modes (u_frame_ctrl.count_lines[14] to u_axis_out.snap_long[3]/SI); frozen check against the ECO'd block: 21 cells added, none removed, resized or moved, 82 nets rerouted (as make bypass-figures); bench 12 runs, 1000 per kcycle, latency 28; mutants 90/95% (survivors 15 22 29 95); coverage 99.62/99.13%; IR 1.07% (6.72 mV) VDD, 1.42% (8.96 mV) VSS; power 143.9 mW; its figures are the bypass rows of runs/signoff.csv"
