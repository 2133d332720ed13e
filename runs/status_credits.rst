Status beats take credits: the RTL change and the three blocks rebuilt
======================================================================

A status packet that waited at ``m_axis`` held back samples that the credits
had already let in. Frame control counted samples only, and the output stage
sends a requested status packet ahead of every sample in its FIFO. With the
link layer stalled behind a waiting status packet, the next frame filled the
28 credits with samples, and once the link layer was ready again the 9 status
beats went first. Samples (0,23) to (0,27) of that frame then left with
latencies of 33 to 37 cycles, against the limit of 32. This happens behind
the status of a configuration packet and behind the status of a well-formed
frame when the next frame follows at the gap that the interface asks for.

The fix (commit acdf81d) counts the status beats in the same credits. Frame
control charges 9 credits in the cycle after a status request, and the output
stage returns one for every status beat transferred (``status_return``), as
it does for every sample. A request comes only when no output sample is owed,
so the charge always finds the credits free, and with the link layer ready
the status beats leave within the first line of the next frame, long before
its first output sample. Nothing changes at one sample per cycle or in the
gap after a frame. The interface's "Flow control" and the specification's
"Credits" state the rule.

The testbench
-------------

The run ``test=status_wait`` drives both cases: a packet 0xC000 with a 96 x 8
frame right behind it, and two well-formed frames at the gap of 3W + 32 with
the link layer held low from the first beat of the first frame's status
packet. Each stall lasts 2,000 cycles. The bench's latency check judges every
output sample, and its credit check counts status beats with samples. The
same cases run in bypass mode as ``bypass_status_wait`` in the bypass block's
extra bench.

========================================  ===============================================================
Run                                       Result
========================================  ===============================================================
``bench-status-wait`` (RTL before the     ``status_wait`` fails, samples (0,23) to (0,27) at latencies 33
fix, bench without status credits)        to 37 in each case; the other 11 runs pass
``bench-status-credits`` (fixed RTL,      12 of 12, and 27 of 27 in ``make bypass-bench``; largest
bench with status credits)                latency in ``status_wait`` 29, and 29 in bypass mode
``bench-status-unrepaired`` (RTL before   ``status_wait`` fails on ``s_axis_tready`` high with 28 in
the fix, bench with status credits)       flight (19 samples, 9 status beats)
``bench-status-charge-8``,                each fails, on the credit check or on the watchdog
``bench-status-charge-8-return-9``,
``bench-status-charge-10`` (hand-made
charge defects)
========================================  ===============================================================

A 13th run would break the sign-off's limit of 12 runs, so ``status_wait``
takes the place of the plain ``small_w`` run and starts with the same
``small_w`` stream, unstalled.

Layout
------

The frozen, ECO'd and bypass blocks were rebuilt from the changed RTL rather
than changed by a functional ECO. The flow builds every block from the
committed sources in about half an hour, so a new layout run costs no more
than an ECO and leaves no hand-placed change to carry. The kit update and
bypass mode are applied by their ECOs as before: ``make kit-eco`` on the new
frozen database and ``make bypass-eco`` on the new ECO'd one.

The bypass ECO stopped on the first try. It named three nets that it reads by
their drivers (``rebuffer28``, ``u_axis_out._1409_`` and ``rebuffer7965`` in
the layout, and ``_2397_`` and ``_6153_`` in the synthesized netlist), and
those names belong to one synthesis and one repair run. It now finds them by
function (commit 9e5114f): the first inverter by name behind the reset
stage's QN and behind ``m_axis_tready``, and the net behind ``m_axis_tvalid``'s
port buffers. On the new layout its NAND2xp5 that takes an output transfer
then drove 21 fF to the status-bit gate, with a slew of 405 ps, and the path
from ``m_axis_tready`` to ``m_axis_tdata[11]`` missed setup at SS by 52 ps
in the ECO's own report. The gate is a NAND2x1p5 now (commit 71cfd8c), and
the ECO leaves the ECO'd block's worst setup of +13.0 ps as it is.

Run ``layout-status-credits-a1`` made the flow and both ECOs on a fresh
machine with an empty build folder, at commit 71cfd8c, and run
``own-checks-status-a1`` the project's 30 own checks on the result, all
passing in 48.6 minutes (views 654, 585 and 406 s). The synthesis gives 87,358
cells and 102,609.8 um2, 45 um2 more than the RTL before the change, and the
floorplan, which sized the core for 63% of the synthesized cells and macros,
grew by two sites to a die of 474.444 x 355.59 um.

