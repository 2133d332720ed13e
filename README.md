# Remosaic engine

The remosaic engine converts the quad-Bayer mosaic of a stacked 50 MP image
sensor into a standard Bayer mosaic at full resolution. It sits on the sensor's
logic die between the readout front end (west) and the CSI-2 link layer (east),
takes and gives one 10-bit sample per cycle on AXI4-Stream at 1.4 GHz, and
computes every output sample as a softmax-weighted sum of same-colour
candidates in a 7x7 window, scored by learned INT8 features. The block is one
level, `remosaic`, on ASAP7 with 42 SRAM line-buffer macros and 8 candidates
per sample.

![Layout of the remosaic level](doc/layout.png)

The RTL in this tree differs from release 1.1 in one respect: a status
packet's beats take credits like samples, so that no sample waits behind a
status packet for more than 32 cycles (record "Status beats take credits",
runs/status_credits.rst). From the committed sources, with an empty build
folder, the flow rebuilds the frozen block from synthesis to GDS, applies the
late kit update to it by ECO and adds bypass mode to the ECO'd block by a
functional ECO. On those layouts the project's 30 own checks pass (run
`own-checks-status-c`), and all three blocks are **signed off**: each passes
its whole sign-off run on the layouts of commit 9454cba (`SIGNOFF PASS`,
runs `signoff-frozen-status-c`, `signoff-eco-status-c` and
`signoff-bypass-status-c`).

Bypass mode passes the input mosaic to the output unchanged (`MODE` at
0x004, [doc/interface.rst](doc/interface.rst)), so that the sensor can be
brought up without the learned weights. The RTL and bench changes are
patches in eco/bypass that make applies to copies, and `make bypass-eco`
adds 21 cells to the ECO'd layout by script, moving, removing and resizing
none. The SRAM views are typical-only abstracts, so timing through the
macros, power and drop are estimates.

Release 1.1 (commit 0500253, runs/release_1_1.rst) signed off the three
blocks as they were laid out before status beats took credits, with one
`make signoff SIGNOFF_ARGS=--release` on a clean clone. Its layouts and
views are not those of this tree.

## RTL freeze

The RTL was frozen at commit 37e1a76 (the output FIFO's read past its last
entry). It changed once since, at commit acdf81d, where status beats take
credits, for the failing run `test=status_wait` (record "Status beats take
credits"), and all three blocks were laid out again from it. A later RTL
change needs a reason from a report, a review or a failing test. The outline
is fixed with it, at 8704 sites by 1301 rows (flow/settings.tcl), and its area
is a locked goal:

| Outline | Width | Height | Area |
|---|---|---|---|
| Die | 474.34 um | 355.59 um | 168,669.1 um2 |
| Core | 470.02 um | 351.27 um | 165,102.5 um2 |

The core is the 4:3 rectangle that 63% utilization of the frozen RTL's
synthesized cells and macros gave. The synthesis of this tree fills 63.06% of
it, the frozen layout 65.26% and the ECO'd one 65.46% (runs
`layout-status-credits-b` and `layout-status-credits-c`).

## Targets and results

The blocks that this tree builds, from the RTL in which status beats take
credits. Sign-off figures come from the blocks' whole runs
`signoff-frozen-status-c`, `signoff-eco-status-c` and
`signoff-bypass-status-c`, clock insertion and skew from the project's clock
script on sign-off's extraction, and the other figures from the layout runs
`layout-status-credits-b` (frozen) and `layout-status-credits-c` (ECO'd and
bypass) and their own checks (`own-checks-status-c`), record "Status beats
take credits".

