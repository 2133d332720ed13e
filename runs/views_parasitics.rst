Parasitics of the hand-off views
================================

Up to release 1.1 the views' SPEF came from the layout tool's own extractor, run on the final
database with the same rules as sign-off. On it the mean clock arrival came out about 6 ps
earlier than in sign-off's runs, and the worst port slacks on the views differed from
sign-off's by up to 4.5 ps. Reading sign-off's SPEF into the same timing session gave
sign-off's figures, so the difference lay in the parasitics.

Cause
-----

We compared the two extractions of the bypass block's final layout, the views' SPEF against
the SS SPEF of sign-off's run on the same DEF and rules, over the 1,001 clock nets:

==============================  ===================  ===================
Clock nets (1,001)              Layout tool          Sign-off
==============================  ===================  ===================
Total capacitance               5.631 pF             4.990 pF
Total resistance                1.769 Mohm           1.810 Mohm
Resistors                       61,173               59,599
Nets extracted (whole block)    119,963              120,143
==============================  ===================  ===================

The layout tool's extractor gives the clock nets 13% more capacitance and 2% less resistance,
and splits them into other segments. Both sessions had the same via resistances on the cut
layers (17.2 ohm on V1 to V3, as the platform sets them). We then extracted the same DEF with
the open extractor that sign-off runs, reading the DEF and the kit's LEFs, with the platform's
via resistances and the kit update's rules. Its clock nets matched sign-off's SPEF to the last
digit in capacitance, resistance and resistor count.

Fix
---

``scripts/views_spef.tcl`` now extracts the views' SPEF from the final DEF in that open tool,
with the via resistances read from the platform's RC settings. The layout tool's session
writes only the abstract and the pin order. The script stops with exit 1 when a via has no
resistance, when the rules file is missing (tried with a missing path) and when the DEF holds
another design (tried on a copy of the frozen DEF renamed ``other``).

Run ``views-parasitics`` (2026-12-26) rebuilt the views of all three blocks with ``make -j 4
views views-eco views-bypass`` on the final layouts of release 1.1, each read back in 13
checks, and ran their self-tests. Each extraction took about 90 s.

==============================================  ==========  ==========  ==========
Figure                                          Before      After       Sign-off
==============================================  ==========  ==========  ==========
Frozen, mean clock arrival, ``func`` at SS      290.3 ps    296.1 ps    296.1 ps
Frozen, input hold, ``shift`` at FF             +1.4 ps     +3.45 ps    +3.45 ps
ECO'd, input setup, ``func`` at SS              +8.0 ps     +12.4 ps    +12.4 ps
Bypass, input setup, ``func`` at SS             +9.1 ps     +14.1 ps    +14.1 ps
Frozen, latest ``core_clk`` sink at SS (model)  283.5 ps    288.8 ps    --
==============================================  ==========  ==========  ==========

The hand-off SDCs now name the reference registers that sign-off picks, such as
``u_softmax.carry[1].sample[52]`` on the ECO'd block and ``u_feat_slot_5.active_word[201]`` on
the bypass block in mode ``func`` at SS. The "Before" figures are those of releases 1.0.1 and
1.1 as their records give them, and "Sign-off" is the whole run of each block in release 1.1.

Not changed
-----------

The project's clock script still reads the layout tool's extraction from the flow, so its
insertion figures, which the 380 ps limit is judged on, sit about 6 ps early. Release 1.1's
views were built with the old extraction. A release made after this change hands over the new
ones.
