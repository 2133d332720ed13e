Whole sign-off run on the buffered final layout
===============================================

The second whole run of the sign-off command (run ``signoff-k8-5``) judged the final layout of run
``final-k8-5``, in which the ECO stage buffers the 18 ports that run ``signoff-k8-4`` had failed.
The RTL is the frozen one of commit 37e1a76, and the flow is that of commit 2ce823f. It was started
as ``signoff run signoff/remosaic.toml`` without ``--record``, so the record check compared its
figures with those that the first run wrote to runs/signoff.csv. It took 93 minutes, with a CI run
of a clean clone beside it for the first 24. The verdict::

    PASS  electrical   13 of 13 items passed, 3057 s
    PASS  slack        36 of 36 items passed, 3070 s
    PASS  ir           2 of 2 items passed, 4925 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS remosaic: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

=================================  ==========================  ========================
Figure                             signoff-k8-5                signoff-k8-4
=================================  ==========================  ========================
Setup slack, func SS               +18.3 ps                    +18.3 ps
Hold slack, func FF / shift FF     +12.1 / +4.7 ps             +12.1 / +4.7 ps
Clock latency, skew, slew at SS    349.6 ps, 35.2 ps, 46.9 ps  349.6 ps, 35.2 ps, 46.9 ps
Static drop                        2.67% (16.8 mV)             2.67% (16.8 mV)
Power at SS on the workload        237.0 mW                    237.0 mW
Placed cells                       104,120                     104,102
Unbuffered ports                   0                           18
=================================  ==========================  ========================

Coverage (99.6% of lines, 99.1% of branches) and mutants (90% and 95%) are as in the first run,
with the same four survivors, which runs/signoff_k8_4.rst discusses. The SRAM views are the kit's
abstract and typical-only ones, so timing through the macros, power and drop remain estimates.

Not in this run: the project's own checks, which ran on the same layout one by one (router
markers, connections, scan shift, layout figures, floorplan and scan, four-state reset check),
and ``make signoff`` as one command. The setup slack at SS is 17 ps under the 35 ps that the plan
keeps for the kit update.
