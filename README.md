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

Unless a row names another source, the figures come from the release run of release 1.1, the
sign-off run with the release bars (`runs/11_release_1_1.rst`), on the database, GDS and views
that `make` built from a clean checkout of commit ca10e06, signed off at commit 95ea18e. The slow
corner is 1.08 V, 125 C with maximum RC, the fast one 1.32 V, -40 C with minimum RC. The SRAMs are
timed by the kit's Liberty views at each corner. Each figure is the worst that its run measured,
and the margin is its distance to the limit.

| target | limit | measured (worst) | margin | source |
|---|---|---|---|---|
| setup slack, func and shift, every corner | >= 0 ns | +0.408 ns, func at slow, `u_estimator/state[3]` to `u_regs/g_correction[2].offset_value[3]` | 0.408 ns | release run |
| hold slack, every mode and corner | >= 0 ns | +0.056 ns, shift at fast, port `lane_data2[6]` to `g_lane[2].u_lane_frontend/capture[6]` | 0.056 ns | release run |
| clock gating setup and hold, every corner | >= 0 ns | +2.822 ns setup at slow, +0.376 ns hold at fast, at the `GATE` pins of all 71 gates | 0.376 ns | timing reports of the record run on the same build |
| power on the sustained workload | <= 58.0 mW, release 1.1's goal (65.8 mW at release 1.0) | 56.607 mW: clock trees 9.862, flops 23.013, other logic 6.447, SRAMs 17.285 | 1.393 mW | release run |
| core_clk insertion delay and skew, slow | <= 2.7 ns, <= 0.8 ns | 2.360 ns, 0.474 ns, through the clock gates | 0.340 ns, 0.326 ns | clock report in the release `make signoff` |
| lane clock insertion delay and skew, slow | <= 1.5 ns, <= 0.5 ns | 0.941 ns (lane 3), 0.175 ns (lane 3) | 0.559 ns, 0.325 ns | clock report in the release `make signoff` |
| Gray-bus source to synchronizer | <= 4.0 ns | 0.902 ns (bus 3, slow) | 3.098 ns | Gray-bus report in the release `make signoff` |
| Gray-bus arrival spread | <= 1.0 ns | 0.503 ns (bus 3, slow) | 0.497 ns | Gray-bus report in the release `make signoff` |
| lane pins to aligned sample | <= 12 core cycles beyond skew | 11.9999 cycles, unit run `align` at a lane clock shift of 0.7 words with a full word of wander | 0.0001 cycles, about 1.5 ps: the design sits at the limit | `make unit-lanes-sweep` in `make ci` on a clean clone of commit ca10e06 (the same at dcd356f) |
| timing loop, NCO step back to NCO | <= 18 cycles | 12 cycles at order 1 | 6 cycles | `make unit-timing-recovery` in `make ci` on a clean clone of commit ca10e06 |
| symbol rate, sustained workload | >= 100 Mbaud | 100.007 Mbaud | 0.007 Mbaud | bench run `workload`, release run |
| static IR drop per rail | <= 3% | 0.085% (`VSS`), fed at the chip's TopMetal2 crossings | 2.92 points | release run |
| die area | <= 2,940,000 um2 | 2,938,740 um2, the outline of release 1.0 | 1,260 um2 (0.04%) | release run |
| outline | 3:2, 53% starting utilization | 2,099.55 x 1,399.70 um, 52.45% (52.90% at release 1.0, before the gates removed the enable multiplexers) | a goal; the outline is frozen | floorplan check in the release `make signoff` |
| planned size | 32,000 cells, ceiling 64,000 | 45,697 logic cells | 43% over the plan, 18,303 cells under the ceiling | release run |
| slew, capacitance, fanout | kit and SDC limits | no miss; worst 2.264 ns of 2.507 (`u_estimator/g_rail[0].u_window/_7209_/B`, slow), 286 fF of 300, fanout 3 of 8 | 0.243 ns, 14 fF, 5 | release run |
| DRC, LVS, antennas, routing | no marker | 0 (the 590 main rules; all 862 in the record run on the same GDS), clean, 0, 0 | none allowed | release run |
| coverage, lines and branches | >= 90% | 97.9%, 95.2% | 7.9 and 5.2 points | release run |
| mutants caught, all and control | >= 85%, 70% | 93.3% (28 of 30), 90% (18 of 20); record run on the same build 93.3% (28 of 30), 90% (18 of 20); at release 1.0 the release run gave 100% and 100%, and a repeat on its build 96.7% and 95% (15 and 99 left undecided) | 8.3 and 20 points | release run, record run, `runs/10_release_1_0.rst` |
| scan shift through twelve chains | every chain | 256 bits through each of the 12, every clock gate open | none allowed | scan shift simulation in the release `make signoff` |
| four-state control outputs and gated clocks after reset | none unknown | 18 of 18 outputs and 79 of 79 gated clocks known | none allowed | four-state simulation in the release `make signoff` |
| hand-off SDC against the project's constraints | within 1 ps | 0.00 ps in both modes at slow, fast and typical, same reference registers, 0 unconstrained endpoints | 1 ps | `make check-handoff-sdc` in the release `make signoff` |
| Liberty models against flat timing | within 5 ps or 1% | 36 figures at 3 corners, largest difference 0.8 ps | at least 4.9 ps | `make check-liberty` in the release `make signoff` |

