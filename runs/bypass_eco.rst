Bypass ECO on the ECO'd block (release 1.1)
===========================================

Release 1.1 adds bypass mode (the plan's "Bypass mode" section) to the ECO'd
block as a functional ECO on its final database. The frozen block's RTL,
bench and flow are unchanged: the RTL and bench changes are patches in
eco/bypass, and the layout change is the scripted stage ``make bypass-eco``
on ``build/eco/kit_eco.odb``. The plan's "Bypass ECO" section gives the cells
and the method. This record gives what the runs showed.

Runs
----

``bypass-eco-1`` is ``make bypass-synth bypass-eco bypass-timing
bypass-figures bypass-clock bypass-scan-shift bypass-gds`` at commit 997a10b,
on the ECO'd layout that ``make final kit-update kit-eco`` rebuilt from the
committed sources in the same session (the same layout as the release runs of
the ECO'd block). The synthesis copy took 1 s, the ECO 33 s, timing 14 s,
figures 29 s, the clock reports 197 s, the scan shift 6 s and the GDS 25 s.

The design's partial sign-off runs on the same layout, each with ``--only``
and its own ``--out``:

================================  =======  =====================================================
Checks                            Result   Notes
================================  =======  =====================================================
``frozen`` (252 s)                PASS     7 of 7; the clock tree's two excepted changes are the
                                           two new flops
``equiv`` (66 s)                  PASS     6 of 6, against the released synthesis with the same
                                           patch; compared with ``scan_en`` = 0
``rtl`` (434 s)                   PASS     7 of 7, against the patched RTL; 1,023 of 76,935
                                           compare points (``u_aggregate.group_sum_q`` and
                                           others) rest on 20,000 random cycles, not on a proof
================================  =======  =====================================================

Whole sign-off run
------------------

``signoff run signoff/remosaic_bypass.toml --record`` (run ``signoff-bypass-1``) ran on the
same layout from 2026-12-25 20:44:40 UTC, alone on the machine, at the working tree of commit
f453256 (the bypass configuration, flow and patches as in 997a10b), and ended in 4,177 s
(69.6 min) with::

    SIGNOFF PASS remosaic-bypass: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The record check was not applicable because ``--record`` wrote the block's 16 figures to
runs/signoff.csv for the first time. Figures from the run's report:

====================================  ================================================
Figure                                signoff-bypass-1
====================================  ================================================
Setup at SS / TT / FF (func)          +14.1 / +63.0 / +81.2 ps
Setup at SS (shift)                   +577.9 ps
Hold at SS / TT / FF (func)           +24.4 / +19.6 / +12.5 ps
Hold at SS / TT / FF (shift)          +24.4 / +19.6 / +12.5 ps
Mean clock arrival, skew (SS)         307.3 ps, 38.2 ps; clock slew 55.0 ps
Power at SS, workload                 143.8 mW (SRAM macros 105.6 mW)
Static drop, VDD / VSS                1.07% (6.77 mV) / 1.42% (8.97 mV)
Frozen, against the ECO'd layout      outline, pins, pin order, ports, placement and
                                      clock tree: 0 changes; the two new flops are
                                      the clock tree's excepted changes
Changes counted by the frozen check   cells_added 21, cells_removed 0,
                                      cells_moved 0, cells_resized 0,
                                      nets_rerouted 56
Equivalence                           equiv 6 of 6, rtl 7 of 7 (1,023 of 76,935
                                      compare points on random cycles; 64 random
                                      runs of 20,000 cycles, 0 differences)
Bench                                 16 of 16; 91,174 cycles, 1000 samples per
                                      kcycle, latency 28 in the workload
Coverage                              99.6% lines, 99.1% branches
Mutants                               90% of 30, 95% of 20 control
Placed cells, registers               110,876, 22,668
Router violations                     0
====================================  ================================================

Setup at SS is 1.7 ps better than the ECO'd block's +12.4 ps in ``release-1.0.1``: that path
starts at an input port, whose budget counts from the mean clock arrival at the rising-edge
registers, and the reference register that the constraints choose is another one here. Every
other slack is the ECO'd block's to 0.1 ps, apart from hold at SS (+24.4 for +28.1 ps). The
frozen check counts 56 nets rerouted. The project's script
(``scripts/eco_changes.py``, which now also compares each net's wire
segments) counts 56 nets with other wires on the ``bypass-eco-1`` layout: the
31 rewired nets, the 21 added nets, and 4 nets whose pins did not change but
whose wires the router redrew beside the new ones (the clock leaf net
``clknet_leaf_185__5106_``, ``net4904`` and two nets of ``u_raw_slot_5``).
On the kit-update ECO the script first counted 47,798 nets with other wires
(5,484 rewired, 39,714 with the same pins, 2,600 added) where the frozen
check counted 46,379. The record "Kit-update ECO" gives the cause of that
difference of 1,419 and the fix, after which both count 46,379.

The default draw of mutants put none into the new logic (no mutant names ``cfg_bypass``,
``snap_bypass`` or the ``MODE`` decode), and no other ``--seed`` was run. The four survivors are
those of the released block. The bypass logic is tested by the bench's bypass runs, which
check every bypass sample against the input at the same line and column and bit 11 of every
status packet.

The ECO
-------

The stage places 21 cells and takes 86 fillers out of the sites that they
take. Each cell lands within 3.2 um of the mean position of the placed cells
on its nets (the fallback OR2, the farthest), and every other cell is within
1.5 um. ``cfg_bypass`` joins chain 11 ahead of
``u_candidates.cand_sample[10]``, 21.3 um from its neighbour, and
``snap_bypass`` joins chain 13 ahead of ``u_feat_slot_5.line_end_next``,
68.8 um from its neighbour. The wires of 31 nets were taken off and those
nets routed again, and the route left 0 markers.

Instances changed against the ECO'd layout, by ``make bypass-figures``
(scripts/eco_changes.py, excerpt)::

    banned instances left 0
    instances changed 21 (of 116131 frozen, fillers left out)
            21  added
             0  removed
             0  moved
    added, by cell family
             5  AND4
             5  INV
             3  OR2
             2  NOR2
             2  NAND2
             2  SDFH
             1  AND3
             1  AO22
    nets rewired 31, added 21, removed 0
    pins changed 0 of 81
    macros changed 0 of 42
    clock tree cells 1143, changed 0; clock nets 1144, changed 0, gaining a listed new sink 2

No cell was swapped, remapped or resized. The cells are LVT, with no xp33
drive and no SLVT flop.

Targets on the updated wires
----------------------------

The router's timer on the ECO's extracted and read-back SPEF, with the
update's rules (``make bypass-timing``):

=========  ============  ============  ============
Mode       Setup at SS   Hold at SS    Hold at FF
=========  ============  ============  ============
``flow``   +10.1 ps      +23.3 ps      +12.8 ps
``func``   +10.1 ps      +23.3 ps      +12.8 ps
``shift``  +578.3 ps     +23.3 ps      +12.8 ps
=========  ============  ============  ============

The slack before and after the ECO is the same to 0.1 ps: the new paths are
short and the worst paths do not pass the changed nets.

================================  ==============================  ===================
Target                            bypass-eco-1                    Limit
================================  ==============================  ===================
Clock insertion, skew at SS       326.3 ps, 43.8 ps               380 ps, 60 ps
Clock insertion, skew at FF       218.6 ps, 37.2 ps               380 ps, 60 ps
SLVT share                        24.87%                          at most 35%
Utilization                       65.50%
Cells (fillers left out)          110,876
Banned instances                  0                               0
Router markers                    0                               0
Scan chains                       16 of 16 flush; 12 of 1,417     16, balanced
                                  and 4 of 1,416 flops
================================  ==============================  ===================

The ECO'd layout had ten chains of 1,417 flops and six of 1,416, so the two
new flops leave the chains within one flop of each other.

Bench on the patched copy
-------------------------

``make bypass-bench`` ran the 23 runs of the bypass block's design description
and extra runs on the patched RTL in Verilator, in 3.0 s together, and all
passed: the 12 released runs, unchanged, and 11 bypass runs. Each bypass run
checks every sample against the model's expected stream and against the input
at the same line and column, and bit 11 of every status packet. Throughput and latency in both modes, from the runs'
own lines:

==================================  ========  ==========================  ========================
Run                                 Cycles    Samples per kcycle          Largest latency
==================================  ========  ==========================  ========================
``test=workload,figures`` (normal)  91,174    1000                        28 (65,536 checked)
``test=bypass_full`` (bypass)       91,174    1000 (same cycle count)     28 (65,536 checked)
``bypass_stall`` runs (3)           4,450 to  --                          29 to 31
                                    5,468
``bypass_modes`` with stalls        13,978    --                          30
==================================  ========  ==========================  ========================

In the runs with link stalls, in either mode, the bench as first patched
checked the latency of every sample whose window an input sample completes. A
sample of a frame's flush (those that leave after the frame's last input) was
counted but not checked once the link had stalled after that last input,
because the flush's reference counted cycles from the frame's end whether or
not the link took data: 462 to 2,100 samples a run. The released bench keeps
that gap, in its own runs with stalls, and it is a listed weakness of the
released bench.

Latency of the flush samples
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bypass copy of the bench now checks every flush sample too. Two forms of
the reference were run, each with ``make bypass-bench`` on the patched RTL:

* ``bypass-bench-flush-a``: virtual sample j of the flush taken at
  t_last + 1 + j, as the plan then stated, with latency counted in cycles with
  ``m_axis_tready`` high. Nine of the 23 runs failed, all those with stalls,
  the released ones included: after a stall in the flush, samples read 33 to
  35 cycles before each run stopped at its error limit. After the stall the
  FIFO is full, each flush shift waits for the credit of a sample that leaves,
  and the cycles from t_last + 1 + j to that shift count although the engine
  could not make it sooner.
* ``bypass-bench-flush``: the virtual sample taken at the later of
  t_last + 1 + j and the transfer of the frame's output sample C = 28 places
  earlier, since at most C samples are in flight (the plan's "Latency" and
  "Credits" sections, which now state this). All 23 runs pass, with no sample
  unchecked:

==========================================================  ========  ========
Runs                                                        Checked   Largest
==========================================================  ========  ========
``workload,figures`` and ``bypass_full``                    65,536    28
``bypass_stall`` and ``stall``, periodic stalls (4)         2,560     29
``bypass_stall,stall=30,seed=9``                            2,560     31
``bypass_modes`` and ``random`` with gaps and stalls        6,144 /   30
                                                            6,392
``small_w`` and ``bypass_small_w`` with stalls              1,536     30
the other 12 runs                                           1,494 to  28
                                                            6,144
==========================================================  ========  ========

The check fails on a bad design: a hand-made mutant of the patched RTL whose
flush shifts need 6 credits more (in flight below 22) failed 19 of 23 runs
(the bench as first patched: 18), the stall run with ``stall_after=500`` at a
flush sample of latency 36, where the bench as first patched failed that run
later, on an input-completed sample. A weaker mutant, 3 credits more, makes the workload's frames 984
cycles longer and its largest latency 30, and passes every run of both forms:
the bench bounds each sample's latency, but not how long the flush takes. It
was listed as a weakness. The steady-latency bound that the bench gained
later (record "Mutant draws of the bypass sources") catches it. Applied by
hand to the patched RTL of 435bceb (flush shifts only while fewer than 25 are
in flight), it fails 18 of the 25 runs, at latency 29 in frames during which
the link layer stayed ready (run ``mutant-flush-3``).

Time to the next beat
~~~~~~~~~~~~~~~~~~~~~

The plan lets a source send its next beat 3W + 32 cycles after a frame's
last sample, and no check held the engine to that. The bench of the bypass
copy now requires ``s_axis_tready`` high again by the cycle 3W + 33 after the
last sample of every frame of whole lines in which the link layer stayed
ready. ``make bypass-bench`` (run ``bypass-bench-next``) passes all 25 runs.
It judged 44 frame ends in 15 runs, all at 3W + 31. The other 10 runs have
link stalls in every frame, or repair every frame, and are not judged.

A hand-made defect shows the check failing. Frame control waited four cycles
in ``WAIT_OUT`` after the last sample had left before it asked for the status
and went idle (run ``mutant-idle-4``). The bench of 435bceb passes all 25
runs on it. With the new check, 15 runs fail, each at
``s_axis_tready still low 3W + 33 cycles after the last sample``. The
survivor ``rmx_frame_ctrl.v:439`` of the mutant draws, one cycle late, stays
within the bound and survives.

Sign-off's function checks on this bench (run ``signoff-bypass-bench-4``:
``signoff run signoff/remosaic_bypass.toml --only
design,bench,coverage,mutants,gatesim`` with an output folder of its own, on
commit 7b16c96) give SIGNOFF PARTIAL with all 5 checks passing. The 16 runs
pass, coverage is 99.6% of lines and 99.1% of branches, mutants 90% of all
and 95% of control with the same four survivors, and the gate simulations
pass 24 of 24 items (726 s).

