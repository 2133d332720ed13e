Kit-update ECO of the frozen block
==================================

The late kit release bans the xp33 drive of every cell and every SLVT sequential cell, and raises
the unit capacitance of M1 to M7 by 12%. ``make kit-update`` reads the installed kit and writes
the banned list, the replacements and the updated extraction rules under build/kit_update, and
``make kit-eco`` applies the update to the frozen final database in three scripted stages: swap
and remap the banned cells and route what changed, repair timing on the updated wires, then hold
in the shift mode and the final layout. The stages and the choices behind them are in the plan's
kit-update section.

The update
----------

``scripts/kit_update.py`` finds 93 banned cells in the Liberty files that the flow reads: 60 xp33
cells and 33 SLVT sequential cells, clock gates and latches included. Twelve functions have a
legal drive of the same function and swap to it. Eighteen are xp33-only, and each gets a plan of
one or two legal cells whose function the script checks over all input values. The summed wire
capacitance of the frozen layout is 450.9 pF under the kit's rules and 505.1 pF under the
updated ones (ratio 1.1200).

Runs
----

The ECO was written on ``final-k8-5`` (run ``kit-eco-k8-5``) and then run on the rebuilt frozen
layout ``final-k8-6`` (run ``kit-eco-k8-6``, build/eco_k8_6). Slack is the router's timer on
extracted, read-back SPEF of the updated rules.

==============================  ==================  ==================
Figure                          kit-eco-k8-5        kit-eco-k8-6
==============================  ==================  ==================
Frozen setup at SS, kit wires   +11.6 ps            +35.1 ps
Frozen setup, updated wires     +0.3 ps             +9.2 ps
After swaps and remaps          -35.8 ps            -6.9 ps
ECO'd setup at SS               +0.7 ps             +10.1 ps
ECO'd hold at FF, func / shift  +11.6 / +11.6 ps    +12.8 / +12.8 ps
Insertion / skew at SS          373.1 / 43.7 ps     326.4 / 43.8 ps
Insertion / skew at FF          238.8 / 32.2 ps     218.6 / 37.2 ps
Banned instances left           0                   0
Router markers                  0                   0
SLVT share                      25.43%              24.88%
Scan chains flushing            16 of 16            16 of 16
==============================  ==================  ==================

Instances changed on ``kit-eco-k8-6`` by ``make kit-eco-figures`` (scripts/eco_changes.py,
against the frozen DEF)::

    banned instances left 0
    instances changed 32321 (of 113531 frozen, fillers left out)
         27662  swapped
             6  swapped and sized again
          2011  remapped
          2011  remap cells added
            46  resized
           589  added
             0  removed
          4253  moved
    pins changed 0 of 81
    macros changed 0 of 42
    clock tree cells 1143, changed 0; clock nets 1144, changed 0

The 589 added cells are hold buffers of the shift mode. The frozen layout on the updated wires
missed shift hold at FF by 0.2 ps in the flow's timer, because the flow's constraints leave the
scan inputs free and its repairs did not see the shift paths' hold.

The first route of ``kit-eco-k8-6`` left 9 markers: three wider OAI31xp67 remaps stood against
scan flops and broke an end-of-line rule on M2. The route step moves such a neighbour by one site
and routes the named nets again, and the second call routed clean.

On ``kit-eco-k8-5`` the remaps put two cells in series on the similarity, softmax and feature
paths, and the slot 0 write data already had only +0.3 ps on the updated wires, so the ECO ended
at +0.7 ps. The closure of the frozen block (frozen_closure.rst) gave the ECO its margin:
``kit-eco-k8-6`` ends at +10.1 ps.

Equivalence
-----------

The final netlist of ``kit-eco-k8-6`` was proved equal to the RTL by the project's equivalence
job (``make equivalence LAST_DB=build/eco_k8_6/kit_eco.odb``), with 651 clock-gate copies joined
back first::

    Verdict: EQUIVALENT (exit 0) ... boxes, compared at their pins alone: 42

Sign-off's ``frozen`` check on ``kit-eco-k8-6`` against ``final-k8-6`` passed (5 of 5 items:
outline, pins, pin order, ports and clock tree).

Sign-off
--------

``signoff run signoff/remosaic_eco.toml -D layout=build/eco_k8_6 -D frozen=build/fz --record``
(run ``signoff-eco-k8-6``, 82 min, both modes at SS, TT and FF, with the update's extraction
rules at every corner) ended in ``SIGNOFF PASS remosaic-eco: 29 passed; not applicable:
antenna, rebuilt, levels, faults, record``. It judged the layout of ``kit-eco-k8-6``, and the
frozen layout ``fz`` is the same DEF as ``final-k8-6``. Its notes are those of the frozen
block's run (signoff_k8_6.rst), and each corner notes that it takes the project's own rules
file as given.

=================================  ==================  ==================
Figure                             signoff-k8-6        signoff-eco-k8-6
=================================  ==================  ==================
Setup, func SS / TT / FF (ps)      +43.8/+77.1/+94.9   +12.4/+63.0/+81.2
Hold at FF (worst mode)            +3.5 ps             +12.5 ps
Clock arrival, mean at SS          296.1 ps            307.3 ps
Clock skew / slew                  36.2 / 53.5 ps      38.2 / 55.0 ps
Wire capacitance at SS             426.2 pF            473.3 pF
Static drop                        2.67%               2.68% (16.9 mV)
Power at SS                        237.5 mW            239.1 mW
Placed cells                       108,255             110,855
=================================  ==================  ==================

Sign-off's frozen figures count the swaps and remaps among resized cells: 2,600 added, 0
removed, 29,719 resized, 4,253 moved and 46,379 nets rerouted, against the frozen layout.
``--record`` wrote the ECO'd block's figures into runs/signoff.csv under ``remosaic-eco``.


Nets rerouted
-------------

The project's change report (``scripts/eco_changes.py``) first counted 47,798 nets with other
wires, 1,419 more than sign-off's 46,379. It compared each net's route statements as text after
sorting them, and the DEF's closing semicolon stayed on whichever statement the router wrote
last. For 1,418 nets the router wrote the same statements in another order, so the semicolon
moved and the digest changed. One more net (``scan_in[9]``) has the same wires split at another
point.

The report now compares each net's routing as drawn, where its text differs: wire paths merged
into maximal runs on each layer and track, vias and patches. Nets whose routing text is the
same in both DEFs are not parsed, which keeps the report at about 31 s on the kit update. Run ``eco-changes-nets`` (2026-12-26) on the final
layouts of ``release-1.1``:

==============================  ============  ============  ==========
Change                          Nets before   Nets after    Sign-off
==============================  ============  ============  ==========
Kit update, frozen to ECO'd     47,798        46,379        46,379
Bypass, ECO'd to bypass         56            56            56
==============================  ============  ============  ==========

On the kit update that is 5,484 rewired nets, 38,295 redrawn with the same pins and 2,600
added. On copies of the bypass layout, a run split in two with its parts in the other order
counted no change, a run one unit shorter counted one net, and a point with an extension value
or a ``MASK`` word in a route stopped the script with exit 1 and the net's name.
