Whole sign-off run on the final layout
======================================

The first whole run of the sign-off command (run ``signoff-k8-4``) judged the final layout of run
``final-k8-4``, the frozen RTL of commit 37e1a76 and the flow of commit bb152a2, in both modes at
SS, TT and FF. It was started as ``signoff run signoff/remosaic.toml --record`` and took 86
minutes beside other work. Its verdict was FAIL on one item of one check, with 27 checks passing::

    FAIL  electrical   12 of 13 items passed, 2953 s
            fail port_buffers: 18 ports meet logic with no buffer or pad between: core_rst_n, s_axis_tvalid,
            scan_out[0], scan_out[10], scan_out[11] and 13 more
    PASS  slack        36 of 36 items passed, 2958 s
    PASS  ir           2 of 2 items passed, 4506 s
            note: static, with ideal supplies: VDD at the 189 points of power.sources; VSS at the 162 points of power.sources
    SIGNOFF FAIL remosaic (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The checks lock, size, structure, bench, design, coverage, equiv, mutants, placement, crossings,
rtl, gatesim, lvs, grid, drc, parasitics, macros, slack, corners, exceptions, constrained, clocks,
sdc, power, ir, routing and goals passed. Antenna, frozen, rebuilt, levels and faults had nothing
to judge, and record wrote runs/signoff.csv (this run's figures, written by the command).

Figures
-------

=================================  ==========================  ========================
Figure                             Result                      Limit or aim
=================================  ==========================  ========================
Setup slack, func SS / TT / FF     +18.3 / +73.0 / +101.1 ps   0, aim 35 ps at SS
Hold slack, func SS / TT / FF      +29.3 / +17.6 / +12.1 ps    0
Hold slack, shift SS / TT / FF     +13.0 / +7.6 / +4.7 ps      0
Clock latency and skew at SS       349.6 ps, 35.2 ps           380 ps, 60 ps
Clock slew                         46.9 ps                     60 ps (ASAP7)
Static drop                        2.67% (16.8 mV)             3%
Power at SS on the workload        237.0 mW (200.9 in macros)  none
Line and branch coverage           99.6%, 99.1%                90%
Mutants, all and control           90%, 95%                    85%, 70%
Router markers, DRC violations     0, 0                        0
Synthesized cells                  86,779                      about 84,000
=================================  ==========================  ========================

The SRAM views are the kit's abstract and typical-only ones, so timing through the macros, power
and drop are estimates, as the command notes.

What followed
-------------

The 18 ports get a buffer each in the ECO stage, which finds every port whose net has more than
one other pin or whose one other pin is not on a buffer or inverter. On the layout of run
``final-k8-5`` it placed exactly these 18, and the flow's slack stayed at +11.6 ps of setup and
+12.5 ps of hold. The setup slack at SS is 17 ps under the 35 ps that the plan keeps for the kit
update, which the trial in kit_update_trial.rst puts at 21 ps.

The mutants check passed its bars with four survivors. The survivors were run beside the RTL in
lockstep over every bench run, from all-zero and all-one starts, and in probes of resets of 4 to
63 cycles:

- Mutant 22 (slot 0's ``fetch_wraps`` not held) changes only the address pins of a macro whose
  chip enable is low, so no port can show it.
- Mutant 29 (slot 2's ``boundary_next`` not reset) misaligns slot 2's reads for line 0 and the
  first word of line 1, which no centre uses before the line's last boundary realigns them. No
  port showed it. A second reset of exactly the right length might carry a wrong feature to
  ``m_axis_tdata`` while ``m_axis_tvalid`` is low. This was left open here; the later record
  mutant_29.rst traces why no port, ``m_axis_tdata`` with valid low included, can show it.
- Mutants 15 and 95 (reset in the enables of the window's first stage and the candidate decode)
  change only ``m_axis_tdata`` while ``m_axis_tvalid`` is low, which the interface leaves open.
  The bench judges data on transfers only, so these two stay as listed weaknesses of the bench.