Sign-off's function checks were then run again on the bypass sources with
this bench (run ``signoff-bypass-bench-2``: ``signoff run
signoff/remosaic_bypass.toml --only design,bench,coverage,mutants,gatesim``
with an output folder of its own, on commit 50b6111): SIGNOFF PARTIAL with
all 5 checks passing. The bench's 16 runs pass; coverage 99.6% of lines and
99.1% of branches; mutants 90% of all and 95% of control, with the same
survivors as before; the gate simulations pass on the synthesized and the
final netlist from three random starts and from all ones (598 s). The whole
run ``signoff-bypass-1`` used the bench as first patched. After the release
1.1 run had started, the bench gained three more checks and two runs, given
with their runs in the record "Mutant draws of the bypass sources".

The project's own proof
-----------------------

Sign-off's ``equiv`` compares the bypass netlist with ``files.synth``, the released synthesis
with the same patch script that the layout ECO applies. A fault in that script (a gate on the
wrong tap, say) would sit in both netlists and pass, so that check shows that the layout carries
the patch, not that the patch is the RTL change. Its ``rtl`` check against the patched RTL leaves
1,023 compare points to random cycles.

The project's first proof compared the bypass netlist with the patched RTL directly. Four jobs
were run at four threads, beside other runs, and none gave an answer:

