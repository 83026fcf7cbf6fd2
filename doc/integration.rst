Integration
===========

daisy-rxfe is handed to the chip as one flat hard block of 2,099.55 x 1,399.70 um. The lanes from
the PHY enter on its west edge, the output stream to the matched filter leaves on its east edge,
the control ring passes through the middle of its north edge, and the core clock, reset and core
scan ports sit in the middle of its south edge. Signals use Metal1 to Metal5, the block's power
grid ends on TopMetal1, and TopMetal2 is left to the chip. The block itself is described in
:doc:`specification` and its ports and registers in :doc:`interface`.

This is release 2.1. Release 2.0 added a speed grade of 135 MHz to that of 120 MHz, and release
2.1 mends the deskew's restart when a lane reset meets the fourth tag read. The block is
synthesized and laid out anew, closed at 135 MHz, and every mask changes. Its outline, ports, pin
places, pin orders and power feed points are those of releases 1.4 and 2.0, so the block drops
into the same place in the chip floorplan. The ports and registers behave as in release 2.0,
except that a lane reset in the cycle of the fourth tag read no longer leaves the readers a word
behind after the next alignment. The fix of LP-7 and LP-11, which release 1.4 made in metal on
spare cells, is synthesized with the rest of the logic (run record Release 1.4 for the metal
change). The run record of release 2.1 gives the figures of this layout.

Speed grades
------------

The chip picks the grade by the frequency of its clocks alone. At 120 MHz the chip PLL runs
``core_clk`` at 120 MHz and the PHY's lanes run at 1.2 Gb/s, and at 135 MHz the PLL runs
``core_clk`` at 135 MHz and the lanes run at 1.35 Gb/s. The block has no grade pin or register,
and every cycle count is the same at both grades. The specification's section Speed grades gives
the periods, symbol rates, power goals and port times of each grade, and the block is signed off
at both on the one layout.

Only the hand-off SDC differs between the grades. The netlist, LEF, GDS, SPEF, pin orders, feed
points and spare list are one set, and one set of Liberty timing models serves both grades.
``make check-liberty`` compares the models with the flat layout at both grades. Time the block
with the SDC of the grade at which your chip runs it.

======  ==========================================================
grade   hand-off SDC in ``views/``
======  ==========================================================
120     ``daisy_rxfe_<mode>_<corner>.sdc``, the names of release 1.4
135     ``daisy_rxfe_135_<mode>_<corner>.sdc``
======  ==========================================================

Each grade has a file for ``func`` and one for ``shift`` at the slow, fast and typical corners.
The ``shift`` files of the two grades differ only in their header, since scan shift runs at
25 MHz at both.

Hand-off views
--------------

Every view is built by the Makefile from a clean checkout, and every timing view comes from the
routed block with its extracted parasitics. ``make views`` writes them all to
``build/flow/views``. The LEF, the Liberty models, the standalone SDC and the pin orders are also
committed in ``views/``, and sign-off's ``rebuilt`` check compares each committed copy with the
one just built.

