Mutant 29: slot 2's boundary_next without reset
===============================================

Mutant 29 of the sign-off draw takes the reset away from ``boundary_next`` in feature slot 2
(rtl/rmx_feat_slot.v, line 64, "u_aggregate.rst stuck at 0 as the condition of 'if (rst) begin',
in the logic of u_feat_slot_2.boundary_next"). The register then keeps its value through a reset,
and takes one more update if a late shift arrives in the first reset cycle. The mutant has survived
every mutants check so far. We traced where its difference goes and found that it never reaches a
port, in any cycle, so no bench test can catch it. That includes ``m_axis_tdata`` while
``m_axis_tvalid`` is low. The bench was left as it is.

Where the difference goes
-------------------------

All six feature slots compute the same ``boundary_next`` from the shared late shift. It is high
between the shift of column 8k+6 (or W-2) and the next shift. A reset that lands there leaves it
high in the mutant. In the first line of the next frame slot 2 then swaps words at columns 0, 8, 16
and so on instead of 7, 15, 23, reads other macro words and shows other features on
``rd_feature``. At column W-2 both designs set ``boundary_next`` and ``line_end_next`` from
``remaining == 2``, so after the boundary at column W-1 every control register of the slot agrees
again. When W mod 8 is 4, the mutant's read of word 0 lands in the same cycle as that last
boundary, and the first word of line 1 (columns 0 to 7) can still differ.

Frame control restarts the write slot at 0 after a reset and at every frame end, so slot 2 is first
written in line 2, after the realignment. Its macro writes are the same in both designs. Only its
reads and its active and standby words differ.

Slot 2's ``rd_feature`` enters the window's new column in row (2 - r) mod 6, where r is the write
slot of the line. That is row 2 in line 0, row 1 in line 1, and row 2 again once a reset has
cleared frame control's slot. Window entries leave only through the candidate select, which
registers a pick on a centre token or in reset, and through the centre entry in row 3, which holds
slot 3 in line 0 and slot 4 in line 1. Picks from rows 0 to 2 are masked in both cases where they
happen:

- The first centre token of a frame comes at column 3 of line 3. By then every column of the
  window has been replaced, since a line has at least 96 shifts.
- A pick in reset uses the row mask of the line in progress, which is 1111000 for lines 0 to 3.
  The select's second stage forces the sample and feature of a candidate outside the mask to zero
  and clears its enable. The offset table is also cleared in the first reset cycle, so only the
  first pick of a reset uses the configured table.

The difference therefore stops at the select's registered pick, ahead of the mask. The candidate
features, scores, weights, ``result_sample`` and ``m_axis_tdata`` are the same in both designs.
This settles the open point of the first whole sign-off run (Whole sign-off run on the final
layout, section What followed), which left open whether a second reset could carry a wrong feature
to ``m_axis_tdata``. It cannot.

Lockstep runs
-------------

We made a copy of the RTL with the mutation (outside the repository) and ran it beside the RTL in
Verilator. Both got the same inputs, and every output port was compared in every cycle, together
with the slot, window, candidate and compute registers between them. The streams were built with
the case generator's helpers. There were 120 random streams of eight setups each. In each setup a
first reset of 4 to 11 cycles cuts lines 0 to 3 of a frame, then one or two frames are cut by a
second reset of 4 to 69 cycles in line 0, 1 or 2, and a whole frame follows. Widths were 96 to 124
(both values of W mod 8), half of the offset tables reach every row of the window, and
``m_axis_tready`` was low in 0 to 29% of cycles. Each stream ran from an all-zero and from an
all-one start, which gives 240 runs. A random start can't be used here, because the two copies
would start from different states.

=============================================  ==================  =============
Compared                                       Cycles that differ  Runs of 240
=============================================  ==================  =============
slot 2 ``boundary_next``                       567,937             227
slot 2 macro requests                          14,022              227
slot 2 macro writes (enable, address, data)    0                   0
slot 2 ``rd_feature``, line 0 / line 1         51,244 / 1,856      226
slot 2 ``rd_feature``, lines 2 on              0                   0
window rows 1 / 2                              3,252 / 92,319      226
window rows 3 to 6                             0                   0
candidate picks, before the mask               50                  46
candidate picks inside the mask                0                   0
candidates, scores, weights, result            0                   0
output ports, any cycle                        0                   0
=============================================  ==================  =============

The runs held 8.9 million cycles, 4,458 resets and 1.74 million output transfers. To see that the
comparison does catch a port difference, we put the same mutation on slot 0, which is the write
slot of line 0. Its output transfers then differed in 161 of the 240 runs (50,585 cycles), and
``m_axis_tdata`` with ``m_axis_tvalid`` low differed in 38. The twelve bench cases in lockstep gave
no port difference either. From the all-one start the mutant's bit starts high, and slot 2's
``rd_feature`` differs in 11 to 19 cycles of the first line, which reach window row 2 only.

Directed case
-------------

We also wrote a directed case for the bench with 96 resets. For W of 96 and 100, a first reset
comes at each of eight consecutive columns of line 2, so that one of them leaves the bit high. A
second reset of 4, 9 or 18 cycles then cuts line 0 of the next frame at three points. The offset
table reaches every row, and a whole frame ends each width. Against the reference model it passed
on the RTL and on the mutant copy, from all-zero and all-one starts, alone, with
``+reset_stall=8`` and with ``+stall=20``. It also passed on sign-off's own mutant 29
(``+signoff_mutant=29`` on the mutants check's build). It cannot catch the mutant, and the bench
already has the twelve runs that sign-off allows, so the case was not added.

Sign-off
--------

A run of ``signoff run signoff/remosaic.toml --only lock,design,bench,mutants -j 2`` at commit
e02aae6, with rtl/, tb/, tests/ and design.json unchanged, passed in 9 minutes::

    PASS  mutants      2 of 2 items passed, 553 s
            note: survivor 29 (all): rtl/rmx_feat_slot.v:64: u_aggregate.rst stuck at 0 as the condition
            of 'if (rst) begin', in the logic of u_feat_slot_2.boundary_next

=====================  ======================  =========
Mutants                Result                  Bar
=====================  ======================  =========
All modules            90% (27 of 30 caught)   85%
Control logic          95% (19 of 20 caught)   70%
Survivors              15, 22, 29, 95          none
=====================  ======================  =========

For mutant 29 the check's proof gave no answer within its time limit. Its difference tracing,
which allows any inputs and clock order and lets wide arithmetic take any value, reported that the
difference may reach an output within 23 cycles. A real sequence at the ports needs far longer, with a frame start and
seven shifts before the first reset, a new frame after it and some twenty pipeline stages after the
second reset, so we take that trace to come from the model's freedoms.

Still open
----------

Mutant 29 stays a survivor of the mutants check. The argument above rests on the RTL's structure
and on simulation of the sequences listed, not on a proof. ``scan_en`` was held at 0, as the
interface requires in functional mode. The lockstep bench and its streams are not kept in the
repository.
