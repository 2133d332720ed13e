Released bench checks
=====================

The released testbench compared every output beat with the model and bounded
each sample's latency, but it skipped the flush samples of a frame once the
link had stalled after the frame's last input (462 to 1,476 samples in each of
the four stall runs), and nothing held the engine to the gap that a source
leaves after a frame. The bypass block's copy of the bench had closed both
gaps with checks that need no model. We moved those checks into the released
bench, extended the next-beat bound to frames with a repaired line, and made
the interface state the credit cycle that the credit check relies on. The
bypass patch now adds only ``MODE``, the sample compare of bypass frames and
bit 11 of the status packets.

Runs
----

All bench runs used Verilator through ``scripts/run_bench.sh`` at two threads.

=========================  ============================================================
Run                        What was run
=========================  ============================================================
``bench-before``           the bench of 739d0f3 on the released RTL, 12 runs
``bench-flush-released``   the new bench on the released RTL, 12 runs of design.json
``bypass-bench-released``  ``make bypass-src bypass-bench`` with the new patch, 25 runs
``bench-DEFECT``           the bench of 739d0f3 and the new bench on a hand-made defect
                           of the released RTL, copied under the build folder
=========================  ============================================================

``bench-flush-released`` passes 12 of 12 in 1.6 s of simulation together, and
``bypass-bench-released`` 25 of 25 in 3.7 s. The four-state simulator
(``scripts/run_bench.sh sim``) passes the same 12 runs with the new bench. Every sample is now judged. Those
that a pad sample completes are counted apart, because the specification does
not bind them. A run prints lines such as these (``stall`` with long stalls,
then ``malformed_lines``)::

    latency checked on 2560 samples (largest 29), 0 samples completed by a pad sample not bound, ...
    s_axis_tready checked against the credits in 2040 cycles and held low after a frame end in 984
    next beat not judged after 2 frame ends with a link stall, for which the specification gives no bound
    after those frames s_axis_tready rose at most 3 cycles after the frame's last output sample

    next beat after frames with a repaired line ending at sample W-1: 1 judged, bound 3W + 33 after the last sample, latest 3W + 31
    next beat after frames ending in a padded line or early: 2 judged, bound 4W + 33 after the ending beat, latest 4W - 30

=====================================  ===================  =====================  ==============================
Run (released RTL)                     Latency checked      Latency checked        Frame ends judged for the
                                       before (unchecked)   now (largest)          next beat, latest rise
=====================================  ===================  =====================  ==============================
``workload``                           65,536 (0)           65,536 (28)            1 whole, 3W + 31
``config``                             1,664 (0)            1,664 (28)             2 whole, 3W + 31
``small_w``                            1,536 (0)            1,536 (28)             2 whole, 3W + 31
``stall``                              2,093 (467)          2,560 (29)             2 with a stall, not judged
``malformed_lines``                    1,494 (0)            1,494 (28), 330 pad    1 repaired, 3W + 31;
                                                                                   2 padded, 4W - 30
``malformed_frames``                   4,192 (0)            4,192 (28), 128 pad    4 whole, 3W + 31;
                                                                                   6 early, 4W - 266
``reset_mid``                          3,056 (0)            3,056 (28)             3 whole, 3W + 31
``edges``                              2,836 (0)            2,836 (28)             3 whole, 3W + 31
``pause``                              1,536 (0)            1,536 (28)             2 whole, 3W + 31
``random``                             4,916 (1,476)        6,392 (30)             4 with a stall, not judged
``small_w`` with stalls                960 (576)            1,536 (30)             2 with a stall, not judged
``stall`` with long stalls             2,098 (462)          2,560 (29)             2 with a stall, not judged
=====================================  ===================  =====================  ==============================

The bench of 739d0f3 had no next-beat check. Its count of unchecked samples
also left out the 458 samples that a pad sample completes, which it skipped
without a count.

Choices
-------

The next-beat bound follows the interface specification's two rules on the
gap after a frame. A source must leave 3W + 32 cycles after a frame's last
sample, and no repair stalls the input for more than one line time plus the
flush. With the link layer ready since the frame's first beat, the bench
requires ``s_axis_tready`` high again by cycle 3W + 33 after the last sample,
or by cycle 4W + 33 after the beat that pads the last line or ends the frame
early. We read the line time as W cycles and the flush as the 3W + 32 cycles.
The RTL rises at 3W + 31 in every frame of the first kind, 2 cycles inside
the bound, and the 4W bound is loose for an early end, which has no flush.

