Mutant draws of the bypass sources
==================================

Sign-off's ``mutants`` check draws 30 mutants over all modules and 20 more in control logic,
from each expression's text, and its default draw put none into the logic that the bypass patch
adds. We ran the check with twelve other draws, each as ``signoff run
signoff/remosaic_bypass.toml --only mutants --seed N`` with an output folder of its own, for N
from 2 to 13, 3 to 5 minutes each, beside the release 1.1 run.

The first draws (runs ``mutants-bypass-2`` to ``mutants-bypass-13``) ran on the bypass sources
of commit 50b6111, in which the bench checks every flush sample. Every draw passed the bars (85%
of all, 70% of control), at 86.7% to 100% of all and 90% to 100% of control. Two mutants fell on
lines that the patch adds, one in the status word's ``BYPASS`` bit and one in the ``MODE``
write, and the bench caught both. The draws left 38 survivors in the released logic and none in
the bypass logic.

Better tests for control-logic survivors
----------------------------------------

We took the eleven survivors of the first draws that sit in frame control, the stream ports,
the configuration and the candidate decode, applied each by hand to a copy of the patched RTL,
and ran the bench on it to find why no run catches it. The fixes went into the bypass block's
bench and cases (commits 10e6091 and 435bceb). ``make bypass-bench`` passes all 25 runs on
the unmutated copy in 4.2 s together.

=========================================  =====================================  ==========================
Survivor (seed, mutant)                    Cause                                  Now
=========================================  =====================================  ==========================
``rmx_frame_ctrl.v:421``, credit case      one credit too few after an output     caught by a new credit
3'b101 stuck at 1 (12, 96)                 frees one with no input transfer       check in ``random``,
                                                                                  ``stall`` and
                                                                                  ``bypass_small_w``
``rmx_frame_ctrl.v:438``, ``PACKET_END``   ``s_axis_tready`` high in the flush,   caught by a new held-input
inverted (5, 96)                           which nothing checked                  check in most runs
``rmx_frame_ctrl.v:228``,                  a frame with no output ends while an   caught by
``~status_wait`` stuck at 1                earlier status waits; no run stalled   ``bypass_malformed`` with
(7, 97)                                    the link long enough                   a 500-cycle stall
``rmx_axis_out.v:69``, result bypass of    every result takes the FIFO, one       caught by a new steady
the FIFO stuck at 0 (7, 13)                cycle later, still under 32            latency bound of 28
``rmx_config.v:62``, ``~address[12]``      no packet ran 4,096 beats past 0xFFF   caught by ``config_sweep``
stuck at 1 (3, 95)
``rmx_candidates.v:52``, offset entry 7    no case put entry 7 at (-1, +3)        caught by ``config_sweep``
decode (5, 2)
``rmx_frame_ctrl.v:420``, credit case      one credit too many in the cycle       left: the extra beat fits
3'b100 stuck at 0 (7, 100)                 after a padded line's drain shift      the FIFO and latency holds;
                                                                                  the self-shift's cycle is
                                                                                  not seen at a port
``rmx_frame_ctrl.v:439``, ``WAIT_OUT``     ``s_axis_tready`` rises one cycle      left: the interface fixes
stuck at 0 (13, 103)                       later at a frame's end                 no such cycle, and 3W + 32
                                                                                  is within the next-beat
                                                                                  bound added later
``rmx_axis_in.v:61``, ``in_transfer``      extra load of a flag while the head    left: every use is gated
stuck at 1 (4, 12)                         register is going invalid              by a valid beat
``rmx_axis_out.v:104``, FIFO write         extra write into entry 0 during        left: entry 0 is written
enable stuck at 1 (4, 97; 8, 27)           reset only                             again before it is read
``rmx_candidates.v:50``, offset index      index past the 896-bit table           left: the simulator masks
bit 10 (4, 2)                                                                     the index, so no run can
                                                                                  show it
=========================================  =====================================  ==========================

The three new checks follow the specification's "Latency and credits" and "Frame states"
sections. From column 5 of line 3 on, every input sample carries its own centre, so the bench
knows how many samples are in flight: ``s_axis_tready`` must be low at C = 28 and high below,
one cycle being allowed for a freed credit. That allowance matches the RTL and is tighter than
the specification states, so an RTL that took a second cycle would fail it. From the second
cycle after a frame's last beat until its last output sample has left, ``s_axis_tready`` must
be low. In a frame during which ``m_axis_tready`` has stayed high, no sample may take more
than 28 cycles (D = 25, and 3 more at a line end).

