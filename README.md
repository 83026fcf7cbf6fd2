# daisy-rxfe

daisy-rxfe is the receive front end of a DVB-S2X satellite demodulator. It takes the four
10-bit lanes of a two-way interleaved I/Q ADC, each on its own recovered clock, finds word
boundaries from a PRBS-15 training pattern, removes up to 64 words of lane skew, corrects each
sub-converter's offset, gain and timing skew from blind estimates, and recovers symbol timing with
a Gardner loop and a Farrow interpolator. It delivers up to two interpolants per core cycle on a
64-bit AXI4-Stream, and is configured over a 32-bit AXI4-Stream control ring. The block is one
flat level in IHP SG13G2 at 120 MHz with eight SRAM macros.

![routed block](runs/layout_final.png)

## Targets and results

The figures come from the full sign-off run `full-2` on the database and GDS built by the flow
of commit 811a9a3 (record in `runs/04_signoff_electrical.rst`), unless the row names another
source. The slow corner is 1.08 V, 125 C with maximum RC, the fast one 1.32 V, -40 C with
minimum RC. The SRAMs are timed by the kit's Liberty views at each corner.

| target | limit | measured | source |
|---|---|---|---|
| setup slack, func and shift, every corner | >= 0 ns | +0.368 ns | full-2 |
| hold slack, every mode and corner | >= 0 ns | +0.058 ns | full-2 |
| core_clk insertion delay and skew, slow | <= 2.7 ns, <= 0.8 ns | 2.055 ns, 0.302 ns | clock report on the full-2 database |
| lane clock insertion delay and skew, slow | <= 1.5 ns, <= 0.5 ns | 0.666 ns, 0.098 ns (worst lane) | clock report on the full-2 database |
| Gray-bus source to synchronizer | <= 4.0 ns | 0.673 ns (bus 2, slow) | Gray-bus report, full-2 parasitics |
| Gray-bus arrival spread | <= 1.0 ns | 0.283 ns (bus 2, slow) | Gray-bus report, full-2 parasitics |
| lane pins to aligned sample | <= 12 core cycles beyond skew | 11.65 cycles | bench run alignment, full-2 |
| timing loop, NCO step back to NCO | <= 18 cycles | 12 cycles at order 1 | timing recovery unit check, commit 7d5df4f |
| symbol rate, sustained workload | >= 100 Mbaud | 100.007 Mbaud | bench run workload, full-2 |
| static IR drop per rail | <= 3% | 0.07% (fed over every TopMetal1 pin) | full-2 |
| planned size | 32,000 cells, ceiling 64,000 | 47,425 logic cells | full-2 |
| outline | 3:2, 53% starting utilization | 2,099.55 x 1,399.70 um, 52.89% | floorplan check, run 02 (commit 0d274a2) |
| slew, capacitance, fanout | kit and SDC limits | 1 slew and 1 load miss at SRAM pins | full-2 |
| DRC, LVS, antennas, routing | no marker | 0, clean, 0, 0 | full-2 |
| coverage, lines and branches | >= 90% | 97.8%, 95.1% | full-2 |
| mutants caught, all and control | >= 85%, 70% | 93.3%, 85.0% | full-2 |
| scan shift through twelve chains | every chain | 256 bits through each | scan shift simulation, full-2 database |

## Status

The design is not signed off. Run `full-2` passed 28 checks and failed only ``electrical``:
one lane-buffer SRAM address pin is 11 ps over its slew limit and one SRAM output drives
80.9 fF against 64 fF at the slow corner. Both stand in `signoff/pending`.

Open beyond that:

- The IR drop was taken with the block fed over every TopMetal1 pin, not at the feed points of
  the chip's grid, so it shows little. `[power]` sources are not yet set.
- The hand-off views other than the GDS (LEF, Liberty, netlist, SPEF and SDC copies, pin orders)
  are not yet built by the Makefile, and no ECO has been run.
- `make signoff` has not yet been run from a clean checkout. The runs recorded here were made
  stage by stage.
- The block is 48% over the planned 32,000 cells with FARROW_ORDER at 1
  (`runs/01_trial_order2.rst`).
- Lane clock wander is taken as one word peak to peak. With one word either way, an earlier
  bench measured 12.77 cycles from pins to aligned sample, over the limit of 12.
- RTL freeze has not been declared.

## Building and testing

You need the tools of this machine's image: Verilator, Yosys (with `read_slang`), OpenROAD,
OpenROAD-flow-scripts in `$FLOW_HOME`, KLayout, Icarus Verilog, Python 3 with numpy, the IHP
SG13G2 kit in `$PDK_ROOT`, and the sign-off command `signoff`, which is the project's sign-off.
Only its verdict SIGNOFF PASS signs the design off.

| command | what it does |
|---|---|
| `make ci NUM_CORES=8` | the test command: lock, design and testbench checks by `signoff`, the unit benches, the model check, the flow through global placement with its guards, `signoff run --early` on the placed database and the floorplan and scan check |
| `make unit` | the unit benches of lanes, correction, timing recovery and ring |
| `make model-check` | the model's self-checks and the freshness of the generated cases |
| `make place` | synthesis, floorplan, macros, pins, scan, power grid and placement |
| `make` | the flow through routing and the GDS, with the floorplan and clock checks |
| `make signoff` | the flow, the full sign-off and the own checks (scan shift, four-state, Gray bus) |
| `make checks` | scan shift simulation, four-state reset simulation and Gray-bus report |

Each flow stage writes its database under `build/flow/` and runs again only when the content of
its inputs changes. `build` should be a link to a folder outside the checkout.

## Documents

The specification is in [doc/specification.rst](doc/specification.rst) with its unit chapters,
the ports and registers in [doc/interface.rst](doc/interface.rst), the review table in
[doc/design_review.rst](doc/design_review.rst) and the notes for chip integration in
[doc/integration.rst](doc/integration.rst). The testbench's runs are listed in
[tb/test_plan.rst](tb/test_plan.rst), and the flow runs in [runs/README.rst](runs/README.rst).
