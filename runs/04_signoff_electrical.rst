Second full sign-off run
========================

Run ``full-2`` signed off the database and GDS that the flow of commit 811a9a3 built at 20:54,
copied to ``build/frozen`` so that later flow runs could not change them under the check
(``signoff run signoff/daisy_rxfe.toml -j 6 -D flow=build/frozen --record``, 38 minutes, DRC
1,980 s). The crossings are now listed, and the flow buffers SRAM pins and long slow nets harder
than in ``full-1``. The verdict was SIGNOFF FAIL with 28 checks passed and only ``electrical``
failed::

    FAIL  electrical   11 of 19 items passed, 201 s
            fail slew/func/slow_1p08V_125C: 1 pins over; worst u_lane_buffer2/u_ram/B_ADDR[6] 0.6059 ns (at most 0.5952)
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_lane_buffer2/u_ram/B_DOUT[0] 80.86 fF (at most 64)
    PASS  crossings    5 of 5 items passed, 87 s
    PASS  drc          3 of 3 items passed, 1980 s

.. list-table::
   :header-rows: 1

   * - figure
     - full-1
     - full-2
   * - setup slack (ns)
     - +0.311
     - +0.368
   * - hold slack (ns)
     - +0.0002
     - +0.058
   * - slew misses, slow corner
     - 19
     - 1
   * - load misses, slow corner
     - 1
     - 1
   * - placed cells
     - 56,557
     - 56,904
   * - power on the workload (mW)
     - 65.5
     - 65.6

The remaining load miss is one SRAM output that drives a long wire to a repair buffer placed in
the lane channel, and the slew miss is one SRAM address pin 11 ps over, driven by a hold delay
cell in the lane channel. Both stand in ``signoff/pending``. The flow's own checks on the same database passed: the clock report
gave core_clk 2.055 ns of insertion and 0.302 ns of skew at the slow corner and lane clocks at most
0.666 ns and 0.098 ns, the Gray-bus report on the extracted parasitics of this run gave at most
0.673 ns from source to synchronizer and 0.283 ns of spread (bus 2, slow), and the scan shift
simulation passed 256 bits through all twelve chains. ``runs/signoff.csv`` holds this run's
figures.
