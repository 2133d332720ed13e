First placement of the remosaic level
=====================================

This run took the RTL as it stood while the units were still being written through synthesis,
floorplan, power grid, scan insertion and placement at K = 16. It sets a first outline and shows
where timing is short before the clock tree exists. The RTL was a copy of the working tree on top
of commit fda6cab, with edits to five units not yet committed (hash of the files b762d9d61720),
so the figures will move as the RTL settles. The outline is not frozen.

Cell counts
-----------

Both counts come from the same copy of the RTL, with ``CANDIDATES`` overridden for the second
(``make synth units`` and the same with ``CANDIDATES=8 SYNTH=build/synth_k8``). Area is the
cells' LEF area, without the 42 macros (92,313 um2).

================  =======  ======  ======  =======  ======  ======
Unit              Cells    Flops   um2     Cells    Flops   um2
..                K=16                     K=8
================  =======  ======  ======  =======  ======  ======
u_candidates      25,595   1,690   2,632   13,171   890     1,346
u_feat_slot_*     24,721   9,726   3,853   24,711   9,726   3,849
u_softmax         17,159   3,731   2,169   8,673    1,963   1,114
u_similarity      14,977   954     1,682   7,407    490     858
u_raw_slot_*      11,452   4,044   1,667   11,411   4,044   1,666
u_aggregate       6,726    512     775     3,411    290     396
u_feature         6,255    230     650     6,166    230     646
u_config          6,005    2,514   1,015   3,868    1,618   654
u_window          3,956    2,414   817     5,324    2,414   876
(top)             2,109    44      113     707      44      51
u_axis_out        1,437    494     222     1,455    494     223
u_frame_ctrl      1,083    292     148     1,098    292     148
u_axis_in         154      41      21      171      41      21
u_reset_sync      3        2       1       3        2       1
u_clock_mux       2        0       0       2        0       0
Total             121,634  26,688  15,763  87,578   22,538  11,850
================  =======  ======  ======  =======  ======  ======

Each candidate costs about 4,260 cells, against 3,400 in the plan, and the rest of the engine
about 53,500 cells, against 27,000. At K = 16 the count is over the 110,000 cells that one
sign-off run fits on this machine, and even K = 8 is over the planned 84,000, so K = 8 comes
nearest.

A large share is not logic. The ASAP7 flops have an inverted output only, so under the
same-polarity rule each flop drives its readers through an inverter: the K = 16 netlist has
19,173 inverters right behind a flop output, 16% of its cells.

Placement
---------

The outline came out at 483.30 x 362.34 um (core 478.98 x 358.02 um) for 15,763 um2 of cells at
63%. Pin channels are 10 um wide in the feature rows and 8 um in the raw groups. After the scan
swap, placement and repair the core is 65% used and 29,325 of 130,972 instances (22%) are SLVT.
``make check-floorplan`` passes (16 chains of 1,668 flops, falling-edge flops first), and
``signoff run signoff/remosaic.toml --early build/flow/8_place.def``, on the run before this one,
gave PARTIAL with lock, placement (taps), exceptions, constrained and sdc passed.

==============  ========  ========
Check           WNS (ps)  TNS (ps)
==============  ========  ========
Setup at SS     +23.6     0
Hold at FF      +9.1      0
==============  ========  ========

Clocks are ideal, so these come before any skew or insertion delay. Worst endpoint slack by unit
(ps):

==============  ===========  ==========
Unit            Setup at SS  Hold at FF
==============  ===========  ==========
u_softmax       23.6         14.1
u_aggregate     24.1         14.8
u_feature       26.9         14.2
u_similarity    27.7         14.0
u_frame_ctrl    44.2         14.9
u_feat_slot_*   44.3         9.2
ports           50.7         14.6
u_raw_slot_*    68.6         11.7
u_candidates    68.9         12.9
u_axis_out      68.9         15.5
==============  ===========  ==========

The worst path runs inside the softmax, from ``u_softmax.entry_carry[7].entry_q[26]`` to
``u_softmax.product_q[75]`` (637 ps against 661 ps). The next ones run from
``u_softmax.weight_sample`` to ``u_aggregate.product_q``, the weighted sum's products. In the
run before this one the dot products were worst (``u_candidates.cand_feature`` to
``u_similarity.pair_high``, +36 ps). The plan keeps 35 ps of setup slack at SS after the clock
tree, which will cost more than the margin left here, so the normalized-weight product and the
weighted sum's products need another register split in the RTL, or a smaller multiplier stage,
before the outline is frozen.

The early drop estimate (``make ir``) gives 0.85% on both rails at 213 mW, with the macros at the
specification's 3.0 and 1.8 mW, every cell net toggling in 30% of the cycles and a bump every
50 um. The clock mux and clock gates count as idle, since before the tree they would put a whole
clock net's power on one cell. It rests on an abstract SRAM model and no workload activity.

Unchecked
---------

Nothing was routed and no clock tree was built. The outline follows an RTL that still changes.
The drop estimate rests on an assumed activity. The launch registers are placed near their
macros by the placer alone, and their distance to the macro pins was not measured.