| Target | Limit | Frozen block | ECO'd block | Bypass block |
|---|---|---|---|---|
| Core clock, setup at SS | 714 ps | +11.8 ps (+50.5 TT, +72.0 FF) | +17.4 ps (+82.7 TT, +102.3 FF) | +17.4 ps (+82.7 TT, +102.3 FF) |
| Hold at FF | 0 ps | +12.1 ps in both modes | +12.2 ps in both modes | +11.2 ps in both modes |
| Throughput | 1000 samples per kcycle | 1000, bench `test=workload` | 1000, the same bench (netlist proved equal) | 1000, bench `test=workload` and `test=bypass_full` |
| Latency | at most 32 cycles | 28 in the workload, 29 behind a waiting status packet (`test=status_wait`) | the same RTL | 29 in both modes in `status_wait` and `bypass_status_wait` |
| Clock insertion (clock script) | at most 380 ps | 328.1 ps at SS, 222.0 ps at FF | 342.8 ps at SS, 234.0 ps at FF | 342.9 ps at SS, 234.1 ps at FF |
| Clock skew (clock script) | at most 60 ps | 43.9 ps at SS, 44.7 ps at FF | 42.5 ps at SS, 48.3 ps at FF | 42.4 ps at SS, 48.3 ps at FF |
| Static IR drop | at most 3% per rail | 1.42% (8.93 mV) on VSS, 1.07% on VDD | 1.42% (8.96 mV) on VSS, 1.07% on VDD | 1.42% (8.96 mV) on VSS, 1.07% on VDD |
| Power at SS, workload | no limit | 142.3 mW (SRAM macros 105.5 mW) | 143.9 mW (SRAM macros 105.6 mW) | 143.9 mW (SRAM macros 105.6 mW) |
| SLVT share | at most 35% | 21.03% | 21.35% | 21.35% |
| Banned cells (xp33, SLVT sequential) | 0 after the update | 30,485 xp33, 0 SLVT flops | 0 | 0 |
| Signal layers | M1 to M7 | M2 to M7, router markers 0 | the same, router markers 0 | the same, router markers 0 |
| Scan chains | 16, every flop | 16 of 16 flush | 16 of 16 flush | 16 of 16 flush |
| Equivalence with the RTL | proved | final netlist, exit 0 | final netlist, exit 0 | three proofs through the patched RTL's synthesis, exit 0 |
| Cells | about 84,000 | 87,316 synthesized, 107,349 placed | 110,298 placed | 110,319 placed (21 added) |
| Die area | 168,600 to 168,700 um2 | 168,669.1 um2 (474.34 x 355.59 um) | the same outline | the same outline |
| Mutants | 85% of 30, 70% of 20 control | 90% and 95%, four survivors | the same bench | 90% and 95%, the same four survivors |
| Coverage | 90% lines and branches | 99.62% and 99.12% | the same bench | 99.62% and 99.13% |

Release 1.1, signed off on the RTL before status beats took credits:

| Target | Limit | Frozen block, `release-1.1` | ECO'd block, `release-1.1` | Bypass block, `release-1.1` |
|---|---|---|---|---|
| Core clock, setup at SS | 714 ps | +43.8 ps (+77.1 TT, +94.9 FF) | +12.4 ps (+63.0 TT, +81.2 FF) | +14.1 ps (+63.0 TT, +81.2 FF) |
| Hold at FF | 0 ps | +3.5 ps (shift), +12.3 ps (func) | +12.5 ps (both modes) | +12.5 ps (both modes) |
| Throughput | 1000 samples per kcycle | 1000, bench `test=workload` | 1000, the same bench (netlist proved equal) | 1000 in both modes, bench `test=workload` and `test=bypass_full` |
| Latency | at most 32 cycles | 28 in the workload, 29 under link stalls | the same | 28 in both modes, 31 at most under link stalls with every flush sample checked (`make bypass-bench`) |
| Clock insertion (clock script) | at most 380 ps | 321.4 ps at SS, 216.4 ps at FF, `clock-rcx` | 333.3 ps at SS, 223.5 ps at FF, `clock-rcx` | 333.3 ps at SS, 223.5 ps at FF, `clock-rcx` |
| Clock skew (clock script) | at most 60 ps | 44.1 ps at SS, 36.4 ps at FF, `clock-rcx` | 45.7 ps at SS, 37.7 ps at FF, `clock-rcx` | 45.7 ps at SS, 37.7 ps at FF, `clock-rcx` |
| Static IR drop | at most 3% per rail | 1.42% (8.95 mV) on VSS, 1.07% on VDD | 1.42% (8.97 mV) on VSS, 1.07% on VDD | 1.42% (8.97 mV) on VSS, 1.07% on VDD |
| Power at SS, workload | no limit | 142.2 mW (SRAM macros 105.5 mW) | 143.8 mW (SRAM macros 105.6 mW) | 143.8 mW (SRAM macros 105.6 mW) |
| SLVT share | at most 35% | 24.72% | 24.88% | 24.87% |
| Banned cells (xp33, SLVT sequential) | 0 after the update | 29,673 xp33, 0 SLVT flops | 0 | 0 |
| Signal layers | M1 to M7 | M2 to M7, router markers 0 | the same, router markers 0 | the same, router markers 0 |
| Scan chains | 16, every flop | 16 of 16 flush | 16 of 16 flush | 16 of 16 flush |
| Equivalence with the RTL | proved | final netlist, exit 0 (651 gate copies joined) | final netlist, exit 0 | proved against the patched RTL through its synthesis, exit 0 in three proofs (run proof-bypass-chain); sign-off's equiv and rtl pass |
| Cells | about 84,000 | 86,779 synthesized, 108,255 placed | 110,855 placed | 110,876 placed (21 added) |
| Starting utilization | 63% | 63.0% (65.3% final) | 65.5% | 65.5% |
| Mutants | 85% of 30, 70% of 20 control | 90% and 95%, four survivors | the same bench | 90% and 95%, the same four survivors |
| Coverage | 90% lines and branches | 99.6% and 99.1% | the same bench | 99.4% and 98.8% (design runs alone, as counted at a release) |

