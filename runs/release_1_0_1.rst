Release 1.0.1: make signoff from a clean clone, with --release on both blocks
=============================================================================

Release 1.0.1 is made from commit a18f987 (run ``release-1.0.1``, below). A first attempt from
commit cdfa957 (run ``release-1.0.1-a1``) did not make it, and is kept at the end of this record.

The release run
---------------

``make signoff SIGNOFF_ARGS=--release`` ran once on a clean clone of commit a18f987, with
build/ linked to an empty cache folder, from 2026-12-25 17:27:27 to 20:38:06 UTC (3 h 10.7 min),
and ended with exit 0. scripts/full_signoff.sh passes the argument to both whole sign-off runs,
so the one make call made:

1. the frozen block from synthesis to GDS and the project's own checks on it;
2. the kit-update ECO on that final database and the own checks on the ECO'd layout;
3. the hand-off views of both blocks, their read-back and its self-test, and the SRAM macros'
   sign-off models;
4. ``signoff run signoff/remosaic.toml --release`` and then
   ``signoff run signoff/remosaic_eco.toml --release``, one after the other.

The script's last line::

    own checks: 20 passed, 0 failed; sign-off: SIGNOFF PASS remosaic: 29 passed; not applicable:
    frozen, antenna, rebuilt, levels, faults; ECO sign-off: SIGNOFF PASS remosaic-eco: 30 passed;
    not applicable: antenna, rebuilt, levels, faults

Own checks, each with its time: flow 438 s, route 0 s, connections 37 s, floorplan 9 s,
figures 19 s, power-sources 1 s, xcheck 0 s, scan-shift 7 s, equivalence 82 s, kit-eco 327 s,
eco-figures 34 s, eco-clock 201 s, eco-connections 38 s, eco-scan-shift 7 s, eco-equivalence
67 s, views 309 s, views-eco 308 s, views-selftest 104 s, views-eco-selftest 104 s and
macro-models 1 s, all passing. Both views read back in 13 checks, and the hand-off SDC's worst
port slacks lie within 0.000 ps of the block's constraints at every mode and corner in both.

================================  =============================  =============================
Figure (sign-off, release bars)   Frozen block                   ECO'd block
================================  =============================  =============================
Verdict                           SIGNOFF PASS, 29 checks        SIGNOFF PASS, 30 checks
Run time                          80.0 min (18:02 to 19:22)      75.6 min (19:22 to 20:38)
Record check                      18 of 18 within 2%             18 of 18 within 2%
Setup at SS / TT / FF (func)      +43.8 / +77.1 / +94.9 ps       +12.4 / +63.0 / +81.2 ps
Hold at FF, func / shift          +12.3 / +3.45 ps               +12.5 / +12.5 ps
Mean clock arrival, skew (SS)     296.1 ps, 36.2 ps              307.3 ps, 38.2 ps
Clock slew                        53.5 ps                        55.0 ps
Power at SS, workload             142.2 mW (macros 105.5 mW)     143.8 mW (macros 105.6 mW)
Static drop, VDD / VSS            1.07% / 1.42% (8.95 mV)        1.07% / 1.42% (8.97 mV)
Frozen check                      not applicable                 0 changes to outline, pins,
                                                                 pin order, ports, clock tree
================================  =============================  =============================

The frozen final DEF is the same file as in release 1.0 and ``final-k8-6`` (md5 51228809), and
the ECO'd final DEF is the same file (md5 84988244) as the one that make rebuilt from the same
sources in the working tree that day. The GDS files are 309.4 MB and 314.5 MB.

What changed against release 1.0
---------------------------------