.. list-table::
   :header-rows: 1

   * - view
     - file in ``build/flow/views``
     - built by
     - checked
   * - GDS
     - ``daisy_rxfe.gds``, Metal1 to TopMetal1 with the SRAM macros merged
     - ``make final`` (copied by ``make views``)
     - sign-off's drc and lvs on the same file, and its comparison of the GDS with the database
   * - LEF
     - ``daisy_rxfe.lef``, the abstract with signal pins on Metal2 to Metal4, the TopMetal1 straps
       as ``VDD`` and ``VSS`` pins, and obstructions on Metal1 to TopMetal1 outside the pins
     - ``make views``, stage ``views`` (``write_abstract_lef``)
     - sign-off's ``rebuilt`` comparison with ``views/daisy_rxfe.lef``. No check of its own
       compares it with the layout.
   * - netlist
     - ``daisy_rxfe.v`` and ``daisy_rxfe_pg.v`` (with supply pins), scan chains included
     - ``make views``, stage ``views``
     - sign-off runs the bench on a netlist of the routed database and proves that netlist
       equal to the synthesized one with ``scan_en`` at 0. This file is written from the same
       database and is not compared by a check of its own.
   * - SPEF
     - ``daisy_rxfe_slow.spef``, ``daisy_rxfe_fast.spef`` and ``daisy_rxfe_typ.spef``
     - ``make views``, stages ``views_slow``, ``views_fast`` and ``views_typ``, from the final
       stage's extraction
     - each Liberty model is written from its corner's file, and the Liberty check times the
       block flat with it
   * - Liberty
     - ``daisy_rxfe_slow.lib``, ``daisy_rxfe_fast.lib`` and ``daisy_rxfe_typ.lib``
     - ``make views``, stages ``views_slow``, ``views_fast`` and ``views_typ``, each in a
       session with only its own corner loaded
     - ``make check-liberty``: one port of each interface against flat timing at each corner
   * - SDC
     - ``daisy_rxfe_<mode>_<corner>.sdc`` (120 MHz) and ``daisy_rxfe_135_<mode>_<corner>.sdc``
       (135 MHz) for ``func`` and ``shift`` at slow, fast and typical, standard commands only
     - ``make handoff-sdc``, from the final database by ``scripts/handoff_sdc.tcl``, one session
       for each mode, corner and grade
     - ``make check-handoff-sdc``: the worst setup and hold slack, the unconstrained endpoints
       and every port's slack within 1 ps of the project's constraints, in each mode at each
       corner
   * - pin order for the PHY
     - ``pin_order_phy.txt``, the west-edge pins of each lane from north to south, with layer and
       centre
     - ``make views``, stage ``views``
     - written from the database, so it matches the LEF by construction
   * - pin order for the matched filter
     - ``pin_order_matched_filter.txt``, the east-edge pins of the output stream
     - ``make views``, stage ``views``
     - as for the PHY

The kit's extraction rules hold one RC corner. The SPEF of each corner therefore carries the
same extraction with its capacitance scaled as sign-off scales it (1.12 at slow, 0.88 at fast,
1.0 at typical). Apart from its first line, each file equals the parasitics that sign-off
extracts for that corner. The timing models are written from the functional constraints without
their port driving cell, which the model writer would otherwise count into every arc. They carry
no on-chip variation derate, because the model writer sets the derates aside, so you apply the
chip's own derates to their arcs. The Liberty check therefore times the block flat without the
derates too, and holds each figure within 5 ps or 1% of the flat one, whichever is larger.

The constraints in ``constraints/`` take the clock's mean arrival at the port registers from
helper procedures of the sign-off tool, which your timer does not have. Use the standalone SDC
in ``views/`` instead. It states every port budget against the register whose clock pin lies
nearest that mean, written out by name. The nearest register differs between corners, as it
does at sign-off, which times one corner at a time, so each mode has one file for each corner.
Read the file of the corner that you time. A single register for both corners would move some
port budgets by up to 1.5 ps.

Clocks
------

The five clock roots are ports of the block, and the block builds its own trees. You balance the
chip's clocks against their insertion delays. The clock report measures them at the slow corner
with maximum RC and the constraints' 5% on-chip variation derates. Insertion is the latest late
arrival at a register or SRAM clock pin, and skew the latest late arrival less the earliest early
arrival, with no common-path pessimism removed. The limits are the same at both grades, and the
trees do not depend on the grade.

.. list-table::
   :header-rows: 1

   * - clock
     - sinks
     - limit on insertion and skew
   * - ``core_clk``
     - every core register, port B of the lane buffers and the stats RAMs, the clock gates and the
       core's spare flops
     - 2.7 ns, 0.8 ns
   * - ``lane_clk0`` to ``lane_clk3``
     - the lane's front end, port A of its buffer, its clock gate and its spare flops
     - 1.5 ns, 0.5 ns

The clock report of the delivered layout times every register through its clock gate. At the
slow corner it gives the figures below (release 2.1, the clock report in ``make`` of the release
build at commit 09110ab). The run record of release 2.1 gives the typical and fast corners as
well, and the Liberty models give the insertion in their arcs at each corner.