Sign-off figures come from the three runs of `release-1.1`, clock insertion
and skew from the project's clock script on the release's final layouts, read
with sign-off's extraction (run `clock-rcx`, runs/clock_extraction.rst), and
bench figures from sign-off's bench check. The release's layouts are the same
as those of `final-k8-6` (the same final DEF), `kit-eco-k8-6` (the same counts
and figures) and `bypass-eco-1` (the same final DEF). Runs are listed in [runs/runs.csv](runs/runs.csv) with a record of
each in runs/. The closure of the frozen block (setup margin and insertion) is
in runs/frozen_closure.rst, the ECO in runs/kit_eco.rst.

In this tree the kit-update ECO changed 33,434 of 112,625 instances
(fillers left out), by `make kit-eco-figures` in run `own-checks-status-c`:
28,313 swapped to the next legal drive, 2,172 remapped to two legal cells
each, none resized, 777 hold buffers added, none removed and 3,833 moved.
Pins, macros and the clock tree's cells did not change. The same script
counts 49,208 nets with other wires (6,020 rewired, 40,239 redrawn by the
router with the same pins and 2,949 added), as sign-off's `nets_rerouted` 49,208 in `signoff-eco-status-c`. The bypass ECO then
added 21 cells to the ECO'd layout (two scan flops, 17 gates and two
scan-link inverters) and removed, resized and moved none, by
`make bypass-figures`; the script counts 82 nets with other wires (31
rewired, 21 added and 30 redrawn by the router with the same pins), as
sign-off's `nets_rerouted` 82 in `signoff-bypass-status-c`, which also counts
21 cells added and none removed, resized or moved.

## Hand-off views

`make views` builds the frozen block's views into build/views, and
`make views-eco` the ECO'd block's into build/views_eco (`make views-bypass`
the bypass block's into build/views_bypass), each with a read-back
against its DEF (13 checks), and `make views-selftest views-eco-selftest`
damages one view at a time and passes only when the read-back fails on each
(`make views-bypass-selftest` likewise).
They are built, never committed, and build/views/MANIFEST lists them with
their sizes. The frozen block's, from `own-checks-status-c`:

| View | Files | Size |
|---|---|---|
| GDS | remosaic.gds | 310 MB |
| LEF abstract | remosaic.lef | 15 kB |
| Liberty, func and shift at SS, TT, FF | remosaic_MODE_CORNER.lib | 129 to 200 kB each |
| Netlist | remosaic.v | 74 MB |
| SPEF (one set of rules serves every corner) | remosaic_SS/TT/FF.spef | 291 MB |
| SDC by mode and corner, standing alone | remosaic_MODE_CORNER.sdc | 2.5 to 4.2 kB each |
| Pin order | remosaic_pins.csv | 3 kB |

The hand-off SDC of each mode and corner names the register clock pin that
the port budgets count from in this layout, in place of the sign-off script
that measures it, and sources nothing (scripts/views_sdc.tcl). The read-back
loads the views' netlist, SPEF and SDC in a plain OpenSTA session and holds
each mode's worst port slacks at each corner to those of the block's own
constraints on the same views.

The SPEF is extracted from the final DEF by the open extractor that sign-off
runs, with the same rules and via resistances (scripts/extract_spef.tcl), in
the layout's folder, where the clock report reads it too. The views copy it,
so a view build needs the block's clock report first (`make final`,
`make kit-eco-clock` or `make bypass-clock`).

