ABC mapping script at placement
===============================

The flow maps the block with ABC's area script (``ABC_AREA = 1`` in ``flow/config.mk``). To see
what the speed script would give, two clones of commit 8c03bce were taken through detailed
placement side by side with ``make place NUM_CORES=3``. One ran as committed, the other with
``ABC_AREA = 0`` and nothing else changed. Both started together and took 5 min 12 s (area
script) and 6 min 41 s (speed script), of which synthesis took 59 s and 120 s.

The floorplan stage derives the die from each netlist's own cell area at 53% starting
utilization, so the speed netlist was placed on a die 1.9% wider and taller. The longer wires
count against the speed script, not for it.

.. list-table::
   :header-rows: 1

   * - figure
     - area script
     - speed script
   * - synthesized cells, with the 8 macros
     - 50,010
     - 53,899
   * - of them buffers
     - 2,535
     - 5,932
   * - cells without buffers and tie cells
     - 47,426
     - 47,918
   * - synthesized cell area without macros (um2)
     - 665,868
     - 753,622
   * - cells after the floorplan stage
     - 49,900
     - 50,400
   * - cell area after the floorplan stage (um2)
     - 647,871
     - 709,287
   * - die (um)
     - 2,099.55 x 1,399.70
     - 2,139.24 x 1,426.16
   * - die area (um2)
     - 2,938,740
     - 3,050,899
   * - WNS after global placement (ns)
     - -0.170
     - +0.287
   * - TNS after global placement (ns)
     - -1.171
     - 0.000
   * - endpoints under the 0.2 ns repair margin
     - 51
     - 3
   * - WNS after detailed placement (ns)
     - +0.264
     - +0.356
   * - TNS after detailed placement (ns)
     - 0.000
     - 0.000
   * - worst hold, ideal clocks (ns)
     - -0.375
     - -0.433
   * - cells on the worst core_clk path
     - 40 (5 buffers)
     - 21 (3 buffers)
   * - global placement overflow
     - 0.099
     - 0.099

Cell counts and areas are from ``synth_stat.txt``, ``cells_by_module.txt`` and
``floorplan.txt``. The slacks were read in an OpenROAD session on ``global_place.odb`` and
``detail_place.odb`` with the slow Liberty views, the functional constraints and placement
parasitics (``report_worst_slack -max``, ``report_tns``). The repair counts are from the
detailed placement log. The area-script run reproduced the signed-off build. Its
``detail_place.odb`` is byte for byte the one built from commit ff57703 for
:doc:`06_clean_make_signoff`.

Timing
------

The speed script maps faster logic. Before any setup repair the area netlist misses by
0.170 ns and the speed netlist meets with 0.287 ns, so the difference is 0.457 ns. The repair after
placement aims for a margin of 0.2 ns. It found 51 endpoints below it in the area netlist and
3 in the speed netlist. The first and last rows of its table with the area script::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -0.291 |       -0.4 |       -4.0 |     51 | u_regs/skew_q\[9\]$_DFFE_PN0P_/D
    final |       0 |       1 |       19 |      0 |    10 |    +0.0% |    0.226 |        0.0 |        0.0 |      0 | u_regs/skew_q\[14\]$_DFFE_PN0P_/D

And with the speed script::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |    0.112 |        0.0 |        0.0 |      3 | u_estimator/u_step/step\[13\]$_DFFE_PN0P_/D
    final |       0 |       0 |        2 |      0 |     1 |    +0.0% |    0.279 |        0.0 |        0.0 |      0 | u_estimator/u_step/step\[13\]$_DFFE_PN0P_/D

The slacks in the table above are higher than the repair's last rows, because they were read
after mirroring and legalization, with parasitics estimated again.

After the repair both meet timing. The speed netlist still leads by 0.092 ns (+0.356 against
+0.264 ns). Both worst paths run through the estimator's step unit. In the area netlist the
path runs from ``u_estimator/state[3]`` through 40 cells, mostly a chain of two- and three-input
NANDs, to ``u_regs/skew_q[14]``. In the speed netlist it runs from
``u_estimator/u_step/shift[2]`` through 21 cells to ``u_estimator/u_step/step[15]``.

Area
----

The speed script costs 9.5% more cell area after the floorplan stage and 2.3 times the buffers
from synthesis. At 53% starting utilization its die comes to 3,050,899 um2. That is above the
2,940,000 um2 of the specification's die-area goal, which the frozen outline of the area
netlist meets. The speed netlist also has one flop fewer in ``u_timing_recovery`` (1,088
against 1,089), which was not traced.

Result
------

The setting's comment does not hold. On this design the speed script maps faster logic than
the area script, by 0.457 ns before repair and 0.092 ns after detailed placement. Both
netlists meet setup after placement repair, and only the area script's die meets the
die-area goal, so the area script is the one that fits the frozen outline. Clock trees,
routing, hold repair and sign-off were not run on the speed netlist, and only the slow corner
was read.
