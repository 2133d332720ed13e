SRAM macro power counted once (record-1.0.1, record-eco-1.0.1)
===============================================================

Sign-off's power check adds the configured ``macro_mw`` to each macro instance's own Liberty
power. The kit's SRAM views carry placeholder internal power and leakage of their own: a clock
pin energy that gives about 2.3 mW a macro at 1.4 GHz, and 128.9 uW of leakage. In release 1.0
each macro therefore counted twice. ``macro_power_mw`` read 200.9 mW in the frozen block where
the specification's figures (3.0 mW for each of the 24 256x256 macros, 1.8 mW for each of the 18
256x128 macros) give 104.4 mW.

The fix
-------

``scripts/macro_models.py`` (``make macro-models``) writes a copy of each SRAM view from the
installed kit into build/macro_models. The copy drops the internal power groups, the power
templates that only they use, and the cell's leakage, and keeps every other line. The script
counts the timing groups, pins, buses, capacitances, limits and tables before and after, and
stops if any of them changed. It refuses a view that is cut short and a view with no power to
remove (``make macro-models-selftest``, run in CI). Both sign-off configurations name the copy
in each ``[[macro]]`` ``lib`` for the slow, typical and fast corners. The flow and the views
still read the kit's views, whose timing is the same.

Runs
----

Both whole sign-off runs were made with ``--record`` on the built layouts of commit 1d1806a, side
by side, on 2026-12-25. The frozen block's layout is the same DEF (md5 51228809) as
``final-k8-6``, and the ECO'd block's is the ``make kit-eco`` output of that layout.

- ``signoff run signoff/remosaic.toml --record`` (run ``record-1.0.1``, 112 min):
  ``SIGNOFF PASS remosaic: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``.
- ``signoff run signoff/remosaic_eco.toml --record`` (run ``record-eco-1.0.1``): ``SIGNOFF PASS
  remosaic-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record``, in 92 min.
  A first start of this run was stopped by hand after 50 minutes, when memory ran short with it,
  the frozen run and a views build side by side. It was then started again.

The record renewed one figure in each configuration of runs/signoff.csv, ``power_mw``. Every
other recorded figure came out as before.

Timing did not move
-------------------

The worst slack of each mode and corner from the two runs. Release 1.0 recorded setup in mode
``func`` at each corner and hold at FF in both modes (``signoff-k8-6``, ``signoff-eco-k8-6``,
runs/release_1_0.rst); the rest stand here for the first time.

================================  =============================  =============================
Slack (ps)                        Frozen                         ECO'd
================================  =============================  =============================
Setup, func SS / TT / FF, 1.0     +43.8 / +77.1 / +94.9          +12.4 / +63.0 / +81.2
Setup, func SS / TT / FF, now     +43.8 / +77.1 / +94.9          +12.4 / +63.0 / +81.2
Hold, func FF / shift FF, 1.0     +12.3 / +3.5                   +12.5 / +12.5
Hold, func FF / shift FF, now     +12.3 / +3.45                  +12.5 / +12.5
Setup, shift SS / TT / FF, now    +591.1 / +630.1 / +650.4       +577.9 / +621.6 / +643.5
Hold, func SS / TT, now           +27.1 / +19.3                  +28.1 / +19.6
Hold, shift SS / TT, now          +15.2 / +8.5                   +28.1 / +19.6
================================  =============================  =============================

The recorded setup and hold slacks (``setup_slack_ns``, ``hold_slack_ns``) in runs/signoff.csv
are equal to the last digit in both configurations.

Power and drop
--------------

==================================  ====================  ====================
Figure, SS, workload                Frozen, 1.0 / now     ECO'd, 1.0 / now
==================================  ====================  ====================
``power_mw``                        237.5 / 142.2 mW      239.1 / 143.8 mW
``macro_power_mw``                  200.9 / 105.5 mW      not kept / 105.6 mW
``sequential_power_mw``             19.4                  19.6 (now)
``clock_power_mw``                  7.3                   7.5 (now)
``combinational_power_mw``          10.0                  11.0 (now)
``leakage_power_mw``                1.8 (now)             2.0 (now)
Drop ``VDD``                        2.15% / 1.07%         2.15% / 1.07%
Drop ``VSS``                        2.67% / 1.42%         2.68% / 1.42%
Drop ``VSS`` in mV                  16.8 / 8.9            16.9 / 9.0
==================================  ====================  ====================

The sequential, clock, combinational and leakage figures are those of the new runs. Release 1.0
kept only ``power_mw``, ``macro_power_mw`` (frozen) and the drop, so the other fields are not
compared. ``macro_power_mw`` is 105.5 mW and not 104.4 mW, because the power check charges the
switching of each macro's output wires to the macro: power/instances.tsv of the run gives each
macro zero internal power and zero leakage, and 6.7 to 57.4 uW of switching (1.14 mW for the
42, and 1.25 mW in the ECO'd block). The total is 36.6 mW
of standard cells (frozen) plus the macros.

The static drop of the frozen block now peaks on ``VSS`` at 1.42% (8.95 mV), under the SRAM
macro ``u_feat_slot_0.u_sram_0`` at (24.3, 311.3) um, and on ``VDD`` at 1.07% (6.74 mV) near the
leaf clock buffer ``clkbuf_leaf_215`` at (454.9, 182.3) um. With 3% allowed per rail, the
parent's own path to the block's straps may now drop 1.93% on ``VDD`` and 1.58% on ``VSS``, in
place of 0.33% (doc/integration.rst, Supplies).
