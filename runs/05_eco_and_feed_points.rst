ECO stage and supply feed points
================================

These runs used the routed database of a flow run whose global routing already buffered every
SRAM pin on a net reaching over 50 um, as ``flow/global_route.tcl`` of commit 3d4d325 does. The
database was built before that commit and signed off only in the two checks named below.

ECO stage
---------

``flow/eco.tcl`` times the routed block on extracted wires at both corners in a session of its
own. On this database it found no miss and passed the database on unchanged, in under four
minutes::

    detail_route: setup 0.537 ns, hold 0.097 ns, 0 slew and 0 capacitance violators
    no violations on the extracted wires: the routed database passes unchanged

To exercise the repair branch, the same stage ran with a hold target of 0.1 ns
(``ECO_HOLD_MARGIN=0.1``, 4 threads, 11 minutes). It inserted 4 buffers for slew and load and
35 hold buffers, rerouted the 75 nets whose pins changed, and the router and the antenna check
ended with no violation::

    [INFO RSZ-0038] Inserted 4 buffers in 4 nets.
    [INFO RSZ-0032] Inserted 35 hold buffers.
    rerouting 75 changed nets
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.
    eco: setup 0.537 ns, hold 0.100 ns, 0 slew and 0 capacitance violators

The hold figures are the flow's own extraction. The changed database was not signed off.

A first form of the stage extracted and repaired in one session. Its repair branch stopped in
detailed routing on a wire that extraction had changed::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(2012.955, 213.89) end=(2013.12, 216), layer Metal2 on net net934

Extraction drops the router's patches from the wires, and that form would also have saved the
altered wires when it found nothing to mend. Since then each timing runs in a session of its
own that saves nothing, and the change starts from the saved database.

Feed points
-----------

Sign-off's ``power`` and ``ir`` checks ran on the same database with the feed points that
``scripts/power_sources.tcl`` writes at the crossings with the chip's TopMetal2 straps, and once
more with only the two end points of each TopMetal1 strap, at the block's north and south edges.

.. list-table::
   :header-rows: 1

   * - feed points
     - points (VDD, VSS)
     - power (mW)
     - worst static drop
   * - every TopMetal2 crossing, 75.6 um pitch
     - 513, 504
     - 65.8
     - 0.067% (0.81 mV)
   * - strap ends only
     - 54, 56
     - 65.8
     - 0.339% (4.07 mV)
