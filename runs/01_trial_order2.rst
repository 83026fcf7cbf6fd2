Trial synthesis at FARROW_ORDER 2
=================================

The first synthesis of the whole block at commit 7d5df4f, with the Farrow interpolator at its
planned order of 2, was taken through detailed placement on the designed floorplan.

.. list-table:: Synthesized cells by module
   :header-rows: 1

   * - module
     - cells
     - flops
     - plan
   * - lane_frontend (each of 4)
     - 902
     - 151
     - 700
   * - deskew
     - 1,770
     - 445
     - 2,000
   * - correction
     - 11,427
     - 693
     - 7,000
   * - estimator
     - 13,297
     - 1,103
     - 9,000
   * - timing_recovery
     - 18,005
     - 1,658
     - 10,000
   * - ctrl_ring and regs
     - 4,382
     - 758
     - 3,000
   * - out_packer
     - 346
     - 68
     - 400
   * - total
     - 53,359
     - 5,724
     - 34,200

The block came out 67% over the planned 32,000 cells. The four gain multipliers of the correction,
the fourteen window accumulators of the estimator and the Horner multipliers of the interpolator
are most of the excess. The sizing rule takes the order within 1 to 3 that comes nearest
32,000, which is order 1 (the unit estimates were 10,058, 15,168 and 21,301 cells for the timing
recovery at orders 1, 2 and 3). FARROW_ORDER was set to 1 at commit 0d274a2.

The placed design missed setup by 0.172 ns. The worst path ran from the estimator's state
register through the step adder into ``u_regs/offset[9]``, where an ``sg13g2_o21ai_1`` drove
75 fF with a 1.14 ns slew, because no buffering had run before the report::

    6    0.075    1.140    0.979    6.967 ^ u_estimator/u_step/_3265_/Y (sg13g2_o21ai_1)
                                    -0.172   slack (VIOLATED)

Hold missed by up to 0.331 ns at the lane buffer SRAM inputs, which need about 0.6 ns of hold at
the slow corner, with ideal clocks. Both are left to timing repair after placement and to the
clock tree stage. DRC, routing and sign-off were not run.
