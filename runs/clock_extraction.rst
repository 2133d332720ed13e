Clock insertion on sign-off's extraction
========================================

The project's clock script (``scripts/clock_tree_report.tcl``) judges the specification's
clock limits, 380 ps of insertion from the ``core_clk`` pin and 60 ps of skew, at SS and FF. It
times 22,708 sinks (22,710 in the bypass block): every flop's clock pin on its active edge and
the clock pins of the 42 SRAM macros. A sink's insertion is the middle of its early and late
arrival, the block's insertion is the latest sink and the skew is the latest less the earliest.
``make final``, ``make kit-eco-clock`` and ``make bypass-clock`` run it on the three final
layouts, and it exits 1 above either limit.

Cause
-----

Up to now the script read the layout tool's own SPEF of each block (``14_final.spef``,
``kit_eco.spef``, ``bypass_eco.spef``). That extractor gives the clock nets 13% more
capacitance than sign-off's, and the clock comes out about 6 ps early (runs/views_parasitics.rst).
The hand-off views already took their SPEF from the open extractor that sign-off runs, so the
clock figures in the README and the integration notes rested on other parasitics than the
views and sign-off. On the frozen block at SS the script's mean over all sinks was 290.3 ps,
where sign-off's mean clock arrival is 296.1 ps.

Change
------

The views' extraction script is now ``scripts/extract_spef.tcl`` and runs once for each block,
in the layout's folder: openroad reads the final DEF and the kit's LEFs, sets the platform's
via resistances and extracts with the platform's rules (frozen block) or the kit update's rules
(ECO'd and bypass blocks). It writes ``14_final_rcx.spef``, ``kit_eco_rcx.spef`` and
``bypass_eco_rcx.spef``. Each extraction is keyed like the flow's stages, on the stage's own key
and the script, with the platform's rules for the frozen block. The ECO's key already covers the
kit update's rules. The clock reports read that file. The views copy it, keyed on its content,
and no longer extract. So a view build still never starts the flow, but it now needs the
layout's clock report to have run first (``make final``, ``kit-eco-clock`` or
``bypass-clock``), as ``make signoff`` already does.

The views' parasitics are unchanged in content. Each new file is the same as the views' SPEF of
run ``views-parasitics``, byte for byte apart from the ``*DATE`` line. The bypass block's is
also the same as the SS SPEF of a whole sign-off run on the same DEF, whose output is kept in the
release's build folder (SIGNOFF PASS, ended 2026-12-25 21:54, by its date and verdict run
``signoff-bypass-1``). That run's SS, TT and FF files are identical.

We rebuilt the views of all three blocks on the copied files with ``make -j 2 views``,
``views-eco`` and ``views-bypass`` (797, 735 and 671 s). Each reads back in 13 checks, and
every timing model, SDC, abstract, pin order and clock table is byte for byte that of
``views-parasitics``. Only the manifest's first line, which now names the SPEF in place of the
rules, and the SPEF's date differ.

Run ``clock-rcx``
-----------------

Run ``clock-rcx`` (2026-12-26, commit e573105) linked the final DEFs and databases of release 1.1
into a build folder of its own and ran
``make -j 2 build/flow/reports/clock_final_SS.rpt build/flow/reports/clock_final_FF.rpt
kit-eco-clock bypass-clock``, with ``-o`` on the three final databases so that make took the
layouts as they are. It made the three extractions and six reports in 554 s. Every report
passes::

    core_clk at SS from 14_final.def (extracted 14_final_rcx.spef)
    all             22708 sinks  insertion  277.3 to  321.4 ps, mean  296.1, skew  44.1 ps, largest slew  67.9 ps
    rising flop     13942 sinks  insertion  277.3 to  312.5 ps, mean  294.9, skew  35.2 ps, largest slew  67.9 ps
    macro              42 sinks  insertion  281.0 to  321.4 ps, mean  296.2, skew  40.4 ps, largest slew  63.3 ps
    PASS SS insertion_ps 321.4 skew_ps 44.1

The latest sinks are still the two macros of ``u_feat_slot_0``. At SS ``u_sram_0`` now comes
0.8 to 1.1 ps after ``u_sram_1``, which was the latest before, and at FF ``u_sram_1`` stays the
latest. Before is the release's own run of the same script (``release-1.1``).