=============  =====  ====================  ===============
clock          sinks  insertion (ns)        skew (ns)
=============  =====  ====================  ===============
``core_clk``   4,507  2.303                 0.569
``lane_clk0``    141  1.015                 0.252
``lane_clk1``    141  0.905                 0.196
``lane_clk2``    142  0.961                 0.225
``lane_clk3``    140  0.990                 0.253
=============  =====  ====================  ===============

``core_clk`` runs at the grade's frequency from the chip PLL and must match the equalizer and
carrier-recovery blocks on the same spine. The lane clocks run at the same frequency from the
PHY's clock recovery, and are asynchronous to the core and to each other. The block needs nothing
from the chip to relate them. In scan shift every root runs at 25 MHz.

Port budgets
------------

Every port is driven by ``sg13g2_buf_4`` and loaded with 20 fF in the block's constraints. The
budgets below are the time that the block leaves outside its pins. Apart from the scan ports, they
are the same at both grades. ``ctrl_out_tready`` is the one ring port without a register at the
pin, since it drives the load enables of the ring's output stage within the cycle.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - clock and reference
     - budget in ``func``
   * - lanes, west edge
     - ``lane_data<k>[9:0]``
     - ``lane_clk<k>`` at the pin
     - data changes 0.6 to 3.3 ns after the lane clock edge
   * - output stream, east edge
     - ``out_tdata``, ``out_tkeep``, ``out_tuser``, ``out_tvalid``
     - ``core_clk`` at the mean arrival of its registers
     - 3.8 ns output delay, 0 ns hold
   * - control ring in, north edge
     - ``ctrl_in_tdata``, ``ctrl_in_tvalid``, ``ctrl_in_tlast``, ``ctrl_out_tready``
     - as for the output stream
     - 4.5 ns input delay, 0 ns hold
   * - control ring out, north edge
     - ``ctrl_out_tdata``, ``ctrl_out_tvalid``, ``ctrl_out_tlast``, ``ctrl_in_tready``
     - as for the output stream
     - 4.5 ns output delay, 0 ns hold
   * - scan, west and south edges
     - ``scan_in<n>``, ``scan_out<n>``
     - the chain's clock at the mean arrival of its registers
     - 0.4 of the period each way, the shift budget's share (the specification's Speed
       grades gives it for each grade)
   * - resets
     - ``rst_n``, ``lane_rst_n<k>``
     - none
     - 4.0 ns from the pin to each reset synchronizer, no hold

In ``shift`` every port has 16 ns of input and output delay against its clock at 40 ns.

Resets and the control ring
---------------------------

``rst_n`` resets the core domain, and ``lane_rst_n<k>`` resets lane k. Each can be asserted at
any time and on its own. Assertion takes effect at once, and the release is synchronized inside
the block, so a release takes effect two cycles of that domain's clock later. The clock of a
domain must therefore run when its reset is released.

A core reset alone clears the readers, the correction and estimator state, the timing loop, the
ring logic and every register, while the four lanes keep running, keep their lock and keep
writing their buffers. ``ctrl_in_tready``, ``ctrl_out_tvalid`` and ``out_tvalid`` fall at once,
so a ring packet in flight is truncated. After the release the block aligns again at the first
common marker, within one PRBS sequence, and you must configure it again, because every register
is back at its reset value. From release 1.4 a release that falls within a marker sequence's span
no longer costs a whole sequence in most cases: the readers read the last 128 words again, and the
first aligned samples are then the 130th words after the marker instead of the second.

A lane reset alone leaves the ring and every register unchanged. The block drops alignment, so
``STATUS.aligned`` falls and the output stream stops. After the release the lane locks again, on
a clean line one sequence after the first marker it finds, and the block aligns again at the
marker that confirms the lock. :doc:`interface` gives the outputs in reset and the steps in detail.

