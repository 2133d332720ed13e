Shorts at the raw groups' inner corners
=======================================

The first flow run at commit ce82ca7 (output FIFO read fix and the scan-chain inverters, run
``route-k8-5``) left 50 markers after the four detailed-route calls of the route stage, where the
run before it (``final-k8-3``) had routed clean in one call. The netlist and the floorplan were
nearly the same, so the difference came from placement, and the layout was at the edge.

Diagnosis
---------

The markers were 42 shorts and 8 end-of-line spacing faults, 35 of them on M6, in two spots::

    Short M6 (101.5090, 262.7200) - (101.8910, 262.7520) net:u_feat_slot_0.u_sram_0._0401_ net:u_feat_slot_0.u_sram_1._0307_
    Short M6 (372.3730, 262.8480) - (372.7150, 262.8800) net:u_feat_slot_2.u_sram_2._0467_ net:u_feat_slot_2.u_sram_3._0446_

Both lie just inside the band below the north feature row, at the inner edges of the raw groups
(x = 101 and 372 um). The global router had already pointed there::

    [INFO GRT-9011] Tightest area (99.2, 265.6) (101.5, 267.9) um: 130% of what detailed routing can fill; 12.2% of the die is above 100%.

The raw groups fill the ends of the band over its whole height, so the wrappers of the outer
feature pairs (pin channels at x = 41 to 51 and 423 to 433 um) cannot sit at their channel
mouths. Their cells were placed beside the raw groups, 40 to 60 um from their channels (median
x of 107 um for ``u_feat_slot_0.u_sram_0`` against a channel at 41 to 51 um), and about 1,000
wires for each pair climbed to M5 and M6 at the groups' inner corners to cross over the raw
macros. Taking up the wires of the nets in markers and routing them again did not help (88, 99,
then 113 nets in markers), nor did the router's own mending (52 markers left).

Fix
---

The global router now has 15% less capacity on M4 and 30% less on M5 and M6, so that the crossing
spreads over the height of the raw macros instead of hugging the feature row. The placement was
left as it was. Run ``final-k8-4`` (flow at bb152a2) then routed in one call.

=================================  ==============  ==============
Figure                             route-k8-5      final-k8-4
=================================  ==============  ==============
Die above the router's capacity    12.2%           2.8%
Tightest area                      130% (99, 266)  132% (404, 182)
Markers after detailed route       50 (4 calls)    0 (1 call)
=================================  ==============  ==============

The global router now counts 5,626 tracks of overflow on 5,379 gcell edges against the reduced
capacity (5,295 of them on M6), with no gcell edge short of free tracks. The detailed route took
all of it without a marker, so this is not overflow against the real tracks, but it is a figure
that the next placement should bring down. Moving the outer feature pairs' wrappers nearer their
channels needs a floorplan change and was not tried.
