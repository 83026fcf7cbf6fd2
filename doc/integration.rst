Integration
===========

daisy-rxfe is handed to the chip as one flat hard block of 2,037 x 1,358 um (the planned size,
replaced by the trial synthesis), with the lanes from the PHY on its west edge, the output
stream to the matched filter on its east edge, the control ring in the middle of its north edge
and the core clock, reset and core scan ports in the middle of its south edge. Signals use Metal1
to Metal5, the block's power grid ends on TopMetal1, and TopMetal2 is left to the chip. The
block itself is described in :doc:`specification` and its ports and registers in
:doc:`interface`.

Hand-off views
--------------

The Makefile builds every view from a clean checkout of the repository. All timing views come
from the routed block with extracted parasitics.

.. list-table::
   :header-rows: 1

   * - view
     - content
   * - GDS
     - the full layout, Metal1 to TopMetal1, with the SRAM macros merged (``build/flow/views``)
   * - LEF
     - the abstract, with signal pins on Metal2, Metal3 and Metal4, the TopMetal1 straps as
       ``VDD`` and ``VSS`` pins, and obstructions on Metal1 to TopMetal1 outside the pins
       (committed as ``views/daisy_rxfe.lef``)
   * - Liberty
     - a timing model for each corner (slow 1.08 V 125 C, fast 1.32 V -40 C, typical 1.2 V 25 C),
       with the clock insertion of each of the five roots in its arcs, each written in a session
       with only its own corner loaded (committed as ``views/daisy_rxfe_<corner>.lib``)
   * - netlist
     - the gate-level Verilog of the routed block, scan chains included, without and with
       supply pins (``daisy_rxfe.v``, ``daisy_rxfe_pg.v``)
   * - SPEF
     - the extracted parasitics of the routed block (``daisy_rxfe.spef``). The kit's extraction
       rules hold one RC corner, so one file serves every corner.
   * - SDC
     - the block's constraints for the two modes, ``func`` and ``shift``, as used at sign-off.
       They source the helper procedures of the sign-off tool (``at_mean_arrival``), which the
       chip's own timing must provide or replace by the figures that they compute.
   * - pin order for the PHY
     - the west-edge pins of each lane, in order from north to south, with layer and position
       (committed as ``views/pin_order_phy.txt``)
   * - pin order for the matched filter
     - the east-edge pins of the output stream, in order from north to south, with layer and
       position (committed as ``views/pin_order_matched_filter.txt``)

``make views`` writes all of them to ``build/flow/views``. The committed LEF, Liberty and pin
orders are copies that sign-off compares with the built ones. The timing models are written from
the functional constraints without their port driving cell, which the model writer would
otherwise count into every arc.

The pin orders are written from the placed design, so they always match the LEF. The lane groups
lie with lane 0 northmost. Within each group the lane clock sits between ``lane_data<k>[9:5]`` and
``lane_data<k>[4:0]``, and you should keep the PHY's clock and data wires of one lane matched in
length up to these pins.

Clocks
------

The five clock roots are ports of the block, and the block builds its own trees. You balance the
chip's clocks against the insertion delays below, which the block keeps at the slow and fast
corners. The Liberty model gives the exact figures of the delivered layout.

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - insertion in the block
     - skew in the block
   * - ``core_clk``
     - 120 MHz from the chip PLL, 25 MHz in scan shift
     - at most 2.7 ns (estimate 2.3 to 2.4 ns at the slow corner)
     - at most 0.8 ns
   * - ``lane_clk0`` to ``lane_clk3``
     - 120 MHz from the PHY's CDR, 25 MHz in scan shift
     - at most 1.5 ns
     - at most 0.5 ns

The ``core_clk`` insertion matches the equalizer and carrier-recovery blocks on the same spine.
The lane clocks are asynchronous to the core and to each other, and the block needs nothing from
the chip to relate them. The PHY's data must change between 0.6 and 3.3 ns after its lane clock
edge, measured at the block's pins. The output stream is timed for an output delay of 3.8 ns and
the control ring for input and output delays of 4.5 ns, both against ``core_clk`` at the block's
registers.

Resets and the control ring
---------------------------

``rst_n`` resets the core domain, and ``lane_rst_n<k>`` resets lane k. Each can be asserted at
any time and on its own. Assertion takes effect at once, and the release is synchronized inside
the block, so a release takes effect two cycles of that domain's clock later. The clock of a
domain must therefore run when its reset is released.

At power-up, hold all five resets low until the clocks run. Release each lane reset once its CDR
is locked and its lane clock runs at frequency, and release ``rst_n`` once ``core_clk`` runs. The
order of the releases is free. Assert a lane's reset before its recovered clock stops or glitches,
for example when its CDR loses lock, and release it only when the clock is stable again, because
a glitch on a running lane clock can corrupt the lane's write pointer.

The control ring must be idle at this block when the block's core is reset alone, since a packet
passing through the block at that moment is truncated. After every release of ``rst_n`` the block
discards the words it receives up to and including the next ``tlast``. The ring master must
therefore send a one-word null packet (destination ``8'h00``, ``tlast`` high) first after every
core reset, so that only the null packet is lost. A node that discards the null packet does not
pass it on. If several ring nodes that follow the same rule leave reset together, send one null
packet for each of them.

After the resets, configure the block over the ring and send the training pattern on all four
lanes until ``STATUS.aligned`` reads 1. The lanes can then switch to data.

Power
-----

The block's supply pins are its vertical TopMetal1 straps, one ``VDD`` and one ``VSS`` strap of
4.0 um every 75.6 um. The chip feeds them from its own TopMetal2 straps at each crossing of a
TopMetal1 strap with a TopMetal2 strap of the same net, through TopVia2.

The block is planned for chip TopMetal2 straps that run west to east over the whole block, one
``VDD`` and one ``VSS`` strap every 75.6 um. This pitch is an assumption, which the chip team must
confirm or replace. It gives about 510 feed points for each rail, which
``scripts/power_sources.tcl`` writes to ``signoff/power_sources.toml``, and the block's static IR
drop is judged with the grid fed at these points. A sparser chip grid is tolerated well. With
each strap fed only at the block's north and south edges, the worst drop was 0.34%, against
0.07% at every crossing (``runs/05_eco_and_feed_points.rst``).

The static IR drop of the block is at most 3% of the supply on each rail, counted from the feed
points to every cell and SRAM supply pin. The drops of the levels of a hierarchy add, so this 3%
is the block's share of the chip's budget. The drop in the chip's TopMetal2 grid, its upper
levels and the package, up to the feed points, must fit in the rest of the chip's budget. Inside
the block the 3% is shared out again between its own grid levels, as shown in
:doc:`specification`.

Scan
----

The block has twelve scan chains, which shift at 25 MHz on all five clock roots. Chains 0 to 3
hold the four lane domains and chains 4 to 11 the core domain, so every chain lies within one
clock domain.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - ports
   * - 0 to 3
     - ``lane_clk0`` to ``lane_clk3``
     - ``scan_in<k>`` and ``scan_out<k>``, in lane k's group on the west edge
   * - 4 to 11
     - ``core_clk``
     - ``scan_in4`` to ``scan_in11`` and ``scan_out4`` to ``scan_out11``, on the south edge

``test_mode`` high bypasses the reset synchronizers, so each reset follows its pin, and forces
every clock gate on. ``scan_en`` high selects the shift path. During shift you hold ``test_mode``
and ``scan_en`` high and all five resets inactive. In functional operation both ``test_mode`` and
``scan_en`` must be tied low. The chain lengths come from the scan-inserted netlist.