## Release 1.1

Release 1.1 is the commit whose message starts with "Release 1.1", the first after commit 95ea18e,
from which it differs only in documents and run records. Its figures come from `make signoff
NUM_CORES=8 SIGNOFF_FLAGS=--release` on a clean checkout with the build of commit ca10e06, whose
flow inputs 95ea18e keeps unchanged (`runs/11_release_1_1.rst`). It gave SIGNOFF PASS with the
release bars and the power goal, and every own check passed. `runs/signoff.csv` holds the figures
of the record run on the same build.

What changed from release 1.0:

- The RTL has 79 clock gates over 1,346 register bits (71 gates over 1,274 registers after
  synthesis), each a `clock_gate` around the kit's `sg13g2_slgcp_1` with `scan_en` as its test
  enable. They replace the enable multiplexers of the groups that the rule in the specification's
  clock gating section picks, and the stats RAM output registers now load only after a read. The
  reason is release 1.0's power report. The function at the ports is unchanged, and the locked
  testbench passes all ten runs.
- The clock trees are built through the gates, with every gated net listed to the tree builder.
  Scan chains start and end on ungated registers. The floorplan takes the frozen outline as
  given.
- Power on the sustained workload fell from 65.8 to 56.6 mW, against the goal of 58.0 mW.
- The hand-off views were rebuilt: the Liberty models and the standalone SDC change, the LEF, the
  pin orders and the feed points do not.
- New checks: the clock gate's unit bench with four bad gates, the reset synchronizer's unit bench
  with two bad ones, the four-state check of every gated clock with a bad enable, the clock report
  through the gates with a stopped gate, and the plan's review (findings CG-1 to CG-9 in
  `doc/design_review.rst`).

Release 1.0 is commit a43590a, whose message starts with "Release 1.0" (`runs/10_release_1_0.rst`).
To rebuild it, check out commit dcd356f (its release build; a43590a adds documents only) into an
empty folder with an empty build folder and run `make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release`,
as for release 1.1.

Each release contains:

- the RTL in `rtl/`, with `FARROW_ORDER` 1,
- the testbench in `tb/` (locked since release 1.0), the unit benches in `tests/unit/` and the
  reference model in `model/`,
- the constraints of both modes in `constraints/` and the flow in `flow/` and the Makefile,
- the sign-off configuration in `signoff/`, with the feed points in `signoff/power_sources.toml`,
- the hand-off views in `views/` (abstract LEF, Liberty at slow, typical and fast, standalone
  SDC of each mode at each corner, pin orders for the PHY and the matched filter). The GDS,
  netlists and SPEF of each corner are rebuilt by `make views` and are not committed,
- the documents in `doc/` and the run records in `runs/`.

## Status

The design is signed off and released as release 1.1. Its release run gave SIGNOFF PASS with the
release bars, 31 checks passed and nothing open, in both modes at the slow, typical and fast corners,
with the power goal met, and every own check of `make signoff` passed. A later RTL change needs a
reason from a report, a review finding or a failing test, named in its commit.

Open and known weak at the release:

- The block is 43% over the planned 32,000 cells (45,697 logic cells at `FARROW_ORDER` 1). The
  specification gives the reason by unit. The ceiling of 64,000 cells holds.
- The lane latency sits at its limit. The worst over the lane clock phase sweep is 11.9999 cycles
  against 12, about 1.5 ps of bench time to spare, measured at commit ca10e06 as at dcd356f. Lane clock wander
  is taken as one word peak to peak. With one word either way, an earlier bench measured 12.77
  cycles, over the limit.
- The worst setup path, +0.408 ns at the slow corner, runs from the estimator's state register to
  the correction offsets. It was not split into more pipeline stages.