[doc/integration.rst](doc/integration.rst) gives the top-level owner the
pins, port budgets, clock insertion at SS, TT and FF, reset and scan use,
supplies and feed points with the parent's drop allowance, the blocks' power
and rail currents, keep-outs, and what differs between the two blocks.

## Status

Closed:

- Specification ([doc/plan.rst](doc/plan.rst)), interface
  ([doc/interface.rst](doc/interface.rst)) and the design review table
  ([doc/design_review.rst](doc/design_review.rst)).
- Bit-exact reference model (model/) and generated test cases (tests/cases/).
- Full RTL at K = 8, one module per file (rtl/), frozen.
- Self-checking testbench with 12 runs, which judges the latency of every
  sample, the credits and the time to the next beat after a frame (record
  "Released bench checks"), a four-state reset check
  (scripts/xcheck) and a scan shift simulation of the final netlists
  (scripts/scan_shift).
- The flow from synthesis through scan, clock tree, routing, ECO, fill and
  GDS, and the kit-update ECO, at full size in CI.
- The final netlists of both blocks are proved equal to the RTL in CI and in
  make signoff. The tree builder's clock-gate copies are joined back to their
  gates first (scripts/join_gate_copies.py), and the proof then runs on that
  netlist.
- signoff/pending is empty.
- Release 1.0: `make signoff` with `--release` on both configurations, from
  a clean clone (runs/release_1_0.rst).
- Release 1.0.1: each SRAM macro's power counted once, the hand-off SDC
  standing alone, both blocks' power in the integration notes, and one
  `make signoff SIGNOFF_ARGS=--release` from a clean clone in which both
  blocks pass (runs/release_1_0_1.rst).
- Release 1.1: the three blocks from one `make signoff
  SIGNOFF_ARGS=--release` on a clean clone (runs/release_1_1.rst).
- Bypass mode (release 1.1): specification, model and cases, RTL and bench
  patches with 13 runs of the bypass block's own (25 with the released
  runs), the ECO on the ECO'd layout, its own checks
  and views, and a whole sign-off run that passes (`signoff-bypass-1`,
  runs/bypass_eco.rst), with the review's findings DR-18 to DR-21.

- Status beats take credits (commit acdf81d): the run `test=status_wait`
  fails on the RTL before it with latencies of 33 to 37 and passes after it
  with 29, in both modes, and the bench's credit check counts status beats
  (record "Status beats take credits"). The three blocks were laid out again
  from it on the fixed outline, pass the 30 own checks and pass their whole
  sign-off runs (`signoff-frozen-status-c`, `signoff-eco-status-c`,
  `signoff-bypass-status-c`).

Open:

- The blocks of this tree have not been through one
  `make signoff SIGNOFF_ARGS=--release` on a clean clone, as the releases
  were; each whole run was made on its own in the working build folder.
- The write data of feat_slot_0's two outer macros crosses a raw column from
  the band, and the frozen layout's worst setup path (+11.8 ps) is one of those
  wires. The kit-update ECO met setup only after it wired seven of them anew
  within 1.2 times their span (record "Status beats take credits").
- The kit-update ECO keeps the clock tree's cells and pins, but 14 of its
  1,247 clock nets, most of them macro clock nets, come out of the ECO's route
  with other wires. `make kit-eco-figures` does not compare clock wires; the
  clock report's skew stays at 42.5 ps at SS and 48.3 ps at FF.
- CI took 51.6 minutes beside a sign-off run (run `ci-2.2`), over its half
  hour: the kit-update ECO's route after the banned-cell swaps needs four
  calls (21.7 minutes). It has not been timed alone on this tree.
