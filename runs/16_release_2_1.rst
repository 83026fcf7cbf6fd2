Release 2.1, deskew restart and clock report
============================================

Release 2.1 mends two faults of release 2.0 on a new layout of the same outline, pins, pin orders
and feed points, signed off again at both grades. In the deskew, a lane reset seen in the cycle of
the fourth tag read restarted the readers with no reload after it, so they followed one word late
until the next alignment. The clock report timed the trees without the derates and on nominal RC,
below the corner at which the specification sets its clock targets.

Restart with a lane dropping
----------------------------

``restart`` in ``rtl/deskew.sv`` was ``~stepping & (&(marked | tag))``. A reader clears its
recorded marker on the edge after its lane leaves the live state, so in the first cycle of a lane
reset that lane still counts as marked. When the latest lane's tag was read in that cycle, the
readers restarted while ``drop`` was high. ``stepping`` then stayed low, and ``follow_reload``
(``stepping & drop``) never rose, so every live reader stayed at its restart address and followed
its writer from there. The restart now needs every lane live (``~drop``). Since ``restart_forward``
and the window, rewind and marker bookkeeping take ``restart`` itself, none of them sees a restart
while a lane drops, and a drop while rewound moves the readers forward as before.

The lanes unit bench's ``restart_drop`` run sets up that case and checks its own timing (the tag
and the reset in the same cycle, all four lanes marked or tagged). On the deskew without the live
term it fails at both periods::

    lane 3 tag read in cycle 33022, lane_reset[1] high from cycle 33022, marked or tag 1111 in that cycle
    occupancy while lane 1 was in reset: lane 0 44-44, lane 1 0-0, lane 2 18-18, lane 3 3-3
    occupancy after the alignment: lane 0 45-45, lane 1 33-33, lane 2 19-19, lane 3 4-4
    latency from the latest lane's pins: 9.8999 to 9.9069 core cycles (limit 9.4000)

On ``rtl/`` the occupancies in reset are 2, 0, 3 and 2, lane 3's occupancy after the realignment
is 3, and the latency is 8.90 to 8.91 cycles, the same as with the reset one cycle earlier or
later. ``make unit`` passed with the three new runs and the case on the development tree at
commit 09110ab, and CI ran it again on 7a47e43.

Clock report
------------

``scripts/clock_report.tcl`` set both derates to 1.0 and read the extraction unscaled. It now
keeps the constraints' derates (0.95 early, 1.05 late), scales the capacitance as sign-off does
(1.12 at slow, 0.88 at fast), takes insertion from the latest late arrival and skew as the latest
late arrival less the earliest early arrival, with no common-path pessimism removed. It fails a
clock whose latest sink has a late arrival within 5% of its early one, which ``make
clock-report-derate-case`` shows with the derates set to 1.0 (every clock fails). On the routed
database of the new layout before its change stage the report read ``core_clk`` at 2.301 ns and
0.556 ns with the derates and 2.192 ns and 0.355 ns without them.

Layout runs
-----------

``make all NUM_CORES=8`` on a clean clone of commit 172e52b (the deskew change alone) stopped in
the global route stage, in the incremental route after setup and hold repair::

    [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (209, 109) usage=65535 limit=2800

The usage count had run below zero, the fault that release 2.0's development met with chained
rebuffers. Two ways were tried on copies of that build, at 7 threads: routing the whole repaired
design again after the error, and repairing without the incremental route and then routing the
whole design. Both ended the stage at -0.762 and -0.764 ns with global-route parasitics and no
overflow. The first is kept, because repair keeps the incremental route's estimates, and any
other error of the incremental route still stops the stage (commit f71b2ce).

With it the stage ended at -0.762 ns (TNS -22.444 ns), hold +0.049 ns, no overflow, on the
estimator step's rounding shifter (``u_estimator/u_step/shift[4]`` to ``step[13]``, 7.4 ns of
logic). Detailed routing took 1,107 s and left no violation. The change stage's own extraction
then read setup -0.061 ns at the slow corner with maximum RC, hold +0.051 ns and clock pin slew
180.4 ps at typical, with six pins over the 140 ps target. Seventeen endpoints missed, all in the
step divider, and every one started at ``u_estimator/u_step/division_first`` or
``u_step/shift[0]``::

    Startpoint: u_estimator/u_step/division_first$_DFF_PN0_
    Endpoint: u_estimator/u_step/remainder[4]$_DFF_PN0_
                            2.215    2.215   clock network delay (propagated)
                            1.973    9.380   clock network delay (propagated)
                                    -0.061   slack (VIOLATED)

The paths from one remainder bit to another had +0.041 ns or more. Setup repair by sizing found
no move in round 1 (no cell resized, setup -0.053 ns after the clock buffer upsizes), and resized
one cell in round 2, so the run was stopped by hand. ``division_first`` had 4.178 ns of slack at
its own input, and an ungated ``core_clk`` net 43 um away, ``clknet_6_51_0_core_clk_trunk_014895_regs``
with 7 loads, arrived 0.207 ns earlier than its own leaf. The change stage now moves the clock pin
of a register that starts a missed path to such a net (same clock source, within 120 um and the
fanout limit, earlier by at least the shortfall, and no more than the slack at its input), before
sizing and hold repair (commit 09110ab). On this layout it moved ``division_first`` alone. One
round then gave setup +0.050 ns, hold +0.025 ns and clock pin slew 130.7 ps, and the stage
finished.

Release runs
------------

