Release 2.0, trial and closure at 135 MHz
=========================================

Release 2.0 adds a 135 MHz speed grade: one layout with release 1.4's outline, pins, pin orders
and feed points, closed against the 135 MHz constraints and signed off at both grades. This
record covers the trial, the RTL changes that it led to, the closure runs and the release runs.

Trial
-----

The RTL of release 1.4 was synthesized at 7.407 ns (``ABC_CLOCK_PERIOD_IN_PS`` 7407) and placed
with scan flops, clock gates, the 5% derates and 0.25 ns of setup uncertainty, with the flow's
placement repair at 135 MHz (development build of commit 1107c3c's inputs). The placed database
was then timed at both periods by ``scripts/path_classes.tcl`` at the slow corner, with placement
parasitics and ideal clocks, and once more after the clock tree stage with propagated clocks.
Each row is the worst path of its class. The timing recovery's units are ``u_farrow`` (+2.601,
+1.675 and +1.487 ns), ``u_gardner`` (+2.311, +1.385, +1.251), ``u_loop_filter`` (+1.966, +1.040,
+1.006) and ``u_nco`` (+1.992, +1.066, +0.904).

=================================  ========  ========  ==============
class                              8.333 ns  7.407 ns  7.407 ns, tree
=================================  ========  ========  ==============
registers of lane.u_lane_control      2.526     2.526           2.491
registers of lane.u_lane_frontend     2.026     2.026           2.003
registers of lane.u_lane_reset        6.810     5.884           5.816
registers of u_core_reset             7.409     6.483           6.458
registers of u_correction             1.553     0.627           0.500
registers of u_ctrl_ring              3.578     2.652           2.539
registers of u_deskew                 1.213     0.287           0.248
registers of u_estimator              1.161     0.235           0.273
registers of u_lane_buffer0 to 3      2.285     1.359           1.187
registers of u_out_packer             2.322     1.396           1.156
registers of u_regs                   1.238     0.312           0.111
registers of u_stats_ram0 to 3        0.981     0.055          -0.408
SRAM inputs                           2.226     1.300           0.289
SRAM outputs                          0.981     0.055          -0.408
lane inputs                           4.238     3.312           3.552
stream outputs                        3.406     2.480           2.397
ring inputs                           1.350     0.424           0.263
ring outputs                          2.190     1.264           1.184
clock-gate enables                    3.894     2.968           2.145
crossings, 4.0 ns bound               2.526     2.526           2.491
reset assertion, 4.0 ns bound         3.082     3.082           3.095
reset recovery                        3.731     2.805           2.584
=================================  ========  ========  ==============

Every class met 135 MHz at placement, within the 5% of the period that the plan allows, but the
statistics SRAMs only by 0.055 ns. The 512x64 macro's clock-to-output is 6.766 ns at the slow
corner with the derate, and the register at its pins takes it with no logic between, so repair
has nothing to size. After the clock tree the byte registers, which sit behind their read clock
gates, were clocked up to 0.4 ns before the SRAM, and the class failed by 0.408 ns. Global route
of the same netlist ended at -0.435 ns (TNS -60.55 ns) on those paths, with no overflow.

RTL changes
-----------

Both changes are in commit 3c888e2, with the report line that led to each.

* Statistics SRAM read (review finding SG-1). ``stats_ram`` takes the SRAM output on the second
  edge after a read, and ``constraints/func.sdc`` gives that path two cycles. The SRAM holds its
  output through writes and idle cycles, and ``stats_ram`` asserts in every simulation that no
  read follows another in the next cycle. The estimator issues the oldest entry's read after the
  third-to-last set of a window (was the second-to-last) and the read-back two cycles after the
  write (was three), so the totals see the data in the same cycles as before. No cycle outside
  the estimator's SRAM access moved. The reference model follows, and
  ``model/gen_correction_cases.py`` wrote the correction cases again; the top-level scenario files
  did not change.
* Estimator step divider (SG-2). With the SRAM fixed, global route at 7.407 ns ended at -0.402 ns
  (TNS -2.559 ns) on ``u_estimator/step_cycle[3]`` to ``u_step/divisor[23..27]``, with 6.5 ns of
  logic. The operand select now comes from a register loaded one cycle ahead, which takes the
  step count's decode off that path. No cycle count changes.

Closure runs
------------

