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

After its first call the global router counted 5,626 tracks of overflow on 5,379 gcell edges
against the reduced capacity (5,295 of them on M6), with no gcell edge short of free tracks, and
the detailed route took all of it without a marker. The next placement should still bring that
figure down. Moving the outer feature pairs' wrappers nearer their channels needs a floorplan
change and was not tried.

Overflow at the real capacity
-----------------------------

The 5,626 tracks in the run table's overflow column are counted against the cut capacity, so
they tell how far the router went into the tracks it was asked to leave free, not that any gcell
edge ran out of real tracks.

We counted the saved global route of ``final-k8-5`` against the real tracks with
``scripts/route_overflow.tcl``, which runs in the layout tool (``LAYOUT_SIDE`` of the tools' make
include, see ``tools/README.rst``). The global route of ``final-k8-5`` is that of ``final-k8-4``,
because only the route and ECO stages changed between the two. The script has the router recount
the usage of every gcell edge from the saved routes, first at the saved cut, where the recount
must give back the saved grid at every edge, and then with no cut on M2 to M7. Nothing is
rerouted, and the script fails if the guides change between the counts. It also fails where
the database is missing or holds no global route, as it did on the clock tree stage's. The real capacity is the
router's own figure of the tracks in each gcell edge less those that macros, supply straps and
other obstructions take. "Wired" edges carry at least one global route, "over" ones have more
usage than capacity, and "full" ones have no free track left.

======  ===========  =========  ===========  =========  ===========  ===========
Layer   Wired edges  Over cut   Tracks over  Over real  Tracks over  Full (real)
======  ===========  =========  ===========  =========  ===========  ===========
M2      79,563       0          0            0          0            2,632
M3      130,665      0          0            0          0            492
M4      152,485      273        282          0          0            1,674
M5      253,067      33         35           0          0            1
M6      242,373      4,691      4,906        0          0            3,419
M7      276,298      0          0            0          0            1,331
Total   1,134,451    4,997      5,223        0          0            9,549
======  ===========  =========  ===========  =========  ===========  ===========

No gcell edge exceeds its real capacity, so the overflow at the real capacity is 0 tracks on 0
edges. The saved routes stand at 5,223 tracks on 4,997 edges over the cut, below the first call's
5,626, because the repair step's incremental route moved some nets. That column equals the
router's own final count, which also shows that the script finds overflow where there is some.

.. image:: route_congestion_map.png
   :width: 100%

The map is drawn by ``python3 scripts/congestion_map.py build/overflow/congestion_grid.txt
runs/route_congestion_map.png`` from the grid that the count writes. Each pixel is a 0.57 um gcell coloured by the fewest
free tracks among its wired edges on all layers, and the macros are outlined. The left panel is
at the cut capacity and the right one at the real capacity. At the cut, the raw macro columns
(x = 68 to 102 and 373 to 406 um) are full from top to bottom and hold most of the overflow. At
the real capacity, 9,209 gcells keep a full edge, more than half of them in or beside the same
columns. The most crowded 50 um square is x = 100 to 150 um, y = 250 to 300 um, at the raw
group's inner corner below the north feature row, where the shorts of ``route-k8-5`` were.

These figures rest on the router's own capacity model. In a scratch session, OpenROAD's global
router read the same layout with no cut and left fewer M5 tracks free of obstructions (about 3.8
million against 5.2 million, summed over the gcell edges), so under its model the same routes
would run over on M5. The clean
detailed route remains the measure that counts.

The frozen layout was built again with the changes of frozen_closure.rst (run ``final-k8-6``,
SLVT clock tree and the outer feature macros clocked later). Its saved global route counts the
same way: 0 edges over the real capacity, and 6,142 tracks on 5,887 edges over the cut, 5,749
of them on M6 (``make route-overflow``; the map above stays that of ``final-k8-5``)::

    Layer       Wired   Over cut     Tracks  Over real     Tracks  Full real
    M4         152738        331        335          0          0       1647
    M5         253607         56         58          0          0          0
    M6         245636       5500       5749          0          0       3909
    Total     1140486       5887       6142          0          0       9763

