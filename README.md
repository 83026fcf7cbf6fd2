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

Unless a row names another source, the figures come from the release run of release 1.3, the
sign-off run with the release bars (`runs/13_release_1_3.rst`), on the database and GDS that
`make` built from a clean checkout of commit fd0f5d5, with the views of commit 89401f1, signed
off at commit a372baf. The slow corner is 1.08 V, 125 C with maximum RC, the fast one 1.32 V, -40 C with minimum RC. The SRAMs are
timed by the kit's Liberty views at each corner. Each figure is the worst that its run measured,
and the margin is its distance to the limit.

| target | limit | measured (worst) | margin | source |
|---|---|---|---|---|
| setup slack, func and shift, every corner | >= 0 ns | +0.266 ns, func at slow, `u_estimator/state[3]` to `u_regs/g_correction[0].offset_value[12]` | 0.266 ns | release run |
| hold slack, every mode and corner | >= 0 ns | +0.036 ns, shift and func at fast, port `scan_in11` to the scan input of `u_estimator/g_rail[1].u_window/accumulator_even_previous[18]` | 0.036 ns | release run |
| clock gating setup and hold, every corner | >= 0 ns | +2.737 ns setup at slow, +0.374 ns hold at fast, at the `GATE` pins of all 71 gates | 0.374 ns | timing tables of the release run |
| new lane paths, slow | >= 0 ns | SRAM output to the aligned sample register +1.423 ns, lane registers to the SRAM's write port +3.852 ns | 1.423 ns | `make lane-paths` on the release build |
| power on the sustained workload | <= 58.0 mW, the goal since release 1.1 | 56.417 mW: clock trees 9.796, flops 22.850 (the 72 spare flops 0.361), other logic 6.486, SRAMs 17.285 | 1.583 mW | release run |
| core_clk insertion delay and skew, slow | <= 2.7 ns, <= 0.8 ns | 2.230 ns, 0.491 ns, through the clock gates | 0.470 ns, 0.309 ns | clock report in the release build's `make` |
| lane clock insertion delay and skew, slow | <= 1.5 ns, <= 0.5 ns | 0.911 ns (lane 3), 0.209 ns (lane 3) | 0.589 ns, 0.291 ns | clock report in the release build's `make` |
| Gray-bus source to synchronizer | <= 4.0 ns | 0.902 ns (bus 0, slow) | 3.098 ns | Gray-bus report in the release `make signoff` |
| Gray-bus arrival spread | <= 1.0 ns | 0.514 ns (bus 0, slow) | 0.486 ns | Gray-bus report in the release `make signoff` |
| lane pins to aligned sample, ideal synchronizer, one word of wander | <= 11 core cycles (a cycle inside the limit of 12) | 9.9999 cycles, `align` at a lane clock shift of 0.7 and `wander_late` at 0.2 | 1.0001 cycles | `make unit-lanes-sweep` in `make ci` on a clean clone of commit 7ffce45 |
| the same with a synchronizer that resolves a cycle late | <= 12 core cycles beyond skew | 10.9999 cycles, random per bit (seed 7) and on every change | 1.0001 cycles | `make unit-lanes-sweep` in `make ci` on a clean clone of commit 7ffce45 |
| the same with one word of wander either way | <= 12 core cycles beyond skew | 10.9999 cycles | 1.0001 cycles | `make unit-lanes-sweep` in `make ci` on a clean clone of commit 7ffce45 |
| lane latency in the locked testbench | <= 12 core cycles beyond skew | 9.65 cycles (`FIGURE lane_latency_cycles`) | 2.35 cycles | bench check of the release run |
| acceptance window, latest lane's synchronizer late | every run aligns | tags read over at most 68 cycles, window 70 | 2 cycles | `make unit-lanes-window` in `make ci` on a clean clone of commit 7ffce45 |
| timing loop, NCO step back to NCO | <= 18 cycles | 12 cycles at order 1 | 6 cycles | `make unit-timing-recovery` in `make ci` on a clean clone of commit 7ffce45 |
| symbol rate, sustained workload | >= 100 Mbaud | 100.007 Mbaud | 0.007 Mbaud | bench run `workload`, release run |
| static IR drop per rail | <= 3% | 0.050% (`VDD`, at `u_deskew/u_reader2/address_read[5]`), fed at the chip's TopMetal2 crossings | 2.95 points | release run |
| die area | <= 2,940,000 um2 | 2,938,740 um2, the outline of release 1.0 | 1,260 um2 (0.04%) | release run |
| outline | 3:2, 53% starting utilization | 2,099.55 x 1,399.70 um, 52.86% with the spares (52.34% without) | a goal; the outline is frozen | floorplan check in the release build's `make` |
| planned size | 32,000 cells, ceiling 64,000 | 45,691 logic cells, and 1,152 spare cells apart (72 groups, 14,501 um2, 1.8% of the 794,025 um2 of cells) | 43% over the plan, 18,309 cells under the ceiling | release run, floorplan check |
| spare groups for metal-only fixes | every register within 350 um of a group of its clock domain | at most 286 um (`core_clk`), 234, 258, 260 and 317 um (lanes 0 to 3); all 1,152 spares fixed, untouched and tied after the change stage | 33 um | floorplan check on the final database in the release build's `make` |
| slew, capacitance, fanout | kit and SDC limits | no miss; worst slew 0.329 ns of 0.595 (`u_stats_ram1/u_ram/A_DIN[13]`, slow), capacitance 271.1 fF of 300 (`u_regs/marker_position[0]`, whose output runs unbuffered to the lane controls, slow), fanout 8 of 8 | 0.266 ns, 28.9 fF, 0 | release run |
| DRC, LVS, antennas, routing | no marker | 0 (the 590 main rules, and all 862 in the record run on the same GDS), clean, 0, 0 | none allowed | release run, record run |
| coverage, lines and branches | >= 90% | 97.9%, 95.2% | 7.9 and 5.2 points | release run |
| mutants caught, all and control | >= 85%, 70% | 93.3% (28 of 30), 90% (18 of 20) in the release run, with the four survivors of releases 1.1 and 1.2 | 8.3 and 20 points | release run |
| scan shift through twelve chains | every chain | 256 bits through each of the 12 (137 and 554 flops), every clock gate open, the 72 spare flops off the chains | none allowed | scan shift simulation in the release `make signoff` |
| four-state control outputs and gated clocks after reset | none unknown | 18 of 18 outputs and 79 of 79 gated clocks known | none allowed | four-state simulation in the release `make signoff` |
| hand-off SDC against the project's constraints | within 1 ps | 0.00 ps in both modes at slow, fast and typical, same reference registers, 0 unconstrained endpoints | 1 ps | `make check-handoff-sdc` in the release `make signoff` |
| Liberty models against flat timing | within 5 ps or 1% | 36 figures at 3 corners, largest difference 1.0 ps | at least 4.0 ps | `make check-liberty` in the release `make signoff` |