================================  ==========  ==========  ==============================================
run (development build)           setup       hold        result
================================  ==========  ==========  ==============================================
trial, 1.4 RTL, global route      -0.435 ns   +0.040 ns   statistics SRAM read, no overflow
SRAM fix, global route            -0.402 ns   +0.008 ns   step divider, no overflow
both fixes, clock tree stage      -0.612 ns   +0.096 ns   setup +0.089 ns after setup repair, then
                                                          -0.612 ns on ``u_regs`` after 915 hold buffers
both fixes, global route          -0.557 ns   not read    stopped by GRT-0229 in the incremental route
chains removed, clock tree stage  0.000 ns    +0.096 ns   40 chained rebuffers taken out, setup met
chains removed, global route      -0.851 ns   not read    start of repair; the stage ended in
                                                          ``remove_buffers`` inside the incremental route
global route, repair as at 1.4    -0.851 ns   not read    stopped by GRT-0116 after repair
================================  ==========  ==========  ==============================================

In the clock tree stage with both fixes, the worst paths after hold repair ran from
``u_estimator/state[3]`` to the correction registers in ``u_regs`` (69 endpoints of
``g_correction``, 25 of ``skew_i`` and ``skew_q``, at most -0.661 ns with placement parasitics).
The path holds a chain of 15 ``sg13g2_buf_1`` rebuffers, each driving only the next, which setup
repair had strung on a side path, as the flow notes warn. Global route's repair then stopped in its
incremental route::

    [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (120, 90) usage=65535 limit=2800

A first version of the chain removal in ``flow/rebuffer.tcl`` matched no instance, since it
compared the whole hierarchical name with ``rebuffer*``, and was taken out again on a wrong
diagnosis (commit e35f291). The corrected one compares the last part of the name. In the clock
tree stage it took out 40 rebuffers that drove only another, and after setup repair again and
915 hold buffers the stage ended with setup met (WNS 0.000 ns, TNS 0.000 ns) and hold at
+0.096 ns, with placement parasitics at both corners.

In the global route stage, whose repair started at -0.851 ns (TNS -80.269 ns) with global-route
parasitics, setup repair strung 44 more chained rebuffers, and the stage ended without a message
in ``remove_buffers`` inside the incremental route. The removal is taken out of that stage again.
The next run, which repaired as release 1.4's did, stopped at the end of its incremental route::

    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

Its setup repair had inserted 108 buffers and resized 163 cells from -0.851 ns. The stage's setup
repair now sizes and swaps pins without buffering (``-skip_buffering``), and leaves buffers to the
timing ECO stage after detailed routing.

First routed run and sign-off at 135 MHz
----------------------------------------

``make all NUM_CORES=8`` at commit 8b7e965's inputs, on a new machine from an empty build, ran
synthesis to the GDS in about 42 minutes (detailed routing 1,083 s). Global route ended at
-0.635 ns (TNS -28.841 ns) with global-route parasitics, on the estimator step's rounding
shifter (``u_estimator/u_step/shift[3]`` to ``step[14]``, 7.2 ns of logic), hold +0.074 ns, no
overflow. Detailed routing left no router violation and no antenna violation. The change stage's
own extraction read setup +0.125 ns and hold +0.048 ns at both corners, with no slew or
capacitance violator, so it passed the routed database on unchanged. The clock report passed at
all three corners (``core_clk`` insertion 2.290 ns and skew 0.500 ns at the slow corner, against
2.7 and 0.8; lane clocks at most 0.966 and 0.208 ns, against 1.5 and 0.5). The spare check
passed on the final database: 75 groups, the largest distance 340 um (``lane_clk1``, bound
350 um). The LEF, both pin orders and the feed points equal release 1.4's (``diff`` of the built
files against the committed ones, commit 407c0ee).

``signoff run signoff/daisy_rxfe_135.toml -j 7`` on that database gave SIGNOFF FAIL, with 28
checks passed and three failed:

* slack: setup at ``func``, slow corner, -0.114 ns on
  ``u_estimator/window_log2_previous[3]`` to ``u_estimator/g_rail[0].u_window/accumulator_power_odd[20]``;
  5 of 10,475 endpoints miss, by 0.204 ns in all. Sign-off notes that it takes the maximum RC
  as the rules' capacitance times 1.12, where the change stage timed nominal RC; that is the
  likely reason the stage saw +0.125 ns and did nothing, but the path was not compared between
  the two timers. Hold at sign-off is +0.046 ns.
* clocks: clock slew at the typical corner, 164.6 ps against 150 ps, at
  ``g_lane[3].u_lane_frontend/write_pointer_gray[8]`` and three more pins, in both modes.