At power-up, hold all five resets low until the clocks run. Release each lane reset once its clock
recovery is locked and its lane clock runs at frequency, and release ``rst_n`` once ``core_clk``
runs. The order of the releases is free. Assert a lane's reset before its recovered clock stops or
glitches, for example when its clock recovery loses lock, and release it only when the clock is
stable again, because a glitch on a running lane clock can corrupt the lane's write pointer.

The control ring must be idle at this block when the block's core is reset alone. After every
release of ``rst_n`` the block discards the words it receives up to and including the next
``tlast``. The ring master must therefore send a one-word null packet (destination ``8'h00``,
``tlast`` high) first after every core reset, so that only the null packet is lost. A node that
discards the null packet does not pass it on. If several ring nodes that follow the same rule
leave reset together, send one null packet for each of them.

After the resets, configure the block over the ring and send the training pattern on all four
lanes until ``STATUS.aligned`` reads 1. The lanes can then switch to data. Set
``CONTROL.adapt_enable`` a full ring turnover after the switch, or write ``CONTROL.window_log2``
at the switch, which clears the ring. During training all four lanes carry the same word in a
cycle, so the even and odd sub-streams are equal, and a step taken from training windows moves
the skew the wrong way.

Lane skew and latency
---------------------

The block accepts up to 64 words and 9 bits of skew between its lanes, with a word of wander
between any two of them. A tag read more than 70 core cycles after the first is not accepted,
and the block then tries again at the next marker, a PRBS sequence later.

The skew is counted in words, one lane cycle each, so its time shrinks at the faster grade.

=======================================  ==========  ==========
figure                                   120 MHz     135 MHz
=======================================  ==========  ==========
64 words of board and PHY skew           533 ns      474 ns
acceptance window of 70 core cycles      583 ns      518 ns
=======================================  ==========  ==========

A board and PHY designed to the 120 MHz skew in nanoseconds must therefore be checked against
64 words at 135 MHz (SG-7 of :doc:`design_review`). With more skew than the window covers, the
block retries at every sequence and never aligns.

The latest lane's words reach the aligned sample register at most 9 core cycles after its pins at a
fixed clock phase, 10 with one word of lane clock wander peak to peak and 11 if a pointer
synchronizer also resolves a cycle late, against the specification's 12. The specification's
Latency section gives these figures in nanoseconds at each grade. In raw output mode ``out_tdata``
follows one cycle later. Plan the chip's lane clock wander as one word peak to peak. With one word
either way the block still aligns and meets the limit, but a late synchronizer on top of that can
raise a false ``underflow_event`` (finding LP-2 of :doc:`design_review`).

Scan
----

The block has twelve scan chains, each within one clock domain, and the chains are the same at
both grades. The stitched netlist's report (``build/flow/reports/scan_chains.txt``) gives their
lengths, and the run record of release 2.1 gives those of this layout. The core chains are
balanced by flop count, and the spare flops stay off the chains. Every chain starts and ends on a
register that no clock gate drives.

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

Scan shift opens every clock gate, since each gate's test enable is ``scan_en``, so every
register shifts on every edge of its chain's clock. ``test_mode`` high bypasses the reset
synchronizers, so each reset follows its pin. ``scan_en`` high selects the shift path.

To shift, hold ``test_mode`` and ``scan_en`` high and all five resets high (inactive), run all
five clocks at 25 MHz, and apply each chain's bit at ``scan_in<n>`` ahead of the rising edge of
its clock. The bit that entered a chain appears at its ``scan_out<n>`` after as many rising edges
as the chain has flops. In functional operation tie ``test_mode`` and ``scan_en`` low. The
project's scan shift simulation shifts 256 bits through every chain of the routed netlist with
these settings.

Power
-----

The block's supply pins are its vertical TopMetal1 straps, one ``VDD`` and one ``VSS`` strap of
4.0 um every 75.6 um. The chip feeds them from its own TopMetal2 straps at each crossing of a
TopMetal1 strap with a TopMetal2 strap of the same net, through TopVia2.

