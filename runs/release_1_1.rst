Release 1.1: make signoff from a clean clone, with --release on all three blocks
================================================================================

Release 1.1 is made from commit 0500253 (run ``release-1.1``, below). It adds the bypass block,
the ECO'd block with the ``MODE`` register added by a functional ECO (record "Bypass ECO on the
ECO'd block"), to the frozen and the ECO'd blocks of release 1.0.1. A first attempt from commit
ffe3fa7 (run ``release-1.1-a1``) stopped in its views step and is kept at the end of this record.

The record runs/signoff.csv was not renewed before this run. It holds the figures of all three
configurations from ``--record`` runs on the same layouts (``record-1.0.1``,
``record-eco-1.0.1`` and ``signoff-bypass-1``), and the record check compares against them.

The release run
---------------

``make signoff SIGNOFF_ARGS=--release`` ran once on a clean clone of commit 0500253, with build/
linked to an empty cache folder, from 2026-12-25 23:32:39 UTC to 2026-12-26 04:25:12 UTC (4 h 52.5 min),
and ended with the closing line below. scripts/full_signoff.sh passes the argument to all three whole sign-off runs, so the
one make call made:

1. the frozen block from synthesis to GDS and the project's own checks on it;
2. the kit-update ECO on that final database and the own checks on the ECO'd layout;
3. the hand-off views of both blocks, their read-back and its self-test;
4. the bypass block's patched bench, its ECO on the ECO'd final database, the own checks on it,
   and its views with their read-back and self-test;
5. the SRAM macros' sign-off models;
6. ``signoff run signoff/remosaic.toml --release``, ``signoff run signoff/remosaic_eco.toml
   --release`` and ``signoff run signoff/remosaic_bypass.toml --release``, one after the other,
   since two side by side do not fit in memory (record "Release 1.0.1").

The script's last line::

    own checks: 29 passed, 0 failed; sign-off: SIGNOFF PASS remosaic: 29 passed; not
    applicable: frozen, antenna, rebuilt, levels, faults; ECO sign-off: SIGNOFF PASS
    remosaic-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults; bypass
    sign-off: SIGNOFF PASS remosaic-bypass: 30 passed; not applicable: antenna, rebuilt,
    levels, faults

The 29 own checks all passed, in 57 minutes, each with its time: flow 486 s, route 0 s,
connections 37 s, floorplan 9 s, figures 18 s, power-sources 1 s, xcheck 0 s, scan-shift 6 s,
equivalence 69 s, kit-eco 325 s, eco-figures 39 s, eco-clock 208 s, eco-connections 42 s,
eco-scan-shift 9 s, eco-equivalence 71 s, views 334 s, views-eco 321 s, views-selftest 110 s,
views-eco-selftest 109 s, bypass-bench 24 s, bypass-eco 61 s, bypass-timing 15 s,
bypass-figures 38 s, bypass-clock 203 s, bypass-connections 36 s, bypass-scan-shift 7 s,
views-bypass 336 s, views-bypass-selftest 112 s and macro-models 1 s. All three blocks' views
read back in 13 checks, and the hand-off SDC's worst port slacks lie within 0.000 ps of the
block's constraints at every mode and corner. The bypass ECO added 21 cells and removed, moved
and resized none, with 0 banned instances, 0 router markers, 56 nets with other wires, setup
and hold passing in the flow, func and shift constraints, and insertion and skew of 326.3 and
43.8 ps at SS and 218.6 and 37.2 ps at FF.

==================================  ========================  ========================  ========================
Figure (sign-off, release bars)     Frozen block              ECO'd block               Bypass block
==================================  ========================  ========================  ========================
Verdict                             SIGNOFF PASS, 29 checks   SIGNOFF PASS, 30 checks   SIGNOFF PASS, 30 checks
Run time                            80.8 min (00:29 to        74.6 min (01:50 to        79.9 min (03:05 to
                                    01:50)                    03:05)                    04:25)