- The gates made the clock trees deeper: `core_clk` has 0.340 ns of margin to its 2.7 ns
  insertion limit at the slow corner (0.647 ns at release 1.0).
- Four mutants survive the sign-off check in the runs of release 1.1 (`tb/test_plan.rst`). Two
  change no output under any input. The other two, an inverted test-mode bypass of a reset
  synchronizer and a clock gate held open, are not caught by the locked bench; each has a unit
  test in `tests/` that fails its fault, which the sign-off check does not run.
- Finding CG-9 of the clock gating review is open: the specification does not yet name the last
  estimator update issued when a window change or a loss of alignment abandons a step. The RTL and
  the model agree on it cycle by cycle.
- The chip's TopMetal2 pitch of 75.6 um behind the feed points is an assumption that the chip
  must confirm (`doc/integration.rst`).
- The kit's extraction rules hold one RC corner. The SPEF of each corner is that extraction
  with its capacitance scaled as sign-off scales it, and no own check compares the LEF with the
  layout beyond sign-off's comparison of the committed copy.
- The release bars on IHP leave out the kit's extra DRC rules above 10,000 cells. They had no
  marker in the record run on the same GDS. The density rules were not run, since the block has
  no fill, which is left to the chip.
- The integration notes give the Liberty models without derates, so the chip applies its own.
- The power figures come from one workload, the sustained one, at the typical corner.

## Building and testing

You need the tools of this machine's image: Yosys (with `read_slang`), OpenROAD,
OpenROAD-flow-scripts in `$FLOW_HOME`, KLayout, the IHP SG13G2 kit in `$PDK_ROOT`, and the
sign-off command `signoff`, which is the project's sign-off. Only its verdict SIGNOFF PASS signs
the design off. Verilator (5.032 or later), Icarus Verilog (12.0 or later), Python 3 with numpy,
make and a C++ compiler come from packages, and `.ci/run` installs them where they are missing.

| command | what it does |
|---|---|
| `make ci NUM_CORES=8` | the test command: lock, design, testbench, coverage and mutants checks by `signoff`, the unit benches, the model check, the four-state check, the flow through global placement with its guards, each guard stopping a bad input, `signoff run --early` on the placed database and the floorplan and scan check |
| `.ci/run` | what CI runs: installs Verilator, Icarus Verilog, numpy and other packaged tools where missing, stops with a plain message where a tool of the machine's image is missing (OpenROAD, the flow scripts, Yosys with `read_slang`, `signoff`, the kit), then `make ci` |
| `make unit` | the unit benches of lanes (with the lane clock phase sweep in three ways, a late synchronizer model and the acceptance window with the latest lane's synchronizer late), correction, timing recovery (with the loop latency), ring, clock gate and reset synchronizer, and the bad inputs that each must fail: four lane latency limits, one loop limit, a deskew with the old window, three gate cells and one gate wrapper, and two synchronizers |
| `make model-check` | the model's self-checks and the freshness of the generated cases |
| `make place` | synthesis, floorplan, macros, pins, scan, power grid and placement |
| `make` | the flow through routing, the ECO stage and the GDS, the hand-off views, the feed points, the layout picture, and the floorplan and clock checks |
| `make views` | the hand-off views in `build/flow/views` (`doc/integration.rst`) |
| `make handoff-sdc` | the standalone SDC of both modes at each corner, from the final database |
| `make check-handoff-sdc`, `make check-liberty` | the hand-off SDC against the project's constraints, and the Liberty models against flat timing |
| `make signoff` | everything `make` builds, the full sign-off and the own checks (scan shift, four-state, Gray bus, hand-off SDC, Liberty, and the bad inputs that the last two must fail); `SIGNOFF_FLAGS=--release` applies the release bars, and `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` (sign-off refuses both in one run) |
| `make checks` | scan shift simulation, four-state reset simulation and Gray-bus report |

Each flow stage writes its database under `build/flow/` and runs again only when the content of
its inputs changes. `build` should be a link to a folder outside the checkout.

## Documents

The specification is in [doc/specification.rst](doc/specification.rst) with its unit chapters,
the ports and registers in [doc/interface.rst](doc/interface.rst), the review table in
[doc/design_review.rst](doc/design_review.rst) and the notes for chip integration in
[doc/integration.rst](doc/integration.rst). The testbench's runs are listed in
[tb/test_plan.rst](tb/test_plan.rst), and the flow runs in [runs/README.rst](runs/README.rst).
