Remosaic engine integration notes
=================================

The remosaic engine is handed to the top level as one hard block,
``remosaic``, with a die of 474.336 x 355.590 um on ASAP7. It sits between the
readout front end on the west and the CSI-2 link layer on the east, takes its
clock, reset and scan pins at the middle of the south edge, and carries its own
supply mesh up to M9. These notes give what the parent needs to place, route,
time and supply it. They describe the blocks laid out from the RTL in which
status beats take credits (record "Status beats take credits"): the frozen
block of run ``layout-status-credits-b``, and the ECO'd and bypass blocks of
run ``layout-status-credits-c``. Views and clock figures come from run
``own-checks-status-c``, and sign-off figures from the blocks' whole runs
``signoff-frozen-status-c``, ``signoff-eco-status-c`` and
``signoff-bypass-status-c``, unless a row names another run. Release 1.1's
blocks and views came before that RTL change.

Views
-----

``make views`` builds the views of the frozen block into build/views, and
``make views-eco`` builds those of the ECO'd block into build/views_eco. Both
read the final layout only, so they never start the flow. Each build ends with
a read-back of every view against the layout's DEF, and build/views/MANIFEST
lists the files with their sizes and hashes. The views are built, never
committed. The ECO'd block is taken from build/eco (``kit_eco.odb`` and the
files beside it), and ``VIEW_ECO_LAYOUT`` and ``VIEW_ECO_STAGE`` name other
ones.

=======================  =====================================================================
File                     Content
=======================  =====================================================================
``remosaic.gds``         the flow's GDS, with the kit's cell layouts merged in
``remosaic.lef``         abstract: outline, pins, and every used layer blocked over the outline
``remosaic_MODE_C.lib``  timing model of mode ``func`` or ``shift`` at corner SS, TT or FF
``remosaic.v``           the final netlist, fill and tap cells included
``remosaic.spef``        parasitics of the routed block, and ``remosaic_C.spef`` for each corner
``remosaic_MODE_C.sdc``  the block's constraints of each mode at each corner, standing alone
``remosaic_pins.csv``    pin order: pin, direction, edge, layer and position along the edge
``remosaic_clock.csv``   clock insertion of each mode and corner, from the models
=======================  =====================================================================

The kit has one set of extraction rules for every corner, so there is one
extraction and the three corner names point to the same SPEF. It is extracted
from the final DEF by the same open extractor that sign-off runs, with the same
rules and the platform's via resistances, so the views time the block as
sign-off does. The extraction is made in the layout's folder
(``14_final_rcx.spef``, ``kit_eco_rcx.spef``, ``bypass_eco_rcx.spef``) by
``make final``, ``make kit-eco-clock`` or ``make bypass-clock``, because the
block's clock report reads the same file, and the views copy it. The mean
clock arrival at the frozen block's rising-edge registers in mode ``func`` at
SS is 301.1 ps in the hand-off SDC and in sign-off's clock check (runs
``own-checks-status-c`` and ``signoff-frozen-status-c``). On release 1.1's
layouts the worst port slacks on the views were also sign-off's (run
``views-parasitics``, runs/views_parasitics.rst). Up to release 1.1 the
SPEF came from the layout tool's own extractor, on which the clock arrived
about 6 ps earlier and port slacks differed by up to 4.5 ps. The ECO'd block
is extracted with the kit update's rules, which carry 12% more coupling and
fringe capacitance on M1 to M7.

Each timing model is written in a session that holds only its own corner,
because with several corners loaded every model gets the slow corner's clock to
output. The models come from the block's constraints without
``set_driving_cell``, since the model writer would count that driver's delay
into every arc. The parent's own drivers then time the ports. The models keep
the block's derates (5% on cells and wires, 10% on the SRAM macros), so the
parent should not derate the block's cell again.

The block's own constraints count every port budget from the mean clock
arrival at its rising-edge registers, which a script of the sign-off command
measures when the constraints are read. The hand-off SDC of each mode and
corner (``scripts/views_sdc.tcl``) resolves that reference for the final
layout. It reads the constraints as sign-off's timing does, in the same timer
with that one corner loaded, and takes the register clock pin that the script
chose, the one nearest the mean arrival. It then names that pin in every
``set_input_delay`` and ``set_output_delay`` (``-reference_pin``) and declares
the clock propagated. It keeps every other line of the block's constraints:
clocks, uncertainties, derates, case analysis, drivers, loads, budgets and
exceptions. It sources nothing and names no path, and its header gives the
pin's arrival and the mean. There is one file for each corner because the
nearest register differs between corners. In mode ``shift`` no register lies
within 1 ps of the mean at SS, TT and FF together: the best one is 1.19 ps
off at FF.