For a frame with a link stall the specification fixes no gap. The engine waits
until the frame's last sample has left ``m_axis``, then requests the status
packet and returns to idle, and the specification gives that last step no
cycle count. The bench counts such frame ends and prints how long after the
frame's last output sample ``s_axis_tready`` rose. It was 3 cycles in every
released run with stalls, and up to 14 in two bypass runs (``bypass_malformed``
with its stall, ``bypass_modes`` with gaps and stalls), whose frames also end
early. We did not make up a bound for these frames.

The credit check required ``s_axis_tready`` high by the second cycle after
an output sample freed a credit, which is what the RTL gives. The interface
only said that the input stops once 28 are in flight, and fixed no cycle for
a freed credit, so a check that allowed what it said could not have required
``s_axis_tready`` high at all. We chose to state the cycle in the interface
(its "Flow control" section) and keep the check exactly at it. The half of
the check that requires ``s_axis_tready`` high catches ``bench-credit-late``
below and the draw survivor ``rmx_frame_ctrl.v:421`` of the record "Mutant
draws of the bypass sources".

Defects
-------

Each defect was applied by a script to a copy of rtl/ under the build folder
and run with both benches, through a copied design description.

==========================  ==================================================  ========  ========
Run                         Defect                                              739d0f3   New
                                                                                bench     bench
==========================  ==================================================  ========  ========
``bench-flush-6``           flush shifts only while fewer than 22 are in        10 of 12  10 of 12
                            flight
``bench-flush-3``           the same with 25                                    10 of 12  9 of 12
``bench-credit-late``       ``sample_return`` one register later, so a credit   0 of 12   6 of 12
                            reaches ``s_axis_tready`` in cycle k + 3
``bench-held-flush``        ``s_axis_tready`` allowed during the flush          0 of 12   12 of 12
``bench-fifo-always``       every result goes through the output FIFO           0 of 12   10 of 12
``bench-idle-4``            four more cycles in ``WAIT_OUT`` after the last     0 of 12   8 of 12
                            sample has left
``bench-pad-slow``          pads of a short line only while fewer than 4 are    0 of 12   2 of 12
                            in flight
``bench-status-kind``       a frame's status packet coded as the answer to a    12 of 12  12 of 12
                            packet
``bench-ready-stuck``       ``s_axis_tready`` never high again in idle once a   11 of 12  12 of 12
                            frame has ended
``bench-idle-4-stalled``    four more cycles in ``WAIT_OUT``, only after a      0 of 12   0 of 12
                            frame with a link stall
==========================  ==================================================  ========  ========

The first error of each failing run shows which check caught it.
A run that ends between a frame end and the rise of ``s_axis_tready`` fails
as well, so that no frame end goes unjudged. That was seen by cutting
``small_w`` on the released RTL with ``+watchdog=1600``, which gives ``the
run ended before s_axis_tready rose after the last frame end`` after the
watchdog's own error.

* ``bench-flush-6`` fails the stall run with long stalls at
  ``output beat 944: latency 36 after flush shift 42 of the frame ending at
  input beat 2048``, a flush sample after a stall that the old bench left
  unchecked (384 in that run). The old bench failed that run only in the next
  frame. The other nine failing runs fail on the steady-latency bound
  (latency 30), in frames during which the link stayed ready.
* ``bench-flush-3`` fails on the steady-latency bound (latency 29) in nine
  runs. The old bench also failed the stall run with long stalls, at latency
  33 counted from t_last + 1 + j in a frame whose link kept up after its last
  input. Counted from the later of that cycle and the output sample C places
  earlier, as the specification defines it, those samples take 30 cycles, so
  the new bench passes that run.
* ``bench-credit-late`` fails the four stall runs at ``s_axis_tready low with
  27 samples in flight``, and two more on the steady-latency bound.
* ``bench-held-flush`` fails every run at ``s_axis_tready high after the end of
  a frame, 40934 of its 65536 output samples sent`` (``workload``).
* ``bench-fifo-always`` fails at ``latency 29 with the link layer ready since
  its frame began`` in the ten runs with such frames.
* ``bench-idle-4`` fails eight runs at ``s_axis_tready still low 3W + 33
  cycles after the last sample of a frame 96 wide`` (8192 wide in
  ``workload``). In ``malformed_lines`` the frame that fails is the one with a
  repaired line. The four runs with stalls in every frame pass.
