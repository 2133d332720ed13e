Kit update trial on the first routed database
=============================================

The late kit release raises the unit wire capacitance of M1 to M7 by 12%, bans the xp33 drive of
every cell and bars SLVT flops. This trial (run ``kit-trial-1``) puts the update on the final
database of run ``final-k8-3`` (flow at commit 80d4ab8, K = 8) to measure what it costs before the
frozen margins are set (design review finding DR-5). Nothing in the flow or the database was
changed. The SRAM views are the kit's abstract and typical-only models, so every timing figure
here is an estimate.

How it was run
--------------

``flow/kit_trial.tcl`` runs in the router with 4 threads, once per wire model, on the run's
``14_final.odb``::

    KIT_WIRE_MODEL=frozen KIT_TRIAL_DB=<final-k8-3 layout>/14_final.odb $(LAYOUT) flow/kit_trial.tcl
    KIT_WIRE_MODEL=update KIT_TRIAL_DB=<final-k8-3 layout>/14_final.odb $(LAYOUT) flow/kit_trial.tcl

Each run extracts the routed wires, writes the SPEF and reads it back, then reads
``constraints/flow.sdc`` so that the port budgets see the extracted clock. It reports setup at SS
and hold at FF and counts the banned cells. The update run takes its rules from a copy of the
kit's extraction rules that it writes into ``build/kit_trial`` at run time, with the coupling and
fringe capacitance of every M1 to M7 table scaled by 1.12 (2,005 rows) and resistance, vias, M8
and M9 left as they are. Summed over the 111,842 nets of the SPEF, the extracted wire capacitance
went from 429.6 pF to 481.1 pF, 1.120 times as much.

The update run then swaps every xp33 instance for the weakest drive above it with the same Vt,
pins and output functions in the slow Liberty, reads the SPEF back and times again. Swapped cells
keep their routes, so only cell delays and pin loads change. Last, it runs a setup and a hold
repair with the xp33 cells barred. Clock insertion and skew come from
``scripts/clock_tree_report.tcl`` on the run's DEF with each SPEF, and on the swapped DEF, and cell
counts, area and the SLVT share from ``scripts/layout_figures.tcl``.

Results
-------

===========================  =========  ============  ============  ===========
Figure                       Frozen     Update wires  xp33 swap     Repair
===========================  =========  ============  ============  ===========
Setup WNS at SS, ps          -37.7      -58.6         -58.6         -14.8
Setup TNS, ps                -479.8     -1,358.6      -1,360.9      -274.3
Failing ends at SS           29         82            87            48
Ends under 35 ps at SS       377        701           not counted   not counted
Hold WNS at FF, ps           +6.2       +6.6          +6.6          +9.4
Insertion at SS, ps          350.8      366.8         366.8         not measured
Skew at SS, ps               34.3       36.1          36.1          not measured
Insertion at FF, ps          223.2      233.6         not measured  not measured
xp33 instances               29,324     29,324        2,015         2,015
SLVT flops                   0          0             0             0
SLVT share                   17.86%     17.86%        17.86%        19.28%
Cell area with macros, um2   107,328    107,328       107,467       107,645
===========================  =========  ============  ============  ===========

The wire update alone costs 20.9 ps of WNS, nearly triples the TNS and adds 16.0 ps of insertion
at SS (10.4 ps at FF) and 1.8 ps of skew. The swap costs nothing at the worst path, because no
swapped cell lies on it, but its larger input loads add 2.3 ps of TNS and five failing ends in the
softmax and the aggregation. The swapped DEF gives the same insertion and skew, so the swap did not
touch the clock tree. There are no SLVT flops to swap.

Every failing end before the repair is a data or enable pin of a feature macro. On the frozen wires
they lie in slots 0 and 2 (north row) and slot 3, and the update adds slot 5. Each is driven from
its falling-edge launch register through the inverter that the same-polarity flops need. That
inverter is an ``INVx1`` at the mouth of the pin channel, and it drives the wire up the channel to
the pin. After the update::

    u_feat_slot_0.u_sram_3.launch_data[156]$_DFF_N_/QN (SDFLx1_ASAP7_75t_L)   cap 3.23   slew  47.01  delay  91.14
    u_feat_slot_0.u_sram_3._0720_/Y (INVx1_ASAP7_75t_L)                        cap 35.11  slew 447.94  delay 182.60
    u_feat_slot_0.u_sram_3.u_macro/wd_in[156] (fakeram7_256x256)                          slew 350.04  wire   52.18
    slack -58.60 (frozen wires -37.70)