In mode ``shift`` the clock gates' test enables are held at 1. The kit's ICG
cells state their clock arc with the condition ``(ENA) + (!ENA * SE)``, and
with it the timer passes no clock edge through a gate under that case
analysis. Every register behind a clock gate is then left untimed, and it drops
out of the mean arrival. Sign-off times these registers. The views are
therefore written and read back with a copy of the kit's sequential Liberty
from which that one condition is dropped (``scripts/icg_models.py``, built into
build/icg_models). The parent's timer needs the same change for mode ``shift``.
Without it, the port paths into gated registers go untimed, among them the
block's worst shift hold path from ``scan_in[10]``.

The read-back (``scripts/check_views.tcl``) holds the abstract, the six
models, the pin order, the clock table, the netlist's ports and the SPEF's
ports to the DEF. It checks directions, edges, layers and positions, and in
each model a setup and a hold arc on every timed input and a clock-to-output
arc on every timed output. For the SDC it loads the views' netlist, SPEF and
hand-off SDC in a plain OpenSTA session with no access to the sign-off
command's scripts. There, at each mode and corner, it takes the worst setup and
hold slack from the inputs and to the outputs. Each of these must lie within
1 ps of the figure that the block's own constraints give on the layout. The
check also fails on a ``source`` line or a path of this machine in the SDC.
``make views-selftest`` damages a copy of one view at a time and passes only
when the read-back fails on each. The damaged copies are a model without a
port, an input turned output, a lost hold arc, a pin on the wrong edge, an
abstract pin on the wrong layer, an SDC that sources the sign-off script, and
an SDC with every input budget 40 ps later.

Pins
----

Every signal pin sits on the die edge, on alternating layers, about 0.96 um
from its neighbour. The full order with positions is in
``remosaic_pins.csv``.

=====================================================  ======  ==========  =================
Pins                                                   Edge    Layers      Position (um)
=====================================================  ======  ==========  =================
``s_axis_tdata``, ``s_axis_tuser``, ``s_axis_tlast``,  west    M4 and M6   168.06 to 187.26
``s_axis_tvalid``, ``s_axis_tready`` (21)
``m_axis_tdata``, ``m_axis_tuser``, ``m_axis_tlast``,  east    M4 and M6   168.06 to 187.26
``m_axis_tvalid``, ``m_axis_tready`` (21)
``core_clk``, ``scan_clk``, ``core_rst_n``,            south   M5 and M7   219.90 to 254.46
``scan_en``, ``scan_mode``, ``scan_in``,
``scan_out`` (37)
=====================================================  ======  ==========  =================

Positions are measured along the edge from the die's lower left corner, so a
west or east pin's position is its y and a south pin's is its x. The west and
east pins face each other at the height of the logic band, where the input and
output stages sit.

Port budgets
------------

In mode ``func`` each functional input has 290 ps and each output 360 ps of the
714 ps period, counted from the mean clock arrival at the block's rising-edge
registers. The minimum delays are 0 ps, so data may change at that mean arrival
and no earlier. For example, a front-end register clocked at the block's mean
arrival has 290 ps for its clock to output and the wire to the west pins, and
the block's input path gets the remaining 424 ps less its 21 ps of setup
uncertainty.

=================================================  ==========  ==========  ===========================================
Ports                                              Input       Output      Against
=================================================  ==========  ==========  ===========================================
``s_axis`` inputs, ``m_axis_tready`` (func)        290 ps                  mean ``core_clk`` arrival
``m_axis`` outputs, ``s_axis_tready`` (func)                   360 ps      mean ``core_clk`` arrival
``scan_in``, ``scan_en``, ``scan_mode`` (func)     290 ps                  not timed (case analysis, false path)
``scan_out`` (func)                                            360 ps      not timed (held at 0 by ``scan_mode``)
stream and scan data ports (shift)                 3 ns        3 ns        mean ``scan_clk`` arrival
``core_rst_n`` (both modes)                        714 ps max              from the pin, no hold check
=================================================  ==========  ==========  ===========================================

The budgets assume a ``BUFx2_ASAP7_75t_L`` driving every input and a 10 fF load
on every output. A weaker driver or a larger load must be paid for out of the
parent's share. Every input drives a buffer or inverter of its own inside the
block and every output is driven by one, and the models give each output's
largest load.