* record: ``runs/signoff.csv`` has no row for ``daisy_rxfe_135`` yet (a ``--record`` run writes it).

Power at 135 MHz is 63.605 mW against the goal of 65.25 mW. DRC, LVS, antennas, IR drop, the
gate-level runs, the bench (112.51 Mbaud, lane latency 9.65 cycles), the constraints and the
exceptions passed. The 120 MHz configuration was not run on this database, and neither were the
own checks of ``make signoff``, the release run or the record runs. A release run from a clean
clone of commit 407c0ee was started and stopped by hand in its views stage, to free the cores for
a CI run, since the development sign-off had already failed. The placed layout picture
(``layout_placed.png``) was not made again and is still release 1.4's; ``layout_final.png`` is
this layout's.

Change stage timed as sign-off times
------------------------------------

The change stage (``flow/eco.tcl``) now measures in sessions of its own that save nothing. One
extracts the routed database once, scales the capacitance by 1.12 for the slow corner and 0.88
for the fast one (``scale_spef`` in ``flow/load.tcl``, the scales that the views already used),
and times setup, hold, slew and capacitance at both corners. The other loads the typical views
alone with the nominal extraction and lists each Liberty clock pin (register, clock gate and
SRAM) whose slew is over 140 ps, with the buffer that drives it. On the routed database of the
first routed run (rebuilt on this machine from the same inputs, the stages' content stamps
unchanged) the first session read setup -0.114 ns on the same five endpoints as sign-off, where
nominal RC had read +0.125 ns, and the second listed 14 clock pins over 140 ps: lane 3's
write pointers at 164 ps, the SRAM clock pins of lane buffers 0 and 3 (186 and 219 ps, which
the tree stage hangs on a register leaf) and four clock gates in ``u_ctrl_ring`` and
``u_estimator`` at 153 to 157 ps. The change round upsizes the four leaf buffers that drive them
(``sg13g2_buf_4`` to ``sg13g2_buf_8``), repairs setup and hold to the stage's margins (setup
+0.03 ns, hold +0.02 ns), routes the changed nets again, stops on any router violation, and
measures the result in the same two sessions.

================================================  ===============  ===============  ===========================
change round (development build, from the routed   repair's own     routed and       result
database each time)                                reading          extracted
================================================  ===============  ===============  ===========================
sizing and pin swaps, margin 0.03 ns               +0.045 ns        -0.037 ns        27 nets rerouted
the same, margin 0.097 ns                          +0.102 ns        -0.009 ns        34 nets rerouted
the same, margin 0.136 ns                          +0.119 ns        -0.009 ns        sizing ran out of moves
sizing and swaps with the kit's 5k wire load on    +0.045 ns        -0.037 ns        no change: the gap was
changed nets                                                                         not the unrouted nets
sizing alone, margin 0.03 ns                       +0.034 ns        +0.035 ns        6 cells up, 20 nets
                                                                                     rerouted; kept
================================================  ===============  ===============  ===========================

The gap between the repair's reading and the routed result came from pin swaps: a swapped pin is
not in its net's extracted network, so repair counted no wire on it. Without swaps the two agree
within 1 ps. Other ways were tried on the way and dropped: a second round on the changed
database stopped on ``RSZ-0074`` (a global route to 1 pin of 2 at ``u_estimator/u_step/net10393``),
also after a fresh global route; a placement or global-route estimate beside the extraction
stopped the incremental route on ``EST-0104`` (inconsistent parasitics state); and repair
without the incremental route crashed in the global router (signal 11 in ``addDirtyNet``). The
stage therefore starts every round from the routed database and raises the round's margins by
what the round before fell short.

After the kept round, the stage's own reading is setup +0.035 ns at the slow corner with maximum
RC, hold +0.052 ns at the fast corner with minimum RC, no slew or capacitance violator, and the
worst clock pin slew 137.9 ps at the typical corner. The worst setup path is
``u_estimator/state[3]`` through the step divider to ``u_regs/g_correction[2].offset_value[6]``.
The clock report on the final database passed at all three corners: at the slow corner
``core_clk`` insertion 2.278 ns and skew 0.486 ns (limits 2.7 and 0.8), and the lane clocks at
most 0.930 ns and 0.171 ns (lane 3; limits 1.5 and 0.5). The spare check passed with the
largest distance 340 um (``lane_clk1``, bound 350 um). The LEF, both pin orders, the spare list
and the feed points are the same as before the change; the Liberty models and the hand-off SDC
of both grades were written again (commit 127775a). ``layout_placed.png`` is now this
placement's.

