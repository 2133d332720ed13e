Clock tree, routing and final layout at K = 8
=============================================

Two runs took the K = 8 netlist (``make CANDIDATES=8``) from placement to a routed database.
The first found that the clock rule and the grid break the kit's rules, the second reached the
final layout, the GDS and ``doc/layout.png``. Figures are from the flow's extracted parasitics
(``build/flow/reports``) and from ``scripts/clock_tree_report.tcl`` in OpenROAD on the final DEF
and SPEF. The SRAM views are the kit's abstract and typical-only models, so every timing figure
here is an estimate.

Clock tree
----------

The mux is placed at the band's south edge above the clock pins. A trunk buffer beside it drives
the wire to a buffer at the centre of the band, and the tree builder builds the rest from there
with a skew bound of 40 ps, LVT buffers and copies of the clock gates at the leaf clusters
(761 gates in the end, from 81). Each macro clock pin takes 25 fF, so every macro got its own
driver beside the pin. The repeater that the tree builder put at the end of the pin wire is taken
out again, because the mux takes the pin's slew and the repeater added a stage to every branch
(about 25 ps).

Double width is no legal width on M4 to M7 here. The LEF's width tables allow 5x and up, and the
deck's M*.W.3 rules forbid even multiples of the minimum width. The first run routed its clock
nets with a double-width rule, which the router kept only as tapers. The clock nets above the
leaves now get double spacing alone, on M6 and M7.

The placement estimate is pessimistic for the clock, since it prices every clock wire as M5. It
gave 383 to 422 ps at SS before routing (a miss of the 380 ps cap), while the routed and extracted
tree reads as below.

====================  =============  =============
Final layout          SS             FF
====================  =============  =============
Insertion, ps         315.3 - 351.5  223.2 (max)
Skew, ps              36.2           35.1
Largest clock slew    72.9 ps        not judged
====================  =============  =============

Insertion meets the 380 ps cap but not the 320 ps aim. At SS about 150 ps are spent before the
tree starts: the pin's driver model and 87 um of wire across the south macro row, the mux, the
trunk buffer and the centre buffer. The kit update's 12% wire capacitance will come on top.

In the first run one corner macro (``u_feat_slot_0.u_sram_1``) saw 114 ps of clock slew, because
its wire detoured round the crowded corner of the west raw group. Those wires of the eight corner
macros are now held to 1.2 times their span, and the worst macro slew is 57.4 ps at SS.

Routing
-------

Global routing ends with no overflow, but 12% of the die asks for more than the detailed router
can fill, up to 141% at the north-west and south-west corners of the raw groups, where the buses
of the corner feature macros cross the raw columns and meet the raw macros' own pins. The detailed
router stops there with markers left. A further call goes on from its wires, and the stage now
calls it up to four times: 128, 38, 30 and 0 markers on signal nets.

Every run leaves 42 markers between VDD and VSS on M8 and M9. The grid's 1.6 um straps stand
0.4 um apart, and the LEF asks 1.0 um beside wires over 1.0 um wide with more than 1.8 um of run.
The power grid stage needs a wider spacing there.

ECO and final timing
--------------------

=======================  ========  =========  ========
Stage                    WNS (ps)  Hold (ps)  Markers
=======================  ========  =========  ========
Global route (est.)      +24.2     +10.0      n/a
Routed, before ECO       +89.8     -21.3      42
ECO, same session        +21.2     +8.6       42
Final, new session       +67.9     -22.5      42
=======================  ========  =========  ========

Hold at FF fails in the final session on the input ports (``s_axis_tdata`` to
``u_axis_in.skid_data``, -16 ps and TNS -423 ps), while the ECO session read them as met. The
port budgets count from a reference register that the SDC picks when it is read, and the ECO
reads it before extraction, so its port hold differs from the final one. The ECO must read the
constraints again after extraction.

Unchecked
---------

No sign-off run was made on this layout, so neither the clock-pin slew at the typical corner,
drc, lvs nor the drop analysis were judged. The clock report ran at SS and FF only. The setup
margin after the ECO (21 ps) is under the 35 ps that the kit update needs.