The block assumes chip TopMetal2 straps that run west to east over the whole block, one ``VDD``
and one ``VSS`` strap every 75.6 um. The chip team must confirm this pitch or replace it. It
gives 513 feed points on ``VDD`` and 504 on ``VSS``, which ``scripts/power_sources.tcl`` writes to
``signoff/power_sources.toml``. The feed points are those of release 1.4. With the grid fed at
these points, release 1.3 had a static IR drop of 0.050% on the worst rail, ``VDD``, at 56.4 mW on
the sustained workload, and the run record of release 2.1 gives the drop of this layout at both
grades. A sparser chip grid is tolerated well. With each strap fed only at the block's north and
south edges, the worst drop was 0.339% at release 1.0's power (run record ECO stage and supply
feed points).

The static IR drop of the block is at most 3% of the supply on each rail, counted from the feed
points to every cell and SRAM supply pin. The drops of the levels of a hierarchy add, so this 3%
is the block's share of the chip's budget. The drop in the chip's TopMetal2 grid, its upper
levels and the package, up to the feed points, must fit in the rest of the chip's budget.

Layers and keep-outs
--------------------

The block uses Metal1 to Metal5 for signals and TopMetal1 for its supply straps, and its LEF
obstructs all of them over the whole block outside the pins. You can route over the block on
TopMetal2 only. Signal pins lie on Metal3 on the west and east edges and on Metal2 and Metal4 on
the north and south edges.

Metal-only fixes
----------------

From release 1.3 the block carries groups of spare cells (see the spare cells section of
:doc:`specification`), so that a functional fix can be made without new base layers. Such a fix
may change Metal1 to Metal5 and the vias between them (Via1 to Via4) and nothing else. Every cell
keeps its master, place and orientation, the fill stays, and TopVia1, TopMetal1 and the pins are
not touched, so the block's LEF, pin orders and feed points stay as they are. Release 1.4 used 73
spare cells for the fixes of LP-7 and LP-11. From release 2.0 those fixes are synthesized logic,
the spare groups are placed by the same plan on each new layout, and no spare is used.

``views/daisy_rxfe_spares.txt`` lists every spare cell with its master, lower left corner,
orientation and clock domain. Each group holds two ``inv_2``, two ``nand2_1``, two ``nor2_1``, an
``a21oi_1``, an ``o21ai_1``, a ``mux2_1``, an ``xor2_1``, an ``xnor2_1``, a ``sdfrbpq_1`` and four
``tielo``. Every input is on a tie net ``spare_<group>_low_<tie>`` and every output is open. A spare
flop's clock pin already hangs on a leaf of its domain's tree, its reset is tied low and it is off
the scan chains.

To use spares:

#. Take the groups of the right clock domain nearest the logic to change. Every register lies
   within 350 um of a group of its own domain. A register that takes an SRAM output with no logic
   between has no spare within reach, so keep it and change the logic after it.
#. Cut each input that the fix uses from its tie and connect it. A spare flop's reset must always
   move from its tie to the domain's synchronized reset, since a tied reset holds it at 0.
#. Run the fix as a script on the routed database of the release, as an ECO stage that rebuilds
   from the release's commit, with sign-off's ``[frozen]`` table keeping ``placement`` and
   ``base_layers`` and its own list of the nets that it reroutes.
#. Name the spares that it connects in a list for the floorplan check (``CHECK_SPARES_USED``), and
   run the check on the changed database.
#. Run the full sign-off, the scan shift simulation (a spare flop that is to be scanned must be
   stitched into a chain of its own domain in metal) and the four-state simulation on the
   patched RTL and netlist.

Pin orders
----------

The pin orders are written from the routed database, so they always match the LEF. The lane
groups lie with lane 0 northmost. Within each group the lane clock sits between
``lane_data<k>[9:5]`` and ``lane_data<k>[4:0]``, and you should keep the PHY's clock and data
wires of one lane matched in length up to these pins. On the east edge ``out_tvalid`` is
northmost, followed by ``out_tuser``, ``out_tkeep`` and ``out_tdata``.
