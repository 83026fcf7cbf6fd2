# daisy-rxfe

daisy-rxfe is the receive front end of a DVB-S2X satellite demodulator. It takes the four
10-bit lanes of a two-way interleaved I/Q ADC, each on its own recovered clock, finds word
boundaries from a PRBS-15 training pattern, removes up to 64 words of lane skew, corrects each
sub-converter's offset, gain and timing skew from blind estimates, and recovers symbol timing with
a Gardner loop and a Farrow interpolator. It delivers up to two interpolants per core cycle on a
64-bit AXI4-Stream, and is configured over a 32-bit AXI4-Stream control ring. The block is one
flat level in IHP SG13G2 with eight SRAM macros. Release 1.4 is signed off at 120 MHz. Release 2.0,
in progress, adds a 135 MHz speed grade: one layout closed at 135 MHz and signed off at both
grades (the specification's speed grade section).

![routed block](runs/layout_final.png)

## Release 2.0 in progress

Release 2.0 is not cut and nothing of it is signed off. What stands so far
(`runs/15_release_2_0.rst`):

- `signoff/daisy_rxfe_135.toml` signs the layout off at 7.407 ns with the locked 135 MHz limits
  and a power goal of 65.25 mW; `signoff/daisy_rxfe.toml` stays the 120 MHz grade with its goal
  of 58.0 mW. Both include `signoff/daisy_rxfe_common.toml`, and both modes read
  `constraints/func.sdc` with the grade's period (`GRADE_PERIOD_NS`). `design_135.json` is written
  from `design.json` by `scripts/grade_design.py`, and `make bench` checks that it is current.
- The flow runs at 135 MHz, and its timing is not closed yet (below). Two RTL changes came from
  its reports: the statistics SRAM's output
  is taken two cycles after a read (SG-1), and the estimator step's operand select comes from a
  register (SG-2). No cycle count at the ports moved.
- Every mask changes, since the base is new. The metal-only change stage of release 1.4, its
  change list, the base patch and fingerprint and the frozen table are retired. The fix of LP-7
  and LP-11 is synthesized with the rest of `rtl/`.
- Measured so far (sign-off's bench check and `make ci-units` on the RTL of commit 3c888e2, and
  the bench again in the 135 MHz sign-off of 407c0ee's build): the locked bench passes at both
  periods (100.01 Mbaud at 8.333 ns, 112.51 at 7.407 ns, lane latency 9.65 cycles); the lane latency sweeps give 9.9999 cycles (ideal, limit
  11) and 10.9999 (late synchronizer and wander either way, limit 12) at both periods; the
  acceptance window reads the tags over at most 68 of its 70 cycles at both periods; the timing
  loop takes 12 cycles at order 1 at both periods.
- The layout is routed at 135 MHz with the outline, LEF, pin orders and feed points of release
  1.4 (development build of commit 8b7e965's inputs, views committed as 407c0ee). Its first
  sign-off at 135 MHz, `signoff run signoff/daisy_rxfe_135.toml` on that build, failed on setup
  (-0.114 ns at the slow corner, 5 endpoints in the estimator's window) and on clock slew at the typical corner (164.6 ps against 150 ps on
  lane 3's Gray pointer); power there is 63.605 mW against 65.25 mW, and DRC, LVS and IR drop
  passed. The two misses stand in `signoff/pending`. The 120 MHz grade has not been run on this
  layout, so nothing is known of it there yet.
- The 135 MHz hand-off SDC is written as `views/daisy_rxfe_135_MODE_CORNER.sdc` beside the 120
  MHz files. The committed views are those of the routed layout at 135 MHz (commit 407c0ee).

## Targets and results of release 1.4

Unless a row names another source, the figures come from the release run of release 1.4, the
sign-off run with the release bars (`runs/14_release_1_4.rst`), on the changed database and GDS
that `make signoff` built from a clean checkout at commit e7ebe67, on the base that it rebuilt
from release 1.3's commit and held to release 1.3's fingerprint. The slow corner is 1.08 V, 125 C with maximum RC, the fast one 1.32 V, -40 C with minimum RC. The SRAMs are
timed by the kit's Liberty views at each corner. Each figure is the worst that its run measured,
and the margin is its distance to the limit.

| target | limit | measured (worst) | margin | source |
|---|---|---|---|---|
| setup slack, func and shift, every corner | >= 0 ns | +0.044 ns, func at slow, `u_deskew/u_lane_reset_sync/q[1]` through the restart and reader 2's rewind gates to `u_deskew/u_reader2/read_pointer[8]` | 0.044 ns | release run |
| hold slack, every mode and corner | >= 0 ns | +0.035 ns, shift and func at fast, port `scan_in11` to the scan input of `u_estimator/g_rail[1].u_window/accumulator_even_previous[18]` | 0.035 ns | release run |
| clock gating setup and hold, every corner | >= 0 ns | +2.737 ns setup at slow, +0.374 ns hold at fast, at the `GATE` pins of all 71 gates | 0.374 ns | timing tables of the release run |
| new lane paths, slow | >= 0 ns | SRAM output to the aligned sample register +1.433 ns, lane registers to the SRAM's write port +3.852 ns | 1.433 ns | `make lane-paths` in the release `make signoff` |
| power on the sustained workload | <= 58.0 mW, the goal since release 1.1 | 56.426 mW: clock trees 9.803, flops 22.850, other logic 6.488, SRAMs 17.285 | 1.574 mW | release run |
| core_clk insertion delay and skew, slow | <= 2.7 ns, <= 0.8 ns | 2.235 ns, 0.496 ns, through the clock gates | 0.465 ns, 0.304 ns | clock report in the release build's `make` |
| lane clock insertion delay and skew, slow | <= 1.5 ns, <= 0.5 ns | 0.911 ns (lane 3), 0.209 ns (lane 3) | 0.589 ns, 0.291 ns | clock report in the release build's `make` |
| Gray-bus source to synchronizer | <= 4.0 ns | 0.902 ns (bus 0, slow) | 3.098 ns | Gray-bus report in the release `make signoff` |
| Gray-bus arrival spread | <= 1.0 ns | 0.514 ns (bus 0, slow) | 0.486 ns | Gray-bus report in the release `make signoff` |
| lane pins to aligned sample, ideal synchronizer, one word of wander | <= 11 core cycles (a cycle inside the limit of 12) | 9.9999 cycles, `align` at a lane clock shift of 0.7 and `wander_late` at 0.2 | 1.0001 cycles | `make unit-lanes-sweep` in `make ci` on a clean clone of commit caabd28 |
| the same with a synchronizer that resolves a cycle late | <= 12 core cycles beyond skew | 10.9999 cycles, random per bit (seed 7) and on every change | 1.0001 cycles | `make unit-lanes-sweep` in `make ci` on a clean clone of commit caabd28 |
| the same with one word of wander either way | <= 12 core cycles beyond skew | 10.9999 cycles | 1.0001 cycles | `make unit-lanes-sweep` in `make ci` on a clean clone of commit caabd28 |
| lane latency in the locked testbench | <= 12 core cycles beyond skew | 9.65 cycles (`FIGURE lane_latency_cycles`) | 2.35 cycles | bench check of the release run |
| acceptance window, latest lane's synchronizer late | every run aligns | tags read over at most 68 cycles, window 70 | 2 cycles | `make unit-lanes-window` in `make ci` on a clean clone of commit caabd28 |
| fixes of LP-7 and LP-11 | fail on the RTL without the fix, pass on `rtl/` and on the changed netlist | `lp7_follow_error` and `lp11_core_reset_span` fail on the base RTL on their own checks and pass on `rtl/`; the top-level gate runs `lp7` and `lp11` pass on the changed netlist and miss the same checks on the base netlist | none allowed | `make unit-lanes-fix` in `make ci`, `make gate-lanes-fix` in the release `make signoff`, `make gate-lanes-base` on the development build |
| timing loop, NCO step back to NCO | <= 18 cycles | 12 cycles at order 1 | 6 cycles | `make unit-timing-recovery` in `make ci` on a clean clone of commit caabd28 |
| symbol rate, sustained workload | >= 100 Mbaud | 100.007 Mbaud | 0.007 Mbaud | bench run `workload`, release run |
| static IR drop per rail | <= 3% | 0.050% (`VDD`, at `u_deskew/u_reader2/address_read[5]`), fed at the chip's TopMetal2 crossings | 2.95 points | release run |
| metal-only change | no cell added, removed, resized or moved; base layers, clock tree, ports, pins, pin order, outline, TopVia1 and TopMetal1 unchanged | 0, 0, 0, 0 cells; 339 nets rerouted (the 152 touched ones and wires of neighbours that the router moved); 73 spare cells of 9 groups used | none allowed | frozen check of the release run |
| die area | <= 2,940,000 um2 | 2,938,740 um2, the outline of release 1.0 | 1,260 um2 (0.04%) | release run |
| outline | 3:2, 53% starting utilization | 2,099.55 x 1,399.70 um, 52.86% with the spares (52.34% without) | a goal; the outline is frozen | floorplan check in the release build's `make` |
| planned size | 32,000 cells, ceiling 64,000 | 45,814 logic cells as sign-off counts them (45,691 at release 1.3, before the fix connected spares), and the 1,152 spare cells placed apart (72 groups, 14,501 um2, 1.8% of the 794,025 um2 of cells) | 43% over the plan, 18,186 cells under the ceiling | release run, floorplan check |
| spare groups for metal-only fixes | every register within 350 um of a group of its clock domain | at most 286 um (`core_clk`), 234, 258, 260 and 317 um (lanes 0 to 3); all 1,152 spares fixed and untouched on the changed database, every unused one tied | 33 um | floorplan check on the changed database with the fix's list of used spares, in the release build's `make` |
| slew, capacitance, fanout | kit and SDC limits | no miss; worst slew 0.329 ns of 0.595 (`u_stats_ram1/u_ram/A_DIN[13]`, slow), capacitance 271.1 fF of 300 (`u_regs/marker_position[0]`, whose output runs unbuffered to the lane controls, slow), fanout 8 of 8 | 0.266 ns, 28.9 fF, 0 | release run |
| DRC, LVS, antennas, routing | no marker | 0 (the 590 main rules, and all 862 in the record run on the same GDS), clean, 0, 0 | none allowed | release run, record run |
| coverage, lines and branches | >= 90% | 97.9%, 95.2% | 7.9 and 5.2 points | release run |
| mutants caught, all and control | >= 85%, 70% | 93.3% (28 of 30), 90% (18 of 20) in the release run, with the four survivors of releases 1.1 and 1.2 | 8.3 and 20 points | release run |
| scan shift through twelve chains | every chain | 256 bits through each of the 12 (137 and 554 flops), every clock gate open, the 72 spare flops off the chains, two of them used by the fix | none allowed | scan shift simulation in the release `make signoff` |
| four-state control outputs and gated clocks after reset | none unknown | 18 of 18 outputs and 79 of 79 gated clocks known | none allowed | four-state simulation in the release `make signoff` |
| hand-off SDC against the project's constraints | within 1 ps | 0.00 ps in both modes at slow, fast and typical, same reference registers, 0 unconstrained endpoints | 1 ps | `make check-handoff-sdc` in the release `make signoff` |
| Liberty models against flat timing | within 5 ps or 1% | 36 figures at 3 corners, largest difference 1.0 ps | at least 4.0 ps | `make check-liberty` in the release `make signoff` |

## Release 1.4

Release 1.4 is commit e53f67b, the first whose message starts with "Release 1.4". Its figures
come from `make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release` at commit e7ebe67 on a clean
checkout of commit 141950e moved to it, whose base stages kept their databases
(`runs/14_release_1_4.rst`). It gave
SIGNOFF PASS with the release bars, the frozen check and the power goal (32 checks), and every own
check passed. A record run on the same build renewed `runs/signoff.csv`.

What changed from release 1.3 (the files named here are those of commit e53f67b; release 2.0 retires the
`eco/` folder and the change stage):

- LP-7 and LP-11 are fixed, in `rtl/` and in metal on the base layers of release 1.3. A reader no
  longer flags a PRBS error a second time in the words that it passes after its marker before the
  restart. When the first acceptance window after a core reset closes without a restart, every
  reader reads the last 128 words again, so the lanes align on the marker sequence that the reset
  fell into instead of one sequence later. The fix reaches markers up to about 55 words before the
  first one read, and needs each lane's read pointer at 128 or above or a tag since its reset.
  Beyond that the lanes align one sequence later, as before (the specification's spare cells
  section, EC-1 to EC-10 in `doc/design_review.rst`).
- Only Metal1 to Metal5 and Via1 to Via4 change. Every cell keeps its master, place and
  orientation, and the fill, TopVia1, TopMetal1, the pins and the outline stay as they are. The
  fix uses 73 spare cells of 9 groups, listed with every pin in `eco/lp7_lp11_spares.txt`. The
  LEF, the pin orders and the feed points are those of release 1.3. The Liberty models and the
  standalone SDC are rebuilt, and the spare list marks the used spares.
- `make` builds the base from a copy of `rtl/` with `eco/lp7_lp11.patch` taken out, holds it to
  release 1.3's fingerprint (`eco/base_fingerprint.txt`), and then runs the change stage
  `flow/metal_eco.tcl` into `build/eco/`, which sign-off signs off with a frozen table on the base.
- The lanes unit bench and a gate-level bench at the top level test both fixes on the base and on
  the fix (`make unit-lanes-fix`, `make gate-lanes-fix`).

To rebuild release 1.4, check out commit e53f67b into an empty folder with an empty build folder
and run `make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release`. To rebuild release 1.3, check out commit a372baf (its release run; 459f1d5 names it, and 8187ea9
and 141950e add documents), release 1.2 commit 1f5da1c (named by af76175), release 1.1 commit
95ea18e (named by 11e69aa) and release 1.0 commit dcd356f (named by a43590a), each into an empty
folder with an empty build folder, and run `make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release`.
The records are `runs/13_release_1_3.rst` to `runs/10_release_1_0.rst`.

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

Release 1.4 is the released design, signed off at 120 MHz: its release run gave SIGNOFF PASS with
the release bars, 32 checks passed and nothing open, and every own check of `make signoff` passed.
Release 2.0 is in progress and not signed off (see above). A later RTL change needs a reason from a
report, a review finding or a failing test, named in its commit.

Open and known weak at the release:

- The block is 43% over the planned 32,000 cells (45,814 logic cells at `FARROW_ORDER` 1). The
  specification gives the reason by unit. The ceiling of 64,000 cells holds.
- A synchronizer that resolves late together with a word of lane clock wander either way is
  beyond the design (finding LP-2). By the latency table it can reach 12 cycles plus the
  pointer's flight, and a false `underflow_event` is possible. One run of both outside `make
  unit` gave 11.9999 cycles and no flag. The specification takes wander as one word peak to peak.
- The unit bench has no pointer flight (D = 0). The layout's flight is 0.180 to 0.216 of a cycle
  (`make lane-paths`), which the figures above do not include.
- The worst setup path, +0.044 ns at the slow corner (+0.266 ns at release 1.3), is the fix's
  own: the restart through reader 2's rewind gates in group 36 to `read_pointer[8]`. The stage's
  own extraction read +0.382 ns on it, sign-off 0.34 ns less. The worst hold, +0.035 ns at the
  fast corner, is the scan input port `scan_in11` into its first flop.
- The fix of LP-11 is partial. It reaches a passed marker up to about 55 words before the first
  one read, of the 64 words and 9 bits of skew allowed, and a lane whose marker was passed needs
  its read pointer at 128 or above, which holds for three quarters of the pointer's range.
  Otherwise the lanes align one sequence later, as before. Beyond the specified skew a tag still
  in flight at the rewind can make a lane restart 128 words ahead (EC-10, open); it was seen once
  in a copy of the bench and has no test in the repository. After a rewind some PRBS errors are
  flagged twice or not at all (EC-2).
- The change stage destroys and routes only the nets that it touches (152), but the detailed
  router also moved wires of neighbouring nets, clock nets among them, so sign-off counts 339 nets
  rerouted. The clock tree's cells, places and sinks are unchanged, and the clock figures moved by
  at most 5 ps.
- One spare NOR2 in group 23 takes part in no logic: its input adds gate area to the long
  `rewound_n` wire, which otherwise broke the antenna rule on Metal4, since a diode would have
  changed the base layers.
- The spare groups follow a trial placement without timing, so about ten of them lie in areas
  that the final placement leaves nearly empty, and the largest distances fall on the lane
  channels, where the pin access strip keeps the groups out (317 um on lane 3 against the bound of
  350 um). A register that takes an SRAM output with no logic between has no spare within reach
  (finding SP-3).
- The 70 unused spare flops are clocked while held in reset (0.361 mW for the 72 at release 1.3).
- Four mutants survive the sign-off check in every run of releases 1.1 to 1.4
  (`tb/test_plan.rst`). Two change no output under any input. The other two, an inverted
  test-mode bypass of a reset synchronizer and a clock gate held open, are not caught by the
  locked bench; each has a unit test in `tests/` that fails its fault, which the sign-off check
  does not run.
- The gate-level runs of the base netlist, where both tests must fail, take about 45 minutes and
  run by `make gate-lanes-base` outside `make signoff`; they were run once on the development
  build.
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
| `make ci NUM_CORES=8` | the test command, in three parts side by side: lock, design, testbench, coverage and mutants checks by `signoff` at 135 MHz; the flow through global placement at 135 MHz with its guards, each guard stopping a bad input, `signoff run --early` on the placed database and the floorplan and scan check with the spare plan and its three bad inputs; and the unit benches, the model check, the four-state check and the lock, design and testbench checks at 120 MHz |
| `.ci/run` | what CI runs: installs Verilator, Icarus Verilog, numpy and other packaged tools where missing, stops with a plain message where a tool of the machine's image is missing (OpenROAD, the flow scripts, Yosys with `read_slang`, `signoff`, the kit), then `make ci` |
| `make unit` | the unit benches of lanes (with the runs of the LP-7 and LP-11 fix, the lane clock phase sweep in three ways, a late synchronizer model and the acceptance window with the latest lane's synchronizer late), correction, timing recovery (with the loop latency), ring, clock gate and reset synchronizer, and the bad inputs that each must fail: four lane latency limits, one loop limit, a deskew with the old window, three gate cells and one gate wrapper, and two synchronizers |
| `make unit-lanes-fix` | the LP-7 and LP-11 runs on the RTL without the fix (`make base-rtl`, `rtl/` with `tests/cases/lanes_fix/lp7_lp11.patch` taken out), where each must fail on its own check, and on `rtl/`, where both must pass |
| `make bench` | the lock, design and testbench checks of both grades, and the check that `design_135.json` is current |
| `make model-check` | the model's self-checks and the freshness of the generated cases |
| `make place` | synthesis, floorplan, macros, pins, scan, power grid and placement |
| `make` | the flow at 135 MHz from synthesis through routing, the timing ECO stage and the GDS in `build/flow/`, the hand-off views, the feed points, the layout picture, and the floorplan and clock checks |
| `make views` | the hand-off views of the layout in `build/flow/views` (`doc/integration.rst`) |
| `make handoff-sdc` | the standalone SDC of both modes at each corner for each grade |
| `make check-handoff-sdc`, `make check-liberty` | the hand-off SDC of each grade against the project's constraints at that grade, and the Liberty models against flat timing at both grades |
| `make gate-lanes-fix` | LP-7 and LP-11 at the top level in a gate-level simulation of the routed netlist |
| `make signoff` | everything `make` builds, the full sign-off of both grades on the one database (`build/signoff/daisy_rxfe_135` and `build/signoff/daisy_rxfe`, side by side, one after the other with `--record`), and the own checks (scan shift, four-state, Gray bus, hand-off SDC, Liberty, the bad inputs that these must fail, the lane paths and the gate-level runs of the fix); `SIGNOFF_FLAGS=--release` applies the release bars, and `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` (sign-off refuses both in one run) |
| `scripts/path_classes.tcl` | the worst setup slack of each path class at the grade that `GRADE_PERIOD_NS` names, on a placed or routed database |
| `make checks` | scan shift simulation, four-state reset simulation and Gray-bus report |

Each flow stage writes its database under `build/flow/` and runs again only when the content of
its inputs changes. `build` should be a link to a folder outside the checkout.

## Documents

The specification is in [doc/specification.rst](doc/specification.rst) with its unit chapters,
the ports and registers in [doc/interface.rst](doc/interface.rst), the review table in
[doc/design_review.rst](doc/design_review.rst) and the notes for chip integration in
[doc/integration.rst](doc/integration.rst). The testbench's runs are listed in
[tb/test_plan.rst](tb/test_plan.rst), and the flow runs in [runs/README.rst](runs/README.rst).