==================================  =====================  =====================  =====================
Figure (flow and own checks, a1)    Frozen block           ECO'd block            Bypass block
==================================  =====================  =====================  =====================
Setup at SS (flow's extraction)     +38.1 ps               +13.0 ps               +13.0 ps
Hold at FF                          +12.7 ps               +10.5 ps (shift)       +10.5 ps (shift)
Insertion / skew at SS              327.5 / 49.6 ps        342.2 / 50.1 ps        342.2 / 50.1 ps
Insertion / skew at FF              221.1 / 45.0 ps        230.5 / 45.8 ps        230.5 / 45.8 ps
Placed cells                        105,761                108,486                108,507
SLVT share                          22.34%                 22.61%                 22.61%
Instances changed by the ECO                               32,839                 21 added
Router markers                      0                      0                      0
==================================  =====================  =====================  =====================

The kit-update ECO swapped 27,944 instances, remapped 2,162, resized 8, added
563 hold buffers and moved 3,685, and the bypass ECO added 21 cells and moved,
removed and resized none.

Sign-off
--------

``signoff run signoff/remosaic.toml --record`` on the frozen block of
``layout-status-credits-a1`` (run ``signoff-frozen-status-a1``, 21:22 to 22:59
UTC, beside the own checks and a CI trial) ended::

    FAIL  goals        3 of 4 items passed, 0 s
            fail die_area_um2/max: 1.6871e+05 (at most 1.687e+05)
    SIGNOFF FAIL remosaic (not signed off): 27 passed; failed: goals; not
    applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed: setup +43.4 ps at SS (+96.3 TT, +116.7 FF), hold
+12.3 ps at FF in both modes, mutants 90% and 95% with the same four
survivors, coverage 99.62% and 99.12%, gatesim 24 of 24, static drop 1.42%
(8.92 mV) and power 142.0 mW. The record it wrote was not kept.

The floorplan was then given the frozen outline, 8704 sites by 1301 rows
(commit 8caf9ab), which the changed synthesis fills to 63.06%. On that
layout (run ``layout-status-credits-b``) the frozen block met setup by
+11.8 ps in the flow, and its whole run ``signoff-frozen-status-b`` (23:27 to 01:24 UTC, beside the
ECO trials) ended in ``SIGNOFF PASS remosaic: 28 passed``, with the die at
168,669.1 um2, setup +11.8 ps at SS (+50.5 TT, +72.0 FF), hold +12.1 ps at FF
in both modes, mutants 90% and 95%, coverage 99.62% and 99.12%, static drop
1.42% (8.93 mV) and power 142.3 mW. Its record was not kept, since this tree
does not build that layout.
The kit-update ECO did not close on it:

* The route after the banned-cell swaps left 37, 33 and 26 markers in three
  calls, at the corner of raw_slot_2's second macro and at the south edge of
  feat_slot_0's third macro. Up to six calls closed it (commit 562215b).
* One of those calls wired the clock net of feat_slot_0's first macro anew,
  20 um further south, and the clock report's skew reached 63.4 ps at FF
  against the limit of 60. Clock nets now keep their wires (commit 56895fd),
  and the route then closed in four calls.
* Setup at SS then ended at -5.0 ps after three repair rounds. The two
  failing paths run from the falling-edge launch registers of
  ``u_feat_slot_0.u_sram_0`` (``wd_in[16]``) and ``u_sram_1``
  (``wd_in[96]``), placed at y = 183.6 um, about 90 um from their macros'
  pins, over a 64 fF wire with a slew of 230 ps at the pin. The repair moves
  no cell and did not mend them. A trial that put a buffer at the mouth of the
  pin channel was legalised up to 66 um away and was not taken further.

The floorplan went back to the outline sized from synthesis (commit d56713a)
so that CI stays green, until the fixed outline's ECO closed.

The fixed outline, closed
-------------------------

The two failing nets were read on the ECO's repaired database. Their launch
registers' drivers reach the macro pins over wires of 251.7 um for a span of
111.5 um (``wd_in[16]`` of ``u_feat_slot_0.u_sram_0``) and 241.2 um for
86.3 um (``wd_in[96]`` of ``u_sram_1``), nearly all on M6 and M7: the router
had taken them round the crowded corner of the raw group, and the last wire
alone took 100 ps. A placement change was not needed. Before its first repair
round the ECO now takes every macro input with less than 20 ps of setup slack
whose wire is over 1.4 times its span, bounds its route to M6 and M7 within
1.2 times the span (the layout options' ``route_short``, as the clock tree
does for the macro clock wires) and has it wired anew (commit 9454cba). The
outline went back to 8704 sites by 1301 rows (commit d5d196f), so the frozen
block is that of ``layout-status-credits-b``.

Run ``layout-status-credits-c`` (the ECO's stages from the banned-cell swaps
on, at 9454cba): seven nets qualified, ``wd_in[16]`` came out with 113 um of
wire and ``wd_in[96]`` with 88 um, and the first repair round ended at
+11.2 ps of setup and +12.8 ps of hold; the banned-cell route took four calls
(37, 33, 26 and 0 markers). Run ``own-checks-status-c`` made the bypass ECO on
it and the 30 own checks on all three blocks, all passing in 53.3 minutes
(views of the ECO'd and bypass blocks 562 and 516 s; the frozen views of
``layout-status-credits-b`` were current).

==================================  =====================  =====================  =====================
Figure (flow and own checks)        Frozen block (b)       ECO'd block (c)        Bypass block (c)
==================================  =====================  =====================  =====================
Setup at SS (flow's extraction)     +11.8 ps               +11.2 ps               +11.2 ps
Hold at FF                          +12.6 ps               +12.8 ps               +11.9 ps
Insertion / skew at SS              328.1 / 43.9 ps        342.8 / 42.5 ps        342.9 / 42.4 ps
Insertion / skew at FF              222.0 / 44.7 ps        234.0 / 48.3 ps        234.1 / 48.3 ps
Placed cells                        107,349                110,298                110,319
SLVT share                          21.03%                 21.35%                 21.35%
Instances changed by the ECO                               33,434                 21 added
Router markers                      0                      0                      0
==================================  =====================  =====================  =====================

The kit-update ECO swapped 28,313 instances, remapped 2,172, resized none,
added 777 hold buffers and moved 3,833; the bypass ECO added 21 cells and
moved, removed and resized none, and scan chains 9 and 13 each gained a flop.

``signoff run signoff/remosaic.toml --record -j 8`` on the frozen block (run
``signoff-frozen-status-c``, 02:51 to 04:52 UTC, beside the own checks and a
CI trial) ended in ``SIGNOFF PASS remosaic: 28 passed``: setup +11.8 ps at SS
(+50.5 TT, +72.0 FF), hold +12.1 ps at FF in both modes, die 168,669.1 um2,
mutants 90% and 95% with the same four survivors, coverage 99.62% and 99.12%,
gatesim 24 of 24, static drop 1.07% (6.71 mV) on VDD and 1.42% (8.93 mV) on
VSS, power 142.3 mW, mean clock arrival 301.1 ps and clock slew 48.7 ps. Its
figures are the frozen rows of runs/signoff.csv.

``signoff run signoff/remosaic_eco.toml --record -j 14`` on the ECO'd block
(run ``signoff-eco-status-c``, 04:52 to 06:46 UTC) ended in ``SIGNOFF PASS
remosaic-eco: 29 passed``: setup +17.4 ps at SS (+82.7 TT, +102.3 FF), its
worst path from ``u_softmax.weight_sample[72]`` to
``u_aggregate.product_q[175]`` and no longer a macro's write data; hold
+12.2 ps at FF in both modes; outline, pins, pin order, ports and clock tree
unchanged by the frozen check, with 2,949 cells added, 30,485 resized (the
swaps and remaps), 3,833 moved, none removed and 49,208 nets rerouted, as
``make kit-eco-figures`` counts them; static drop 1.07% (6.72 mV) on VDD and
1.42% (8.96 mV) on VSS; power 143.9 mW; mean clock arrival 315.6 ps and clock
slew 50.9 ps. Its figures are the ECO'd rows of runs/signoff.csv.

``signoff run signoff/remosaic_bypass.toml --record -j 14`` on the bypass
block (run ``signoff-bypass-status-c``, 06:46 to 08:40 UTC) ended in
``SIGNOFF PASS remosaic-bypass: 29 passed``: setup +17.4 ps at SS (+82.7 TT,
+102.3 FF) on the ECO'd block's worst path; hold +11.2 ps at FF in both modes,
from ``u_frame_ctrl.count_lines[14]`` to the scan input of
``u_axis_out.snap_long[3]``; the frozen check held outline, pins, pin order,
ports, placement and clock tree against the ECO'd block, with 21 cells added,
none removed, resized or moved and 82 nets rerouted, as ``make
bypass-figures`` counts them; bench 12 runs at 1000 samples per kcycle and
latency 28, mutants 90% and 95% with the same four survivors, coverage 99.62%
and 99.13% of the patched sources; static drop 1.07% (6.72 mV) and 1.42%
(8.96 mV); power 143.9 mW. Its figures are the bypass rows of
runs/signoff.csv.

Still open
----------

* The three blocks have not been through one ``make signoff
  SIGNOFF_ARGS=--release`` on a clean clone; each whole run was made on its
  own in the working build folder.
* ``make kit-eco-figures`` compares the clock nets' pins but not their wires.
  A form of the script that also compares the clock nets' wires was tried on
  the DEFs of run ``ci-2.1`` (the outline sized from synthesis), where it
  counted 67 of 1,140 clock nets with other wires after the kit-update ECO,
  and on those of ``layout-status-credits-c``, where it counts 14 of 1,247:
  seven ``clknet_0_clock_macro*`` nets, two ``clock_macro*`` nets, three
  ``clock_macro_delay*`` nets and two nets of the register tree. Which step
  of the ECO changes them was not traced. The stricter script is not
  committed, because it would fail this layout. The clock report's skew on
  the ECO'd block is 42.5 ps at SS and 48.3 ps at FF, against 43.9 and
  44.7 ps on the frozen one.
* CI took 51.6 minutes on 9454cba beside a whole sign-off run (run
  ``ci-2.2``), over the half hour that it should keep to. The kit-update
  ECO's route after the banned-cell swaps took four calls of 3 to 6 minutes
  each (21.7 minutes for the ECO). It has not been timed alone on this tree.
