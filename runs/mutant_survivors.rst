Better tests for the surviving mutants
======================================

The twelve extra draws of sign-off's mutants check on the bypass sources (record "Mutant draws of
the bypass sources") left 32 survivors, and the default draw four more. Each is now written as a
patch of the patched sources in ``tests/cases/mutants`` with the check that answers it in
``checks.tsv``. Of the 36, 23 are caught by a test, 5 are proved to change no port, and 8 stay open
with their reasons. ``make mutant-check`` runs every row of the table whose check is the bench or
the clock-gate check, 21 in all, and in run ``mutant-check-2`` (commit 0317bc2 with the table
merged, 5 min 28 s at 4 threads) it caught 21 of 21, each check passing on the unmutated copy. The
draws on the new bench (record "Mutant draws of the bypass sources", runs ``mutants-bypass-d1``
to ``d13``) leave 25 survivors of the twelve extra draws and the default draw's four, and every
one of them is in the table below or in its sections:

============================================================================  =====  ===============================================
Answer                                                                        Count  Where
============================================================================  =====  ===============================================
Clock-gate check (``tb/gating_check.sv``), outside sign-off                   14     ``make mutant-check``, run ``mutant-check-2``
Bench case ``+scan_clock``, also in sign-off's draws                          4      ``make mutant-check``, sign-off's draws
New bench cases ``idle_drops`` and ``offsets_off``, also in sign-off's draws  3      ``make mutant-check``, run ``mutant-cases-1``
Counter saturation bench, outside sign-off                                    1      run ``counters-bench-1``
Bench ``config`` in the four-state simulator                                  1      run ``four-state-config-1``
Proof that no port changes (unit harness, ``abc pdr`` or k-induction)         5      ``make mutant-proofs``, run ``mutant-proofs-1``
Open                                                                          8      section "Open survivors" below
============================================================================  =====  ===============================================

Clock gates and the scan clock mux
----------------------------------

The engine has 81 clock gates, each an ``rmx_clock_gate`` wrapper around one ICG, in ten kinds
of unit, and one root mux (``rmx_clock_mux``, an AO22) that gives every register ``scan_clk``
while ``scan_mode`` is high. Sign-off's bench sees only the ports. A gate that stays open while
its unit is idle, misses the reset cycles of data registers that have no reset of their own, or
is clocked at the falling edge changes nothing that the bench's runs show there. The functional
runs also hold ``scan_clk`` still, so nothing used the mux's scan leg. Eighteen survivors of the bypass
block's draws sit in these places, sixteen of the twelve extra draws (record "Mutant draws of
the bypass sources") and two of the default draw. Each now has a test, and no proof was needed.

Clock-gate check
~~~~~~~~~~~~~~~~

``tb/gating_check.sv`` is bound into every unit that holds a gate, so it can see the gated clocks.
It needs the design's internal names and is therefore our own check, run by ``make gating-check``
on the released RTL, by ``make gating-check-bypass`` on the patched copy and by CI, and not part
of sign-off's bench. For each gate and each cycle it asks three things, taken from the
specification's sections "Clock gates" and "Reset" and from the unit's ports:

* The gate pulses in every cycle of its unit's reset, because every gate's enable includes the
  reset.
* The gate pulses in every cycle in which the unit's valid data must load, for example stage g of
  the softmax g cycles after ``score_valid``, or a weight bank in the cycle after a data beat
  that writes it. The packet parse is modelled from the interface specification.
* The gate stays closed while its unit is idle, that is, when none of the unit's input valids was
  high over the unit's depth (8 cycles for the slots), outside reset and with ``scan_en`` low.

Every rise of a gated clock must also fall on a rising edge of the unit clock, once a cycle. The
section "Clock-gate check" of the testbench README lists the load and idle condition of each
unit.

The figures below count gate-cycles, summed over the 81 gates of a run.

===========================  ===========  ==========  ===========  ====================  ====================
Run                          RTL          Runs        Reset        Load                  Idle
                                          passed
===========================  ===========  ==========  ===========  ====================  ====================
``gating-check-rtl``         released     12 of 12    1,215-3,807  83,789-3,563,761      129,222-2,567,054
``gating-check-bypass``      bypass copy  12 of 12    1,215-3,807  84,272-3,563,761      148,352-2,567,054
``gating-check-rtl-sim``     released     12 of 12    1,053-3,645  the same              the same
``gating-check-bypass-sim``  bypass copy  12 of 12    1,053-3,645  the same              the same
===========================  ===========  ==========  ===========  ====================  ====================

