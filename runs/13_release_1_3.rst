Release 1.3
===========

Release 1.3 is release 1.2 with 72 groups of spare cells in the base layers, so that a later
functional fix can be made in Metal1 to Metal5 and their vias alone (the spare cells section of
the floorplan chapter, findings SP-1 to SP-8). The RTL, the locked testbench, the ports, the
outline, the macro places, the pin orders, the power grid and the power goal are those of
release 1.2. No fix is made in this release.

It was built from a clean clone of commit fd0f5d5 with an empty build folder, in these steps:

1. ``make all NUM_CORES=8`` rebuilt every stage from synthesis to the views. Detailed routing
   took 2,414 s with one round of antenna repair (3,237 s at release 1.2). The floorplan check
   on the placed and on the final database, and the clock report at slow, fast and typical,
   passed. The LEF, the pin orders and the feed points equal those of release 1.2.
2. The clone was moved to commit 89401f1, which gives every line of the spare list its group and
   the group's clock domain, and ``make all`` ran the views stages again and kept every other
   stage by its stamp. Commit 4630110 took the Liberty models, the standalone SDC and the new
   spare list from this build.
3. A sign-off run of the placement and routing checks alone on the build read a cell area of
   794,025 um2 and 2,190,900 um of wire, within 2% of the record (779,087 um2 and 2,187,240 um),
   so no recorded figure was renewed ahead of the release run.
4. ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release`` at commit 291e863, whose changes after
   89401f1 are the views, the pictures and documents, none of them an input of a flow stage, kept
   every stage's database and ran the release bars and the own checks. Sign-off gave SIGNOFF PASS
   with 31 checks, but the scan shift simulation failed::

       4980 of 5052 scan flops on the chains
       SCAN SHIFT FAIL: 72 scan flops are on no chain

   It counted the spare flops, which the plan keeps off the chains, as scan flops. Commit cb1653b
   counts them apart, and on the same build the simulation then shifted 256 bits through each of
   the twelve chains. Every other own check of that run passed.
5. ``signoff run signoff/daisy_rxfe.toml --record -j 8 --out build/signoff/record`` on the same
   build renewed ``runs/signoff.csv``. It gave SIGNOFF PASS with 30 checks, all 862 DRC rules
   without a marker in 3,523 s, and the release run's figures.
6. ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release`` ran again on the same build at commit
   a372baf, which adds the scan simulation's fix and documents. It gave SIGNOFF PASS with 31
   checks and the same figures, and every own check passed (``make signoff`` exit 0).

Development build
-----------------

A development build in the working folder judged the stage before the clean build. Its spare
stage first failed with ``ODB-0373`` (an input connected to a tie net already marked
do-not-touch), and its first placement left every spare flop's clock pin open, because the
stage skipped pins of the Liberty type ``CLOCK``. Both were fixed in the stage. The clock tree
stage then first stopped on a do-not-touch flop while the trunk took over the sinks, so the
spare flops are released before the trunk and held again after the tree. At global route the
build read -0.052 ns of setup, -0.351 ns TNS and +0.063 ns of hold, with no overflow, against
-0.072 ns, -0.590 ns and +0.069 ns for release 1.2 at the same stage.

The floorplan check on that global-routed database failed one item::

    FAIL  spares fixed and untouched         1 problems: {spare_9_flop PLACED}

``spare_9_flop`` hangs on a long branch of the ``core_clk`` tree beside ``u_lane_buffer3``, which
got two diodes in antenna repair. ``repair_antennas`` holds the cells on a repaired net in place
while it legalizes the diodes and then leaves them all ``PLACED``, fixed ones too. The flow now
fixes the spares again after each antenna repair (the clean build printed ``fixed spare_9_flop
again after antenna repair``), and every stage stops on a spare that is not fixed.