## Release 1.3

Release 1.3 is commit 459f1d5, the first whose message starts with "Release 1.3" (8187ea9 adds
notes to the documents). Its figures come from `make signoff NUM_CORES=8
SIGNOFF_FLAGS=--release` at commit a372baf on a clean checkout with the build of commit fd0f5d5
and the views of 89401f1, whose flow inputs a372baf keeps unchanged (`runs/13_release_1_3.rst`). It gave SIGNOFF PASS with the release bars and the power goal, and
every own check passed. A first release run at commit 291e863 gave the same sign-off figures, but
its scan shift simulation counted the 72 spare flops as scan flops off the chains and failed,
which commit cb1653b corrected. A record run on the same build renewed `runs/signoff.csv`.

What changed from release 1.2:

- The base layers carry 72 groups of spare cells, so that a later functional fix can be made in
  Metal1 to Metal5 and their vias alone. A group holds two inverters, two NAND2, two NOR2, an
  AOI21, an OAI21, a MUX2, an XOR2, an XNOR2, a scan flop with reset and four tie cells. A new
  flow stage places the groups before global placement, by the register density of each clock
  domain in a trial placement, outside the SRAM pin access, the stats gaps, the core edges, the
  `core_clk` trunk and the TopMetal1 straps, and fixes them and marks them do-not-touch. The
  spare flops hang on their domain's clock tree, are held in reset and stay off the scan chains,
  which keep 137 and 554 flops. The plan, with LP-7 and LP-11 worked as example fixes, is the
  spare cells section of the specification, and its review is SP-1 to SP-8 in
  `doc/design_review.rst`. No fix is made, and the RTL and the locked testbench are those of
  release 1.2.