The first two run in Verilator and the last two in the four-state simulator, where the
checker arms at the first reset cycle that is not unknown. Every gate had a checker (81
``gating: instance`` lines and 81 ``gating: gate`` lines in each run). Neither RTL fails the
check, so it found no design fault. The design review's DR-1, whose fix put the reset into
every gate's enable, now names it among its tests.

Scan clock case
~~~~~~~~~~~~~~~

The bench's new option ``+scan_clock`` holds ``core_clk`` low before the case's own run and
selects ``scan_clk`` at 10 ns. On that clock the engine takes a reset, a packet that sets
W = 96 and H = 8, and a frame whose 768 samples must come back unchanged, since the weights are
zero after reset, followed by both status packets (786 beats). Then ``scan_mode`` falls, a
packet is offered with the sink ready, and 64 pulses of ``scan_clk`` must leave
``s_axis_tready`` high and ``m_axis_tvalid`` low. The bench only drives and reads ports, so
sign-off may run it. Its block sits apart at the end of ``remosaic_tb.sv``.

Both design descriptions already hold the twelve runs that sign-off allows, so the option is added
to an existing run: ``config`` in ``design.json`` and ``config_sweep`` in the bypass block's
description. Sign-off then asked for the period of ``scan_clk`` ("period_ns is null; the runs
applied 10.0 ns"), which is now 10 ns in both. ``signoff run --only lock,design,bench`` on the
released block (run ``signoff-bench-scan-rtl``) and ``--only design,bench`` on the bypass block
(run ``signoff-bench-scan-bypass``) pass, with 16 of 16 bench items each.

Sign-off's gate-level check will run the case on netlists too. We ran ``+test=config
+scan_clock`` on a fresh synthesis of the released RTL (86,821 cells, ``make synth``) in the
four-state simulator with the kit's cell models, from unknown and from two random start states
(run ``netsim-scan-clock-synth``). All three printed ``BENCH PASS`` with 786 beats checked on
``scan_clk``. The layout netlists, whose chains then shift with ``scan_en`` low, were not built
here and were not simulated.

Survivors and their tests
~~~~~~~~~~~~~~~~~~~~~~~~~

Each survivor is written as a patch of build/bypass/src in tests/cases/mutants, with the check
and run that catch it in ``checks.tsv``. ``scripts/mutant_check.sh`` applies one patch to a copy
of the sources and passes only when the check passes on an unmutated copy and fails on the
mutant. ``make mutant-check`` runs the whole table (run ``mutant-check-1``).

=================================  ============================================  ========================  ============================================
Survivor (seed, mutant)            Change                                        Check and run             Seen as
=================================  ============================================  ========================  ============================================
``rmx_softmax.v:55`` (2, 6)        stage 9 gate open always                      gating, ``config``        open while the softmax is idle
``rmx_softmax.v:55`` (11, 92)      stage 2 gate loses the reset                  gating, ``config``        closed in a reset cycle
``rmx_feature.v:101`` (5, 95)      sum gate loses the reset                      gating, ``config``        closed in a reset cycle
``rmx_feature.v:54`` (9, 23)       tap gate loses the reset                      gating, ``config``        closed in a reset cycle
``rmx_feature.v:29`` (4, 93)       ``sum_valid`` stuck at 1, which also holds    gating, ``config``        open while the feature unit is idle
                                   the output gate open
``rmx_candidates.v:60`` (6, 0)     decode gate loses the reset                   gating, ``config``        closed in a reset cycle
``rmx_candidates.v:60`` (1, 95)    decode gate takes the inverted reset          gating, ``config``        closed in a reset cycle, open when idle
``rmx_candidates.v:121`` (6, 90)   output gate takes the inverted reset          gating, ``config``        closed in a reset cycle, open when idle
``rmx_candidates.v:96`` (9, 21)    select gate open always                       gating, ``config``        open while the select is idle
``rmx_aggregate.v:51`` (9, 101)    stage 2 gate open always                      gating, ``config``        open while the aggregation is idle
``rmx_config.v:201`` (12, 101)     offset bank 5 takes the inverted reset        gating, ``config``        closed in a reset cycle, open when idle
``rmx_config.v:144`` (13, 2)       weight bank 1 takes the inverted reset        gating, ``config``        closed in a reset cycle, open when idle
``rmx_clock_gate.v:9`` (13, 15)    offset bank 14's ICG clocked by the inverted  gating, ``config``        gated clock rises with the unit clock low
                                   clock
``rmx_window.v:90`` (1, 15)        first bundle stage open always                gating, ``config``        open while the window is idle
``rmx_clock_mux.v:12`` (2, 18)     ``scan_clk`` stuck at 1                       bench, ``config_sweep     no reset and no beat on ``scan_clk``
                                                                                 +scan_clock``
``rmx_clock_mux.v:12`` (4, 18)     ``scan_clk`` stuck at 0                       bench, the same           no reset and no beat on ``scan_clk``
``rmx_clock_mux.v:12`` (9, 18)     ``scan_mode`` stuck at 1 at B2                bench, the same           ``s_axis_tready`` falls while ``scan_clk``
                                                                                                           pulses with ``scan_mode`` low
``rmx_clock_mux.v:12`` (13, 16)    ``scan_mode`` stuck at 0 at B2                bench, the same           no reset and no beat on ``scan_clk``
=================================  ============================================  ========================  ============================================

The patch of seed S, mutant N is ``seedS_mutantN.patch``. Seed 1 is the default draw, whose
mutant numbers come from run ``mutants-bypass-c1``. The mutant at ``rmx_feature.v:29`` holds a
valid register at 1, and since the feature unit's ``out_valid`` has no reader, its only effect
is an output gate held open. The other survivors of the draws (counters, reset values, data bits
and control logic) are outside this record.

Run ``mutant-check-1`` caught 18 of 18 in 4 min 24 s with 4 threads. These lines are from its
logs and from sign-off's mutants.csv of seed 9::

    GATING ERROR 2142 remosaic_tb.dut.u_config.u_gating.g_offset[14].u_check: gated clock rose while the unit clock was low
    GATING ERROR 18564 remosaic_tb.dut.u_feature.u_gating.g_stage[2].u_check: gate open while its unit is idle
    BENCH FAIL 5 errors, first: scan clock run: s_axis_tready 0, m_axis_tvalid 0 while scan_clk pulses with scan_mode low
    18,all,caught,"test=config_sweep,scan_clock",.../rtl/rmx_clock_mux.v:12: u_clock_mux.scan_mode stuck at 1 at pin B2 of u_clock_mux.u_mux

``make mutant-check-selftest`` gives the script four bad inputs, and it refuses each (run
``mutant-check-selftest-1``): a patch that no longer applies, a harmless patch that the gating
check lets pass, an unknown check, and a run whose case does not exist, which fails on the
unmutated copy too and is reported as not judged.

A mutant of one gate instance is written as a condition on the generate index (for example
``p == 14 ? ~clk : clk`` at the wrapper's clock), which gives that ICG's pins the same signals as
the drawn mutant and leaves the other instances as they are.

Sign-off's own draws
~~~~~~~~~~~~~~~~~~~~

Sign-off's mutants check uses the bench alone, so only the scan mux survivors can change verdict
there. We ran the default draw and the four draws that held a scan mux survivor again on the
bypass sources with the new case (``signoff run signoff/remosaic_bypass.toml -j 4 --only mutants
[--seed N]``, each with its own output folder). The earlier figures are those of runs
``mutants-bypass-b2`` to ``b13`` and, for the default draw, ``signoff-bypass-bench-4``.

======  ======================  ===================  ===================  ======================================
Seed    Run                     All, before and now  Control, before and  Survivors now (all; control)
                                                     now
======  ======================  ===================  ===================  ======================================
1       ``mutants-bypass-c1``   90% and 90%          95% and 95%          15, 22, 29; 95
2       ``mutants-bypass-c2``   93.3% and 96.7%      90% and 90%          6; 91, 97
4       ``mutants-bypass-c4``   86.7% and 90%        90% and 90%          2, 6, 12; 93, 97
9       ``mutants-bypass-c9``   90% and 93.3%        95% and 95%          21, 23; 101
13      ``mutants-bypass-c13``  90% and 93.3%        95% and 95%          2, 15; 103
======  ======================  ===================  ===================  ======================================

Each of the four scan mux survivors is now caught by the run ``test=config_sweep,scan_clock``
(sign-off's mutants.csv), and the other survivors are those of the earlier draws. The draws
took 283 to 384 s each. Every gate survivor of these draws is still listed by sign-off, as
expected, and each is caught by the gating check in ``mutant-check-1``.

What the check leaves open
~~~~~~~~~~~~~~~~~~~~~~~~~~

* The standby word of each slot loads when a read lands and at a word boundary of the write slot.
  The specification fixes no cycle for the read, so the check holds that gate only to the reset,
  the idle rule and the clock edge.
* The FIFO gate must open only where a result meets an output beat that is held. A result that
  waits behind a status packet is not required to load, and the data is left to the bench.
* Offset entries k >= K are not held, and a write to them may or may not open their bank's gate.
* Outside idle cycles a gate may open more often than its data needs. A window column that
  should be kept during a held self-shift, for example, is only judged by the data that the
  ``pause`` case checks.
* ``scan_en`` stays low in every RTL run, so the test enable's path is not exercised.
* A configuration bank whose gate takes the inverted reset (seeds 12 and 13) is not cleared by a
  reset, which a run that configures, resets and then runs a frame would show at the ports. The
  bench has no such run. The gating check catches both mutants in the reset cycles instead.
* The check runs on the RTL in a zero-delay simulator with the kit's ICG model. Glitches, the
  latch's timing and the netlists are not judged.
* Sign-off's mutants check does not run this check, so it keeps counting the gate survivors.
  They are answered by ``make mutant-check``, which is not part of CI because it takes about five
  minutes. CI runs the gating check on both RTLs and the mutant check's self-test.


Counters, reset values, data and control
----------------------------------------

Nineteen survivors of the bypass block's mutant draws sit in the status counters, reset values,
the line-buffer data path and the control of frame control and the stream ports. The record "Mutant
draws of the bypass sources" lists them with the other survivors. For each one we either wrote a
test that fails on it, proved that it changes no port, or found neither, and we say so below.

We first repeated the draws one at a time, each with its own output folder (runs
``mutants-bypass-c1`` to ``mutants-bypass-c13``, the default draw and seeds 2, 3, 4, 6, 7, 8, 11,
12 and 13 on the bypass sources of commit 739d0f3). Every draw passed its bars and named the same
survivors as before. Each survivor is then written as a small patch of the patched sources in
``tests/cases/mutants`` (for example ``seed2_mutant91.patch``, with the default draw as seed 1), which
``patch -p1`` applies to a copy of ``build/bypass/src``. ``tests/cases/mutants/checks.tsv`` names
the check that catches each patch, or ``open``. Where the check is a bench run we also ran it on
sign-off's own mutated design (``mutants/mutated.v`` of the draw, with ``+signoff_mutant=N``),
which shows that the patch and the drawn mutant agree.

Results
~~~~~~~

=====================  ==================================================  ==============================  ========================
Survivor (seed,        Change                                              Check                           Run
mutant)
=====================  ==================================================  ==============================  ========================
(2, 91)                short-line counter wraps past 65535                 ``make bypass-counters-bench``  ``counters-bench-1``
(12, 26)               dropped-beat counter stops at 0xEFFF                bench ``idle_drops``            ``mutant-cases-1``
(8, 21)                ``packet_open`` is 1 after reset                    bench ``idle_drops``            ``mutant-cases-1``
(7, 31)                offset entry 2 of phase 13, enable inverted at Q    bench ``offsets_off``           ``mutant-cases-1``
(4, 2)                 offset index bit 10 inverted                        bench ``config``, four-state    ``four-state-config-1``
(2, 97)                slot 4 ``fetch_wraps`` loads on every input shift   proof ``feat_slot``             ``mutant-proofs-1``
(1, 22)                slot 0 ``fetch_wraps`` cleared between boundaries   proof ``feat_slot``             ``mutant-proofs-1``
(3, 13)                ``in_port_hold`` without the first reset stage      proof ``reset_hold``            ``mutant-proofs-1``
(4, 97), (8, 27)       FIFO entry written whenever its gate opens          proof ``axis_out``              ``mutant-proofs-1``
(4, 12)                ``beat_last`` loaded without a transfer             open, proof undecided           ``mutant-proofs-1``
(1, 29)                slot 2 ``boundary_next`` without reset              open                            none
(6, 96)                slot 5 ``current_word`` without reset               open                            none
(4, 6)                 slot 2 writes bit 175 set in a short last word      open                            none
(11, 25)               raw slot 1 ``read_due`` reset to 1                  open                            none
(12, 7)                raw slot 1 ``standby_word[16]`` inverted at Q       open                            none
(4, 93)                ``sum_valid`` of the feature unit stuck at 1        gating check (section above)    ``mutant-check-1``
(7, 100)               credit case 3'b100 lost                             open                            none
(13, 103)              ``WAIT_OUT`` term of ``ready_state`` lost           open                            none
=====================  ==================================================  ==============================  ========================

New tests
~~~~~~~~~

``idle_drops`` sends a plain sample beat as the first beat after reset, then 65,600 sample beats
while idle and a status request, a few more drops and a frame. Status beat 6 must read 65535 both
times. In run ``mutant-cases-1``, with mutant (12, 26) it reads 0xEFFF (``output beat 15: expected
tdata ffff ... got tdata efff``). With mutant (8, 21) the first sample beat closes a packet that was
never opened, and a status packet appears that no request explains. ``offsets_off`` writes the
weights and the exponent table but no offset entry, runs a frame, then disables every entry with
random place fields, runs a second frame, and finally writes each entry in a packet of its own
before a third frame. In the first two frames every output sample must be its centre. Mutant (7, 31)
inverts the stored enable at the register's output, and its hold path toggles the bit on every gated
clock edge of the bank without a write to the entry, so a packet that writes the whole table (as
every earlier case does) leaves it right. After reset alone it reads as an enabled candidate at
(-3, -3), and ``offsets_off`` fails at output beat 311 of the first frame. Both cases come from
``model/gen_counter_cases.py`` and the reference model, and CI compares them with it.

The short-line counter needs 65,536 short lines, and each costs a line time of padding, so
``tb/counters_tb.sv`` is a bench of its own outside sign-off. It sets W = 96 and H = 8200 and sends
8 frames of one-sample lines, checks every output sample (the line's sample in column 0, zero pad
samples elsewhere, since no candidate is valid with the reset tables) and all 9 beats of every
status packet. Beat 4 of the last one must be 65535. In run ``counters-bench-1`` it passes on the
unmutated bypass copy in 6,431,657 cycles (41 s with its build), and mutant (2, 91) gives
``status packet 8 beat 4: expected ffff, got 0040``, both as a patch and as sign-off's mutated
design.

Mutant (4, 2) moves the offset index past the 896-bit table. Verilator folds the index to the bits
that the table needs, so the mutant runs as the original there. The four-state simulator reads the
part-select past the table as unknown, and in run ``four-state-config-1`` ``config`` fails at
output beat 117 (``got tdata 0Xxx``) on sign-off's mutated design and on the patch.
``make bypass-bench-four-state`` runs the configuration cases that way.

Proofs
~~~~~~

``scripts/prove_mutant.sh PATCH UNIT`` flattens one unit of the original sources and of the patched
copy, places both in a harness from ``tests/proofs`` with shared inputs, and proves that the
compared signals agree in every cycle. Each harness holds reset for the first 4 cycles and leaves
every input free after that, ``scan_en`` included unless stated. The unit harnesses start both sides
from zeros, so they cover every state that free inputs reach from there, and ``reset_hold`` starts
from any state. ``make mutant-proofs`` runs the proofs of ``checks.tsv``, and the times below are
from run ``mutant-proofs-1``. Each harness was seen to fail on a patch that does change its unit
(``fetch_wraps_lost``, ``reset_hold_short``, ``fifo_data_bit`` and ``beat_last_set`` in
``tests/proofs``). The fourth harness, ``input_group``, gave no answer (see Open survivors).

* ``feat_slot`` cuts the four macros out, and both sides get the same read data. It compares each
  macro's chip enable, and its write enable and address while the chip enable is high, the controls
  of the word registers (``input_shift``, ``boundary``, ``vector_index``, ``landing``,
  ``landing_load``, ``standby_load``) and, after reset, the position and request registers. The
  word registers and the write data take only these controls, the shared read data and
  ``wr_feature``, so they follow. Mutants (2, 97) and (1, 22) change ``fetch_wraps`` only between
  a boundary and the next one. The invariant is that ``fetch_wraps`` agrees whenever ``read_due``
  is high, because the read after a boundary uses the value that the boundary loaded, and that the
  request address agrees whenever a request is made. With it, ``abc pdr`` proves (2, 97) in 92 s and
  (1, 22) in 47 s. Without the register comparisons the same engine gave no answer for (1, 22) in
  15 minutes, and a first form that also compared ``rd_feature`` and the write data gave none for
  (2, 97) within a 30-minute limit.
* ``reset_hold`` keeps the top level's reset synchronizer and reset stages and cuts every unit out.
  It assumes the specification's minimum reset, so the pin stays low for at least 4 cycles each
  time it falls, and compares both port holds from cycle 5 on. ``abc pdr`` proves (3, 13) in under
  a second. Stage one alone holds the port only after a synchronizer low of one cycle, and the same
  harness without the minimum finds such a trace for the mutant.
* ``axis_out`` compares every output of the output stage in functional mode (``test_enable``
  low). Mutants (4, 97) and (8, 27), one patch, write the entry at the write pointer whenever the
  FIFO's gate opens, which adds writes only in reset. The invariant is that the pointers agree, the
  write pointer is the read pointer plus the fill modulo 28, the fill is at most 28, and every entry
  that holds a sample agrees. It needs one assumption from the credits, that no result arrives while
  the FIFO holds 28. k-induction of depth 24 on ``smtbmc`` with z3 proves it in 104 s (113 s for
  (8, 27)). ``abc pdr`` without the invariant gave no answer in 20 minutes.

Open survivors
~~~~~~~~~~~~~~

No test and no proof was found for the other eight, so they stay listed. Mutant (4, 93), which
the first pass left open here, is caught by the gating check, since it also holds the feature
unit's output gate open (section above).

* (4, 12) loads ``beat_last`` while ``beat_valid`` is low. Frame control copies it into
  ``config_last`` every cycle, and the configuration copies that into ``stage_last``, but each is
  read only with its valid. The ``input_group`` harness keeps the input stage, frame control and
  configuration in the top level and cuts the other units out at their pins. It starts with the
  units in reset and compares those pins and the three units' registers. The last-beat flags and the
  data registers that load only with a valid beat are compared while their valid is high, and the
  packet address inside a packet. The bounded proof passes to 24 steps (12 cycles), and
  ``beat_last_set`` fails there. ``abc pdr`` on the first form, which compared only the pins, gave
  no answer within 15 minutes, and k-induction of depth 24 on ``smtbmc`` fails its induction step
  on a start state that reset does not reach, in which registers that the harness cannot name
  differ. An undecided proof is not a proof, so the survivor stays.

* (1, 29), (6, 96), (4, 6) and (11, 25) change a slot's reads, or the write data of lanes past the
  line's end, only in rows that the edge masks make invalid. The record "Mutant 29: slot 2's
  boundary_next without reset" traces (1, 29) that way. A proof would have to follow the rows
  through the window and the masks of the candidate select, and a slot-level proof fails because
  ``rd_feature`` and ``rd_sample`` do differ.
* (12, 7) stores bit 16 of every raw word inverted and inverts it back on the way out, so only the
  macro contents differ. A proof needs the relation between the two macros' contents and the slot's
  full data path. We did not try it, because the first form of the ``feat_slot`` proof, which
  compared the feature slot's data path as well, gave no answer in 30 minutes.
* (7, 100) gives one credit too many in the cycle after a drain self-shift that follows a padded
  line, with 27 samples in flight and ``s_axis_tready`` low. ``s_axis_tready`` then rises with 28 in
  flight. The specification's credit rule forbids that, but the bench knows the count only from
  column 5 of a line on, and here the next beat is column 0. The extra sample still fits the FIFO.
  A test needs a cycle model of the pads and drain self-shifts under the credit limit, which the
  bench does not have.
* (13, 103) raises ``s_axis_tready`` one cycle later at the end of a frame. The interface
  specification fixes no such cycle, and the latest rise in the bench's next-beat check stays within
  3W + 33. A test would have to assert a tighter bound than the specification gives.

Both new cases run in the bypass configuration's extra bench since commit f3ef26a, so sign-off's
mutants check catches (12, 26), (8, 21) and (7, 31) too. The counters bench, the four-state run
and the proofs stay outside sign-off.