Sign-off of the changed database at both grades
-----------------------------------------------

``signoff run`` of both configurations with ``-j 4`` on the development build of commit
8cdfc20's inputs (the change stage without antenna repair) gave SIGNOFF FAIL at both grades
with two checks failed each: the antenna check, on one net that the change stage had rerouted::

    1 nets break an antenna rule: net16390 on Metal3 at g_lane[0].u_lane_control/_067_/A (ratio 241.29, at most 200.00)

and the record, since ``runs/signoff.csv`` had no row for ``daisy_rxfe_135`` and release 1.4's
row of ``daisy_rxfe`` no longer held. Every other check passed. The change stage now repairs
antennas after its routing as the detailed route stage does, and stops on any left; on the same
inputs it put three diodes on that net, and its own reading stayed at setup +0.035 ns and hold
+0.052 ns. The clean clone's flow gave a final database equal byte for byte to the development
build's.

==================================  ==========================  ==========================
figure (development sign-off)       135 MHz, 7.407 ns           120 MHz, 8.333 ns
==================================  ==========================  ==========================
setup, func, slow                   +0.035 ns                   +0.961 ns
setup, func, typical and fast       +1.307, +1.810 ns           +2.233, +2.736 ns
setup, shift, slow                  +2.670 ns                   +2.670 ns
hold, func and shift, fast          +0.052 ns                   +0.052 ns
hold, func, slow                    +0.132 ns                   +0.132 ns
recovery, func, slow                +2.898 ns                   not read
clock pin slew, typical             130.4 ps                    130.4 ps
port register spread, func, slow    0.186 ns (``core_clk``)     0.186 ns
power, sustained workload           63.621 mW (goal 65.25)      56.552 mW (goal 58.0)
IR drop                             0.069%                      0.061%
symbol rate                         112.51 Mbaud                100.007 Mbaud
coverage, lines and branches        97.9%, 95.3%                97.9%, 95.3%
mutants, all and control            96.7%, 90%                  96.7%, 90%
DRC (862 rules), LVS                0, clean                    0, clean
==================================  ==========================  ==========================

The mutants check drew a different set in these runs and left three survivors: 16 and 100,
which have unit tests of their own (``tb/test_plan.rst``), and 111, new, which holds the
estimator step's first-division condition at 1 (``rtl/estimator_step.sv:188``) and which no test
caught.

Release runs
------------

The release build is a clean clone of commit 1f5efa9 with an empty build folder. ``make signoff
NUM_CORES=8 SIGNOFF_FLAGS=--record`` ran the flow (synthesis 37 s, global placement 136 s,
detailed routing 829 s, change stage 585 s, about 35 minutes in all), the record runs of both
grades one after the other, and the own checks. Its final database equals the development
build's byte for byte. The records of both grades went into ``runs/signoff.csv`` (commit
b99942e), and the clone was moved forward to that commit, which changes no input of the flow.
``signoff run`` of both configurations with ``--release`` and ``-j 7`` then ran side by side on the
same build::

    SIGNOFF PASS daisy_rxfe_135: 30 passed; not applicable: lock, frozen, levels, faults
    SIGNOFF PASS daisy_rxfe: 30 passed; not applicable: lock, frozen, levels, faults

The record runs gave SIGNOFF PASS as well, with 29 checks passed and the record written. In
these four runs the lock check had nothing to compare, since sign-off found no lock from the
clone's folder. The clone was then moved, with its build, to a folder where sign-off finds the
lock, and both release runs were made again there, side by side with ``-j 7``::

    PASS  lock         3 of 3 items passed, 0 s
    SIGNOFF PASS daisy_rxfe_135: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS daisy_rxfe: 31 passed; not applicable: frozen, levels, faults

These last two runs, with the lock compared, are the release runs of release 2.0.
Every figure of the four runs equals the record. The release bars run the kit's 590 main DRC
rules (454 and 434 s in the last two runs) and the record runs all 862 (1,114 s), each with no
marker.

Every own check of ``make signoff`` passed: the scan shift through the 12 chains (137 and 555
flops, 75 spare flops off them), the four-state check (18 of 18 outputs, 79 of 79 gated clocks),
the Gray-bus report, the hand-off SDC of both grades (0.00 ps in both modes at the three corners)
and the Liberty models at both grades (36 figures, at most 1.0 ps), each with its bad input
failing as it must, the lane paths, and the gate-level runs ``lp7`` and ``lp11`` on the routed
netlist. ``make lane-paths`` runs at 135 MHz; the 120 MHz figures below come from the same
script with ``GRADE_PERIOD_NS=8.333`` on the development build, whose database is the same.