Clock insertion
---------------

Both neighbours balance their trees to this block. The figure to balance to is
the mean arrival at the rising-edge registers, since the port budgets count
from it. The table gives it for an ideal edge at the pin, from the models'
sessions of run ``own-checks-status-c`` (``remosaic_clock.csv``), with the
earliest and latest sink of every register and macro clock pin without
derates.

======  ==============  =========================================  =========================================
Corner  Clock           Frozen: earliest / latest / mean rising    ECO'd: earliest / latest / mean rising
======  ==============  =========================================  =========================================
SS      ``core_clk``    238.7 / 295.0 / 261.7 ps                   249.4 / 306.9 / 272.9 ps
TT      ``core_clk``    186.8 / 238.0 / 205.1 ps                   195.2 / 248.1 / 214.4 ps
FF      ``core_clk``    156.7 / 208.7 / 175.6 ps                   164.3 / 218.3 / 183.7 ps
SS      ``scan_clk``    243.4 / 299.0 / 266.0 ps                   254.1 / 310.8 / 277.2 ps
TT      ``scan_clk``    191.1 / 241.7 / 209.2 ps                   199.4 / 251.8 / 218.4 ps
FF      ``scan_clk``    160.7 / 212.2 / 179.4 ps                   168.2 / 221.8 / 187.4 ps
======  ==============  =========================================  =========================================

The block's own clock report (``make final``) measures insertion with the
constraints' ``BUFx2_ASAP7_75t_L`` driving ``core_clk``. That driver's delay
lands on the first wire inside the pin, so its figures are 33 to 51 ps larger
at SS. On the same extraction as the views it gives 284.3 to 328.1 ps with
43.9 ps of skew at SS, and 177.3 to 222.0 ps with 44.7 ps of skew at FF, on
the frozen block (run ``layout-status-credits-b``), 300.3 to 342.8 ps (skew
42.5 ps) at SS and 185.7 to 234.0 ps (skew 48.3 ps) at FF on the ECO'd block,
and 300.4 to 342.9 ps (skew 42.4 ps) and 185.8 to 234.1 ps (skew 48.3 ps) on
the bypass block (run ``own-checks-status-c``). The limit of 380 ps from the pin is judged on those larger
figures. The clock report covers SS and FF only, so the TT row comes from the
model alone. The parent's timer adds its real driver's delay to the models'
figures.

Reset
-----

``core_rst_n`` is active low and asynchronous at the pin, and the parent needs
no synchronizer of its own. Inside, a two-stage synchronizer and two fan-out
stages apply it synchronously, so every unit leaves reset in the same cycle.
The reset must stay low for at least 4 cycles of ``core_clk`` with the clock
running. Within 3 cycles of the pin's fall ``s_axis_tready`` and
``m_axis_tvalid`` go low, and they stay low until 5 cycles after the pin rises.
A beat offered in that first cycle is taken. The path from the pin to the
synchronizer is bounded at 714 ps, so the reset timing counted from the pin
moves by at most one cycle. The interface specification (section
Reset) gives the full behaviour.

Scan
----

Every flop is scanned, in 16 chains of 1,416 or 1,417 flops (22,667 in all),
stitched by location. One ``scan_clk`` pulse shifts every chain by one place,
and a chain returns at ``scan_out`` after N pulses what went into ``scan_in``,
uninverted.

=================  =====================================================================
Pin                Use
=================  =====================================================================
``scan_mode``      1 selects ``scan_clk`` at the clock root and enables ``scan_out``
``scan_en``        1 shifts every chain and holds the SRAM enables off
``scan_clk``       shift clock, 10 ns (100 MHz), asynchronous to ``core_clk``
``scan_in[i]``     input of chain i
``scan_out[i]``    output of chain i, 0 while ``scan_mode`` is low
=================  =====================================================================

In functional use the parent holds ``scan_mode`` and ``scan_en`` low. The block
is signed off in two modes, ``func`` and ``shift``. A capture cycle at
``scan_clk`` with ``scan_mode`` high and ``scan_en`` low is no mode of its own
and has not been timed.

Supplies
--------

``VDD`` and ``VSS`` are pins on M9: 24 straps of each, 1.6 um wide, in pairs
every 20 um across the width, each running the full height from y = 2.151 to
353.439 um. The parent connects to them from above through V9, which the
abstract leaves open.

