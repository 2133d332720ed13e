Setup margin and clock insertion of the frozen block
====================================================

The frozen layout of run ``final-k8-5`` signed off with +18.3 ps of setup at SS and 349.6 ps of
mean clock insertion, where the plan keeps 35 ps of setup and some 30 ps of insertion for the kit
update. The kit-update trial priced the update at about 21 ps of setup and 16 ps of insertion,
so neither margin was enough. These runs took the frozen RTL (37e1a76) and outline unchanged and
changed the clock tree and the flow only.

Where the latency went
----------------------

The clock script now breaks the path to the latest sink of each kind down by stage. On
``final-k8-5`` at SS, with the arrival of the late edge (ps):

=======================  ============  ============  ============
Stage                    rising flop   falling flop  macro
=======================  ============  ============  ============
Pin wire and driver      35.1          29.2          35.1
Root mux                 38.8          43.8          38.8
Trunk (two BUFx16f)      59.5          64.1          59.5
Tree buffers             140.8         187.2         141.0
Clock gate               42.1          0             0
Macro driver             0             0             44.8
Wires below the trunk    61.6          60.6          62.8
=======================  ============  ============  ============

The tree buffers are the largest part, and every one of them was LVT, at 40 to 60 ps a stage
over up to nine levels. The pin wire crosses the south feature row to the band and is fixed by
the outline, and the trunk is two stages. The tree's 616 buffers are under 1% of the instances,
so the tree, the trunk, the macro drivers and the root mux were moved to SLVT. The SLVT share of
the layout went from 25.3% to 24.7%, since the repairs then needed fewer SLVT cells.

The limiting setup paths
------------------------

On ``final-k8-5`` 129 of the 292 endpoints under 35 ps were write-data pins of eight feature
macros, those of the outer pairs (``u_feat_slot_0`` and ``u_feat_slot_2`` sram 0 to 3 at the row
ends, and the same in slots 3 and 5 to a lesser degree). The rest were the feature and similarity
pipeline registers (``pair_north_q``, ``pair_west_q``, ``pair_low``, ``pair_high``), at 17 ps
and up. The worst write path, as sign-off reported it::

    u_feat_slot_0.u_sram_0.launch_data[13]$_DFF_N_/QN (SDFLx4)    launch on the falling edge, 742 ps
    rebuffer14379/Y (INVx11_ASAP7_75t_SL)                  40.3 fF   889 ps
    u_feat_slot_0.u_sram_0.u_macro/wd_in[13]       slew 149 ps      955 ps
    u_macro/clk                                                     clock at 1017 ps (303 ps early side)
    slack                                                           +18.3 ps

The outer pairs' pin channels open onto a raw column, so their launch registers and their clock
drivers sit at the raw group's corner, 60 um from the pins (mean distance from pin to driver
105 um for ``u_feat_slot_0.u_sram_0`` against 33 um for an inner pair). Their write data crosses
that distance in half a cycle, while their read data has a whole cycle and slack to spare. Their
clock was also the earliest in the tree (314 to 320 ps against a mean of 343 ps).

Attempts
--------

Each attempt ran the whole flow from the floorplan on the frozen netlist (8 to 9 minutes).

=====  ==========================================  =========  ======  ==============  ==============  ========================================
Run    Change                                      Setup SS   Hold    Insertion SS    Insertion FF    Result
=====  ==========================================  =========  ======  ==============  ==============  ========================================
k8-5   (the signed-off layout)                     +11.6      +12.5   356.5 / 42.2    227.6 / 30.1    sign-off +18.3
fx1    SLVT tree, repair priced at 20% area/1%     +6.8       +12.1   311.3 / 38.4    219.6 / 50.4    placement fell from +29 to -12 ps
fx2    SLVT tree alone                             +12.6      +12.5   293.1 / 27.7    203.0 / 37.8    macro clock slew 101.7 ps (long wire)
fx3    fx2, outer macros two stages later,         +34.9      +12.1   356.7 / 89.5    not run         one macro clock wire detoured to 201 um
       long macro clock wires on M6-M7
fz     fx3 with the repairs at high effort         +35.1      +12.7   314.7 / 42.5    211.4 / 36.2    taken (identical layout at 7 threads)
=====  ==========================================  =========  ======  ==============  ==============  ========================================

Setup and hold are the flow's figures on the extracted wires read back from SPEF, and insertion
and skew are the clock script's (insertion / skew, ps). A higher price on area for speed (fx1)
made the placement repair rebuild more logic and end worse, so the price stays at its default.
Delaying the eight outer macros' clocks by two BUFx2 stages gave their write data some 25 ps
(fx3), and the macros, which had been the earliest sinks, moved to the latest (314.7 ps). The
long clock wires to those macros are fragile: in fx3 one of them detoured over the raw group's
corner and reached 186 ps of slew, which the layer range alone did not prevent. The repairs at
high effort (fz) routed it in 72 ps of wire delay and 63 ps of slew.

The worst ends of ``fz`` are::

    Endpoint: u_feat_slot_2.u_sram_3.launch_data[0]$_DFF_N_     35.09   slack (MET)
    Endpoint: u_feat_slot_2.u_sram_2.u_macro                    35.16   slack (MET)
    Endpoint: u_feat_slot_2.u_sram_3.u_macro                    35.84   slack (MET)

Latency by stage on ``fz`` at SS (late edge, ps):

=======================  ============  ============  ============
Stage                    rising flop   falling flop  macro
=======================  ============  ============  ============
Pin wire and driver      37.4          31.0          37.4
Root mux                 31.1          36.8          31.1
Trunk                    50.6          55.2          50.6
Tree buffers             132.9         144.3         90.8
Clock gate               27.0          0             0
Macro driver and delay   0             0             53.8
Wires below the trunk    53.0          59.9          72.6
=======================  ============  ============  ============

Open
----

- The clock wires of the eight outer feature macros run 64 um over the raw group's corner with
  no room for a repeater, and their route depends on congestion there. A floorplan with room at
  those channel mouths would remove both this and the long write-data wires.
- The clock script counts the modelled driver of the clock pin into the pin wire, so its
  insertion is some 37 ps above an arrival measured from the pin itself.