Record check                        18 of 18 items pass       18 of 18 items pass       18 of 18 items pass
Setup at SS / TT / FF (func)        +43.8 / +77.1 / +94.9 ps  +12.4 / +63.0 / +81.2 ps  +14.1 / +63.0 / +81.2 ps
Hold at FF, func / shift            +12.3 / +3.45 ps          +12.5 / +12.5 ps          +12.5 / +12.5 ps
Mean clock arrival, skew (SS)       296.1 ps, 36.2 ps         307.3 ps, 38.2 ps         307.3 ps, 38.2 ps
Clock slew                          53.5 ps                   55.0 ps                   55.0 ps
Power at SS, workload               142.2 mW (macros 105.5)   143.8 mW (macros 105.6)   143.8 mW (macros 105.6)
Static drop, VDD / VSS              1.07% / 1.42% (8.95 mV)   1.07% / 1.42% (8.97 mV)   1.07% / 1.42% (8.97 mV)
Coverage, lines / branches          99.6% / 99.1%             99.6% / 99.1%             99.4% / 98.8%
Mutants, all / control              90% / 95%                 90% / 95%                 90% / 95%
Frozen check                        not applicable            0 changes to outline,     0 changes to outline,
                                                              pins, pin order, ports,   pins, pin order, ports,
                                                              clock tree                placement, clock tree
Changes against the frozen start    --                        2,600 added, 29,719       21 added, 0 removed,
                                                              resized, 4,253 moved,     resized or moved, 56
                                                              46,379 nets rerouted      nets rerouted
==================================  ========================  ========================  ========================

Coverage of the bypass block is 99.4% of lines and 98.8% of branches here, where the
``--record`` run read 99.6% and 99.1%: at a release, sign-off counts the design description's
own twelve runs alone, and not the extra bench. The ECO'd block's changes are counted against
the frozen layout, and the bypass block's against the ECO'd block's final layout.

The three final DEFs are the same files as before: the frozen block's as in releases 1.0 and
1.0.1 (md5 51228809), the ECO'd block's as in release 1.0.1 (md5 84988244), and the bypass
block's as in run ``bypass-eco-1`` (md5 a408fe3a). The frozen and ECO'd blocks' figures are
those of release 1.0.1 to the last digit given there. The views of the bypass block are the
same files as those built in the working tree for ``bypass-eco-1``, and the frozen block's
views are the same as those of a build in the working tree on the same day.

What changed against release 1.0.1
----------------------------------

- The bypass block, with its patched RTL and bench, ECO, own checks, views and sign-off
  configuration (records "Bypass ECO on the ECO'd block" and "Mutant draws of the bypass
  sources", integration notes "Bypass block (release 1.1)").
- The bypass block's bench checks the latency of every flush sample, against the
  specification's latency definition as corrected in its "Latency" section (commit 50b6111).
  The released bench is unchanged.
- The ECO change report also counts the nets whose wires changed (commit 1ac7aca).
- Each view session writes its own copy of the model constraints (commit 0500253); see the
  first attempt below.

What did not change: the frozen RTL, the constraints, the flow, the kit-update ECO and the
released bench and cases. After this run had started, the bypass block's bench gained three
more checks and two runs (commits 10e6091 and 435bceb, record "Mutant draws of the bypass
sources"). Release 1.1 does not contain them; sign-off's function checks, the twelve mutant
draws and CI passed on them (runs ``signoff-bypass-bench-3``, ``mutants-bypass-b2`` to
``-b13`` and ``ci-1.3``).

First attempt (release-1.1-a1)
------------------------------

``make signoff SIGNOFF_ARGS=--release`` started on a clean clone of commit ffe3fa7, with build/
linked to an empty cache folder, at 2026-12-25 22:58 UTC. The frozen block's flow and own
checks and the kit-update ECO with its checks all passed. The views step failed after 33 s::

    Error: views_model.tcl, 70 views: no min clock tree path in remosaic_func_FF

The three corners of a mode are written side by side (make -j 4), and each session wrote the
mode's model constraints to one shared file and read it back. The FF session read the file
while another session was rewriting it, found no clock (``set_propagated_clock names
nothing``), and wrote a model without a clock tree path. Each session now writes its own copy
(commit 0500253), and the run was stopped at 23:21 UTC and made again from a clean clone of that
commit. The race could have given a damaged model in earlier builds without an error too. The
bypass block's views from the earlier working-tree build are the same files as this run's, and
the frozen block's views built in the working tree with the fix match this run's, so the views
compared here were not affected. Those of releases 1.0 and 1.0.1 were not kept and could not be
compared.