The bypass block's design description holds the twelve runs that sign-off allows, so
``config_sweep`` replaces ``config`` there (its stream starts with the whole ``config``
stream), the stalled ``bypass_malformed`` replaces the plain one, and both plain runs move to
the extra bench, which counts for mutants and coverage except at a release. The stall of the
``bypass_malformed`` run starts at a fixed beat of that case's output, so a change to the case
would move it without notice.

Draws after the new tests
-------------------------

The same twelve draws ran again on commit 435bceb (runs ``mutants-bypass-b2`` to
``mutants-bypass-b13``). The draw depends only on the RTL's text, so each seed drew the same
mutants as before. The six survivors above are now caught and no other mutant changed its
verdict, which leaves 32. Most are of the kinds argued for the default draw
(runs/signoff_k8_4.rst): a clock gate's enable held open by the reset, the scan clock mux in
functional runs, saturating counters, and reset values of registers that are written before
use. Six are the control-logic survivors left in the table above (five places, one drawn
twice). None of the 26 others has a better test, and all 32 are listed as a weakness in the
README.

The rest of this section is written by scripts/mutant_draws.py from the twelve runs' output
folders, with ``eco/bypass/rtl.patch`` giving the added lines::

    scripts/mutant_draws.py eco/bypass/rtl.patch 2=FOLDER ... 13=FOLDER

Scores of each draw (all, control):

=====  ======  ===========================  ===========================
Seed   Check   All                          Control
=====  ======  ===========================  ===========================
2      PASS    93.333 %, 28 of 30 caught    90 %, 18 of 20 caught      
3      PASS    96.667 %, 29 of 30 caught    100 %, 20 of 20 caught     
4      PASS    86.667 %, 26 of 30 caught    90 %, 18 of 20 caught      
5      PASS    100 %, 30 of 30 caught       95 %, 19 of 20 caught      
6      PASS    96.667 %, 29 of 30 caught    90 %, 18 of 20 caught      
7      PASS    96.667 %, 29 of 30 caught    95 %, 19 of 20 caught      
8      PASS    93.333 %, 28 of 30 caught    100 %, 20 of 20 caught     
9      PASS    90 %, 27 of 30 caught        95 %, 19 of 20 caught      
10     PASS    100 %, 30 of 30 caught       100 %, 20 of 20 caught     
11     PASS    96.667 %, 29 of 30 caught    95 %, 19 of 20 caught      
12     PASS    93.333 %, 28 of 30 caught    95 %, 19 of 20 caught      
13     PASS    90 %, 27 of 30 caught        95 %, 19 of 20 caught      
=====  ======  ===========================  ===========================

Mutants on lines that the patch adds: 2

* seed 5, mutant 10 (all), caught: ``rtl/rmx_axis_out.v:140``: the case match for '4'd0: status_word = {4'h5, snap_bypass, 8'h00, snap_code};' inverted, in the logic of u_axis_out.status_word
* seed 12, mutant 108 (control), caught: ``rtl/rmx_config.v:126``: u_config.mode_write stuck at 0 as the condition of 'cfg_bypass <= stage_data[0];', in the logic of u_config.cfg_bypass

Survivors: 32