===================  =======================  =======================  =============================
Block and corner     Before: insertion, skew  After: insertion, skew   Mean over all sinks (before)
===================  =======================  =======================  =============================
Frozen, SS           314.7 ps, 42.5 ps        321.4 ps, 44.1 ps        296.1 ps (290.3)
Frozen, FF           211.4 ps, 36.2 ps        216.4 ps, 36.4 ps        195.6 ps (190.5)
ECO'd, SS            326.4 ps, 43.8 ps        333.3 ps, 45.7 ps        307.3 ps (301.7)
ECO'd, FF            218.6 ps, 37.2 ps        223.5 ps, 37.7 ps        202.3 ps
Bypass, SS           326.3 ps, 43.8 ps        333.3 ps, 45.7 ps        307.3 ps (301.7)
Bypass, FF           218.6 ps, 37.2 ps        223.5 ps, 37.7 ps        202.3 ps (197.5)
===================  =======================  =======================  =============================

Insertion rises by 6.7 to 7.0 ps at SS and 4.9 to 5.0 ps at FF, and skew by 0.2 to 1.9 ps. The
smallest margin is now the ECO'd and bypass blocks' 46.7 ps to the 380 ps limit at SS.

Against sign-off
----------------

Sign-off's records give the mean clock arrival and a skew, and no latest sink. The script's mean
over all sinks now equals sign-off's mean arrival in mode ``func`` at SS for all three blocks
(296.1, 307.3 and 307.3 ps, runs/release_1_1.rst), where it was 5.8 and 5.6 ps lower before. At
FF the bypass block's 202.3 ps equals the 202.29 ps in the report of the kept sign-off run above.
For the frozen and ECO'd blocks sign-off's FF arrival is not in the records and their sign-off
SPEFs were not at hand, so at FF those two are compared through the extraction only, which is
the views' one.

Sign-off's skew (36.2 ps frozen, 38.2 ps ECO'd and bypass, at SS) stays below the script's
(44.1 and 45.7 ps). The two figures are not measured the same way. The script spans every sink
at the middle of its early and late arrival, falling-edge flops and macro pins included, and
its spread over the rising-edge flops alone is 35.2 and 36.6 ps. Sign-off's help does not say
which sinks its figure spans, so we leave the difference at that. Both are under 60 ps.

Failing inputs
--------------

The script must still fail where it should. We ran it with the make rules' command line. On a
copy of the frozen block's new SPEF with the
eight ground capacitances of the ``core_clk`` port net scaled by 10 (8.9 fF to 89 fF), the SS
run exits 1::

    arrival at the pin 0.0 ps (rise, middle of early and late), latest arrival at a sink 600.3 ps from the clock's edge
    all             22708 sinks  insertion  506.7 to  561.7 ps, mean  529.6, skew  55.0 ps, largest slew  67.9 ps
    FAIL SS insertion_ps 561.7 skew_ps 55.0
    MISS insertion 561.7 ps over 380 ps

With ``CLOCK_SPEF`` naming a file that does not exist it exits 1 at once
(``clock report: no file build/clock_test/missing.spef``).

Time
----

CI's flow step (``make final gds``) now makes the frozen block's extraction ahead of its two
clock reports. CI runs no clock report of the ECO'd or bypass block, so nothing else changes
there. We timed that part of the step on the release's frozen layout, one job after the other,
on a machine whose load average stood at about 20 from other work:

==========================================  ===========
Steps after the final layout                Time
==========================================  ===========
Two reports on the layout tool's SPEF       245 s
Extraction, then the two reports            416 s
Extraction alone                            121 s
==========================================  ===========

The extraction keeps a single core busy although it is given two threads (88 s at 99% of a core
in a second run, 1.2 GB). The step grows by 171 s here, of which the reports themselves account for 50 s
that we put down to the load, so CI should take 1.5 to 3 minutes longer than the 31.7 minutes
of ``ci-1.6``. In ``make signoff`` the ECO'd and bypass clock steps gain one extraction each and
the three view builds lose theirs, so its total stays about the same.

Not checked
-----------

- The whole CI was not run on a clean clone, since its flow needs more threads than this run
  had. Its added time is the extraction's, measured here, not a CI figure.
- No view self-test was run (``make views-selftest`` and the others).
- The flow's own slack reports, the kit-update trial and the ECO's timing reports still read the
  layout tool's extraction. Their figures are the flow's, and sign-off's timing stands for the
  limits.
- The pre-route clock report (``clock_tree_SS.rpt``, ``clock_tree_FF.rpt``) still uses the
  placement estimate.