- Each SRAM macro's power is the specification's figure alone. Both configurations read the
  macros' timing from copies of the kit's views without their placeholder power
  (scripts/macro_models.py, runs/macro_power.rst). Power at SS fell from 237.5 to 142.2 mW
  (frozen) and from 239.1 to 143.8 mW (ECO'd), and the worst static drop from 2.67% to 1.42%.
  runs/signoff.csv was renewed for ``power_mw`` alone by the runs ``record-1.0.1`` and
  ``record-eco-1.0.1``.
- The hand-off SDC stands alone, one file for each mode and corner, and its read-back in a
  plain timer is part of the views' check. The views of mode ``shift`` are written and read back
  with the clock gates' test-mode condition dropped from a copy of the kit's sequential views
  (scripts/icg_models.py).
- The integration notes give both blocks' power, its split, the rail currents and the drop, and
  the parent's drop allowance rises from 0.33% to 1.58% (``VSS``) and 1.93% (``VDD``).
- make signoff builds both blocks' views before the sign-off runs and runs the views'
  self-tests. This attempt ran the two sign-off runs side by side; after it, they run one
  after the other again.

What did not change: the RTL, the constraints, the flow and the ECO scripts. The frozen final
DEF is the same file (md5 51228809) as that of ``final-k8-6`` and release 1.0, and the ECO'd
block's counts, clock and slack figures are those of ``kit-eco-k8-6``. The GDS files are rebuilt
from those DEFs. Two builds of the frozen GDS on this day, one in this run and one in the working
tree, differ in 1,758 bytes, all of them in the date fields of the library and structure headers.
Setup and hold are those of release 1.0 at every mode and corner that it recorded.

First attempt (release-1.0.1-a1)
--------------------------------

``make signoff SIGNOFF_ARGS=--release`` ran once on a clean clone of commit cdfa957, with build/
linked to an empty cache folder, from 2026-12-25 12:55:10 UTC, with the two sign-off runs side
by side. All 20 own checks passed, and the frozen block's run passed under the release bars. The
ECO'd block's run was stopped by the kernel's out-of-memory killer at 14:52:44 UTC, 81.8
minutes in, and so gave no verdict. The make call ended with exit 2 after 7,541 s. After it,
scripts/full_signoff.sh ran the two sign-off runs one after the other again (commit 8d0de47),
and the release run above was made from a clean clone of the commit after that.

Own checks of the first attempt
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each step with its time, and the closing lines that the script printed from its log, shortened::

    PASS  flow               436s  make final gds
          PASS FF insertion_ps 211.4 skew_ps 36.2
    PASS  route                0s  python3 scripts/check_route.py
          router markers 0 (0 between supply nets alone) in build/flow/reports/eco_drc.rpt
          setup 35.1 ps, hold 12.7 ps
          PASS
    PASS  connections         46s  make check-connections
          2904218 supply pins, 0 not on their supply net
          check_connections: PASS
    PASS  floorplan           11s  make check-floorplan
          16 chains of 1416 to 1417 flops, 22666 flops in all
          check_floorplan: PASS
    PASS  figures             21s  make layout-figures
          SLVT flops            0 (DFF, SDF, ICG, DHL and DLL masters ending _SL)
          PASS slvt_pct 24.72 utilization_pct 65.30 cells 108255 xp33 29673 slvt_flops 0
    PASS  power-sources        2s  power_sources_current
          VDD: 24 straps, 63 bumps, 63 over a strap, 189 feed points
          VSS: 24 straps, 54 bumps, 54 over a strap, 162 feed points
    PASS  xcheck               0s  scripts/xcheck
          cycles 1818, 768 samples, 45 status beats
          XCHECK PASS
    PASS  scan-shift           8s  make scan-shift
          netlist build/flow/14_final.v, chain list build/flow/reports/scan_chains.txt, 7 s, log in 
          SCAN PASS
    PASS  equivalence         84s  make equivalence LAST_DB=build/flow/14_final.odb
          gates that share their sources with others, told apart by name: 14
          Verdict: EQUIVALENT (exit 0)
    PASS  kit-eco            343s  make kit-update kit-eco kit-eco-gds
          PASS shift after
    PASS  eco-figures         35s  make kit-eco-figures
          PASS slvt_pct 24.88 utilization_pct 65.50 cells 110855 xp33 0 slvt_flops 0
    PASS  eco-clock          205s  make kit-eco-clock
          PASS FF insertion_ps 218.6 skew_ps 37.2
    PASS  eco-connections     42s  eco_connections
          119942 signal nets with two or more pins, 0 without wire
          2887962 supply pins, 0 not on their supply net
          check_connections: PASS
    PASS  eco-scan-shift      12s  make kit-eco-scan-shift
          netlist build/eco/kit_eco.v, chain list build/flow/reports/scan_chains.txt, 11 s, log in b
          SCAN PASS
    PASS  eco-equivalence     78s  make equivalence LAST_DB=build/eco/kit_eco.odb EQ_DIR=build/eqcheck_eco
          gates that share their sources with others, told apart by name: 14
          Verdict: EQUIVALENT (exit 0)
    PASS  views              312s  make -j 4 views
    PASS  views-eco          301s  make -j 4 views-eco
    PASS  views-selftest     104s  make views-selftest
          PASS sdc_budget: the check fails with 'MISS constraints: remosaic_func_SS.sdc: setup_from_
          PASS views self-test
    PASS  views-eco-selftest   107s  make views-eco-selftest
          PASS views self-test
    PASS  macro-models         0s  make macro-models macro-models-selftest
          macro model: build/macro_models/fakeram_256x128.lib: no internal_power group: not the SRAM
          macro models: both damaged inputs refused
    own checks: 20 passed, 0 failed

Sign-off in the first attempt
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both runs started at 13:30:58 UTC, side by side.

- ``SIGNOFF PASS remosaic: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
  faults``, in 89.8 min, under the release bars with nothing open. The record check matched 18 of
  18 figures within 2% of runs/signoff.csv (``record-1.0.1``). Setup +43.8 ps at SS, hold
  +3.45 ps (shift, FF), power 142.2 mW (SRAM macros 105.5 mW), drop 1.07% on ``VDD`` and 1.42%
  (8.95 mV) on ``VSS``, mean clock arrival 296.1 ps at SS, skew 36.2 ps, clock slew 53.5 ps.
- ``signoff run signoff/remosaic_eco.toml --release`` passed 27 checks, with antenna and rebuilt
  not applicable (the last in its log were ``ir`` at 4,216 s and ``macros`` at 4,419 s), and was
  then killed. The kernel's log names the run's Python process, holding 17.4 GB, as the one stopped
  for want of memory. The frozen run was at its routing check at that time. The routing,
  goals, record and verdict of the ECO'd block were not reached. That block's whole run under
  the release bars was last made in release 1.0; ``record-eco-1.0.1`` passed without them.

Hand-off views
--------------

The release run built both blocks' views again, each read back in 13 checks, with the hand-off
SDC's worst port slacks within 0.000 ps of the block's constraints, and both self-tests passed;
its sizes and slacks were not compared with the first attempt's. From the first attempt:
``make views`` and ``make views-eco`` built the views of both blocks in the same call, each read
back in 13 checks, and both self-tests passed on seven damaged copies each. The worst port slacks
from the hand-off SDC in a plain OpenSTA session equal those of the block's constraints on the
same views to the last digit (0.000 ps) at every mode and corner, in both blocks. Sizes from their
manifests:

==========================  ===============  ===============
View                        Frozen           ECO'd
==========================  ===============  ===============
remosaic.gds                309.4 MB         314.5 MB
remosaic.lef                15.4 kB          15.4 kB
Liberty, func (3 corners)   125.4-125.7 kB   124.5-125.2 kB
Liberty, shift (3 corners)  192.2-196.6 kB   192.1-194.9 kB
remosaic.v                  73.5 MB          73.4 MB
SPEF, each corner           296.5 MB         303.9 MB
SDC, func (3 corners)       4.2-4.3 kB       4.2-4.3 kB
SDC, shift (3 corners)      2.6 kB           2.6 kB
Pin order                   2.9 kB           2.9 kB
==========================  ===============  ===============

The head of the frozen block's SDC of mode ``func`` at SS, as written (``remosaic_func_SS.sdc``,
generated by scripts/views_sdc.tcl)::

    # Remosaic engine, hand-off constraints of mode func at corner SS (times in ps, loads in fF)
    # Written by scripts/views_sdc.tcl from the block's constraints of mode func for the layout
    # 14_final. Port budgets count from the clock's arrival at
    # u_config.g_offset_bank[0].bank[52]$_DFFE_PP_/CLK, the register nearest the mean arrival of the
    # block's rising-edge registers at SS (290.262 ps against a mean of 290.261 ps). The clock is
    # propagated, since the tree is built.
    ...
    set_propagated_clock [get_clocks core_clk]
    ...
    set_input_delay -clock core_clk -reference_pin [get_pins {u_config.g_offset_bank\[0\].bank\[52\]$_DFFE_PP_/CLK}] -max 290 $stream_in

