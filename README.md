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

The figures come from the full sign-off run `final` (record in `runs/07_final_signoff.rst`) on the
database and GDS that `make signoff` built from a clean checkout of commit ff57703
(`runs/06_clean_make_signoff.rst`), unless the row names another source. The slow corner is
1.08 V, 125 C with maximum RC, the fast one 1.32 V, -40 C with minimum RC. The SRAMs are timed
by the kit's Liberty views at each corner.

| target | limit | measured | source |
|---|---|---|---|
| setup slack, func and shift, every corner | >= 0 ns | +0.348 ns | final |
| hold slack, every mode and corner | >= 0 ns | +0.057 ns | final |
| core_clk insertion delay and skew, slow | <= 2.7 ns, <= 0.8 ns | 2.053 ns, 0.295 ns | clock report in the clean `make signoff` |
| lane clock insertion delay and skew, slow | <= 1.5 ns, <= 0.5 ns | 0.666 ns, 0.099 ns (worst lane) | clock report in the clean `make signoff` |
| Gray-bus source to synchronizer | <= 4.0 ns | 0.648 ns (bus 2, slow) | Gray-bus report in the clean `make signoff` |
| Gray-bus arrival spread | <= 1.0 ns | 0.272 ns (bus 2, slow) | Gray-bus report in the clean `make signoff` |
| lane pins to aligned sample | <= 12 core cycles beyond skew | 11.65 cycles | bench run alignment, final |
| timing loop, NCO step back to NCO | <= 18 cycles | 12 cycles at order 1 | timing recovery unit check, commit 7d5df4f |
| symbol rate, sustained workload | >= 100 Mbaud | 100.007 Mbaud | bench run workload, final |
| static IR drop per rail | <= 3% | 0.067%, fed at the chip's TopMetal2 crossings | final |
| planned size | 32,000 cells, ceiling 64,000 | 47,425 logic cells | final |
| outline | 3:2, 53% starting utilization | 2,099.55 x 1,399.70 um, 52.90% | floorplan check in the clean `make signoff` |
| slew, capacitance, fanout | kit and SDC limits | no miss | final |
| DRC, LVS, antennas, routing | no marker | 0, clean, 0, 0 | final |
| coverage, lines and branches | >= 90% | 97.8%, 95.1% | final |
| mutants caught, all and control | >= 85%, 70% | 100%, 100% (50 caught, 3 proved equivalent) | final |
| scan shift through twelve chains | every chain | 256 bits through each | scan shift simulation in the clean `make signoff` |
| four-state control outputs after reset | none unknown | 18 of 18 known | four-state simulation in the clean `make signoff` |

## Status

The design is signed off: run `final` gave SIGNOFF PASS with 30 checks passed, in both modes at
the slow, typical and fast corners, and `signoff/pending` is empty and removed. The clean
`make signoff` before it rebuilt every stage from commit ff57703 in 56 minutes and passed every
own check; its sign-off failed only because the two electrical pending rows had nothing left
under them (`runs/06_clean_make_signoff.rst`). The hand-off views are built by `make views`, and
the LEF, Liberty models and pin orders are committed in `views/`.

The RTL is frozen at commit ea79fd9, the last commit that changed `rtl/`. A later RTL change
needs a reason from a report, a review finding or a failing test, named in its commit.

Open and known weak:

- The block is 48% over the planned 32,000 cells with FARROW_ORDER at 1
  (`runs/01_trial_order2.rst`). The correction and the estimator take 11.4k and 13.3k cells
  against 7k and 9k planned.
- The estimator's step logic (`u_estimator/u_step`) holds the worst setup paths of run `final`
  (+0.348 ns into `u_step/remainder[26]` at the slow corner). It was not split into more
  pipeline stages.
- Lane clock wander is taken as one word peak to peak. With one word either way, an earlier
  bench measured 12.77 cycles from pins to aligned sample, over the limit of 12.
- Two mutants, 15 and 99 in `tb/test_plan.rst`, change no output, with the argument given there.
- The chip's TopMetal2 pitch of 75.6 um behind the feed points is an assumption that the chip
  must confirm (`doc/integration.rst`).
- The hand-off SDC copies source the sign-off tool's helper procedures.

## Building and testing

You need the tools of this machine's image: Verilator, Yosys (with `read_slang`), OpenROAD,
OpenROAD-flow-scripts in `$FLOW_HOME`, KLayout, Icarus Verilog, Python 3 with numpy, the IHP
SG13G2 kit in `$PDK_ROOT`, and the sign-off command `signoff`, which is the project's sign-off.
Only its verdict SIGNOFF PASS signs the design off.

| command | what it does |
|---|---|
| `make ci NUM_CORES=8` | the test command: lock, design, testbench, coverage and mutants checks by `signoff`, the unit benches, the model check, the four-state check, the flow through global placement with its guards, each guard stopping a bad input, `signoff run --early` on the placed database and the floorplan and scan check |
| `make unit` | the unit benches of lanes, correction, timing recovery and ring |
| `make model-check` | the model's self-checks and the freshness of the generated cases |
| `make place` | synthesis, floorplan, macros, pins, scan, power grid and placement |
| `make` | the flow through routing, the ECO stage and the GDS, the hand-off views, the feed points, the layout picture, and the floorplan and clock checks |
| `make views` | the hand-off views in `build/flow/views` (`doc/integration.rst`) |
| `make signoff` | everything `make` builds, the full sign-off and the own checks (scan shift, four-state, Gray bus); `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make checks` | scan shift simulation, four-state reset simulation and Gray-bus report |

Each flow stage writes its database under `build/flow/` and runs again only when the content of
its inputs changes. `build` should be a link to a folder outside the checkout.

## Documents

The specification is in [doc/specification.rst](doc/specification.rst) with its unit chapters,
the ports and registers in [doc/interface.rst](doc/interface.rst), the review table in
[doc/design_review.rst](doc/design_review.rst) and the notes for chip integration in
[doc/integration.rst](doc/integration.rst). The testbench's runs are listed in
[tb/test_plan.rst](tb/test_plan.rst), and the flow runs in [runs/README.rst](runs/README.rst).
