# daisy-rxfe

daisy-rxfe is the receive front end of a DVB-S2X satellite demodulator. It takes the four
10-bit lanes of a two-way interleaved I/Q ADC, each on its own recovered clock, finds word
boundaries from a PRBS-15 training pattern, removes up to 64 words of lane skew, corrects each
sub-converter's offset, gain and timing skew from blind estimates, and recovers symbol timing with
a Gardner loop and a Farrow interpolator. It delivers up to two interpolants per core cycle on a
64-bit AXI4-Stream, and is configured over a 32-bit AXI4-Stream control ring. The block is one
flat level in IHP SG13G2 at 120 MHz with eight SRAM macros.

![placed block](runs/layout_placed.png)

## Targets and results

The figures come from the full sign-off run ``full-1`` (database and GDS built by the flow of
commit 0035a01, RTL and bench of commit ba9bbd7) unless the row names another source. The
slow corner is 1.08 V, 125 C with maximum RC, the fast one 1.32 V, -40 C with minimum RC.

| target | limit | measured | source |
|---|---|---|---|
| setup slack, func and shift, slow, typical and fast | >= 0 ns | +0.311 ns (func, slow) | full-1 |
| hold slack, every mode and corner | >= 0 ns | +0.0002 ns (func, fast) | full-1 |
| core_clk insertion delay, slow | <= 2.7 ns | 1.98 ns | full-1 |
| clock skew at registers | <= 0.8 ns core, 0.5 ns lanes | 0.30 ns (worst clock) | full-1 |
| lane clock insertion delay, slow | <= 1.5 ns | 0.50 to 0.61 ns | full-1 |
| Gray-bus arrival spread | <= 1.0 ns | 0.23 ns (bus 2, slow, placement estimate) | `make gray-bus`, detail_place of commit 0d274a2 |
| Gray-bus source to synchronizer | <= 4.0 ns | 0.60 ns (bus 2, slow, placement estimate) | same |
| lane pins to aligned sample | <= 12 core cycles beyond skew | 11.65 cycles | bench run alignment, commit ba9bbd7 |
| timing loop, NCO step to NCO | <= 18 cycles | 12 cycles at order 1 | timing recovery unit check, commit 7d5df4f |
| symbol rate, sustained workload | >= 100 Mbaud | 100.007 Mbaud | bench run workload, commit ba9bbd7 |
| static IR drop per rail | <= 3% | 0.07% (fed over every TopMetal1 pin) | full-1 |
| planned size | 32,000 cells, ceiling 64,000 | 47,425 logic cells | full-1 |
| outline | 3:2, 53% starting utilization | 2,099.55 x 1,399.70 um, 52.89% | run 02 |
| DRC, LVS, antennas, routing | no marker | 0, clean, 0, 0 | full-1 |
| coverage, lines and branches | >= 90% | 97.8%, 95.1% | full-1 |
| mutants caught, all and control | >= 85%, 70% | 93.3%, 85.0% | full-1 |

## Status

The design is not signed off. The full sign-off run ``full-1`` ended in SIGNOFF FAIL with 27
checks passed and three failed:

- ``crossings``: the lane crossings and resets had no ``[[crossing]]`` entries. They are listed
  now and have not been run again.
- ``electrical``: 19 pins in the estimator's window logic exceed their slew limit (2.82 ns
  against 2.51 ns) and one lane-buffer SRAM output drives 67 fF against 64 fF, at the slow corner.
- ``record``: there is no ``runs/signoff.csv`` yet.

Each stands in ``signoff/pending`` with its figure. The block is 48% over the planned 32,000
cells, with FARROW_ORDER at 1 (see ``runs/01_trial_order2.rst``). The IR drop was taken with the
block fed over every TopMetal1 pin, not at the feed points of the chip's grid, so it shows little.
The Gray-bus figures rest on placement estimates and not yet on extracted parasitics. No ECO has
been run and the hand-off views other than GDS are not yet built. Figures that depend on the
SRAMs come from the kit's Liberty views at each corner.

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
| `make checks` | scan shift simulation, four-state reset simulation and Gray-bus report |

Each flow stage writes its database under `build/flow/` and runs again only when the content of
its inputs changes. `build` should be a link to a folder outside the checkout.

## Documents

The specification is in [doc/specification.rst](doc/specification.rst) with its unit chapters,
the ports and registers in [doc/interface.rst](doc/interface.rst), the review table in
[doc/design_review.rst](doc/design_review.rst) and the notes for chip integration in
[doc/integration.rst](doc/integration.rst). The testbench's runs are listed in
[tb/test_plan.rst](tb/test_plan.rst), and the flow runs in [runs/README.rst](runs/README.rst).