The sign-off groups that read the netlist were run on the database of that build
(``--only structure,equiv,rtl,gatesim,crossings,lvs``, with its own ``--out``), and first failed
at once::

    ERROR: Cannot add cell `\spare_0_tie_0' because a signal with the same name was already
    created

The tie nets had the names of their tie cells, and Yosys keeps nets and cells in one name space.
The tie nets are now ``spare_<group>_low_<tie>``. The development build ran again from the spare
stage to global placement, and the same groups on that placed database gave::

    PASS  structure    6 of 6 items passed, 25 s
    PASS  equiv        6 of 6 items passed, 46 s
    PASS  crossings    5 of 5 items passed, 62 s
    PASS  rtl          6 of 6 items passed, 324 s
    PASS  gatesim      20 of 20 items passed, 363 s
    ERROR lvs          0 of 1 items passed, 18 s
            error run: files.gds: there is no file build/netcheck/final.gds

``lvs`` needs the routed GDS, so it could not run before the full route. It passed in the release
run. ``structure`` found no constant output or unread input that needed an entry, since the spares'
outputs are open, so no ``[[allow]]`` entry was added.

Spare groups
------------

The spare stage's trial placement found 4,432 ``core_clk`` registers in 54 tiles of 200 um
(median 87) and 137 in each lane, and aimed 72 groups: 59 for ``core_clk``, 4 for lane 0 and 3 for
each other lane. Seven of them moved 171 to 239 um from their aim, out of a lane channel, which
lies wholly inside the pin access strip, to the west strip or beyond the column. Three of those are
lane groups that landed in a neighbouring lane's quarter (lane 1's group 69 north of lane buffer
0, lane 2's group 10 south of lane buffer 3, lane 0's group 42 east of the column). From its report::

    core_clk: 54 tiles with registers, median 87 registers
    72 groups aimed
    core_clk trunk from 1254.7 um north to 758.5 um, then to 1182.8 um
    16 keep-out boxes and 55 TopMetal1 straps
    group of 16 cells with 27 inputs on 4 ties, 28.80 x 7.56 um
    placed 72 spare groups, 14501 um2, 2.06% of the logic

The clock tree stage then drew the trunk to 1188.5 um and 758.4 um, within 6 um of the trial's
estimate. The floorplan check on the final database, after the change stage, gave::

    PASS  starting utilization 52% to 53.25% 52.86% of the core (632101 um2 of cells and 14501 um2 of spares), placed 56.65%
    PASS  spare groups complete and tied     72 groups of 12 cells with their ties, 14501 um2; every input on a tie of its group, every output unloaded
    PASS  spare groups in every clock domain core_clk 59, lane_clk0 4, lane_clk1 3, lane_clk2 3, lane_clk3 3
    PASS  register to nearest spare group    largest distance by domain core_clk 286, lane_clk0 234, lane_clk1 258, lane_clk2 260, lane_clk3 317 um (bound 350 um)
    PASS  spares fixed and untouched         every spare fixed, untouchable and as build/flow/reports/spares_placed.txt lists it

Its three bad inputs failed their items in CI and in the release ``make signoff``. With the
unlisted spare inverter listed as used by a fix (``CHECK_SPARES_USED``), the same case passed, as
finding SP-6 asks; that run was made by hand on the development build's placed database.

The placed picture (``runs/layout_placed.png``) shows the groups in black. About ten lie in areas
that the final placement left nearly empty, since the trial placement has no timing and packs the
logic a little differently. None lies in a lane channel, a stats gap or on the trunk.

Worst paths near the groups
---------------------------

Global routing had no overflow on any layer. The worst setup path of the release run is the
estimator's step divider into the correction offsets, as at release 1.2, now 0.127 ns worse. Its
carry chain passes groups 30 and 37, which stand inside the divider's cells
(``u_estimator/u_step/_4545_`` abuts group 30). That stretch, from ``_4511_`` to ``_4579_``, takes
1.611 ns against 1.659 ns at release 1.2. The loss lies after it: the quotient bit's fanout is
repaired as a ``buf_2`` into an ``o21ai_1`` that drives 46.7 fF (0.644 ns), where release 1.2 had
a chain of three buffers, so the stretch from ``_4579_`` to the endpoint takes 2.216 ns against
2.007 ns, and the capture clock arrives 0.021 ns earlier. No group was moved, since none stands in
the way of that path or of a channel.

Lane paths
----------

``make lane-paths`` read the routed block at the slow corner with sign-off's parasitics and
derates. The paths of release 1.2 kept their slack, and none of them passes a spare group.

.. list-table::
   :header-rows: 1

   * - path, slow corner
     - release 1.2
     - release 1.3
   * - SRAM ``B_DOUT`` to the aligned sample register
     - +1.393 ns (lane 2)
     - +1.423 ns (lane 0), +1.440 to +1.569 on the others
   * - lane registers to the SRAM's ``A_DIN``
     - +3.179 ns (lane 3)
     - +3.852 ns (lane 1), +3.889 to +4.501 on the others
   * - pointer flight D to the first synchronizer stage
     - 1.328 to 1.903 ns, 0.159 to 0.228 of a cycle
     - 1.504 to 1.802 ns, 0.180 to 0.216 of a cycle

Sign-off with the release bars
------------------------------

Sign-off and the own checks of the release run at commit a372baf::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      14 of 14 items passed, 1 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 19 s
    PASS  structure    6 of 6 items passed, 43 s
    PASS  crossings    5 of 5 items passed, 134 s
    PASS  placement    3 of 3 items passed, 168 s
    PASS  antenna      1 of 1 items passed, 221 s
    PASS  equiv        6 of 6 items passed, 222 s
    PASS  coverage     3 of 3 items passed, 235 s
    PASS  grid         7 of 7 items passed, 241 s
    PASS  bench        17 of 17 items passed, 318 s
    PASS  parasitics   3 of 3 items passed, 327 s
    PASS  electrical   19 of 19 items passed, 328 s
    PASS  slack        36 of 36 items passed, 329 s
    PASS  corners      12 of 12 items passed, 329 s
    PASS  constrained  19 of 19 items passed, 615 s
    PASS  clocks       34 of 34 items passed, 615 s
    PASS  exceptions   3 of 3 items passed, 615 s
    PASS  sdc          26 of 26 items passed, 615 s
    PASS  routing      6 of 6 items passed, 693 s
    PASS  macros       11 of 11 items passed, 703 s
    PASS  power        7 of 7 items passed, 778 s
    PASS  gatesim      20 of 20 items passed, 940 s
    PASS  ir           2 of 2 items passed, 1047 s
    PASS  rtl          6 of 6 items passed, 1050 s
    PASS  lvs          11 of 11 items passed, 1063 s
    PASS  drc          3 of 3 items passed, 1162 s
    PASS  mutants      2 of 2 items passed, 1258 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS daisy_rxfe: 31 passed; not applicable: frozen, levels, faults

The own checks of the same ``make signoff`` all passed, and each bad input failed its own check:

- the floorplan check on the placed and the final database (spare items as above), with its eight
  bad inputs, three of them for the spares;
- the clock report at slow, fast and typical, and its two bad inputs;
- the four-state simulation (18 control outputs and 79 gated clocks known) and its bad input;
- the scan shift simulation (``SCAN SHIFT PASS: 12 chains of 137, 137, 137, 137, 554, 554, 554,
  554, 554, 554, 554, 554 flops shift 256 bits each``, with 72 spare flops off the chains);
- the Gray-bus report (``GRAY-BUS PASS: 8 bus and corner figures within the limits``);
- the hand-off SDC (0.00 ps in both modes at three corners) and the Liberty models (36 figures,
  largest difference 1.0 ps), each with its bad input.

Before and after
----------------

Release 1.2 is its release build (``runs/12_release_1_2.rst``). Release 1.3 is this build, with
the sign-off figures of its release run and the clock figures of its clock report. Power is at
the typical corner on the sustained workload.

.. list-table::
   :header-rows: 1

   * - figure
     - limit or target
     - release 1.2
     - release 1.3
   * - logic cells (synthesized, buffers and ties aside)
     - at most 64,000
     - 45,691
     - 45,691
   * - spare cells
     - about 1 to 2% of the logic's area
     - none
     - 1,152 in 72 groups, 14,501 um2 (1.8% of the cell area)
   * - cell area, placed (sign-off)
     -
     - 779,087 um2
     - 794,025 um2, spares included
   * - starting utilization
     - 53%
     - 52.34%
     - 52.86% with the spares, 52.34% without
   * - setup slack
     - >= 0 ns
     - +0.393 ns, ``func`` at slow
     - +0.266 ns, ``func`` at slow, the same path family
   * - hold slack
     - >= 0 ns
     - +0.033 ns at fast, a scan path into a reset synchronizer
     - +0.036 ns at fast, port ``scan_in11`` into its first flop
   * - clock gating setup and hold
     - >= 0 ns
     - setup +2.752 ns at slow, hold +0.373 ns at fast
     - setup +2.737 ns at slow, hold +0.374 ns at fast, all 71 gates timed in both
   * - lane paths, slow
     - >= 0 ns
     - +1.393 ns and +3.179 ns
     - +1.423 ns and +3.852 ns
   * - Gray bus, source to synchronizer and spread, slow
     - <= 4.0 ns, <= 1.0 ns
     - 0.908 ns, 0.497 ns (bus 3)
     - 0.902 ns, 0.514 ns (bus 0)
   * - ``core_clk`` insertion and skew, slow
     - <= 2.7 ns, <= 0.8 ns
     - 2.166 ns, 0.428 ns
     - 2.230 ns, 0.491 ns, with 59 spare flops among 4,499 sinks
   * - lane clock insertion and skew, slow, worst lane
     - <= 1.5 ns, <= 0.5 ns
     - 0.946 ns, 0.186 ns (lane 3)
     - 0.911 ns, 0.209 ns (lane 3)
   * - power, sustained workload
     - <= 58.0 mW
     - 55.999 mW: clock trees 9.724, flops 22.481, other logic 6.509, SRAMs 17.285
     - 56.417 mW: clock trees 9.796, flops 22.850, other logic 6.486, SRAMs 17.285. The spares take
       0.361 mW, nearly all of it the 72 flops' clock pins (5.0 uW each), and the trees 0.072 mW
       more
   * - static IR drop, worst rail
     - <= 3%
     - 0.094% (``VSS``)
     - 0.050% (``VDD``)
   * - wire length, vias
     -
     - 2,187,240 um
     - 2,190,918 um, 352,995 vias
   * - detailed routing
     -
     - 3,237 s, two rounds of antenna repair
     - 2,414 s, one round of antenna repair
   * - DRC, LVS, antennas
     - none
     - clean
     - clean
   * - scan chains
     - twelve, each within one domain
     - 4 x 137 and 8 x 554
     - 4 x 137 and 8 x 554, the 72 spare flops off them

Not run or open
---------------

- The fixes of LP-7 and LP-11 were worked in the plan only. No trial ECO was made, so the
  restart path's margin for LP-11 (about 0.3 ns by estimate) and the routing of a fix through the
  spares were not measured.
- A register that takes an SRAM output with no logic between has no spare within reach
  (finding SP-3), and the lane channels hold none, so their registers reach a group at up to
  317 um.
- About ten groups lie in areas that the final placement left nearly empty, since the trial
  placement has no timing. The rule was left as it is, since every register meets the bound.
- ``lvs`` could not run on the first database with spares, which has no GDS. It passed on the
  routed block.
- The listed-spare exemption of the floorplan check (SP-6) passed once by hand; no make target
  runs the passing case.