The block's static drop was judged with feed points that model the parent's
bump grid (``signoff/power_sources.toml``, generated by
``scripts/power_sources.py`` from the final layout's M9 straps). Each rail has a
bump every 50 um in x and y with a 16 um pad, and the ``VSS`` grid is offset by
half a pitch in both directions. A bump feeds the straps of its net under its
pad, at the pad's centre line and at both edges, which gives 189 ``VDD`` and
162 ``VSS`` points. On these points the frozen block drops 1.07% (6.7 mV) on
``VDD`` and 1.42% (8.9 mV) on ``VSS`` at SS, at the power given below (run
``signoff-frozen-status-c``). The ECO'd block drops 1.07% (6.7 mV) and 1.42% (9.0 mV) (run
``signoff-eco-status-c``). The limit is 3% per rail. The levels' drops add, so the
parent's path from its bumps to the block's straps may drop at most 1.93%
(12.1 mV) on ``VDD`` and 1.58% (9.9 mV) on ``VSS``, for either block. A
different bump grid needs a new drop run of the block.

Release 1.0 gave 2.15% and 2.67% (16.8 mV) and an allowance of 0.33%. Those
figures counted each SRAM macro's power twice: once as the specification's
figure, and again as the placeholder power in the kit's SRAM views. The
allowance above replaces that one.

Power
-----

Sign-off's power check runs the bench's workload (``test=workload``,
121.8 us at 1.4 GHz) on the final netlist with extracted parasitics, in mode
``func`` at SS (0.63 V). Each SRAM macro counts with the specification's
figure alone: 3.0 mW for a 256x256 and 1.8 mW for a 256x128 macro, 104.4 mW
for the 24 and 18 of them. The kit's SRAM views carry placeholder internal
power and leakage of their own. Sign-off therefore reads a copy without them
(``scripts/macro_models.py``), which keeps their timing and pins. The
switching of the wires that the macros drive is charged to the macros. The
figures come from runs ``signoff-frozen-status-c`` and ``signoff-eco-status-c``.

====================================  =============  =============
Power at SS, workload                 Frozen         ECO'd
====================================  =============  =============
SRAM macros (specified)               104.4 mW       104.4 mW
SRAM macros' output wires             1.1 mW         1.2 mW
Sequential cells                      19.2 mW        19.5 mW
Clock network (buffers and gates)     7.8 mW         8.0 mW
Combinational cells                   9.8 mW         10.8 mW
Total                                 142.3 mW       143.9 mW
of which standard-cell leakage        1.8 mW         1.9 mW
Average current, ``VDD`` and ``VSS``  225.9 mA       228.3 mA
Static drop, ``VDD`` / ``VSS``        1.07% / 1.42%  1.07% / 1.42%
====================================  =============  =============

The rail currents are the power over the 0.63 V supply at SS, the same on both
rails. The figures rest on two things. The SRAM views are typical-only
abstracts, so the macros' power is the specification's estimate, not a
characterised figure. The workload's activity comes from a zero-delay
simulation, so glitch power is left out. Release 1.0 gave 237.5 mW for the frozen block
and 239.1 mW for the ECO'd one, with the macros at 200.9 mW in the frozen
block. The record of the change is in runs/macro_power.rst.

Keep-outs
---------

The abstract blocks M1 to M9 and the threshold-voltage implant layers over the
whole outline, so the parent places no cells, wires or fill over the block.
Signal pins are reached from outside the edge on the pin's own layer.

Frozen and ECO'd block
----------------------

The ECO'd block takes the late kit update on the frozen routed database. It
keeps the outline, the macro placement, the clock tree's cells and
connections and every pin, so the
abstract and the pin order are the same files. Its cells and timing are not.
The frozen column comes from runs ``layout-status-credits-b`` and
``signoff-frozen-status-c``, the ECO'd one from runs ``layout-status-credits-c``
and ``signoff-eco-status-c`` on the updated wires.