* seed 2, mutant 6 (all): ``rtl/rmx_softmax.v:55``: u_aggregate.rst stuck at 1 in '(g == 0 ? score_valid : valid[g-1]) | rst', in the logic of u_softmax.gate[9].u_gate.enable
* seed 2, mutant 18 (all): ``rtl/rmx_clock_mux.v:12``: u_clock_mux.scan_clk stuck at 1 at pin B1 of u_clock_mux.u_mux
* seed 2, mutant 91 (control): ``rtl/rmx_frame_ctrl.v:483``: 'count_short != 16'hFFFF' stuck at 1, in the logic of u_frame_ctrl.count_short
* seed 2, mutant 97 (control): ``rtl/rmx_feat_slot.v:75``: u_feat_slot_4.boundary stuck at 1 as the condition of 'if (boundary) begin', in the logic of u_feat_slot_4.fetch_wraps
* seed 3, mutant 13 (all): ``rtl/remosaic.v:68``: reset_stage_one[0] stuck at 0 in '~reset_n_sync | reset_stage_one[AXIS_IN]', in the logic of in_port_hold
* seed 4, mutant 2 (all): ``rtl/rmx_candidates.v:50``: bit 10 of '7*(early_phase*K+k)' inverted in 'cfg_offsets[7*(early_phase*K+k) +: 7]', in the logic of u_candidates.offset (Yosys's $shiftx, pin B, bit 10 of 12)
* seed 4, mutant 6 (all): ``rtl/rmx_feat_slot.v:117``: bit 175 of a constant inverted in 'vector_index[2] ? packed_word : packed_word >> 128', in the logic of u_feat_slot_2.finished_word (Yosys's $mux, pin A, bit 175 of 256)
* seed 4, mutant 12 (all): ``rtl/rmx_axis_in.v:61``: u_axis_in.in_transfer stuck at 1 as the condition of 'end else if (in_transfer) begin', in the logic of u_axis_in.beat_last
* seed 4, mutant 18 (all): ``rtl/rmx_clock_mux.v:12``: u_clock_mux.scan_clk stuck at 0 at pin B1 of u_clock_mux.u_mux
* seed 4, mutant 93 (control): ``rtl/rmx_feature.v:29``: u_feature.sum_valid stuck at 1
* seed 4, mutant 97 (control): ``rtl/rmx_axis_out.v:104``: u_aggregate.result_valid stuck at 1 in 'result_valid & (write_pointer == entry)', in the logic of u_axis_out.fifo
* seed 5, mutant 95 (control): ``rtl/rmx_feature.v:101``: u_aggregate.rst stuck at 0 in 'tap_valid | rst', in the logic of u_feature.u_sum_gate.enable
* seed 6, mutant 0 (all): ``rtl/rmx_candidates.v:60``: u_aggregate.rst stuck at 0 in 'early_valid | rst', in the logic of u_candidates.u_decode_gate.enable
* seed 6, mutant 90 (control): ``rtl/rmx_candidates.v:121``: u_aggregate.rst inverted in 'picked_valid | rst', in the logic of u_candidates.u_output_gate.enable
* seed 6, mutant 96 (control): ``rtl/rmx_feat_slot.v:64``: u_aggregate.rst stuck at 0 as the condition of 'if (rst) begin', in the logic of u_feat_slot_5.current_word
* seed 7, mutant 31 (all): ``rtl/rmx_config.v:207``: u_config.g_offset_bank[13].bank[20] inverted (Yosys's $dff, pin Q, bit 6 of 7)
* seed 7, mutant 100 (control): ``rtl/rmx_frame_ctrl.v:420``: the case match for '3'b100: credit_after_idle = in_flight < CREDITS - 5'd1;' stuck at 0, in the logic of u_frame_ctrl.credit_after_idle
* seed 8, mutant 21 (all): ``rtl/rmx_frame_ctrl.v:294``: bit 0 of a constant inverted in 'if (rst) begin', in the logic of u_frame_ctrl.packet_open
* seed 8, mutant 27 (all): ``rtl/rmx_axis_out.v:104``: u_aggregate.result_valid stuck at 1 in 'result_valid & (write_pointer == entry)', in the logic of u_axis_out.fifo
* seed 9, mutant 18 (all): ``rtl/rmx_clock_mux.v:12``: u_clock_mux.scan_mode stuck at 1 at pin B2 of u_clock_mux.u_mux
* seed 9, mutant 21 (all): ``rtl/rmx_candidates.v:96``: u_candidates.token_valid stuck at 1 in 'token_valid | rst', in the logic of u_candidates.u_select_gate.enable
* seed 9, mutant 23 (all): ``rtl/rmx_feature.v:54``: u_aggregate.rst stuck at 0 in 'in_valid | rst', in the logic of u_feature.u_tap_gate.enable
* seed 9, mutant 101 (control): ``rtl/rmx_aggregate.v:51``: u_aggregate.rst stuck at 1 in '(g == 0 ? weight_valid : valid[g-1]) | rst', in the logic of u_aggregate.gate[2].u_gate.enable
* seed 11, mutant 25 (all): ``rtl/rmx_raw_slot.v:88``: bit 0 of a constant inverted in 'if (rst) begin', in the logic of u_raw_slot_1.read_due
* seed 11, mutant 92 (control): ``rtl/rmx_softmax.v:55``: u_aggregate.rst stuck at 0 in '(g == 0 ? score_valid : valid[g-1]) | rst', in the logic of u_softmax.gate[2].u_gate.enable
* seed 12, mutant 7 (all): ``rtl/rmx_raw_slot.v:146``: u_raw_slot_1.standby_word[16] inverted (Yosys's $dff, pin Q, bit 16 of 120)
* seed 12, mutant 26 (all): ``rtl/rmx_frame_ctrl.v:487``: bit 12 of a constant inverted in 'count_dropped != 16'hFFFF', in the logic of u_frame_ctrl.count_dropped (Yosys's $ne, pin B, bit 12 of 16)
* seed 12, mutant 101 (control): ``rtl/rmx_config.v:201``: u_aggregate.rst inverted in 'bank_write | rst', in the logic of u_config.g_offset_bank[5].u_gate.enable
* seed 13, mutant 2 (all): ``rtl/rmx_config.v:144``: u_aggregate.rst inverted in 'bank_write | rst', in the logic of u_config.g_weight_bank[1].u_gate.enable
* seed 13, mutant 15 (all): ``rtl/rmx_clock_gate.v:9``: u_aggregate.gate[0].u_gate.clk inverted at pin CLK of u_config.g_offset_bank[14].u_gate.u_icg
* seed 13, mutant 16 (all): ``rtl/rmx_clock_mux.v:12``: u_clock_mux.scan_mode stuck at 0 at pin B2 of u_clock_mux.u_mux
* seed 13, mutant 103 (control): ``rtl/rmx_frame_ctrl.v:439``: 'state == WAIT_OUT' stuck at 0, in the logic of u_frame_ctrl.ready_state


Draws on the bench of release 1.1.1
-----------------------------------

The default draw and the twelve draws ran again on commit f3ef26a (runs ``mutants-bypass-d1`` to
``mutants-bypass-d13``, three at a time with ``-j 4``, 274 to 374 s each). That bench has the
released bench's new checks, the ``+scan_clock`` case in ``config_sweep``, and the cases
``idle_drops`` and ``offsets_off`` in the extra bench. The draw depends only on the RTL's text, so
each seed drew the same mutants. Every draw passes its bars. The default draw gives 90% of all and
95% of control, with the same four survivors (15, 22, 29 and 95). The twelve extra draws leave 25
survivors where they left 32, since the scan clock case catches the four in the clock mux and the
two new cases catch (12, 26), (8, 21) and (7, 31). The others are answered outside sign-off's
mutants check, or stay open, in the record "Better tests for the surviving mutants".

The rest of this section is written by scripts/mutant_draws.py from the twelve runs' output
folders::

    scripts/mutant_draws.py eco/bypass/rtl.patch 2=FOLDER ... 13=FOLDER

Scores of each draw (all, control):

=====  ======  ===========================  ===========================
Seed   Check   All                          Control
=====  ======  ===========================  ===========================
2      PASS    96.667 %, 29 of 30 caught    90 %, 18 of 20 caught      
3      PASS    96.667 %, 29 of 30 caught    100 %, 20 of 20 caught     
4      PASS    90 %, 27 of 30 caught        90 %, 18 of 20 caught      
5      PASS    100 %, 30 of 30 caught       95 %, 19 of 20 caught      
6      PASS    96.667 %, 29 of 30 caught    90 %, 18 of 20 caught      
7      PASS    100 %, 30 of 30 caught       95 %, 19 of 20 caught      
8      PASS    96.667 %, 29 of 30 caught    100 %, 20 of 20 caught     
9      PASS    93.333 %, 28 of 30 caught    95 %, 19 of 20 caught      
10     PASS    100 %, 30 of 30 caught       100 %, 20 of 20 caught     
11     PASS    96.667 %, 29 of 30 caught    95 %, 19 of 20 caught      
12     PASS    96.667 %, 29 of 30 caught    95 %, 19 of 20 caught      
13     PASS    93.333 %, 28 of 30 caught    95 %, 19 of 20 caught      
=====  ======  ===========================  ===========================

Mutants on lines that the patch adds: 2

* seed 5, mutant 10 (all), caught: ``rtl/rmx_axis_out.v:140``: the case match for '4'd0: status_word = {4'h5, snap_bypass, 8'h00, snap_code};' inverted, in the logic of u_axis_out.status_word
* seed 12, mutant 108 (control), caught: ``rtl/rmx_config.v:126``: u_config.mode_write stuck at 0 as the condition of 'cfg_bypass <= stage_data[0];', in the logic of u_config.cfg_bypass

Survivors: 25

* seed 2, mutant 6 (all): ``rtl/rmx_softmax.v:55``: u_aggregate.rst stuck at 1 in '(g == 0 ? score_valid : valid[g-1]) | rst', in the logic of u_softmax.gate[9].u_gate.enable
* seed 2, mutant 91 (control): ``rtl/rmx_frame_ctrl.v:483``: 'count_short != 16'hFFFF' stuck at 1, in the logic of u_frame_ctrl.count_short
* seed 2, mutant 97 (control): ``rtl/rmx_feat_slot.v:75``: u_feat_slot_4.boundary stuck at 1 as the condition of 'if (boundary) begin', in the logic of u_feat_slot_4.fetch_wraps
* seed 3, mutant 13 (all): ``rtl/remosaic.v:68``: reset_stage_one[0] stuck at 0 in '~reset_n_sync | reset_stage_one[AXIS_IN]', in the logic of in_port_hold
* seed 4, mutant 2 (all): ``rtl/rmx_candidates.v:50``: bit 10 of '7*(early_phase*K+k)' inverted in 'cfg_offsets[7*(early_phase*K+k) +: 7]', in the logic of u_candidates.offset (Yosys's $shiftx, pin B, bit 10 of 12)
* seed 4, mutant 6 (all): ``rtl/rmx_feat_slot.v:117``: bit 175 of a constant inverted in 'vector_index[2] ? packed_word : packed_word >> 128', in the logic of u_feat_slot_2.finished_word (Yosys's $mux, pin A, bit 175 of 256)
* seed 4, mutant 12 (all): ``rtl/rmx_axis_in.v:61``: u_axis_in.in_transfer stuck at 1 as the condition of 'end else if (in_transfer) begin', in the logic of u_axis_in.beat_last
* seed 4, mutant 93 (control): ``rtl/rmx_feature.v:29``: u_feature.sum_valid stuck at 1
* seed 4, mutant 97 (control): ``rtl/rmx_axis_out.v:104``: u_aggregate.result_valid stuck at 1 in 'result_valid & (write_pointer == entry)', in the logic of u_axis_out.fifo
* seed 5, mutant 95 (control): ``rtl/rmx_feature.v:101``: u_aggregate.rst stuck at 0 in 'tap_valid | rst', in the logic of u_feature.u_sum_gate.enable
* seed 6, mutant 0 (all): ``rtl/rmx_candidates.v:60``: u_aggregate.rst stuck at 0 in 'early_valid | rst', in the logic of u_candidates.u_decode_gate.enable
* seed 6, mutant 90 (control): ``rtl/rmx_candidates.v:121``: u_aggregate.rst inverted in 'picked_valid | rst', in the logic of u_candidates.u_output_gate.enable
* seed 6, mutant 96 (control): ``rtl/rmx_feat_slot.v:64``: u_aggregate.rst stuck at 0 as the condition of 'if (rst) begin', in the logic of u_feat_slot_5.current_word
* seed 7, mutant 100 (control): ``rtl/rmx_frame_ctrl.v:420``: the case match for '3'b100: credit_after_idle = in_flight < CREDITS - 5'd1;' stuck at 0, in the logic of u_frame_ctrl.credit_after_idle
* seed 8, mutant 27 (all): ``rtl/rmx_axis_out.v:104``: u_aggregate.result_valid stuck at 1 in 'result_valid & (write_pointer == entry)', in the logic of u_axis_out.fifo
* seed 9, mutant 21 (all): ``rtl/rmx_candidates.v:96``: u_candidates.token_valid stuck at 1 in 'token_valid | rst', in the logic of u_candidates.u_select_gate.enable
* seed 9, mutant 23 (all): ``rtl/rmx_feature.v:54``: u_aggregate.rst stuck at 0 in 'in_valid | rst', in the logic of u_feature.u_tap_gate.enable
* seed 9, mutant 101 (control): ``rtl/rmx_aggregate.v:51``: u_aggregate.rst stuck at 1 in '(g == 0 ? weight_valid : valid[g-1]) | rst', in the logic of u_aggregate.gate[2].u_gate.enable
* seed 11, mutant 25 (all): ``rtl/rmx_raw_slot.v:88``: bit 0 of a constant inverted in 'if (rst) begin', in the logic of u_raw_slot_1.read_due
* seed 11, mutant 92 (control): ``rtl/rmx_softmax.v:55``: u_aggregate.rst stuck at 0 in '(g == 0 ? score_valid : valid[g-1]) | rst', in the logic of u_softmax.gate[2].u_gate.enable
* seed 12, mutant 7 (all): ``rtl/rmx_raw_slot.v:146``: u_raw_slot_1.standby_word[16] inverted (Yosys's $dff, pin Q, bit 16 of 120)
* seed 12, mutant 101 (control): ``rtl/rmx_config.v:201``: u_aggregate.rst inverted in 'bank_write | rst', in the logic of u_config.g_offset_bank[5].u_gate.enable
* seed 13, mutant 2 (all): ``rtl/rmx_config.v:144``: u_aggregate.rst inverted in 'bank_write | rst', in the logic of u_config.g_weight_bank[1].u_gate.enable
* seed 13, mutant 15 (all): ``rtl/rmx_clock_gate.v:9``: u_aggregate.gate[0].u_gate.clk inverted at pin CLK of u_config.g_offset_bank[14].u_gate.u_icg
* seed 13, mutant 103 (control): ``rtl/rmx_frame_ctrl.v:439``: 'state == WAIT_OUT' stuck at 0, in the logic of u_frame_ctrl.ready_state
