Sign-off slack of the first final layout
========================================

The first sign-off timing of a routed layout was ``signoff run signoff/remosaic.toml --only slack
-D layout=<final-k8-3 layout>`` on the final DEF of run ``final-k8-3`` (flow at commit 80d4ab8).
It took 28 minutes beside a flow run, in both modes at SS, TT and FF. Its verdict was FAIL, with
35 of 36 items passing::

    FAIL  slack        35 of 36 items passed, 1703 s
          fail setup/func/SS: -0.024113 ns (at least 0), u_feat_slot_2.u_sram_0.launch_data[101]$_DFF_N_/QN
          to u_feat_slot_2.u_sram_0.u_macro/wd_in[101]; 13 of 54798 endpoints miss, by 0.1151 ns in all
    figures: period_ns=0.714 setup_slack_ns=-0.024113 hold_slack_ns=0.006092

The flow itself had reported +79.1 ps of setup at SS and -21.1 ps of hold at FF for the same
layout, so both figures were wrong by far.

Cause
-----

The router's timer does not take the extracted wires into its delay calculation straight after
extraction. It still gave 204 ps of clock latency at a flop where the written SPEF gives 365 ps.
Read back from the SPEF that it had just written, the same layout times at -37.7 ps of setup at
SS and +6.2 ps of hold at FF, close to sign-off. The port budgets add to this, since the SDC takes
the mean clock arrival when it is read, and it had been read before extraction.

The failing ends are the write-data pins of the feature SRAMs. The launch register is a
falling-edge flop, so the path has half a period, and its inverter (``INVx1``) drives about 33 fF
up the pin channel with 424 ps of slew, over the 320 ps limit of the Liberty. The macro's clock
arrives 48 ps before the launch flop's, which the half-cycle path cannot spare.

=======================  ===============  ====================  ==========
Figure (final-k8-3)      Flow, as run     Flow, SPEF read back  Sign-off
=======================  ===============  ====================  ==========
Setup WNS at SS, ps      +79.1            -37.7                 -24.1
Hold WNS at FF, ps       -21.1            +6.2                  +6.1
Slew misses at SS        0                not counted           9
=======================  ===============  ====================  ==========

Fix
---

The ECO and final stages now extract, write the SPEF, read it back and then read the SDC again,
and the ECO runs a design repair with 10% slew and load margins ahead of the setup repair, which
now keeps the 35 ps margin that the kit update needs. The hold miss on the ``s_axis`` inputs that
signoff/pending listed is not seen on extracted wires, so its row goes.

Not checked here: electrical limits other than those that the slack check printed, and every
other sign-off check.
