Release 1.0
===========

Release 1.0 was built by ``make signoff NUM_CORES=8`` from a clean clone of commit dcd356f with
an empty build folder, with the release bars in its sign-off run. It gave SIGNOFF PASS with
nothing open, and every own check passed: floorplan, clock report at three corners, four-state,
scan shift, Gray bus, the hand-off SDC comparison and the Liberty check, each of the last two with
its bad input failing as it must.

The first invocation was made with ``SIGNOFF_FLAGS="--release --record"``. It rebuilt every stage
from synthesis to the views in 30 minutes (detailed routing 962 s), and its sign-off stopped at
once::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The Gray-bus report and the hand-off SDC comparison then failed for want of sign-off's parasitics,
while four-state, scan shift and the Liberty check passed. ``make signoff SIGNOFF_FLAGS=--release``
was then run in the same clone. Every stage kept the database of the first invocation (inputs
unchanged), and the run took 25.7 minutes, of which sign-off took 10.5 (DRC 590 s). The Makefile
and the README now say that the two flags need runs of their own. ``runs/signoff.csv`` was
renewed by ``signoff run --record -j 6 --out build/signoff/record`` on the same build (28 minutes,
SIGNOFF PASS, 30 checks) and came out unchanged.

The release build reproduced the signed-off one. Its routed and final databases are byte for
byte those of the clean ``make signoff`` of commit ff57703 (:doc:`06_clean_make_signoff`). The
netlist, GDS and SPEF differ only in their paths and dates. The views that sign-off compares
(LEF, three Liberty models, six standalone SDC files, two pin orders, the feed points) all equal
the committed ones.

Sign-off
--------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      13 of 13 items passed, 0 s
    PASS  bench        17 of 17 items passed, 70 s
    PASS  slack        36 of 36 items passed, 134 s
    PASS  lvs          11 of 11 items passed, 575 s
    PASS  drc          3 of 3 items passed, 590 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  mutants      2 of 2 items passed, 628 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS daisy_rxfe: 31 passed; not applicable: frozen, levels, faults

As in :doc:`09_release_bars`, the release ran the kit's 590 main DRC rules and left out its extra
ones. The record run on the same GDS ran all 862 with no marker. Density was checked in neither,
because the block has no fill. No extra bench and no ``[[fault]]`` are configured.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - release 1.0
   * - setup slack
     - >= 0 ns
     - +0.348 ns, ``func`` at slow, ``u_estimator/step_cycle[2]`` to
       ``u_estimator/u_step/remainder[26]``
   * - hold slack
     - >= 0 ns
     - +0.057 ns, ``func`` and ``shift`` at fast, ``scan_in11`` to
       ``u_estimator/g_rail[1].u_window/accumulator_even_previous[21]``
   * - die area
     - <= 2,940,000 um2
     - 2,938,740 um2
   * - symbol rate on the workload
     - >= 100 Mbaud
     - 100.007 Mbaud
   * - power on the workload, static IR drop
     - 3% drop
     - 65.8 mW, 0.067% on VDD and 0.058% on VSS
   * - worst slew, capacitance, fanout
     - kit and SDC limits
     - 0.371 of 0.595 ns, 287.7 of 300 fF, 7 of 8
   * - coverage, lines and branches
     - >= 90%
     - 97.8%, 95.1%
   * - mutants caught, all and control
     - >= 85%, 70%
     - 100% (30 of 30, 1 proved equivalent), 100% (20 of 20, 2 proved equivalent)
   * - cells
     - 64,000
     - 47,425
   * - DRC, LVS, antennas, routing
     - no marker
     - 0, clean, 0, 0

The paths behind the two slacks are those of :doc:`09_release_bars`, since the database is the
same.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan check
     - all 16 items pass, starting utilization 52.90%
   * - clock report
     - ``core_clk`` 2.053, 1.327 and 0.926 ns of insertion at slow, typical and fast, skew at
       most 0.295 ns. Lane clocks at most 0.666 ns and 0.099 ns
   * - four-state
     - 18 control outputs known for 1,000 core cycles after reset
   * - scan shift
     - 12 chains of 143 and 558 or 559 flops shift 256 bits each
   * - Gray bus
     - longest 0.648 ns and spread 0.272 ns (bus 2, slow), limits 4.0 and 1.0 ns
   * - hand-off SDC
     - ``func`` and ``shift`` at slow, fast and typical match the project's constraints with the
       same reference registers, largest difference 0.00 ps. Without the stream budget it fails
       on 8 figures
   * - Liberty
     - 36 figures at 3 corners within 5 ps or 1%, largest difference 0.8 ps. With one arc shifted
       by 100 ps it fails on that arc

What went unchecked or changed between runs
-------------------------------------------

In the record run, mutant 15 (an inverted bit of ``product_low`` in ``correction_gain``) was
counted as a survivor (29 of 30, 96.7%), where the release run proved it equivalent. Its
equivalence is argued in ``tb/test_plan.rst``, and no test can catch it. The record run used 6
cores and the release run 8. The gate-level benches ran on the netlists of the synthesized and
the routed block, and the SRAMs are black boxes to LVS. The density rules and metal fill are
left to the chip.

After the release run, the Liberty check was changed to read the driver-less constraints that the
views stage wrote the models from (``build/flow/views/func_no_driver.sdc``), instead of deriving
its own copy from ``constraints/func.sdc`` a second time. Run again on the release build, it gave
the same 36 figures, and the shifted arc still failed it.