- The bench holds the engine to the gap that a source leaves after a frame
  (3W + 33 after the last sample, 4W + 33 after a padded last line or an
  early end) only in frames during which the link layer stayed ready. The
  interface now states that the engine is idle 3 cycles after a frame's last
  output sample is transferred, but the bench does not judge that cycle
  after a link stall, so an engine that waits four cycles more before going
  idle after a stalled frame passes every run (run `bench-idle-4-stalled`,
  record "Released bench checks").
- Of the 36 mutants that survived the default draw and twelve more draws on
  the bypass sources, 23 are now caught by a test and 5 are proved to change
  no port. The 14 in clock-gate enables are caught only by the project's
  clock-gate check, which sign-off's bench may not run, so sign-off's
  mutants check still counts them. Eight have neither a test nor a proof:
  four change only rows that the edge masks make invalid, one only the raw
  macros' stored bits, one loads a flag without a transfer (its proof gave
  no answer), one gives a credit too many after a padded line's drain
  shift, and one raises `s_axis_tready` a cycle later at a frame end, which
  the specification allows (runs/mutant_survivors.rst).
- The views handed over with release 1.1 carry the layout tool's
  extraction. Views built now carry sign-off's (runs/views_parasitics.rst);
  the next release hands them over.
- The clock wires of the eight outer feature macros run 64 um over a raw
  group's corner, and their route depends on congestion there
  (runs/frozen_closure.rst).
- Hold in the shift mode at FF was +3.45 ps in release 1.1's frozen block,
  from `scan_in[10]` to the scan input of a register behind a clock gate
  (`u_window.g_column[2].column_entries[212]`). The frozen layout of this
  tree gives +12.1 ps (run `signoff-frozen-status-c`).
- Mode `shift` holds the clock gates' test enable at 1, and the kit's ICG
  model then passes no clock in a plain timer. The views are written and
  read back with a build-time copy of the kit's sequential Liberty without
  that condition (scripts/icg_models.py). A parent that times mode `shift`
  needs the same change (doc/integration.rst, Views).
- The global router runs with cut capacity on M4 to M6. At the real capacity
  no gcell edge is over (runs/route_congestion.rst).
- The plan's clock H-tree asks for double width and spacing. The kit's rules
  make double width illegal, so the tree uses double spacing only. The
  constraints set no clock-path slew limit; sign-off measured 53.5 ps against
  its 60 ps.

## Building and testing

The test command, which CI runs on a clean clone, is

    scripts/ci.sh

It runs the model's self-test, checks that the generated cases are current,
writes the SRAM macros' sign-off models and checks that the writer refuses
damaged views, runs `signoff run signoff/remosaic.toml --only lock,design,bench,mutants`, the
four-state reset check, the flow at full size to GDS, the router markers and
final slack against signoff/pending, the final layout's connections (no
unrouted signal net, no loose supply pin), the scan shift simulation, the
layout figures, the floorplan and scan check, `signoff run --early` on the
placed design, the equivalence check of the final netlist against the RTL,
the kit-update ECO with its banned and changed instance counts, and for the
bypass block of release 1.1 the patched copy's design and bench runs
(`signoff run signoff/remosaic_bypass.toml --only design,bench`), the
clock-gate check of both RTLs with the mutant check's self-test, its
four-state reset check, the bypass ECO with its change counts and timing, and
the project's proof of its netlist against the patched RTL with the failing
copy. It ends with a count of passed and failed steps. On a clean clone of 57d910b, alone on the machine,
it passed 21 of 21 steps in 26.7 minutes, 7.1 of them in the bypass block's
proofs (run `ci-1.2`), and on 435bceb, beside a sign-off run, in 31 minutes
(run `ci-1.3`). On a8d54d4, with nothing else started on the machine, it took
32.6 minutes (run `ci-1.5`), and on 65c43ab, whose ECO change reports parse
only the nets whose routing text differs, 31.7 minutes (run `ci-1.6`). The
flow and the bypass proofs vary by a minute or more from run to run. On
f6a1d28, with the bench's new checks, the clock-gate check, the project's
proof of the bypass netlist and the flow step's extraction for its clock
report (at two make jobs, so the flow step took 431 s as before), it passed
23 of 23 in 36.3 minutes, 9.0 of them in sign-off's `equiv` and `rtl` checks
of the bypass netlist (run `ci-1.7`). Those two checks now run only in the
bypass block's whole sign-off run, since the project's proof covers that
netlist in CI in 2.6 minutes. On 8427847, without them, CI passed 23 of 23
in 27.6 minutes (run `ci-1.8`), and on 9590bb3 in 28.6 minutes (run
`ci-1.9`). On 8c69da1, with the changed RTL and the outline sized from
synthesis, it passed 23 of 23 in 37.8 minutes (run `ci-2.1`). On 9454cba,
with the fixed outline and beside a whole sign-off run, it passed 23 of 23 in
51.6 minutes, 21.7 of them in the kit-update ECO, whose route after the
banned-cell swaps took four calls (run `ci-2.2`).

