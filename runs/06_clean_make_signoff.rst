Sign-off from a clean checkout
==============================

``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` ran on a fresh clone of commit ff57703, with
an empty ``build`` folder. It rebuilt every stage from the committed files, ran the full sign-off
in both modes at all three corners, and then the project's own checks. It took 3,342 s (56
minutes) on this machine's 15 cores, with other work beside it.

.. list-table::
   :header-rows: 1

   * - step
     - seconds
   * - synthesis
     - 58
   * - floorplan, macros, pins, scan flops and power grid
     - 12
   * - global placement with scan stitching
     - 126
   * - placement repair and detailed placement
     - 62
   * - clock trees and repair
     - 58
   * - global routing with repair
     - 148
   * - detailed routing with antenna repair
     - 889
   * - ECO stage (no violation, database passed on)
     - 61
   * - final database and GDS
     - 71
   * - hand-off views, feed points and picture
     - 123
   * - sign-off, all checks (DRC 1,555 s)
     - about 1,600
   * - four-state, scan shift and Gray-bus checks
     - about 90

The global-routed database is identical, byte for byte, with the one that the flow had built
stage by stage for :doc:`05_eco_and_feed_points`, and the built views and feed points equal the
committed ones (sign-off's ``rebuilt`` check). No other stage's database was compared.

Sign-off
--------

The verdict was SIGNOFF FAIL with 28 checks passed. The only failure was that ``electrical``
found nothing under its two pending rows, which therefore had to go::

    FAIL  electrical   19 of 21 items passed, 168 s
            fail pending/slew/*: nothing fails under the pending row daisy_rxfe:electrical:slew/*: remove the row
            fail pending/capacitance/*: nothing fails under the pending row daisy_rxfe:electrical:capacitance/*: remove the row
    PASS  drc          3 of 3 items passed, 1554 s
    SIGNOFF FAIL daisy_rxfe (not signed off): 28 passed; failed: electrical; not applicable: lock, frozen, levels, faults, record

The clone lay outside the project's folder, so ``lock`` had no locked files to compare and was
not applicable. The rows were removed in commit fe1ea3f, and the full run recorded in
:doc:`07_final_signoff` signed off the same database.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func slow / fast, shift slow
     - +0.348 / +2.569 / +2.042 ns
   * - hold slack, worst (fast corner)
     - +0.057 ns
   * - placed cells, cell area
     - 57,228, 798,369 um2
   * - wire length, vias, router markers
     - 2,234,600 um, 363,735, 0
   * - power on the workload, of it clock and SRAMs
     - 65.8 mW, 13.4 mW and 17.3 mW
   * - static IR drop at the TopMetal2 crossings
     - 0.067% (0.81 mV)
   * - coverage, lines and branches
     - 97.8%, 95.1%
   * - mutants caught, all and control (bench of commit ff57703)
     - 96.7%, 90.0%

Own checks
----------

All passed on the same database. The floorplan check gave an outline of 2,099.55 x 1,399.70 um
(ratio 1.5000) and 52.90% starting utilization. The clock report gave, at the slow corner,
core_clk 2.053 ns of insertion and 0.295 ns of skew, and the lane clocks at most 0.666 ns and
0.099 ns (lane 3), with the eight SRAM clock pins counted among core_clk's 4,477 sinks. The
Gray-bus report on sign-off's extracted parasitics gave at most 0.648 ns from source to
synchronizer and 0.272 ns of spread (bus 2, slow). The scan shift simulation passed 256 bits
through all twelve chains, and the four-state simulation found all 18 control outputs known for
1,000 core cycles after reset.