* ``bench-pad-slow`` fails ``malformed_lines`` and ``malformed_frames`` at
  ``s_axis_tready still low 4W + 33 cycles after the beat that padded or ended
  a frame 96 wide``, and no other check of either bench fails on it, because
  the samples that pads complete are not bound.
* ``bench-status-kind`` fails on the model's ``exp.hex`` first, and in the same
  beat at ``frame check: status beat 0 is 5002, expected the answer to a frame
  end``.
* ``bench-ready-stuck`` fails eight runs of the new bench at the 3W + 33
  bound, ``workload`` among them, and the four with stalls at the watchdog.
  The old bench fails 11 runs at the watchdog, because their sources still
  have beats to send, and passes ``workload``, whose source has none left.
* ``bench-idle-4-stalled`` passes all 12 runs of both benches. The new bench
  prints that ``s_axis_tready`` rose at most 7 cycles after the last output
  sample of the stalled frames, against 3 on the released RTL.

Sign-off
--------

Sign-off's function checks ran on the working tree of commit bc3c9cc, one
configuration after the other, each with ``--only design,bench,coverage,mutants``
and an output folder of its own.

======================================  ===========================  ===========================
Figure                                  ``signoff-bench-released``   ``signoff-bench-bypass``
======================================  ===========================  ===========================
Configuration                           signoff/remosaic.toml        signoff/remosaic_bypass.toml
Verdict                                 SIGNOFF PARTIAL, 4 of 4      SIGNOFF PARTIAL, 4 of 4
                                        checks pass                  checks pass
Bench runs                              12 of 12 pass                12 of 12 pass
Simulation (sign-off's figure)          1.04 s                       1.83 s
Longest run (walltime in its log)       0.64 s, ``workload``         2.69 s, ``workload``
Coverage, lines and branches            99.62%, 99.11%               99.62%, 99.12% (99.4% and
                                                                     98.8% by the design runs
                                                                     alone)
Mutants, all and control                90% (27 of 30), 95%          90% (27 of 30), 95%
                                        (19 of 20)                   (19 of 20)
Survivors                               15, 22, 29, 95               15, 22, 29, 95
Time                                    5 min 20 s                   6 min 30 s
======================================  ===========================  ===========================

The survivors are the four of every earlier draw with this seed, listed in
the README with their reasons. The new checks changed no verdict of the
default draw. The first attempt of the bypass run stopped at once with
SIGNOFF FAIL, because the build folder held no kit update and the
configuration's SS corner reads ``build/kit_update/rcx_patterns_update.rules``.
After ``make kit-update`` (14 s) it ran as above.

With the later changes
----------------------

After the clock-gate check, the ``+scan_clock`` case and the two new cases were merged, sign-off's
function checks ran once more on each configuration, this time with its gate-level check, each
with an output folder of its own. The released block ran on commit f6a1d28 (run
``signoff-fn-released``) and the bypass block on commit 8427847 (run ``signoff-fn-bypass``), whose
extra bench has ``idle_drops`` and ``offsets_off``:

======================================  ===========================  ===========================
Check                                   Released block               Bypass block
======================================  ===========================  ===========================
Design and bench                        14 of 14, 16 of 16           14 of 14, 16 of 16
Simulation (sign-off's figure)          1.75 s                       1.96 s
Coverage, lines and branches            99.62%, 99.11%               99.62%, 99.12%
Mutants, all and control                90%, 95%                     90%, 95%
Survivors                               15, 22, 29, 95               15, 22, 29, 95
Gate-level runs                         24 of 24 (709 s)             24 of 24 (681 s)
======================================  ===========================  ===========================

The gate-level runs include ``+scan_clock`` on the synthesized and the final netlists, from three
random starts and from all ones. ``bench_cycles`` (91,174), ``samples_per_kcycle`` (1000) and
``latency_cycles`` (28) are those of runs/signoff.csv, so that file is unchanged.

Open
----

* After a frame with a link stall, the time to the next beat is not bounded,
  because the specification fixes none (``bench-idle-4-stalled`` passes). A
  bound would have to come from the specification first, for example a count
  of cycles from the frame's last output sample to the return to idle.
* The 4W + 33 bound after an early end is loose, by about 3W cycles.
* The credit check judges ``s_axis_tready`` only from column 5 of line 3 on and
  in cycles with a sample offered, where the bench knows the samples in
  flight.
