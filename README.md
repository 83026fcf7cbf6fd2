# daisy-rxfe

daisy-rxfe is the receive front end of a DVB-S2X satellite demodulator. It takes the four
10-bit lanes of a two-way interleaved I/Q ADC, each on its own recovered clock, finds word
boundaries from a PRBS-15 training pattern, removes up to 64 words of lane skew, corrects each
sub-converter's offset, gain and timing skew from blind estimates, and recovers symbol timing with
a Gardner loop and a Farrow interpolator. It delivers up to two interpolants per core cycle on a
64-bit AXI4-Stream, and is configured over a 32-bit AXI4-Stream control ring. The block is one
flat level in IHP SG13G2 with eight SRAM macros. Release 1.4 is signed off at 120 MHz. Release 2.0
adds a 135 MHz speed grade: one layout closed at 135 MHz and signed off at both grades (the
specification's section Speed grades). Release 2.1 mends the deskew's restart when a lane reset
meets the fourth tag read, and measures the clock trees at the specification's corner, on a new
layout signed off at both grades.

![routed block](runs/layout_final.png)

## Release 2.1

Release 2.1 is release 2.0 with two faults mended, on a new layout. Both configurations gave
SIGNOFF PASS with the release bars and the power goals on one database built from a clean
checkout, and every own check of `make signoff` passed (`runs/16_release_2_1.rst`).

What changed from release 2.0:

- The deskew restarts the readers only with all four lanes live. Before, a lane reset that the
  deskew saw in the cycle of the fourth tag read restarted the readers with no reload after it, so
  they followed one word late until the next alignment: the latest lane's occupancy read 4 and
  every aligned word took a cycle more. The lanes unit bench's run `restart_drop` checks that
  case, and `make unit-lanes-restart-drop-case` fails it on the deskew without the change.
- The clock report measures at the slow corner with maximum RC and the constraints' 5% derates,
  insertion from the latest late arrival and skew as the latest late arrival less the earliest
  early arrival. Release 2.0's figures (2.278 and 0.486 ns for `core_clk`) were at nominal RC and
  without derates. `make clock-report-derate-case` fails a tree timed without derates.
- Every mask changes. The RTL is synthesized, placed and routed anew by the same flow, with the
  outline, pin places, pin orders and feed points of release 2.0 (the LEF, both pin orders and the
  feed points equal release 2.0's files). The Liberty models, the hand-off SDC and the spare list
  are renewed.
- The global route stage routes the whole repaired design again when its incremental route stops
  on GRT-0229, a wrapped edge usage that this netlist met. The change stage after routing moves
  the clock pin of a register that starts a missed path to an earlier net of its own clock tree
  when sizing cannot close the path. It moved one register on this layout.
- No change script or patch of release 2.0 became unneeded, since release 2.0 had none beyond the
  flow's own change stage. The metal-only change of release 1.4 (its `eco/` folder and
  `flow/metal_eco.tcl`) runs at commit e53f67b.

To rebuild release 2.0, check out commit 0bcd78d into an empty folder with an empty build folder
and run `make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release`.

## Release 2.0

Release 2.0 adds a speed grade of 135 MHz to the 120 MHz of release 1.4. One layout is closed
against the 135 MHz constraints and signed off on the same database at both grades:
`signoff/daisy_rxfe_135.toml` at 7.407 ns, with the locked 135 MHz limits and a power goal of
at most 65.25 mW, and `signoff/daisy_rxfe.toml` at 8.333 ns, with its goal of at most 58.0 mW.
The chip picks the grade by the frequency of its clocks alone (the specification's section Speed
grades, and the integration notes). Both configurations gave SIGNOFF PASS with the release bars
and the power goals on one database built from a clean checkout, and every own check of `make
signoff` passed (`runs/15_release_2_0.rst`).

What changed from release 1.4:

- Every mask changes. The RTL is synthesized, placed and routed anew at 135 MHz, with the outline,
  pin places, pin orders and power feed points of release 1.4 (the LEF, both pin orders and the
  feed points equal release 1.4's committed files).
- Two RTL changes came from the 135 MHz placed reports: the statistics SRAM's output is taken two
  cycles after a read (review finding SG-1, a two-cycle path with an assertion in `stats_ram`),
  and the estimator step's operand select comes from a register (SG-2). No cycle count at the
  ports moved. The fix of LP-7 and LP-11 is synthesized with the rest of `rtl/`.
- The metal-only change stage of release 1.4, its change list, base patch, fingerprint and frozen
  table are retired. The spare plan carries over to the new placement.
- The change stage after routing (`flow/eco.tcl`) times as sign-off does, the slow corner on
  maximum RC and the fast one on minimum RC, and clock pin slew at the typical corner. It sizes
  cells without pin swaps, upsizes the clock leaf buffers whose pins see more than 140 ps,
  repairs antennas on what it reroutes, and measures each round on the routed and extracted
  result.
- Both modes read `constraints/func.sdc` with the grade's period (`GRADE_PERIOD_NS`), the
  hand-off SDC is written for each grade, and one set of Liberty models serves both.

To rebuild release 1.4, check out commit e53f67b into an empty folder with an empty build folder
and run `make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release`. Releases 1.3 (commit a372baf), 1.2
(1f5da1c), 1.1 (95ea18e) and 1.0 (dcd356f) are rebuilt the same way from their commits; the
records are `runs/14_release_1_4.rst` to `runs/10_release_1_0.rst`.

## Targets and results of release 2.1

Unless a row names another source, the figures come from the release runs of release 2.1: the
sign-off runs with the release bars of both configurations, at commit d024f1e, on the build that
`make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record` made from a clean checkout of commit 09110ab
moved to commit 504a2ae, and the own checks of that `make signoff` (`runs/16_release_2_1.rst`).
The slow corner is 1.08 V, 125 C with maximum RC, the fast one 1.32 V, -40 C with minimum RC.
Each figure is the worst that its run measured.

| target | limit | 135 MHz (7.407 ns) | 120 MHz (8.333 ns) | source |
|---|---|---|---|---|
| setup slack, func and shift, every corner | >= 0 ns | +0.050 ns, func at slow, `u_estimator/u_step/remainder[0]` to `remainder[27]` in the step divider | +0.976 ns on the same path | sign-off |
| hold slack, every mode and corner | >= 0 ns | +0.025 ns, func and shift at fast, `u_estimator/ram_address[4]` to the scan input of `u_timing_recovery/u_loop_filter/proportional[9]` | +0.025 ns, the same | sign-off |
| power on the sustained workload | <= 65.25 mW and <= 58.0 mW | 63.657 mW: clock trees 11.201, flops 25.757, other logic 7.248, SRAMs 19.451 | 56.583 mW: clock trees 9.956, flops 22.894, other logic 6.443, SRAMs 17.290 | sign-off |
| clock pin slew at typical | <= 150 ps | 130.7 ps (`g_lane[0].u_lane_frontend/write_pointer[0]`) | the same | sign-off |
| core_clk insertion delay and skew, slow with the 5% derates | <= 2.7 ns, <= 0.8 ns | 2.303 ns, 0.569 ns | the same layout | clock report in the release build's `make` |
| lane clock insertion delay and skew, slow with the 5% derates | <= 1.5 ns, <= 0.5 ns | 1.015 ns (lane 0), 0.253 ns (lane 3) | the same layout | clock report in the release build's `make` |
| registers on port paths, distance from the mean arrival | <= 0.5 ns in func | 0.134 ns (`core_clk`, slow) | the same | sign-off |
| symbol rate, sustained workload | >= 112.5 and >= 100 Mbaud | 112.51 Mbaud | 100.01 Mbaud | bench check of the release runs |
| lane latency in the locked testbench | <= 12 core cycles beyond skew | 9.65 cycles | 9.65 cycles | bench check of the release runs |
| lane pins to aligned sample, ideal synchronizer, one word of wander | <= 11 core cycles | 9.9999 cycles | 9.9999 cycles | `make unit-lanes-sweep` and `unit-lanes-sweep-120` in `.ci/run` on a clean clone of commit 7a47e43 |
| the same with a late synchronizer, or wander either way | <= 12 core cycles | 10.9999 cycles | 10.9999 cycles | the same |
| realignment after a lane reset in the cycle of the fourth tag read | occupancy at most 4 in reset, 3 after, latency as any alignment | 2, 0, 3, 2 in reset, 3 after, 8.91 cycles | the same | `restart_drop` in `make unit-lanes`, the same CI run |
| acceptance window, latest lane's synchronizer late | every run aligns | tags over at most 68 cycles of 70 | the same | `make unit-lanes-window` and `unit-lanes-window-120`, the same CI run |
| timing loop, NCO step back to NCO | <= 18 cycles | 12 cycles at order 1 | 12 cycles | `make unit-timing-recovery`, the same CI run |
| static IR drop per rail | <= 3% | 0.091% (`VDD`) | 0.081% | sign-off |
| slew, capacitance, fanout | kit and SDC limits | no miss; worst slew 0.319 ns of 0.595 (`u_stats_ram2/u_ram/A_DIN[63]`, slow), capacitance 13.8 fF of 64 (`u_lane_buffer3/u_ram/B_DOUT[0]`), fanout 8 of 8 | the same | sign-off |
| DRC, LVS, routing | no marker | 0 (590 main rules; all 862 in the record runs), clean, 0 | the same | sign-off |
| antennas | no violation | 0 | 0 | sign-off |
| SRAM output to aligned sample, slow | >= 0 ns | +0.831 ns (lane 2) | +1.757 ns | `make lane-paths` in the release `make signoff` (120 MHz: with `GRADE_PERIOD_NS=8.333` on the same build) |
| lane registers to SRAM write, slow | >= 0 ns | +3.055 ns (lane 0) | +3.981 ns | the same |
| pointer flight at the first synchronizer, slow | counted in the lane latency budget | 0.199 to 0.242 of a cycle | 0.177 to 0.215 of a cycle | the same |
| Gray-bus source to synchronizer, and arrival spread | <= 4.0 ns, <= 1.0 ns | 0.894 ns, 0.534 ns (bus 0, slow) | the same | Gray-bus report in the release `make signoff` |
| scan shift through twelve chains | every chain | 256 bits through each of the 12 (137 and 554 to 555 flops), the 72 spare flops off the chains | the same | scan shift simulation in the release `make signoff` |
| four-state control outputs and gated clocks after reset | none unknown | 18 of 18 outputs, 79 of 79 gated clocks | the same | four-state simulation in the release `make signoff` |
| hand-off SDC against the project's constraints | within 1 ps | 0.00 ps in both modes at slow, fast and typical | 0.00 ps in both modes at slow, fast and typical | `make check-handoff-sdc` in the release `make signoff` |
| Liberty models against flat timing | within 5 ps or 1% | 36 figures at 3 corners, at most 0.9 ps | at most 0.9 ps | `make check-liberty` in the release `make signoff` |
| coverage, lines and branches | >= 90% | 97.9%, 95.3% | the same RTL | sign-off |
| mutants caught, all and control | >= 85%, 70% | 96.7% (29 of 30), 90% (18 of 20); survivors 16, 100 and 111 | 96.7%, 90% | sign-off |
| die area, outline | <= 2,940,000 um2 | 2,938,740 um2, 2,099.55 x 1,399.70 um, release 1.4's | the same | sign-off |
| planned size | 32,000 cells, ceiling 64,000 | 45,597 logic cells (47,890 synthesized, with the spares) | the same | sign-off |
| spare groups | every register within 350 um of a group of its domain | at most 314 um (`lane_clk3`); 72 groups | the same | spare check in the release build's `make` |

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

How releases 1.4 to 1.0 are rebuilt is in the section Release 2.0 above.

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

Release 2.1 is the released design, signed off at 135 MHz and at 120 MHz: the release runs of
both configurations gave SIGNOFF PASS with the release bars (31 checks passed each, nothing
open), the record runs on the same build gave SIGNOFF PASS, and every own check of `make
signoff` passed. The release runs were made at commit d024f1e, the first whose message starts
with "Release 2.1"; later commits add documents only. Releases 2.0 and 1.4 stay signed off on
their own layouts. A later RTL change needs a reason from a report, a
review finding or a failing test, named in its commit.

Open and known weak:

- The block is 42% over the planned 32,000 cells (45,597 logic cells at `FARROW_ORDER` 1). The
  specification gives the reason by unit. The ceiling of 64,000 cells holds.
- The worst setup path at 135 MHz, +0.050 ns at the slow corner, runs between two remainder bits
  of the estimator step's divider. The paths out of `u_estimator/u_step/division_first` missed
  by up to 0.061 ns on the routed database with its launch clock 0.24 ns after the capture
  clock, and only the change stage's move of that register's clock pin to an earlier net closed
  them. The worst hold, +0.025 ns at the fast corner in both modes, is a scan input in the loop
  filter (`u_timing_recovery/u_loop_filter/proportional[9]`), lower than release 2.0's
  +0.052 ns.
- A synchronizer that resolves late together with a word of lane clock wander either way is
  beyond the design (finding LP-2). By the latency table it can reach 12 cycles plus the
  pointer's flight, and a false `underflow_event` is possible. The specification takes wander as
  one word peak to peak.
- The unit bench has no pointer flight (D = 0), which the latency figures above do not include
  (`make lane-paths` gives the layout's flight).
- The fix of LP-11 is partial. It reaches a passed marker up to about 55 words before the first
  one read, and a lane whose marker was passed needs its read pointer at 128 or above. Beyond the
  specified skew a tag still in flight at the rewind can make a lane restart 128 words ahead
  (EC-10, open). After a rewind some PRBS errors are flagged twice or not at all (EC-2).
- `ctrl_out_tready` reaches the ring's output registers through logic (SG-3, accepted, since its
  paths pass at both grades), and the synchronizers have no MTBF figure (SG-6, open).
- The sign-off mutant runs of release 2.1 left the three survivors of release 2.0, 16, 100 and
  111: an inverted test-mode bypass of a reset synchronizer, a clock gate held open, and the
  estimator step's quotient limit judged in every division cycle. Each has a unit test in
  `tests/` that fails its fault, which the sign-off check does not run, since the locked bench
  does not reach them. The locked bench does not reach the restart with a lane dropping either,
  which only the lanes unit bench checks.
- The change stage's rounds each start from the routed database, since a second round on a
  changed database stopped on RSZ-0074 in the global router. It sizes without pin swaps, because
  a swapped pin counts no wire in the repair's timing. A clock buffer is upsized one step per round
  from the routed database, so a leaf still over the slew target after its first upsizing gets
  no larger master in a later round; the release needed one round. A moved clock pin is judged
  by the arrival at the nearest sink of its new net, and the new wire is timed only once the
  round is routed and extracted.
- The global route stage routes the whole repaired design again after GRT-0229 in its
  incremental route, a fault of the router that was worked around and not reported upstream.
- The spare groups follow a trial placement without timing, and a register that takes an SRAM
  output with no logic between has no spare within reach (finding SP-3). The unused spare flops
  are clocked while held in reset.
- The chip's TopMetal2 pitch of 75.6 um behind the feed points is an assumption that the chip
  must confirm (`doc/integration.rst`).
- The kit's extraction rules hold one RC corner. The SPEF of each corner is that extraction
  with its capacitance scaled as sign-off scales it.
- The density rules were not run, since the block has no fill, which is left to the chip.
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
| `make unit` | the unit benches of lanes (with the runs of the LP-7 and LP-11 fix and of the restart with a lane dropping, the lane clock phase sweep in three ways, a late synchronizer model and the acceptance window with the latest lane's synchronizer late), correction, timing recovery (with the loop latency), ring, clock gate, reset synchronizer and estimator step, and the bad inputs that each must fail: four lane latency limits, one loop limit, a deskew with the old window, three gate cells and one gate wrapper, two synchronizers, an estimator step with its quotient limit judged in every cycle and a deskew whose restart does not need every lane live |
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