Before and after
----------------

Release 1.4 figures are from its release run (``runs/14_release_1_4.rst``), at 120 MHz only.

=======================================  =====================  =====================  =====================
figure                                   release 1.4, 120 MHz   release 2.0, 120 MHz   release 2.0, 135 MHz
=======================================  =====================  =====================  =====================
setup, func, slow                        +0.044 ns (reader 2's  +0.961 ns (estimator   +0.035 ns (estimator
                                         ``read_pointer[8]``)   to ``u_regs``)         to ``u_regs``)
setup, func, typical and fast            not listed             +2.233, +2.736 ns      +1.307, +1.810 ns
setup, shift, slow                       not listed             +2.670 ns              +2.670 ns
hold, func and shift, fast               +0.035 ns              +0.052 ns              +0.052 ns
SRAM output to aligned sample, slow      +1.433 ns              +1.474 ns              +0.548 ns
lane registers to SRAM write, slow       +3.852 ns              +3.771 ns              +2.845 ns
pointer flight, slow                     0.180 to 0.216 cycle   0.157 to 0.203 cycle   0.177 to 0.228 cycle
Gray bus, longest and spread, slow       0.902, 0.514 ns        0.800, 0.374 ns        0.800, 0.374 ns
``core_clk`` insertion and skew, slow    2.235, 0.496 ns        2.278, 0.486 ns        the same layout
lane clocks, insertion and skew, slow    0.911, 0.209 ns        0.930, 0.171 ns        the same layout
clock pin slew, typical                  not listed             130.4 ps               130.4 ps
power, sustained workload                56.426 mW              56.552 mW              63.622 mW
power goal                               58.0 mW                58.0 mW                65.25 mW
IR drop, worst rail                      0.050%                 0.061%                 0.069%
synthesized cells                        48,108                 48,058                 the same
cell area                                794,025 um2            798,692 um2            the same
utilization (placed, with macros)        not listed             58.3%                  the same
wire length                              2,203,349 um           2,214,082 um           the same
global route overflow                    0                      0                      the same
DRC, LVS, antennas                       clean                  clean                  clean
DRC time (release bars)                  3,350 s                434 s                  454 s
=======================================  =====================  =====================  =====================

Release 1.4 timed the 120 MHz constraints on a layout closed at 120 MHz. The 2.0 layout is
closed at 135 MHz, so at 120 MHz its worst setup path has 0.9 ns more slack than 1.4's, and the
worst path is now the estimator's step divider rather than the LP-11 fix's restart. Power at
120 MHz rose by 0.126 mW: the clock trees by 0.151 mW (9.954 against 9.803), the flops by 0.073
and the SRAMs by 0.004, while other logic fell by 0.101. The causes of these shifts and of the
shorter Gray bus were not traced.

What was run and what was not
-----------------------------

* The locked testbench passed at both periods on the changed RTL (sign-off's bench check of both
  configurations: 100.01 Mbaud at 8.333 ns, 112.51 Mbaud at 7.407 ns, lane latency 9.65 cycles).
* ``make ci-units`` passed in 13 min 9 s beside a flow run: the lanes runs at 7.407 ns, the
  latency sweeps at 7.407 and 8.333 ns (ideal 9.9999 cycles, late and either way 10.9999, at both
  periods), the acceptance window at both periods (widest spread 68 cycles of 70), the loop
  latency at both periods (12, 14 and 16 cycles at orders 1 to 3), the statistics SRAM test and
  its bad input, the correction cases, the model check and the four-state checks.
* ``signoff run --early`` of the 135 MHz configuration on the placed database passed its lock
  and constraint checks (26 of 26 items of sdc, 28 exceptions). It notes that the two-cycle
  path needs the project's proof or assertion, which is the assertion in ``stats_ram``.
* CI (``.ci/run`` with an empty home on a clean clone of commit f7f30e2) passed in 15 min 20 s,
  against 22 min 22 s at release 1.4. Coverage on the changed RTL is 97.9% of lines and 95.3% of
  branches, and mutants 93.3% (28 of 30) and 90% (18 of 20 in control logic), with the four
  survivors of releases 1.1 to 1.4 (14, 16, 99 and 100) and a new mutant set aside, a read during
  a write of a statistics SRAM, which changes only its pins.
* The own checks of ``make signoff`` and the record and release runs are in the sections above.