======================================================  ==========================================
Job                                                     Result
======================================================  ==========================================
As for the released blocks (guide: released synthesis)  exit 2 after 867 s: no relation between
                                                        the registers found
The same, with the reset pin named (4 cycles)           exit 2 after 701 s: search budget used up,
                                                        no relation found
The same as the first, with no guide                    exit 2 after 753 s: search budget used up,
                                                        no relation found
Guide from a synthesis of the patched RTL (run          exit 2 after 964 s: no relation found; the
``eqcheck-bypass-4``)                                   diagnosis named the data inputs of
                                                        ``u_axis_out.m_axis_tdata`` without a trace
======================================================  ==========================================

A fifth job by hand (run ``proof-bypass-5``), with the guide of a synthesis told to build its
operators as the released one did, ended the same way after 1,045 s. Sign-off's ``equiv`` was
also run with a copy of the bypass configuration whose ``files.synth`` named a new synthesis of
the patched RTL (run ``signoff-bypass-new-synth``, ``--only equiv`` with its own output folder).
It proved 22,444 of the 22,668 registers and left 224 undecided after 733 s, all bits 3 to 16 of
``u_similarity.pair_low`` and ``pair_high``. The new synthesis builds those 16 multiply-adds in another form than the released
one (639 full adders in the unit against 665), and the check's solver does not decide them.