The worst port slacks on the views (ps), from the block's constraints and, equal to them, from
the hand-off SDC:

==================  ==========================================  ==========================================
Mode, corner        Frozen: setup in / hold in / setup out /    ECO'd: setup in / hold in / setup out /
                    hold out                                    hold out
==================  ==========================================  ==========================================
func SS             43.7 / 45.1 / 98.5 / 144.9                  8.0 / 46.4 / 86.8 / 150.2
func TT             145.1 / 35.1 / 164.0 / 101.3                119.1 / 35.3 / 156.8 / 106.4
func FF             196.7 / 23.0 / 199.6 / 78.5                 175.3 / 25.7 / 193.5 / 81.1
shift SS            590.8 / 12.9 / 6499.4 / 140.8               578.3 / 50.4 / 6468.1 / 147.2
shift TT            630.1 / 7.0 / 6643.0 / 100.5                621.9 / 37.8 / 6620.8 / 104.9
shift FF            650.7 / 1.4 / 6724.7 / 77.5                 644.3 / 27.4 / 6707.9 / 80.2
==================  ==========================================  ==========================================

These differ from the sign-off runs' figures by up to 4.5 ps (ECO'd input setup at SS: 8.0 on the
views, 12.4 in sign-off; frozen shift hold at FF: 1.4 and 3.45). The views' SPEF is the layout
tool's extraction, and on it the mean clock arrival is about 6 ps earlier than on sign-off's own
extraction of the same layout and rules (mode ``func`` at SS: 290.3 ps for 296.1 ps in the frozen
block, 301.7 ps for 307.3 ps in the ECO'd one). One session with sign-off's SPEF of the frozen
block in place of the views' (mode ``shift`` at FF) chose sign-off's reference register and gave
its +3.45 ps. The cause of the difference between the two extractions was not looked into. It
stays open in the README.

Not run
-------

In the first attempt, the ECO'd block's routing, goals and record checks and its verdict, as
said above; the release run made them. The runs drew
the default mutants and drc windows; no other ``--seed`` was run. CI (.ci/run) was not run in full on this commit before the record was
written: its first five steps (model, cases, macro models, the sign-off run of the RTL with its
mutants, and the four-state check) passed on a clean clone of cdfa957, and the flow steps are
those of release 1.0.