The release build is a clean clone of commit 09110ab with an empty build folder, under a folder
where sign-off finds the lock. ``make all NUM_CORES=8`` kept the stages up to detailed routing
from the run above, whose inputs were unchanged, and ran the change stage, the final stage, the
views and the checks. The views and pictures were committed as 504a2ae, and the clone was moved
to that commit. ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` then ran the record runs of
both grades one after the other and the own checks::

    SIGNOFF PASS daisy_rxfe_135: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS daisy_rxfe: 30 passed; not applicable: frozen, levels, faults, record

The records went into ``runs/signoff.csv`` (commit d024f1e), and the clone was moved to that
commit, which changes no input of the flow. ``signoff run`` of both configurations with
``--release`` and ``-j 5``, each with its own output folder, then ran side by side on the same
build while the own checks ran::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS daisy_rxfe_135: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS daisy_rxfe: 31 passed; not applicable: frozen, levels, faults

These two runs are the release runs of release 2.1. The record runs ran all 862 DRC rules (1,368 s
at 135 MHz) with no marker, and the release runs the 590 main rules, also with no marker.

Every own check of ``make signoff`` passed: the clock report at the three corners and its three
bad inputs, the scan shift through the 12 chains (137, 554 and 555 flops, 72 spare flops off
them), the four-state check (18 of 18 outputs, 79 of 79 gated clocks), the Gray-bus report, the
hand-off SDC of both grades (0.00 ps in both modes at the three corners) and the Liberty models
at both grades (36 figures, at most 0.9 ps), each with its bad input failing as it must, the lane
paths, and the gate-level runs ``lp7`` and ``lp11`` on the routed netlist. ``make lane-paths``
runs at 135 MHz, and the 120 MHz figures come from the same script with ``GRADE_PERIOD_NS=8.333``
on the same build.

The clock report at each corner, with the derates and the corner's RC (ns):

=============  =================  =================  =================
clock          slow               typical            fast
=============  =================  =================  =================
``core_clk``   2.303, 0.569       1.445, 0.363       0.980, 0.257
``lane_clk0``  1.015, 0.252       0.627, 0.155       0.411, 0.098
``lane_clk1``  0.905, 0.196       0.559, 0.118       0.363, 0.070
``lane_clk2``  0.961, 0.225       0.593, 0.137       0.390, 0.086
``lane_clk3``  0.990, 0.253       0.617, 0.161       0.410, 0.107
=============  =================  =================  =================

Each pair is insertion and skew. Release 2.0's ``core_clk`` figures of 2.278 and 0.486 ns came
from the report without derates and at nominal RC, and so do not compare with these.

Before and after
----------------

Release 2.0 figures are from its release runs (``runs/15_release_2_0.rst``).

=======================================  =====================  =====================  =====================  =====================
figure                                   release 2.0, 135 MHz   release 2.1, 135 MHz   release 2.0, 120 MHz   release 2.1, 120 MHz
=======================================  =====================  =====================  =====================  =====================
setup, func, slow                        +0.035 ns              +0.050 ns              +0.961 ns              +0.976 ns
setup, func, typical and fast            +1.307, +1.810 ns      +1.325, +1.815 ns      +2.233, +2.736 ns      +2.251, +2.741 ns
setup, shift, slow                       +2.670 ns              +2.418 ns              +2.670 ns              +2.418 ns
hold, func and shift, fast               +0.052 ns              +0.025 ns              +0.052 ns              +0.025 ns
SRAM output to aligned sample, slow      +0.548 ns              +0.831 ns              +1.474 ns              +1.757 ns
lane registers to SRAM write, slow       +2.845 ns              +3.055 ns              +3.771 ns              +3.981 ns
pointer flight, slow                     0.177 to 0.228 cycle   0.199 to 0.242 cycle   0.157 to 0.203 cycle   0.177 to 0.215 cycle
Gray bus, longest and spread, slow       0.800, 0.374 ns        0.894, 0.534 ns        the same               the same
clock pin slew, typical                  130.4 ps               130.7 ps               130.4 ps               130.7 ps
power, sustained workload                63.622 mW              63.657 mW              56.552 mW              56.583 mW
IR drop, worst rail                      0.069%                 0.091%                 0.061%                 0.081%
synthesized cells                        48,058                 47,890                 the same               the same
logic cells (sign-off's count)           45,739                 45,597                 the same               the same
cell area                                798,692 um2            798,563 um2            the same               the same
wire length                              2,214,082 um           2,207,799 um           the same               the same
spare groups, largest distance           75, 340 um             72, 314 um             the same               the same
global route overflow                    0                      0                      the same               the same
DRC, LVS, antennas                       clean                  clean                  clean                  clean
=======================================  =====================  =====================  =====================  =====================

The layout is new, so paths move by tens of picoseconds either way. The worst hold fell from
+0.052 to +0.025 ns, on a scan input of the loop filter at the fast corner, and the IR drop rose
by 0.02 points. Neither was traced further, since both are within their limits.

What was run and what was not
-----------------------------

* The lanes unit bench's ``restart_drop`` runs and ``make unit-lanes-restart-drop-case`` passed
  in ``make unit`` on the development tree, and in CI.
* CI (``.ci/run`` with an empty home on a clean clone of commit 7a47e43) passed, beside the
  sign-off runs. It runs the lock, design, bench, coverage and mutants checks at 135 MHz, the flow
  through global placement with its guards and ``signoff run --early``, and the unit benches.
* The sign-off mutants drew the same three survivors as release 2.0 (16, 100 and 111). The
  locked bench does not reach the restart with a lane dropping, so no sign-off check covers the
  deskew change; the lanes unit bench does.
* Not run: the restart case with the late synchronizer model (the run checks that the reset
  lands in the tag's cycle and fails with that model, since the reset then lands a cycle late),
  the case at lane clock phases other than the run's own (at a phase shift of 0.9 the latest
  lane's occupancy after the realignment is 4 on ``rtl/`` too, with a latency of 9.00 cycles),
  and a gate-level run of the restart case.
* The two-variant trial of the global route workaround ran at 7 threads and was not kept.