Both netlists of a synthesis keep register names and polarity, though, so a new synthesis of the
patched RTL pairs with the bypass netlist register by register. ``make bypass-equivalence`` now
proves the bypass netlist equal to the patched RTL in three complete proofs of the project's
equivalence tool (run ``proof-bypass-chain``, commit 85b0a55, at four threads):

==============================================================  ================================  =====
Golden and candidate                                            Claim                             Time
==============================================================  ================================  =====
patched RTL and its synthesis by the released script            every power-up of the netlist     24 s
                                                                acts as one of the RTL
that synthesis and ``files.synth`` (released synthesis with     register by register, 54,510      19 s
the patch)                                                      compare points
that synthesis and the bypass layout netlist, 651 clock-gate    register by register, 54,510      21 s
copies joined back                                              compare points
==============================================================  ================================  =====

Each ends EQUIVALENT with exit 0, in functional mode with ``scan_en`` and ``scan_mode`` held at
0. With sign-off's ``equiv`` (bypass netlist against ``files.synth``), this makes two chains from
the layout to the patched RTL. The whole target takes 2 minutes 10 s with the synthesis, and CI
and ``make signoff`` run it.

The proof fails where it should. ``make bypass-equivalence-selftest`` writes the layout netlist
again and swaps the OR that puts the status bit into ``m_axis_tdata[11]`` (``bypass_data_bit``)
for an AND. The third proof then ends with exit 2, naming
``u_axis_out.m_axis_tdata[11]$_DFF_P_:data`` as a point that differs, and the self-test passes
only on that verdict (28 s).

The RTL patch and the ECO's gates were left as they are. The ECO's bit 11 is the OR of the old
data input and the status bit taken at a new beat (``m_axis_tready`` high or ``m_axis_tvalid``
low, status selected, beat 0, ``snap_bypass``), which is the patched RTL's next state of that bit
in every register state, and the pair proofs confirm that.
