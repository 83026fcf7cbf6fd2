First full sign-off run
=======================

The routed block was signed off in full for the first time as run ``full-1``
(``signoff run signoff/daisy_rxfe.toml -j 6``, 35 minutes, of which DRC took 2,084 s). The
database and GDS came from the flow as committed in 0035a01, with the RTL and bench of ba9bbd7.
The verdict was SIGNOFF FAIL with 27 checks passed::

    FAIL  crossings    1 of 2 items passed, 98 s
            fail unlisted/func: 86 crossings with no [[crossing]] entry: ...
    FAIL  electrical   15 of 19 items passed, 267 s
            fail slew/func/slow_1p08V_125C: 19 pins over; worst u_estimator/g_rail[1].u_window/_7170_/B 2.817 ns (at most 2.507)
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_lane_buffer3/u_ram/B_DOUT[0] 67.21 fF (at most 64)
    PASS  slack        36 of 36 items passed, 269 s
    PASS  drc          3 of 3 items passed, 2084 s
    ERROR record       0 of 1 items passed, 0 s

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst mode and corner
     - +0.311 ns (func, slow)
   * - hold slack, worst mode and corner
     - +0.0002 ns (func, fast)
   * - core_clk insertion, slow and fast
     - 1.98 ns, 0.85 ns
   * - clock skew
     - 0.30 ns
   * - power on the workload
     - 65.5 mW
   * - static IR drop
     - 0.07% (fed over every TopMetal1 pin)
   * - placed cells, utilization
     - 56,557, 57.9%
   * - wire length
     - 2,225 mm
   * - coverage, lines and branches
     - 97.8%, 95.1%
   * - mutants caught, all and control
     - 28 of 30, 17 of 20

The crossings were found as planned: the Gray write pointers and the lane-control request and
acknowledge into two-flop synchronizers, the held lane-control fields, and the resets into their
synchronizers. They are now listed in ``signoff/daisy_rxfe.toml``.

The slew misses sit on long nets of weak gates in the estimator's window logic, and the load
miss on one lane-buffer SRAM output. Sign-off read them 1.35 to 1.45 times above the
global-route estimate that the flow repaired against, so the flow now buffers SRAM pins above
60% of their limits and the drivers of long slow nets. The IR figure shows little, because the
configuration does not yet give the feed points of the chip's grid. The record check needs a
committed ``runs/signoff.csv``.
