Survivors in the clock gates and the scan clock mux
===================================================

The engine has 81 clock gates, each an ``rmx_clock_gate`` wrapper around one ICG, in ten kinds
of unit, and one root mux (``rmx_clock_mux``, an AO22) that gives every register ``scan_clk``
while ``scan_mode`` is high. Sign-off's bench sees only the ports. A gate that stays open while
its unit is idle, misses the reset cycles of data registers that have no reset of their own, or
is clocked at the falling edge changes nothing that the bench's runs show there. The functional
runs also hold ``scan_clk`` still, so nothing used the mux's scan leg. Eighteen survivors of the bypass
block's draws sit in these places, sixteen of the twelve extra draws (record "Mutant draws of
the bypass sources") and two of the default draw. Each now has a test, and no proof was needed.

Clock-gate check
----------------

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
---------------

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
-------------------------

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
--------------------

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
--------------------------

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
