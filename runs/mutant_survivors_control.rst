Counters, reset values, data and control
========================================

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
-------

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
(4, 93)                ``sum_valid`` of the feature unit stuck at 1        open                            none
(7, 100)               credit case 3'b100 lost                             open                            none
(13, 103)              ``WAIT_OUT`` term of ``ready_state`` lost           open                            none
=====================  ==================================================  ==============================  ========================

New tests
---------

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
------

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
--------------

No test and no proof was found for the other nine, so they stay listed.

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
* (4, 93) loads the feature register on every cycle. Its value can differ after a change of the
  feature shift while no sample is in the unit, and only the window and the slots, which take it at
  input shifts, could tell. That needs a proof across those units.
* (7, 100) gives one credit too many in the cycle after a drain self-shift that follows a padded
  line, with 27 samples in flight and ``s_axis_tready`` low. ``s_axis_tready`` then rises with 28 in
  flight. The specification's credit rule forbids that, but the bench knows the count only from
  column 5 of a line on, and here the next beat is column 0. The extra sample still fits the FIFO.
  A test needs a cycle model of the pads and drain self-shifts under the credit limit, which the
  bench does not have.
* (13, 103) raises ``s_axis_tready`` one cycle later at the end of a frame. The interface
  specification fixes no such cycle, and the latest rise in the bench's next-beat check stays within
  3W + 33. A test would have to assert a tighter bound than the specification gives.

Runs that sign-off should gain
------------------------------

``+test=idle_drops`` (0.5 s) and ``+test=offsets_off`` (0.1 s) belong in the bypass configuration's
extra bench, so that sign-off's mutants check catches (12, 26), (8, 21) and (7, 31) as well. Both
pass on the unmutated copy. The counters bench, the four-state run and the proofs stay outside
sign-off.
