make signoff from a clean clone: the frozen block (signoff-k8-6)
================================================================

``make signoff SIGNOFF_ARGS=--record`` ran on a clean clone of commit 16d8506, with build/
linked to an empty cache folder. It built the frozen block from synthesis to GDS (run
``final-k8-6``), ran the project's own checks on the final layout, and then the whole
``signoff run signoff/remosaic.toml --record``, in both modes at SS, TT and FF. At that commit
make signoff covered the frozen block only; the kit-update ECO and the hand-off views were
added to it later (kit_eco.rst).

Wall time was 104 min 55 s: the flow to GDS 8 min 26 s, the own checks about 3 min, the
sign-off run 93 min. The final DEF is the same file (md5 51228809) as that of the trial runs
``fz`` and ``fx4`` built in the working folder.

Own checks
----------

::

    PASS  flow               506s  make final gds
          PASS SS insertion_ps 314.7 skew_ps 42.5
          PASS FF insertion_ps 211.4 skew_ps 36.2
    PASS  route                0s  python3 scripts/check_route.py
          router markers 0 (0 between supply nets alone) in build/flow/reports/eco_drc.rpt
          setup 35.1 ps, hold 12.7 ps
    PASS  connections         42s  make check-connections
    PASS  floorplan           10s  make check-floorplan
    PASS  figures             25s  make layout-figures
          PASS slvt_pct 24.72 utilization_pct 65.30 cells 108255 xp33 29673 slvt_flops 0
    PASS  power-sources        2s  power_sources_current
    PASS  xcheck               0s  scripts/xcheck
    PASS  scan-shift          10s  make scan-shift
    PASS  equivalence         94s  make equivalence LAST_DB=build/flow/14_final.odb
          Verdict: EQUIVALENT (exit 0)
    own checks: 9 passed, 0 failed

Sign-off
--------

The run ended in ``SIGNOFF PASS remosaic: 28 passed; not applicable: frozen, antenna, rebuilt,
levels, faults, record``. No check failed. The notes that the run printed:

- mutants: survivors 15, 22, 29 and 95, the same four as before (signoff_k8_4.rst and
  mutant_29.rst).
- equiv and rtl: compared with ``scan_en`` at 0 and without the scan outputs; in rtl, 1,026 of
  76,929 compare points (the aggregation's group sums) rest on 20,000 random cycles.
- slack: paths through the SRAM macros are estimates, since their views are typical only.
- power and ir: the macros' power is the specification's estimate, so power and drop are
  estimates; activity comes from a run without cell delays.
- drc: the deck ran on 346 of 1,728 windows; 323,947 markers lie in 16 rules that stock blocks
  break too and are not judged.
- lvs: the kit has no LVS deck, so metal and vias were traced to the cells' pins.
- routing: nets with a non-default rule were held to the LEF's spacing.
- bench: no run toggles ``scan_clk``; the scan shift simulation covers it.

============================  ===========================  ===========================
Figure                        signoff-k8-5                 signoff-k8-6
============================  ===========================  ===========================
Setup, func SS / TT / FF      +18.3 / +73.0 / +101.1 ps    +43.8 / +77.1 / +94.9 ps
Hold, func FF                 +12.1 ps                     +12.3 ps
Hold, shift FF                +4.7 ps                      +3.5 ps
Clock arrival, mean at SS     349.6 ps                     296.1 ps
Clock skew / slew             35.2 / 46.9 ps               36.2 / 53.5 ps
Static drop                   2.67% (16.8 mV)              2.67% (16.8 mV)
Power at SS                   237.0 mW                     237.5 mW
Placed cells                  104,120                      108,255
============================  ===========================  ===========================

``--record`` renewed runs/signoff.csv from this run.

Not run
-------

``signoff run signoff/remosaic.toml --release`` was not run on this layout: the machine runs one
whole sign-off at a time, and the ECO'd block's whole run came next.
