FARROW_ORDER 1 through detailed placement
=========================================

The block at commit 0d274a2, with FARROW_ORDER 1, was synthesized and placed on the floorplan
derived from its own area.

.. list-table::
   :header-rows: 1

   * - figure
     - order 2 (commit 7d5df4f)
     - order 1 (commit 0d274a2)
   * - synthesized cells
     - 53,359
     - 47,459
   * - timing_recovery cells
     - 18,005
     - 11,935
   * - synthesized cell area (um2)
     - 728,703
     - 647,363
   * - die (um)
     - 2,156.25 x 1,437.50
     - 2,099.55 x 1,399.70
   * - starting utilization
     - 52.83%
     - 52.89%
   * - placed WNS (ns)
     - -0.172
     - +0.226
   * - worst hold, ideal clocks (ns)
     - -0.331
     - -0.410

Setup is met before any repair. The remaining hold misses are at the SRAM inputs with ideal
clocks, and 21 pins miss their slew limit, among them ``A_DIN`` of the stats RAMs (0.67 ns
against 0.60 ns). The floorplan check passed all its items::

    PASS  twelve scan chains   0:143, 1:143, 2:143, 3:143, 4:559, 5:559, 6:558, 7:559, ...
    floorplan check: all PASSED

The block is still 48% over the planned 32,000 cells. The locked ceiling of the specification
(64,000 cells, and 1.5 times that for the synthesized netlist) holds. Clock trees, routing and
sign-off were not run.