The second timer gives the same picture. The clock report in OpenROAD, in mode ``func`` at
SS on the same DEF and SPEF, reads -23.4 ps before and -45.0 ps after the update. The 14 ps between
the two timers on this path is the clock reconvergence credit between the falling launch and the
rising capture (43.6 ps against 27.8 ps on the frozen wires).

Cell bans
---------

The swap took 27,309 instances of 12 functions in both Vt flavors to the next drive: ``INVxp67``,
``NAND2xp5``, ``NOR2xp67``, ``NAND3x1``, ``NOR3x1``, and the xp5 or xp67 drive of AOI21, AOI22,
AOI31, OAI21, OAI22, OAI31 and O2A1O1I. Most keep their footprint. ``OAI22xp33`` alone accounts for
14,313 of them. The 2,015 instances below have no other drive in the kit and need a remap to
another function or a pair of cells.

===============  =====  =====
Function (xp33)  LVT    SLVT
===============  =====  =====
OAI322           556    368
AOI222           205    98
OAI32            226    31
A2O1A1I          63     136
OAI222           1      89
AOI32            60     23
AOI321           42     22
OAI321           18     18
OAI331           15     4
OAI33            17     2
AOI331           3      5
AOI33            3      2
OAI311           3      2
AOI311           3      0
===============  =====  =====

The kit's slow Liberty has 18 functions that exist only in xp33 (the 14 above and AOI332, AOI333,
OAI332 and OAI333), one more than the specification's Kit update section counts.

Repair
------

The repair recovered 43.8 ps of WNS with 1,352 buffers and 2,747 resized cells (905 up, 1,471 down,
371 to SLVT), and the hold pass then padded 1,170 ends that met hold narrowly, 2,522 new cells in
all. None of it was legalised, since the rows of the final database are full of fillers, and about
2,000 nets lost their detailed wires. Their wires are the repair's own estimate, so these figures
are optimistic. Only 4 macro pins still fail after it. The other 44 failing ends are registers of
the feature unit (41) and the similarity unit, which met setup before the repair. Whether its hold
buffers or its down-sizing moved them was not examined.

What it means for the frozen margins
------------------------------------

The update costs 21 ps of setup at the worst path, which the specification's 35 ps of frozen
setup margin at SS would cover. But the first routed database has no margin at all. On its
extracted wires it misses setup by 37.7 ps, so it is 73 ps short of the frozen margin before the
update. The cause is the slew on the macro write-data wires. Sizing those inverters should clear
it, since the repair above made the worst one an SLVT ``INVx2`` and left only 4 macro pins
failing, without moving any cell. The frozen design must clear these ends and keep 35 ps on
extracted wires, with the timer reading the SPEF.

The insertion delay moves by 16 ps, well inside the planned 60 ps of headroom. The frozen tree at
350.8 ps keeps only 29.2 ps under the 380 ps cap, so the update leaves 13.2 ps, and any clock
buffer that the ECO adds comes out of that. The specification's aim of 320 ps for the frozen tree
stands.

The final row of ``final-k8-3`` in the run table (WNS +79.1 ps, hold -21.1 ps) was timed without
the extracted wires. Read as the final stage reads it, that database has 112,008 drivers without
parasitics, because the extraction reaches the timer only through a SPEF that is read back. With
the SPEF read back it gives the frozen column above, and the hold miss on the ``s_axis`` inputs at
FF is gone (+6.2 ps). The trial script stops when more than 1,000 drivers lack parasitics. A few
unloaded cell and macro outputs always do (166 here).

Not done
--------

The xp33-only instances were not remapped, and the swap and repair were not legalised, routed or
extracted again, so the swapped and repaired columns rest on the old wires. Insertion and skew were
not measured after the repair. Only SS setup and FF hold were timed, in the flow's constraints, and
no sign-off run was made on the trial database. The clock report ran at FF for the frozen and
update wires only. The swap's choice of drive follows the Liberty's function text and pin names, so
a cell with the same function under other pin names would not be found.
