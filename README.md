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

The design is **not signed off**. The RTL is complete and passes its
testbench, and the flow reaches a routed layout and GDS, but no whole sign-off
run has been made yet and the routed layout still misses hold at the fast
corner (below).

## Targets and results

| Target | Limit | Result | Run |
|---|---|---|---|
| Core clock | 714 ps | +79.1 ps at SS on the final layout, extracted | `final-k8-3` |
| Hold (FF) | 0 ps | -21.1 ps on the final layout (s_axis inputs), open | `final-k8-3` |
| Throughput | 1000 samples per kcycle | 1000 | bench `test=workload`, sign-off `bench` |
| Latency | at most 32 cycles | 28 in the workload, 29 under link stalls | bench, every run |
| Cells | about 84,000 | 86,641 synthesized, 97,558 placed with taps and repair | `place-k8` |
| Starting utilization | 63% | 63.0% (65% placed) | `place-k8` |
| Outline | 4:3 rectangle | die 474.34 x 355.59 um, core 470.02 x 351.27 um | `place-k8` |
| Static IR drop | at most 3% per rail | 0.69% early estimate at placement | `place-k8` |
| Clock insertion | at most 380 ps | 350.8 ps at SS, 223.2 ps at FF | `final-k8-3` |
| Clock skew | at most 60 ps | 34.3 ps at SS, 34.5 ps at FF | `final-k8-3` |
| Router markers | 0 | 0 | `final-k8-3` |
| SLVT share | at most 35% of instances | 22% at the first placement | `place-k16` |
| Mutants | 26 of 30, 14 of 20 control | 27 of 30, 19 of 20 | sign-off `mutants` |
| Coverage | 90% lines and branches | passes | sign-off `coverage` |

Runs are listed in [runs/runs.csv](runs/runs.csv) with a record of each in
runs/. The figures of `place-k8` and `final-k8-3` come from commit 97f3bc1 of
the RTL, and those of `final-k8-3` from the flow of commit 80d4ab8.

## Status

Closed so far:

- Specification ([doc/plan.rst](doc/plan.rst)), interface
  ([doc/interface.rst](doc/interface.rst)) and the design review table
  ([doc/design_review.rst](doc/design_review.rst)).
- Bit-exact reference model (model/) and generated test cases (tests/cases/).
- Full RTL at K = 8, one module per file (rtl/).
- Self-checking testbench with 12 runs, passing in Verilator and in the
  simulator, and a four-state reset check (scripts/xcheck).
- Synthesis, floorplan, power grid, scan insertion and placement, with the
  early sign-off run and the floorplan check passing.

Open:

- The clock tree, routing, ECO and GDS stages run. Hold at the fast corner
  misses by 21 ps on the input ports, and no whole sign-off run has been made.
- The equivalence check proves the synthesized and the placed netlist. On the
  final routed netlist it has given no answer yet.
- The kit update (ECO) has not been started.
- The sign-off command's planned cell count in the locked limits is 168,000,
  twice the requirements' estimate of about 84,000. It is listed in
  signoff/pending. The project holds itself to the estimate in runs/.

## Building and testing

The test command, which CI runs on a clean clone, is

    scripts/ci.sh

It runs the model's self-test, checks that the generated cases are current,
runs `signoff run signoff/remosaic.toml --only lock,design,bench,mutants`, the
four-state reset check, the flow at full size, the floorplan and scan check,
`signoff run --early` on the placed design and the equivalence check of the
last netlist against the RTL. It ends with a count of passed and failed steps.

The flow is driven by make, one database and DEF a stage under build/flow/:

    make synth          # synthesis at the slow corner
    make place          # floorplan, power grid, scan, placement, repair
    make route          # clock tree, repair, global and detailed routing
    make final gds      # ECO, final views and GDS
    make check-floorplan

A stage reruns only when the content of its inputs changes. build/ is meant
to be a link to a cache folder outside the checkout.

## Tools

- `signoff`, the machine's sign-off command, configured in
  signoff/remosaic.toml with the locked limits in
  signoff/remosaic.limits.toml.
- The synthesis, layout, simulation and equivalence tools named in
  [tools/README.rst](tools/README.rst), with their versions and the steps each
  one runs.
- Verilator 5, OpenROAD, KLayout, Python 3 and the ASAP7 platform of
  OpenROAD-flow-scripts in `$FLOW_HOME`.