====================================  ====================  =========================================
Item                                  Frozen block          ECO'd block
====================================  ====================  =========================================
Outline, pins, macro placement        as above              the same (sign-off's frozen check)
xp33 cells                            30,485                0
SLVT flops                            0                     0
M1 to M7 wire capacitance             450.9 pF              505.1 pF (12% more coupling and fringe)
Changed instances                                           33,434 (28,313 swapped, 2,172 remapped)
Setup slack at SS                     +11.8 ps (sign-off)   +17.4 ps (sign-off)
Hold slack at FF                      +12.1 ps (sign-off)   +12.2 ps (sign-off)
Clock insertion at SS, clock report   328.1 ps              342.8 ps
Models, SPEF and insertion table      build/views           build/views_eco
====================================  ====================  =========================================

The parent should balance its tree to the ECO'd block's table when it takes
that block, since its mean clock arrival is 11.2 ps later at SS.

Bypass block
------------

A third block is the ECO'd block with bypass mode added by a functional ECO
on its final database (the plan's "Bypass ECO" section, runs/bypass_eco.rst).
It is signed off by ``signoff/remosaic_bypass.toml``, and
``make views-bypass`` builds its views into build/views_bypass, read back
like the others. What differs from the ECO'd block:

- Function: the configuration register ``MODE`` at 0x004, bit 0 ``BYPASS``,
  reset 0, passes the input mosaic to the output unchanged with the normal
  mode's geometry and cycle timing, and status beat 0 gains bit 11 (0x0800),
  the mode of the frame that it reports (the interface description, "Bypass
  mode"). Addresses that the register map does not list are reserved and are
  written as 0, so a stream for release 1.0 that wrote an odd value to 0x004
  would select bypass mode here.
- Cells: 21 added (two scan flops, 17 gates and two scan-link inverters), in
  free sites, with no cell moved, removed or resized and 31 nets rewired.
  Outline, pins, pin order, ports, macro placement and the clock tree's
  cells are those of the ECO'd block, so the abstract and the pin order are
  the same files.
- Scan: chains 9 and 13 each gain one flop and now hold 1,417, so the chains
  hold 1,416 or 1,417 flops (22,669 in all).
- Timing in the ECO's own reports (run ``layout-status-credits-c``): setup
  +11.2 ps at SS as in the ECO'd block, and hold +11.9 ps at FF against the
  ECO'd block's +12.8 ps. The clock report gives 300.4 to 342.9 ps (skew
  42.4 ps) at SS, 0.1 ps from the ECO'd block's.

``make views-bypass`` built the views in run ``own-checks-status-c`` and read
them back in 13 checks, and ``make views-bypass-selftest`` passed. The clock
insertion table (``remosaic_clock.csv``) is the ECO'd block's at every mode
and corner but one: the mean rising-edge arrival in mode ``func`` at SS is
273.0 ps against 272.9 ps. The hand-off SDC names another reference
register than the ECO'd block's, the nearest to the mean arrival at SS
(``u_softmax.entry_carry[7].entry_q[32]``, 315.597 ps, for
``u_feat_slot_2.active_word[125]``, 315.552 ps), and it gives the block's own
constraints' port slacks to 0.000 ps, as in the other blocks.

The bypass block's whole sign-off run, ``signoff-bypass-status-c``, passed
(29 checks), with the update's extraction rules at every corner and the ECO'd
block's outline, pins, pin order, ports, placement and clock tree held (21
cells added, 82 nets rerouted):

====================================  ==========================================
Item                                  Bypass block (``signoff-bypass-status-c``)
====================================  ==========================================
Setup slack at SS                     +17.4 ps (ECO'd block +17.4 ps)
Hold slack at FF                      +11.2 ps in both modes (ECO'd +12.2 ps)
Mean clock arrival at SS              315.6 ps
Power at SS, workload                 143.9 mW: SRAM macros 105.6 mW, sequential
                                      19.5 mW, clock network 8.0 mW,
                                      combinational 10.8 mW; leakage 1.9 mW
Average current, VDD and VSS          228.3 mA
Static drop, VDD / VSS                1.07% / 1.42% (8.96 mV)
Models, SPEF and insertion table      build/views_bypass
====================================  ==========================================

Power, current and drop are the ECO'd block's to 0.1 mW and 0.01%, so the
parent's drop allowance above holds for this block too. Its worst hold path
runs from ``u_frame_ctrl.count_lines[14]`` to the scan input of
``u_axis_out.snap_long[3]``.

Typical-only SRAM models
------------------------

The 42 SRAM macros have one typical Liberty view, which stands in at every
corner with a 10% derate. Every functional port is registered and no port
path passes through a macro, so the models' port arcs do not rest on the SRAM
views. The clock insertion figures do in part, because the macro clock pins
are sinks of the tree and their load comes from the typical view. The block's
internal timing through the macros, its power and the static drop (3.0 mW for
each 256x256 macro and 1.8 mW for each 256x128 macro, counted once) are
estimates for the same reason.