- The floorplan check holds the spare plan on the placed database in CI and on the final one in
  `make`: complete groups with every input tied and every output open, groups in every clock
  domain, every register within 350 um of a group of its domain, and every spare fixed and where
  the spare stage put it. A placement without lane 1's groups, a moved spare and a spare taken
  off its tie each fail it.
- Antenna repair leaves the cells of each repaired net unfixed, which met one spare flop. The
  flow fixes the spares again after it, and every stage stops on a loose spare. The scan shift
  simulation counts the spare flops apart from the scan flops that must be on a chain.
- The views add the spare list `views/daisy_rxfe_spares.txt`. The Liberty models and the
  standalone SDC change, the LEF, the pin orders and the feed points do not. The integration
  notes say how a metal-only fix uses the spares.

Release 1.2 is commit af76175, release 1.1 commit 11e69aa and release 1.0 commit a43590a, each
the commit whose message starts with its name (`runs/12_release_1_2.rst`,
`runs/11_release_1_1.rst`, `runs/10_release_1_0.rst`). To rebuild release 1.2, check out commit
1f5da1c (its release run; af76175 adds documents only), for release 1.1 commit 95ea18e, and for
release 1.0 commit dcd356f, into an empty folder with an empty build folder, and run `make
signoff NUM_CORES=8 SIGNOFF_FLAGS=--release`, as for release 1.3.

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

The design is signed off and released as release 1.3. Its release run gave SIGNOFF PASS with the
release bars, 31 checks passed and nothing open, in both modes at the slow, typical and fast
corners, with the power goal met, and every own check of `make signoff` passed. A later RTL change
needs a reason from a report, a review finding or a failing test, named in its commit.

Open and known weak at the release:

- The block is 43% over the planned 32,000 cells (45,691 logic cells at `FARROW_ORDER` 1). The
  specification gives the reason by unit. The ceiling of 64,000 cells holds.
- A synchronizer that resolves late together with a word of lane clock wander either way is
  beyond the design (finding LP-2). By the latency table it can reach 12 cycles plus the
  pointer's flight, and a false `underflow_event` is possible. One run of both outside `make
  unit` gave 11.9999 cycles and no flag. The specification takes wander as one word peak to peak.
- The unit bench has no pointer flight (D = 0). The layout's flight is 0.180 to 0.216 of a cycle
  (`make lane-paths`), which the figures above do not include.
- The worst setup path, +0.266 ns at the slow corner (+0.393 ns at release 1.2), runs from the
  estimator's state register to the correction offsets. It was not split into more pipeline
  stages. Its carry chain passes beside spare groups 30 and 37, but that stretch is no slower
  than at release 1.2. The loss lies in the repair of the quotient's fanout after it and in the
  capture clock (`runs/13_release_1_3.rst`). The worst hold, +0.036 ns at the fast corner, is the
  scan input port `scan_in11` into its first flop.
- The spare groups follow a trial placement without timing, so about ten of them lie in areas
  that the final placement leaves nearly empty, and the largest distances fall on the lane
  channels, where the pin access strip keeps the groups out (317 um on lane 3 against the bound of
  350 um). A register that takes an SRAM output with no logic between has no spare within reach
  (finding SP-3). The example fixes for LP-7 and LP-11 were worked in the plan only, and the
  timing of LP-11's restart path (about 0.3 ns left by estimate) was not run.
- The 72 spare flops take 0.361 mW of the power (the plan estimated 0.2 to 0.45 mW), since they are
  clocked while held in reset.
- Four mutants survive the sign-off check in every run of releases 1.1 to 1.3
  (`tb/test_plan.rst`). Two change no output under any input. The other two, an inverted
  test-mode bypass of a reset synchronizer and a clock gate held open, are not caught by the
  locked bench; each has a unit test in `tests/` that fails its fault, which the sign-off check
  does not run.
- A bit error in the words that the earliest lane's reader passes before a restart is flagged
  twice (LP-7), and after a core reset within a marker's span the lanes align a sequence later
  (LP-11). Both are older than release 1.2.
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
| `make ci NUM_CORES=8` | the test command: lock, design, testbench, coverage and mutants checks by `signoff`, the unit benches, the model check, the four-state check, the flow through global placement with its guards, each guard stopping a bad input, `signoff run --early` on the placed database and the floorplan and scan check with the spare plan and its three bad inputs |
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
