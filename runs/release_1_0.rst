Release 1.0: make signoff from a clean clone, with --release on both blocks (release-1.0)
=========================================================================================

``make signoff SIGNOFF_ARGS=--release`` ran once on a clean clone of commit b57a8eb, with build/
linked to an empty cache folder, from 2026-12-25 01:36:49 UTC. scripts/full_signoff.sh passes the
argument to both whole sign-off runs, so the one make call made both release runs:

1. the frozen block from synthesis to GDS and the project's own checks on it;
2. ``signoff run signoff/remosaic.toml --release``;
3. the kit-update ECO on that final database, the own checks on the ECO'd layout, and the
   hand-off views of both blocks;
4. ``signoff run signoff/remosaic_eco.toml --release``.

The make call exited 0 after 11,933 s (3 h 18 min 53 s). ``--record`` was not given, so the
record check compared every main figure of each run with runs/signoff.csv, which holds those of
``signoff-k8-6`` and ``signoff-eco-k8-6``: 18 of 18 figures agreed in each run, and the file was
left as it was.

The frozen final DEF is the same file (md5 51228809) as that of ``final-k8-6``. The ECO's
changed counts and its clock, SLVT and slack figures are those of ``kit-eco-k8-6``.

Own checks
----------

Each step with its time, and the closing lines that the script printed from its log, shortened::

    PASS  flow               564s  make final gds
          PASS SS insertion_ps 314.7 skew_ps 42.5
          PASS FF insertion_ps 211.4 skew_ps 36.2
    PASS  route                1s  python3 scripts/check_route.py
          router markers 0 (0 between supply nets alone); setup 35.1 ps, hold 12.7 ps
    PASS  connections         48s  make check-connections
    PASS  floorplan           11s  make check-floorplan
          16 chains of 1416 to 1417 flops, 22666 flops in all
    PASS  figures             23s  make layout-figures
          PASS slvt_pct 24.72 utilization_pct 65.30 cells 108255 xp33 29673 slvt_flops 0
    PASS  power-sources        1s  power_sources_current
    PASS  xcheck               1s  scripts/xcheck
    PASS  scan-shift           8s  make scan-shift
    PASS  equivalence         97s  make equivalence LAST_DB=build/flow/14_final.odb
          Verdict: EQUIVALENT (exit 0)
    PASS  kit-eco            333s  make kit-update kit-eco kit-eco-gds
    PASS  eco-figures         40s  make kit-eco-figures
          PASS slvt_pct 24.88 utilization_pct 65.50 cells 110855 xp33 0 slvt_flops 0
    PASS  eco-clock          219s  make kit-eco-clock
          PASS SS insertion_ps 326.4 skew_ps 43.8
          PASS FF insertion_ps 218.6 skew_ps 37.2
    PASS  eco-connections     35s  eco_connections
    PASS  eco-scan-shift       7s  make kit-eco-scan-shift
    PASS  eco-equivalence     74s  make equivalence LAST_DB=build/eco/kit_eco.odb
          Verdict: EQUIVALENT (exit 0)
    PASS  views               82s  make views
          PASS views (13 checks, check.rpt)
    PASS  views-eco           89s  make views-eco
          PASS views (13 checks, check.rpt)
    own checks: 17 passed, 0 failed

The ECO's count by ``make kit-eco-figures`` (scripts/eco_changes.py, against the frozen DEF)::

    banned instances left 0
    instances changed 32321 (of 113531 frozen, fillers left out)
         27662  swapped
          2011  remapped (2011 remap cells added)
            46  resized
           589  added
             0  removed
          4253  moved
    pins changed 0 of 81
    macros changed 0 of 42
    clock tree cells 1143, changed 0; clock nets 1144, changed 0

Sign-off
--------

Both runs ended in SIGNOFF PASS under the release bars, with no check failing and nothing open
(signoff/pending is empty):

- ``SIGNOFF PASS remosaic: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
  faults``, in 82 min. The configuration freezes nothing, the kit has no antenna rules, no view
  is rebuilt, no macro is a hardened block and no fault is listed.
- ``SIGNOFF PASS remosaic-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults``, in
  89 min. Its frozen check found 0 changes to the outline, pins, pin order, ports and clock tree
  against the frozen final layout of the same make call, and each corner took the update's
  extraction rules (build/kit_update).

=================================  ===========================  ===========================
Figure                             remosaic                     remosaic-eco
=================================  ===========================  ===========================
Setup, func SS / TT / FF           +43.8 / +77.1 / +94.9 ps     +12.4 / +63.0 / +81.2 ps
Worst setup end at SS              feature macro write data     ``s_axis_tvalid`` input
Hold, func FF / shift FF           +12.3 / +3.5 ps              +12.5 / +12.5 ps
Clock arrival, mean at SS/TT/FF    296.1 / 230.6 / 195.6 ps     307.3 / 239.0 / 202.3 ps
Clock skew / slew                  36.2 / 53.5 ps               38.2 / 55.0 ps
Port skew, core_clk at SS          6.8 ps (at most 35.7)        6.8 ps (at most 35.7)
Wire capacitance                   426.2 pF                     473.3 pF
Static drop, VDD / VSS             2.15% / 2.67% (16.8 mV)      2.15% / 2.68% (16.9 mV)
Power at SS, workload              237.5 mW                     239.1 mW
Placed cells                       108,255                      110,855
Lines / branches covered           99.6% / 99.1%                99.6% / 99.1%
Mutants caught, all / control      90% / 95%                    90% / 95%
=================================  ===========================  ===========================

The notes that the runs printed are those of signoff_k8_6.rst and kit_eco.rst: mutants 15, 22,
29 and 95 survive (mutant_29.rst and signoff_k8_4.rst); equivalence and the rtl check compare
with ``scan_en`` at 0 and without the scan outputs, and in rtl 1,026 (frozen) and 1,024 (ECO) of
76,929 compare points rest on 20,000 random cycles; paths through the SRAM macros, power and drop are estimates,
since the macros' views are typical only; the drc deck ran on 346 of the die's 1,728 windows, and
323,947 (frozen) and 326,029 (ECO) markers in 16 rules that stock blocks break too were not
judged; the kit has no LVS deck, so metal and vias were traced to the cells' pins; nets with a
non-default rule were held to the LEF's spacing; no bench run toggles ``scan_clk``, which the
scan shift simulation covers.

Hand-off views
--------------

``make views`` and ``make views-eco`` built the views of both blocks in the same call, each read
back in 13 checks. Sizes from their manifests:

==========================  ===============  ===============
View                        Frozen           ECO'd
==========================  ===============  ===============
remosaic.gds                309.4 MB         314.5 MB
remosaic.lef                15.4 kB          15.4 kB
Liberty, func (3 corners)   125.4-125.7 kB   124.5-125.2 kB
Liberty, shift (3 corners)  192.2-196.6 kB   192.1-194.9 kB
remosaic.v                  73.5 MB          73.4 MB
SPEF, each corner           296.5 MB         303.9 MB
SDC, func / shift           2.9 / 1.8 kB     2.9 / 1.8 kB
Pin order                   2.9 kB           2.9 kB
==========================  ===============  ===============

Not run
-------

Nothing of make signoff was left out. The runs drew the default mutants and drc windows; no
other ``--seed`` was run.
