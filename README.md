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

The frozen design is **signed off**: the whole sign-off run on the final
layout of run `final-k8-5`, in both modes at SS, TT and FF, ended in
`SIGNOFF PASS` with 29 checks passing (run `signoff-k8-5`). The SRAM views are
typical-only abstracts, so timing through the macros, power and drop are
estimates. The first whole run (`signoff-k8-4`) had failed on 18 unbuffered
ports, which the ECO stage now buffers.

## RTL freeze

The RTL was frozen at commit 37e1a76 (the output FIFO's read past its last
entry), and rtl/ has not changed since. A later RTL change needs a reason
from a report, a review or a failing test. The outline is fixed with it:

| Outline | Width | Height | Area |
|---|---|---|---|
| Die | 474.34 um | 355.59 um | 168,669.1 um2 |
| Core | 470.02 um | 351.27 um | 165,102.5 um2 |

The core is a 4:3 rectangle sized for 63% utilization of the synthesized cells
and the macros, and holds 65.1% in the final layout (run `final-k8-5`).

## Targets and results

| Target | Limit | Result | Run |
|---|---|---|---|
| Core clock, setup | 714 ps | +18.3 ps at SS, +73.0 at TT, +101.1 at FF | sign-off `signoff-k8-5` |
| Hold | 0 ps | +4.7 ps (shift, FF), +12.1 ps (func, FF) | sign-off `signoff-k8-5` |
| Throughput | 1000 samples per kcycle | 1000 | bench `test=workload`, sign-off `bench` |
| Latency | at most 32 cycles | 28 in the workload, 29 under link stalls | bench, every run |
| Cells | about 84,000 | 86,779 synthesized, 104,120 in the final layout without fill and taps | `signoff-k8-5`, `final-k8-5` |
| Starting utilization | 63% | 63.0% (65.1% final) | `place-k8`, `final-k8-4` |
| Outline | 4:3 rectangle | see RTL freeze | `place-k8` |
| Static IR drop | at most 3% per rail | 2.67% (16.8 mV) at bump feed points | sign-off `signoff-k8-5` |
| Clock insertion | at most 380 ps | 356.5 ps at SS, 227.6 ps at FF (sign-off: 349.6 ps mean at SS) | `final-k8-5`, `signoff-k8-5` |
| Clock skew | at most 60 ps | 42.2 ps at SS, 30.1 ps at FF | `final-k8-5` |
| Router markers | 0 | 0, and 0 in sign-off's routing check | `final-k8-5`, `signoff-k8-5` |
| SLVT share | at most 35% of instances | 25.3% | `final-k8-5` |
| Scan chains | 16, every flop | 16 of 16 flush with their exact lengths | `final-k8-5` |
| Mutants | 85% of 30, 70% of 20 control | 90% and 95%, four survivors listed below | sign-off `signoff-k8-5` |
| Coverage | 90% lines and branches | 99.6% of lines, 99.1% of branches | sign-off `signoff-k8-5` |

Runs are listed in [runs/runs.csv](runs/runs.csv) with a record of each in
runs/. The flow's own slack figures before `final-k8-4` were timed without the
extracted wires and are not comparable (runs/signoff_slack_final_k8_3.rst).

## Status

Closed:

- Specification ([doc/plan.rst](doc/plan.rst)), interface
  ([doc/interface.rst](doc/interface.rst)) and the design review table
  ([doc/design_review.rst](doc/design_review.rst)).
- Bit-exact reference model (model/) and generated test cases (tests/cases/).
- Full RTL at K = 8, one module per file (rtl/), frozen.
- Self-checking testbench with 12 runs, a four-state reset check
  (scripts/xcheck) and a scan shift simulation of the final netlist
  (scripts/scan_shift).
- The flow from synthesis through scan, clock tree, routing, ECO, fill and
  GDS, at full size in CI.

Open:

- Setup slack at SS is +18.3 ps, under the 35 ps that the plan keeps for the
  kit update. The trial of the update (runs/kit_update_trial.rst) costs about
  21 ps of setup and 16 ps of insertion, and 2,015 xp33 cells of 14 functions
  with no other drive need a remap. The kit update itself has not started.
- The equivalence check proves the synthesized and the placed netlist, but on
  the final netlist it gives no answer, because the tree builder's 256 copies
  of clock gates have no partner in the RTL. Sign-off's own `equiv` and `rtl`
  checks pass on the final netlist. Listed in signoff/pending.
- Four mutants survive the bench (runs/signoff_k8_4.rst), within the bars. Two change only
  `m_axis_tdata` while `m_axis_tvalid` is low, which the interface leaves open,
  one cannot show at a port, and one showed at no port in any run.
- The global router counts 5,626 tracks of overflow against its reduced
  capacity on M4 to M6, with no gcell edge short of tracks; the detailed route
  is clean (runs/route_congestion.rst).
- The plan's clock H-tree asks for double width and spacing. The kit's rules
  make double width illegal, so the tree uses double spacing only. The
  constraints set no clock-path slew limit, so no own slew script is run;
  sign-off's `clocks` check measured 46.9 ps against its 60 ps.
- `make signoff` has not been run end to end. Its parts were run one by one:
  the flow, the own checks and the whole sign-off command.
- The locked limits give a planned cell count of 168,000, twice the
  requirements' estimate of about 84,000. It is listed in signoff/pending, and
  the project holds itself to the estimate.

## Building and testing

The test command, which CI runs on a clean clone, is

    scripts/ci.sh

It runs the model's self-test, checks that the generated cases are current,
runs `signoff run signoff/remosaic.toml --only lock,design,bench,mutants`, the
four-state reset check, the flow at full size to GDS, the router markers and
final slack against signoff/pending, the final layout's connections (no
unrouted signal net, no loose supply pin), the scan shift simulation, the
layout figures, the floorplan and scan check, `signoff run --early` on the placed
design and the equivalence check of the placed netlist against the RTL. It
ends with a count of passed and failed steps.

The flow is driven by make, one database and DEF a stage under build/flow/:

    make synth          # synthesis at the slow corner
    make place          # floorplan, power grid, scan, placement, repair
    make route          # clock tree, repair, global and detailed routing
    make final gds      # ECO, final views and GDS
    make check-floorplan check-connections scan-shift layout-figures
    make kit-trial      # the kit update's wire model and cell bans on the final layout
    make signoff        # all of the above from the committed sources, then the whole sign-off run

`make signoff` runs scripts/full_signoff.sh: the layout, the project's own
checks (router markers and slack, connections, floorplan and scan targets, layout figures,
feed points of the drop run, four-state reset check, scan shift simulation,
equivalence of the final netlist) and `signoff run signoff/remosaic.toml` with
every check. A stage reruns only when the content of its inputs changes.
build/ is meant to be a link to a cache folder outside the checkout.

## Tools

- `signoff`, the machine's sign-off command, configured in
  signoff/remosaic.toml with the locked limits in
  signoff/remosaic.limits.toml and the drop run's feed points in
  signoff/power_sources.toml (generated by scripts/power_sources.py).
- The synthesis, layout, simulation and equivalence tools named in
  [tools/README.rst](tools/README.rst), with their versions and the steps each
  one runs.
- Verilator 5, OpenROAD, KLayout, Python 3 and the ASAP7 platform of
  OpenROAD-flow-scripts in `$FLOW_HOME`.