The flow is driven by make, one database and DEF a stage under build/flow/:

    make synth          # synthesis at the slow corner
    make place          # floorplan, power grid, scan, placement, repair
    make route          # clock tree, repair, global and detailed routing
    make final gds      # ECO, final views and GDS
    make check-floorplan check-connections scan-shift layout-figures route-overflow
    make equivalence    # the last layout netlist against the RTL
    make kit-update     # the update's banned cells and wire rules, from the installed kit
    make kit-eco kit-eco-gds kit-eco-figures kit-eco-clock kit-eco-scan-shift
    make views views-eco  # hand-off views of the frozen and the ECO'd block
    make bypass-src bypass-bench bypass-xcheck    # release 1.1: patched RTL and bench copies
    make bypass-eco bypass-gds bypass-synth bypass-timing bypass-figures bypass-clock bypass-scan-shift
    make views-bypass views-bypass-selftest
    make signoff        # all of the above from the committed sources, and the three whole sign-off runs
    make gating-check gating-check-bypass    # clock gates of the released and the patched RTL
    make mutant-check mutant-check-selftest  # survivor patches in tests/cases/mutants against their checks

`make signoff` runs scripts/full_signoff.sh: the layout, the project's own
checks (router markers and slack, connections, floorplan and scan targets,
layout figures, feed points of the drop run, four-state reset check, scan
shift simulation, equivalence of the final netlist), then the ECO and its own
checks, the views of both blocks with their read-back and its self-test,
the bypass block's bench, ECO, own checks (with the proof of its netlist
against the patched RTL) and views, the SRAM macros'
sign-off models, and last `signoff run signoff/remosaic.toml`,
`signoff run signoff/remosaic_eco.toml` and
`signoff run signoff/remosaic_bypass.toml`, one after the other. Two whole
runs side by side do not fit in the machine's 47 GB (runs/release_1_0_1.rst).
`make signoff SIGNOFF_ARGS=--record` renews runs/signoff.csv, and
`make signoff SIGNOFF_ARGS=--release` applies the release bars to every run,
as releases 1.0 and 1.0.1 did. On a clean clone of 6b5f84b its 30 own
checks passed in 61.7 minutes, and that run was stopped before the whole
sign-off runs (run `own-checks-1.1.1`). A stage reruns
only when the content of its inputs changes. build/ is meant to be a link to a
cache folder outside the checkout.

## Tools

- `signoff`, the machine's sign-off command, configured in
  signoff/remosaic.toml for the frozen block and signoff/remosaic_eco.toml
  for the ECO'd block (the update's extraction rules and a frozen table), and
  signoff/remosaic_bypass.toml for the bypass block of release 1.1 (the
  patched RTL and bench copies, the update's rules and a frozen table on the
  ECO'd layout). All three read the SRAM macros' timing from copies of the kit's views without their
  placeholder power, which `make macro-models` writes into build/
  (scripts/macro_models.py), so that each macro's power is the specification's
  `macro_mw` alone. The locked limits are in
  signoff/remosaic.limits.toml and the drop run's feed points in
  signoff/power_sources.toml (generated by scripts/power_sources.py).
- The synthesis, layout, simulation and equivalence tools named in
  [tools/README.rst](tools/README.rst), with their versions and the steps each
  one runs.
- Verilator 5, OpenROAD, KLayout, Python 3 and the ASAP7 platform of
  OpenROAD-flow-scripts in `$FLOW_HOME`.
