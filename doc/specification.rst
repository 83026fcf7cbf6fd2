Specification
=============

The design
----------

daisy-rxfe sits between the receive PHY and the matched filter of the DVB-S2X demodulator. The
PHY deserializes four 1.2 Gb/s lanes from a two-way interleaved I/Q ADC and hands the block one
10-bit word per lane on every edge of that lane's recovered clock. The block finds the word
boundaries of each lane from a training pattern, aligns the four lanes, removes the offset, gain
and timing skew between the two sub-converters of each rail, and recovers symbol timing with a
Gardner-driven Farrow interpolator. It takes two complex samples per core cycle and delivers up
to two interpolants per core cycle to the matched filter, for symbol rates up to 100 Mbaud at the
120 MHz speed grade and 112.5 Mbaud at the 135 MHz grade.
Configuration and status travel as packets on the chip's control ring, which passes through the
block.

The block is built flat in IHP SG13G2 from 47,426 synthesized standard cells and eight SRAM macros,
and one layout serves both speed grades (see `Speed grades`_). It was planned at about 32,000 cells
(see `Units and pipeline`_). The top module is ``daisy_rxfe``. Its parameters are ``FARROW_ORDER``
(1 to 3, set to 1) and ``NODE_ADDRESS`` (default ``8'h21``). Synthesis keeps the hierarchy so that
regions, reports and scripts can find cells by module.

The core clock comes from the chip PLL, which is locked to the ADC's reference. The lane clocks
therefore run at the core frequency, but their phase is unknown and wanders, so they are timed
as asynchronous to the core and to each other.

Lane k carries sub-stream k. The four words of one lane cycle are the two complex samples of one
core cycle.

====  ==========  ===========================
lane  sub-stream  place in its rail
====  ==========  ===========================
0     I even      sample 2n of the I rail
1     I odd       sample 2n+1 of the I rail
2     Q even      sample 2n of the Q rail
3     Q odd       sample 2n+1 of the Q rail
====  ==========  ===========================

Ports
-----

The ports are grouped by edge so that the data flows from west to east. The full port table,
the output stream format, the register map and the packet format of the control ring are given
in :doc:`interface`.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - clock
   * - west
     - ``lane_clk<k>``, ``lane_data<k>[9:0]``, ``lane_rst_n<k>``, ``scan_in<k>`` and
       ``scan_out<k>`` for each lane k
     - ``lane_clk<k>``
   * - east
     - ``out_tdata[63:0]``, ``out_tkeep[7:0]``, ``out_tuser[1:0]``, ``out_tvalid`` (no
       ``out_tready``)
     - ``core_clk``
   * - north, in the gap of the north stats pair
     - ``ctrl_in_*`` and ``ctrl_out_*`` (32-bit AXI4-Stream with ``tdata``, ``tvalid``,
       ``tlast`` and ``tready``)
     - ``core_clk``
   * - south, in the gap of the south stats pair
     - ``core_clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in4`` to ``scan_in11``,
       ``scan_out4`` to ``scan_out11``
     - ``core_clk``

Units and pipeline
------------------

Each lane has its own front end and buffer on its own clock. Everything from the buffers' read
ports onwards runs on ``core_clk``. The synthesized cells are those of the clean ``make signoff``
at commit ff57703 (RTL as frozen at ea79fd9, ``FARROW_ORDER`` 1), counted by module without
ABC's buffers and tie cells (``build/flow/reports/cells_by_module.txt``).

.. list-table::
   :header-rows: 1

   * - unit (instance)
     - clock
     - function
     - planned cells
     - synthesized cells
   * - ``lane_frontend`` (x4)
     - ``lane_clk<k>``
     - input capture, bit-slip aligner (0 to 9 bits), PRBS-15 checker, marker detector, write
       address and Gray write pointer
     - 700 each
     - 902 each
   * - ``lane_buffer`` (``u_lane_buffer<k>``)
     - both
     - two-port SRAM wrapper, port A writes on the lane clock, port B reads on ``core_clk``
     - SRAM
     - SRAM and 16 each
   * - ``deskew``, ``lane_control`` (x4)
     - ``core_clk``
     - pointer synchronizers, marker search, aligned start of the four readers, occupancy and
       flags, core side of the lane handshake
     - 2,000
     - 2,042
   * - ``correction``
     - ``core_clk``
     - offset and gain of each sub-stream, odd-sample skew correction for I and Q
     - 7,000
     - 11,439
   * - ``estimator``
     - ``core_clk``
     - window sums, ring of 512 windows, running totals, correction steps
     - 9,000
     - 13,316
   * - ``stats_ram`` (``u_stats_ram<k>``)
     - ``core_clk``
     - single-port SRAM wrapper, one per sub-stream
     - SRAM
     - SRAM and 68 each
   * - ``nco``
     - ``core_clk``
     - phase register, strobes, fractional interval mu
     - 1,500
     - 11,902 for the three
       rows
   * - ``farrow``
     - ``core_clk``
     - two interpolants per cycle for I and Q from a sample window, polynomial of order
       ``FARROW_ORDER``
     - 6,500
     -
   * - ``gardner``, ``loop_filter``
     - ``core_clk``
     - timing error at two interpolants per symbol, proportional-integral filter, control word
     - 2,000
     -
   * - ``out_packer``
     - ``core_clk``
     - zero, one or two interpolants into the output stream, raw output mode
     - 400
     - 346
   * - ``ctrl_ring``, ``regs``
     - ``core_clk``
     - ring pass-through, packet decode, registers
     - 3,000
     - 4,379
   * - wrappers
     - any
     - ``sync_2ff`` and ``reset_sync``
     - in their units
     - 58
   * - total
     -
     -
     - 34,200
     - 47,426

The 1,346 register bits of the groups that hold for most of the workload run on gated clocks
(see the clock gating section). ``test_mode`` acts only on the reset synchronizers.

The plan put the block at about 32,000 cells. The trial synthesis at the planned order 2 (commit
7d5df4f, ``runs/01_trial_order2.rst``) counted 53,359 cells, 67% over. The sizing rule takes the
``FARROW_ORDER`` within 1 to 3 that comes nearest 32,000, and the timing recovery's estimates were
10,058, 15,168 and 21,301 cells at orders 1, 2 and 3, so the order was set to 1 at commit 0d274a2
(``runs/02_order1_placed.rst``). At order 1 the block is still 48% over the plan and well inside
the ceiling of 64,000 cells. The units grew for these reasons:

* The correction holds four gain multipliers of 1,855 cells each and two odd-sample skew filters
  of 2,252 cells each.
* The estimator's two window units (4,010 cells each) keep fourteen window accumulators between
  them, and its running totals and steps take 2,531 and 3,405 cells.
* The NCO derives mu as the phase times the inverse of the step, two multiplies for each of the two
  slots, which makes it 3,227 cells with ABC's buffers against 1,500 planned. The interpolator at
  order 1 is 5,407 and the detector and loop filter 3,803 (also with buffers).
* The ring holds eight 32-bit response words and a skid buffer on each side (2,337 cells), and the
  registers take another 2,042.

The unit chapters give the counts of their own synthesis runs, made before the trial synthesis.

The deskew unit hands the correction stage one aligned set of four 10-bit samples per core
cycle. The correction stage delivers the four corrected samples in Q11.5 (the value is the ADC
LSB times 32). The estimator reads these corrected samples, and the timing-recovery units
interpolate them. The output packer adds one register stage in front of the east pins. Every
unit after deskew is held in its initial state while ``aligned`` is low and starts from that
state with the first aligned sample, so a run is deterministic from the first aligned sample on.
The correction registers keep their values through loss of alignment.

Training pattern and marker
---------------------------

Each lane carries a PRBS-15 (x^15 + x^14 + 1) during training, ten bits per word, so the word
sequence repeats every 32,767 words (273 us at 120 MHz and 242.7 us at 135 MHz). Once per sequence
the transmitter inverts the bit at a configured marker position (0 to 9, default 0) of one word, as
in Bit Synchronization and Lane Alignment with PRBS Patterns, section II.C. The lane's
self-synchronizing checker sees this bit as an error pattern, and its position gives the lane's
bit-slip offset. The first marker found becomes a candidate, and the lane locks its slip when the
word exactly one sequence later carries the marker at the same slip. A marker found while a
candidate waits, up to and including the lane cycle that checks it, is ignored, so a line bit error
or a lost word before the lock can delay the lock by a sequence. The lane tags the marker word that
confirmed the lock and every later marker word. Lock holds
through data mode until the lane is re-armed (``LANE_ARM``) or reset. The bit order, the slip rule
and the word that carries the tag are defined in :doc:`lanes`.

Every buffer word carries the lane's status with the sample.

=====  ============================================================
bits   content
=====  ============================================================
9:0    aligned sample (10-bit two's complement in data mode)
10     marker tag
11     PRBS error outside the marker's own error pattern
15:12  bit-slip offset
=====  ============================================================

Lane status therefore reaches the core through the buffer. The only other crossings between a
lane and the core are its Gray write pointer, its reset and its control handshake.

Acquisition and alignment
-------------------------

Until the lanes are aligned, each core reader follows its own writer. It reads only when the
synchronized write pointer is at least two words ahead, and every read carries its address
through the SRAM and the read status register, so that each tag arrives with its address. A
reader records the address of the first tagged word it reads and keeps following its writer.
Since the restart below works from these addresses and not from where each reader happens to
be, no reader can end up a word early or late because of its read pipeline (DR-7).

The first tag from any lane opens an acceptance window of 70 core cycles. It covers 64 words and 9
bits of skew, up to one word of capture phase, one word of wander between two lanes, up to two
cycles of synchronizer uncertainty (the phase and a first stage that resolves late) and a
difference in pointer flight of up to the 4.0 ns bound, which is 0.48 cycle at 120 MHz and 0.54
cycle at 135 MHz. That is 69.4 cycles in all at either grade (DR-2, LP-3). If all four lanes report
a tag within the window while all four are live, every reader restarts one cycle after the latest
tag at its own marker address plus two, all in the same cycle (SR-5). The reads still in flight
are dropped, and from then on the four readers advance together every cycle. The restart at plus two keeps the latest
lane's reader two words behind its writer, because the two-port SRAM has no collision logic and the
reader must never read the address being written. If the window closes with a lane missing, the
recorded addresses are discarded, every reader keeps following its writer and acquisition retries
on the next sequence (DR-3). The first such close after a core reset first rewinds the readers to
read the sequence again (see `Fix of LP-7 and LP-11`_). No reader ever waits for a marker, so a
missed marker or a lane held in reset never lets a writer overrun its reader.

Once aligned, a later marker must appear on all four readers in the same cycle, or the
misalignment flag is set. Alignment is dropped (``aligned`` and ``sample_valid`` low) by a lane
reset or a core reset and is then acquired again as above. The cycle counts of each step are
given in :doc:`lanes`.

The buffers are deep enough for the largest skew with a wide margin. While aligned, the latest
lane's reader trails its synchronized write pointer by three words, two to four with wander. The
earliest lane's reader trails by up to 65 words more, so its buffer holds at most about 69 of its
256 words. While rewound, every reader trails by 128 words more, at most about 200. An overflow or underflow flag therefore means a fault, never a normal skew.

Correction and estimator
------------------------

The correction stage computes y = (x - offset) * gain for each sub-stream. For the odd samples
of each rail it then subtracts skew * d, where d is the output of a fixed antisymmetric
derivative filter over the interleaved sequence of that rail. The estimator keeps, for each
sub-stream, the DC sum, the power and the lag-one products with both neighbours over windows of
2^L sample sets (L from ``CONTROL.window_log2``, 3 to 6). At the end of each window it reads the
oldest of 512 ring entries in its ``stats_ram``, updates the running totals by the new sums
minus the oldest, and writes the new sums in its place. Because it reads the corrected samples,
adaptation is a closed loop that drives the residual errors to zero. The formats, the filter,
the estimates and the timing of every step are given in :doc:`correction`.

The ring is cleared after every core reset, every change of L and every loss of alignment
(DR-1). The SRAM keeps its contents through reset and powers up random, so the estimator first
writes zero to all 512 entries (512 cycles) while it holds the totals at zero.
``STATUS.ring_clearing`` is high until the last of these writes.

The offset, gain and skew registers are stepped once per ring turnover of 512 windows, from
totals that hold only windows taken after the previous step (DR-6). The even sub-streams' gains
are the references and are never stepped. Each step is the estimate times a power-of-two gain of
at most 1, from the shifts in ``ADAPT``. Stepping every window from 512-window totals would put a
delay of 512 windows inside the loop and make it oscillate. A register write from the ring in
the same cycle as an estimator update wins, and the update of that register is dropped.

NCO and Farrow interpolator
---------------------------

The NCO holds a 24-bit phase that advances two sample positions per core cycle. In each cycle it
evaluates both input positions and may issue zero, one or two strobes. The step W comes from
``NCO_W``, whose reset value ``24'hD55555`` (200/240 of 2^24) gives 2.4 samples per symbol at two
interpolants per symbol. That is 100 Mbaud at 240 Msps per rail (120 MHz) and 112.5 Mbaud at
270 Msps per rail (135 MHz). The fractional interval
mu is the remaining phase times 1/W, where 1/W is the nominal value in ``NCO_INVERSE_W``. The
loop moves W away from its nominal value, so this product can exceed 1 (DR-10). mu, which has
eight fractional bits, therefore saturates at 1 - 2^-8, and the reference model does the same.

The Farrow interpolator follows the piecewise-parabolic form with alpha = 0.5 for order 2, the
linear form for order 1 and cubic Lagrange for order 3. A Gardner detector at two interpolants
per symbol feeds a proportional-integral loop filter, whose control word steps the NCO. The
widths, the saturation and the loop gains are given in :doc:`timing_recovery`.

Latency
-------

The latency from a lane's pins to the aligned sample is at most 12 core cycles beyond that lane's
skew, which is 100 ns at 120 MHz and 88.9 ns at 135 MHz. Lane cycles count as core cycles here,
since the clocks have the same frequency, and every step below is counted in cycles, so the
budget holds at both grades. The budget
below follows a word of the latest lane, from the lane edge that captures it to the core edge that
loads it into the aligned sample register. phi, above 0 and at most 1, is the time from the Gray
pointer's change to the next core edge.

.. list-table::
   :header-rows: 1

   * - step, for the latest lane
     - clock
     - cycles
   * - slipped word and checker word, SRAM write with the tag
     - lane
     - 2
   * - next SRAM write and Gray pointer register, so the word is two behind the pointer
     - lane
     - 1
   * - two-flop synchronizer, with the phase phi
     - core
     - 2 + phi
   * - restart at marker plus two, read issued in every reader (SR-5)
     - core
     - 1
   * - SRAM read
     - core
     - 1
   * - aligned sample register, loaded from the SRAM output
     - core
     - 1
   * - total at a fixed phase
     -
     - 8 + phi, at most 9
   * - lane clock wander of up to one word
     - core
     - 1
   * - first synchronizer stage resolving a pointer change one cycle late
     - core
     - 1
   * - total
     -
     - at most 11 (limit 12)

The 11 cycles are 91.7 ns at 120 MHz and 81.5 ns at 135 MHz. The locked testbench measures
9.65 cycles at both periods, 80.4 ns at 120 MHz and 71.5 ns at 135 MHz. The restart costs one
cycle, because a reader in follow mode could issue the read one cycle earlier. :doc:`lanes` traces
the same path edge by edge and gives the unit bench's figures.

You measure it in raw output mode (``CONTROL.raw_output``), in which ``out_tdata`` carries the
four aligned samples with the fixed delay given in :doc:`interface`.

The timing loop, from an NCO step through the interpolator and detector back to the NCO, takes
at most 18 cycles. The NCO phase update, which advances two positions, closes in one cycle.

==============================================  ==============
step                                            cycles
==============================================  ==============
NCO phase registers                             1
mu multiply, with the coefficients beside it    2
Horner step, one multiply of 2 cycles           2
rounding and output register                    1
Gardner difference, multiply and sum            3
loop filter                                     2
NCO step register                               1
total at order 1                                12 (limit 18)
==============================================  ==============

The 12 cycles are 100 ns at 120 MHz and 88.9 ns at 135 MHz. The step W is the same fraction of
the sample rate at both grades, so in symbols the loop is the same, 10 symbols at order 1.

The basepoint of each slot is fixed and the coefficients depend only on the samples, so neither a
basepoint select nor the coefficients lie inside the loop. Each order adds one Horner step of two
cycles, so order 2 would take 14 cycles and order 3 16, which leaves 2 cycles of margin even at
order 3 (DR-12). :doc:`timing_recovery` lists the registers cycle by cycle. The reference
model is cycle-accurate for this loop, so a changed latency shows as a mismatch in every
timing-loop test.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - size (um)
     - ports
   * - ``u_lane_buffer<k>.u_ram`` (x4)
     - ``RM_IHPSG13_2P_256x16_c2_bm_bist``
     - 419.95 x 136.97
     - A writes on ``lane_clk<k>``, B reads on ``core_clk``
   * - ``u_stats_ram<k>.u_ram`` (x4)
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 784.48 x 191.34
     - one port on ``core_clk``

The eight macros cover 830,492 um2 (230,082 for the lane buffers and 600,410 for the stats
RAMs). All their signal pins are on the bottom edge on Metal2, and their supply pins (``VDD!``,
``VDDARRAY!`` and ``VSS!``) run upright on Metal4. ``A_DLY`` and ``B_DLY`` are tied to 1, the BIST
inputs are tied inactive and the bit masks are tied to all ones.

Every output of a stats RAM goes straight into a register placed at its pins, with no logic
between. The 512x64 macro's clock-to-output at the slow corner is 6.444 ns in the kit's Liberty
model, or 6.766 ns with the 5% derate. Of the 7.407 ns period this leaves
7.407 - 0.25 - 6.766 = 0.391 ns for wire, clock skew and setup. The placed trial at 7.407 ns had
+0.055 ns on this path with ideal clocks and -0.25 to -0.41 ns after the clock tree (placement
parasitics). Repair cannot help, because no logic lies between the SRAM and its register (SG-1).
The register at the pins of a stats RAM therefore takes the output on the second edge after the
SRAM's, under a two-cycle path in the constraints, and read data arrives three cycles after the
read. This holds because the SRAM keeps its output through writes and idle cycles and no read
ever follows another in the next cycle. The timing of the ring is given in :doc:`correction`.

A lane buffer's status bits also go straight into a register at its pins. Its ten sample bits go
through the load enable of the aligned sample register, the one multiplexer allowed behind an
SRAM, to save a cycle of lane latency (:doc:`lanes`). The two ports of a lane buffer have no
collision logic, which is why every reader stays two words behind its writer.

Speed grades
------------

The block has two speed grades, 120 MHz and 135 MHz, which differ only in the frequency of their
clocks. One layout, closed at 135 MHz, is signed off at both, as ``daisy_rxfe`` at 120 MHz and as
``daisy_rxfe_135`` at 135 MHz. The chip picks the grade by the frequency at which it runs the core
and lane clocks, and the block has no grade pin or register. Budgets given in nanoseconds stay in
nanoseconds at both grades, and budgets given in cycles stay in cycles, so no cycle count of the
design differs between the grades.

.. list-table::
   :header-rows: 1

   * - figure
     - 120 MHz
     - 135 MHz
   * - period of ``core_clk`` and the lane clocks in ``func``
     - 8.333 ns
     - 7.407 ns
   * - lane rate
     - 1.2 Gb/s
     - 1.35 Gb/s
   * - sustained workload, 2.4 samples per symbol
     - 100 Mbaud
     - 112.5 Mbaud
   * - power goal on the sustained workload
     - 58.0 mW
     - 65.25 mW
   * - stream outputs, time left after the mean clock arrival
     - 4.283 ns
     - 3.357 ns
   * - ring inputs and outputs, time left
     - 3.583 ns
     - 2.657 ns
   * - scan ports in ``func``, 0.4 of the period
     - 3.333 ns
     - 2.963 ns

The 135 MHz power goal is the 120 MHz goal scaled by 135/120, which keeps the energy per sample.
Both goals are sign-off goals, each at its own grade, and the run record of release 2.1 gives the
measured figures. The time left at a port is the period less the setup uncertainty of 0.25 ns
and the port's delay outside the block (see `Constraints`_).

Clocks, resets and crossings
----------------------------

In ``func`` all five clocks run at the grade's frequency, 120 MHz or 135 MHz, and are
asynchronous to each other. In ``shift`` all five run at 25 MHz at both grades and every scan
chain stays within one clock domain. The insertion and skew limits below are the same at both
grades.

.. list-table::
   :header-rows: 1

   * - clock
     - enters at
     - sinks
     - insertion
     - skew
   * - ``core_clk``
     - south gap
     - every core register, port B of the lane buffers, the stats RAMs
     - at most 2.7 ns
     - at most 0.8 ns
   * - ``lane_clk<k>``
     - west edge, in lane k's pin group
     - lane k's front end, port A of its buffer, its write and pointer registers
     - at most 1.5 ns
     - at most 0.5 ns

The project's clock report checks these limits at the slow and fast corners. ``core_clk`` must
match the equalizer and carrier-recovery blocks on the same spine, so its insertion has a ceiling
rather than a target of zero. It runs on a designed trunk from the south gap to the centre of its
sinks, about 680 um north, before the tree builder takes over. The estimate for its insertion at
the slow corner was 2.3 to 2.4 ns, so the trunk and its buffer sizes are planned rather than left to
defaults. The first built tree had 2.053 ns of insertion and 0.295 ns of skew at the slow corner
(run record Sign-off from a clean checkout). Release 1.1 puts 79 clock gates into the trees (71
after synthesis), as described in the clock gating section below, and through the gates the tree
had 2.360 ns of insertion and 0.474 ns of skew at the slow corner (run record Release 1.1). The
trees are built anew on each layout closed at 135 MHz, and the run record of release 2.1 gives
the figures of the current one.
Each lane tree is small, since its sinks lie in the lane's own region and the channel of its
buffer pair.

Every reset enters each domain through ``reset_sync``, which asserts asynchronously and releases
after two flops of that domain's clock. With ``test_mode`` high it passes the pin through.

.. list-table::
   :header-rows: 1

   * - crossing
     - from
     - to
     - scheme
   * - write pointer, 9-bit Gray, per lane
     - ``lane_clk<k>``
     - ``core_clk``
     - two-flop synchronizer, 4.0 ns bound, arrivals spread by at most 1.0 ns
   * - lane reset, per lane
     - ``lane_rst_n<k>``
     - ``core_clk``
     - ``reset_sync`` on ``core_clk``, then ``sync_2ff`` before any core logic uses it (SR-2)
   * - lane control (arm, marker position, check enable)
     - ``core_clk``
     - ``lane_clk<k>``
     - four-phase request and acknowledge, both idle after either reset, fields stable while
       the request is high
   * - lane control acknowledge
     - ``lane_clk<k>``
     - ``core_clk``
     - two-flop synchronizer
   * - resets
     - pins
     - each domain
     - ``reset_sync``, 4.0 ns bound on the asynchronous assertion

The project's Gray-bus report gives, for each of the four pointers at both corners, the spread of
arrivals at the first synchronizer flops (limit 1.0 ns) and the longest delay from source flop to
synchronizer (limit 4.0 ns).

Reset of one domain alone
-------------------------

Each reset can be asserted and released on its own, at any time, in the middle of traffic. No
port accepts a transfer while the logic behind it is in reset. A lane in reset writes nothing,
and while the core is in reset ``ctrl_in_tready``, ``ctrl_out_tvalid`` and ``out_tvalid`` are
low.

Core reset alone
~~~~~~~~~~~~~~~~

A core reset (``rst_n``) clears the readers, deskew, the correction and estimator state, the
timing loop, the ring logic and the registers, while the four lanes keep running, keep their
lock and keep writing their buffers (DR-5). The lane handshakes return to idle, and no lane is
re-armed by it. A ring packet in flight when the reset is asserted is truncated.

On release every reader loads its synchronized write pointer, so no false overflow is flagged.
The estimator clears its rings (512 cycles) as described above. The core sends the current
lane-control fields to all four lanes without an arm. The ring
logic discards input words up to and including the next ``tlast``, so it never decodes the rest
of a truncated packet as a header. The ring master sends a one-word null packet (destination
``8'h00``) first after every core reset, so only the null packet is discarded (SR-1). The lanes are
still locked, so the block aligns again at the first common marker, within one sequence.

Lane reset alone
~~~~~~~~~~~~~~~~

A reset of lane k (``lane_rst_n<k>``) stops that lane's writes at once and clears its lock, its
fields, its write pointer and its handshake. Its Gray pointer jumps to zero, which is not a Gray
step. In the core the lane reset passes ``reset_sync`` and then ``sync_2ff``, so that all core
logic sees it as an ordinary synchronous level (``STATUS.lane_reset``) two to three core cycles
after the pin (SR-2). From that level the core masks the lane's pointer, flags and reader, drops
alignment and lets the other three readers follow their writers (DR-4). The pointer-based flags are
delayed by two cycles, so the mask covers the pointer's jump to zero, which crosses its own
synchronizer in the same time.

On release the lane leaves reset two lane cycles later and starts writing from address 0. In the
core the level falls after ``reset_sync`` and ``sync_2ff``, and the masked reader reloads from the
synchronized pointer a fixed number of core cycles later, long enough for the jump to leave the
pointer synchronizer. There is no test of the pointer's stability (SR-3). The number of cycles is
given in :doc:`lanes`. The core then resends the current lane-control fields (SR-4). The lane keeps
its marker search off until they arrive, so it never locks with the fields it had after reset. It
locks by the rule under Training pattern and marker, on a clean line 32,767 to 65,534 words after
the fields arrive, and the block aligns again at the marker that confirms the lock.

Clock gating and power
----------------------

Most register groups that load through an enable hold their value for almost every cycle of the
workload, yet their flops take the full clock on every edge. In release 1.0 an idle scan flop
cost about 4.5 uW at 120 MHz for its clock pin alone, and its leaf buffer about 1.4 uW more for
each of its eight sinks (sign-off power of the release build, typical corner, ``power/instances.tsv``).
Release 1.1 replaces the enable multiplexer of such groups with a clock gate, which stops the
flops, their leaf buffers and the wires between them while the enable is low.

Choice of groups
~~~~~~~~~~~~~~~~

A group is the set of registers that load through one enable in one clock domain. It is gated
when all of the following hold.

* It has at least 8 bits. That is the kit's fanout limit, so a gate drives at least one full
  leaf cluster, and it replaces 8 or more ``sg13g2_mux2_1`` (18.1 um2 each) with one
  ``sg13g2_slgcp_1`` (30.8 um2), so the area falls.
* Its enable is high in under 50% of the workload's cycles, and in under 50% of the cycles in
  which the block is aligned. The workload spends its first 33,000 cycles acquiring lock, so the
  second figure is the one that holds in normal operation. A closed gate costs about 1.8 uW of
  internal power on its clock pin (Liberty, typical corner), against about 5.9 uW saved for each
  stopped flop and its share of a leaf buffer, so every group that passes the size rule saves
  power even near 50%. No group lies between 25% and 87% in aligned cycles, so the choice does not
  depend on the exact threshold.
* None of its registers times a port. The port registers' clocks must arrive within 300 ps of
  their clock's mean, and a gate adds its own delay and a subtree of its own.
* Its enable does not come from a port or an SRAM output in the same cycle. The gate's clock pin
  sits higher in the tree than the registers' pins, which takes the gated subtree's insertion
  delay from the enable's path, and the SRAM read paths are the block's longest.

Registers without an enable, such as the window accumulators and the correction pipeline, load on
every valid sample or every cycle and are not candidates.

The stats RAMs' output registers had no enable and loaded every cycle. The SRAM's read enable
(``A_REN``) is the access strobe without the write, so the SRAM changes its output only after a
read and holds it through writes. The output registers therefore load only on the second edge
after a read, with the read strobe delayed by two flops as their enable.

Enable activity
~~~~~~~~~~~~~~~

The enables were measured on the bench's ``workload`` run (57,356 core cycles, 24,311 of them
aligned) by ``scripts/enable_activity``, which flattens the RTL, counts the cycles in which each
group's enable is high, in all cycles and in aligned cycles, and the cycles in which its value
changes, and writes ``build/checks/enable_activity/enable_activity.tsv``. The figures below are
from that script on the gated RTL, whose gate enables are the former multiplexer enables. The
gate is also held open during reset, which adds the reset cycles at the start of the run to the
first figure.

.. list-table:: Gated groups
   :header-rows: 1

   * - unit
     - registers
     - gates
     - bits each
     - enable
     - enable high, all cycles
     - aligned cycles
   * - ``regs``
     - CONTROL, ADAPT, NCO_W, NCO_INVERSE_W and LOOP fields
     - 5
     - 12, 12, 24, 18, 10
     - a ring write to that register
     - 0.021 to 0.023%
     - 0
   * - ``regs``
     - OFFSET0 to 3, GAIN0 to 3, SKEW_I, SKEW_Q
     - 10
     - 16
     - a ring write to that register or an estimator update
     - 0.091%
     - 0.165%
   * - ``regs``
     - read data
     - 1
     - 32
     - a register read
     - 0.194%
     - 0.407%
   * - ``ctrl_ring``
     - response entries 0 to 7
     - 8
     - 32
     - a capture into that entry
     - 0.033 to 0.047%
     - 0.029 to 0.062%
   * - ``ctrl_ring``
     - write data, register address, pending write address, response destination
     - 4
     - 32, 8, 8, 8
     - a write data word, a read or write, a write command, a header for this node
     - 0.023 to 0.195%
     - 0 to 0.407%
   * - ``estimator_totals``
     - running totals of sub-stream 0 to 3
     - 4
     - 50, 100, 50, 100
     - that sub-stream's totals phase, or the ring clear
     - 11.31%
     - 24.50%
   * - ``estimator_step``
     - remainder, divisor, quotient, magnitude with sign and shift, step
     - 5
     - 28, 28, 14, 31, 16
     - their steps of the division and rounding schedule
     - 0.056 to 0.579%
     - 0.082 to 1.316%
   * - ``estimator``
     - ring address, STEP_COUNT
     - 2
     - 9, 16
     - a clear request, a clear or read-back cycle, the last update of a step
     - 6.12%, 0.030%
     - 12.25%, 0.021%
   * - ``stats_ram``
     - output register of each stats RAM, one gate per byte
     - 32
     - 8
     - a read two cycles before
     - 10.41%
     - 24.50%
   * - ``lane_reader``
     - each reader's marker address
     - 4
     - 9
     - the first tag in the acquisition window, taken from the read status register
     - 0.021 to 0.023%
     - 0
   * - ``marker_lock``
     - slip and lock position of each lane
     - 4
     - 8
     - a marker candidate accepted
     - 0.012 to 0.014%
     - 0

That is 79 gates over 1,346 register bits in the RTL, 75 on ``core_clk`` and one on each lane
clock. Synthesis removes the upper halves of the output registers of stats RAMs 0 and 2, which
nothing reads, with their 8 gates, and the top byte of the ring's write data register, which no
register takes, so the layout has 71 gates over 1,274 registers. The groups of 8 bits or more that stay ungated are listed below.

.. list-table:: Groups left ungated
   :header-rows: 1

   * - registers
     - bits
     - enable high
     - reason
   * - ring input skid entry
     - 33
     - 0.000%
     - loads ``ctrl_in_tdata``, a port register
   * - ring output skid entry
     - 33
     - 0.000%
     - its enable comes from ``ctrl_out_tready`` in the same cycle
   * - ring output register
     - 33
     - 0.199%
     - drives ``ctrl_out_tdata``, a port register
   * - aligned sample register
     - 40
     - 42.41% (100% aligned)
     - loads on every aligned cycle
   * - ring main entry
     - 34
     - 100%
     - loads whenever the entry is free
   * - timing loop, Farrow, NCO, Gardner and interpolant registers
     - 10 to 34
     - 87.6 to 99.99%
     - enabled on nearly every cycle
   * - lane write pointer and address, marker count, reader pointers
     - 9 to 18
     - 99.5 to 99.99%
     - enabled on nearly every cycle

The clock gate
~~~~~~~~~~~~~~

Every gate is an instance of ``clock_gate`` (``rtl/clock_gate.sv``), which wraps the kit's
latch-based gate ``sg13g2_slgcp_1``. Its latch is open while the clock is low, so the enable must
settle before the rising edge at the gate's clock pin, and a change of the enable while the clock
is high cannot cut or add a pulse. Sign-off times this as the clock gating setup and hold check on
``GATE``.

.. list-table::
   :header-rows: 1

   * - pin
     - connected to
     - in ``func``
     - in ``shift``
   * - ``CLK``
     - the domain's clock
     - running
     - running at 25 MHz
   * - ``GATE``
     - the group's enable, or the domain reset (``rst_n`` low)
     - enable
     - don't care
   * - ``SCE``
     - ``scan_en``
     - 0 (case analysis)
     - 1, every gate open

The gate is held open while its domain is in reset (the core gates on the core reset, each lane's
gate on that lane's reset). In silicon the asynchronous reset clears the registers on its level
alone. The gate is opened for simulation, where a reset that is already low when the simulation
starts has no falling edge, and registers behind a closed gate would keep their random start
values. Two gated groups have no reset, the ring's response entries and the stats RAM output
registers. Under reset the entries load the read data register, which is in reset and zero, and
the output registers load the SRAM output, as they did on every cycle in release 1.0. Neither is
seen at a port before it is written again, because a response is sent only after its capture and
the totals use a RAM word only after its read. The enable comes back at the release, which
``reset_sync`` times to the domain's clock, and the first edge after it loads only the groups
whose enables are high. Every enable is decoded from registers that have a reset, so every gated
clock is known from the first low phase of its clock after reset. The project's four-state
simulation checks that for all 79 gates.

In capture mode (``test_mode`` high, ``scan_en`` low) the gates follow their enables as in
``func``. The gates themselves are not on any chain.

Clock trees with gates
~~~~~~~~~~~~~~~~~~~~~~

Each gate's clock pin is a sink of its domain's tree, and the placer puts the gate among its
registers. The gate's output drives at most 8 pins, so every gated net with more registers gets
a tree of its own, built by the tree builder with the gated net listed among its roots. The
builder builds the subtrees below the gates first and sees each gate as a sink with that
subtree's insertion delay. It times those delays from the clock's source, so while the trees are
built ``core_clk`` is defined at the end of its trunk, where the builder starts. The clock report
measures insertion and skew through the gates to every register, and the limits in the clock
table above apply to gated registers as to the others.

The stats RAM output registers sit along the macro's pin edge, 764 um wide. With one gate for
each RAM they needed a subtree of two levels and arrived about 0.3 ns after the bulk of the core
registers, at 2.6 to 2.7 ns, against the limit of 2.7 ns (placement estimate). Each byte therefore
has its own gate, which drives its eight flops directly. The SRAM clock pins are sinks of the
same ``core_clk`` tree, hung on ungated leaf nets of their own root after the tree is built.

Power of release 1.1
~~~~~~~~~~~~~~~~~~~~

The target of release 1.1 is at most 58.0 mW on the sustained workload, 12% below release 1.0's
65.8 mW, and sign-off holds it as a goal. The record run of the release 1.1 build measured the
following (typical corner, ``runs/11_release_1_1.rst``). Synthesis keeps 71 of the 79 gates, since
it removes the registers that nothing reads, and 1,274 registers are gated. Release 1.2 keeps the
goal, and its shorter lane pipeline has 24 fewer registers in the lanes and 40 fewer in the core
(release run of the release 1.2 build, ``runs/12_release_1_2.rst``).

==============  ===========  ===========  ===========
group           release 1.0  release 1.1  release 1.2
==============  ===========  ===========  ===========
clock trees     13.365 mW    9.862 mW     9.724 mW
sequential      28.549 mW    23.013 mW    22.481 mW
combinational   6.567 mW     6.447 mW     6.509 mW
SRAM macros     17.285 mW    17.285 mW    17.285 mW
total           65.767 mW    56.607 mW    55.999 mW
==============  ===========  ===========  ===========

Floorplan
---------

The die is a 3:2 rectangle, long side west to east, and the core lies 20 um inside it. The starting
utilization is the synthesized standard-cell area plus the macro area, divided by the core area,
and is 53%. The die is derived first and the core from it (DR-11). The floorplan script computes
the figures below from the synthesized netlist. Those given here are from the floorplan report of
the clean ``make signoff`` at commit ff57703, the frozen RTL at ``FARROW_ORDER`` 1. The plan had
rested on 34,200 cells at about 16.5 um2 each, which gave a die of 2,037 x 1,358 um.

======================================  ===========================================================
size                                    derivation
======================================  ===========================================================
standard cells                          49,900 synthesized cells with ABC's buffers, 647,871 um2
core area                               (647,871 + 830,492) / 0.53 = 2,789,364 um2
die                                     (1.5 H - 40) (H - 40) = 2,789,364 gives H = 1,397.0 um.
                                        Rounding the core to whole rows and sites gives
                                        2,099.55 x 1,399.70 um (2,938,740 um2)
core                                    2,059.20 x 1,357.02 um (2,794,376 um2, 52.90%)
free area for cells                     2,794,376 less the macros and their 10 um halos (93,640)
                                        is 1,870,244 um2, so cells fill 35% before the tree and
                                        repairs add theirs
======================================  ===========================================================

The die of 2,099.55 x 1,399.70 um is the outline frozen with the RTL, and the specification's goal
on the die area is at most 2,940,000 um2. From release 1.1 the floorplan script takes this outline
as given and no longer derives it from the cell area. The core, the rows and the site grid come out
as above, and the starting utilization follows from the synthesized cells. The clock gates remove
the enable multiplexers of 1,346 register bits, so the synthesized cell area of release 1.1 was
estimated at about 634,100 um2 (48,104 cells) and its starting utilization at 52.41%. The floorplan
check of the release 1.1 build measured 635,073 um2 of cells and 52.45%
(``runs/11_release_1_1.rst``), below release 1.0's 52.90%. The project's floorplan
check holds the die to the frozen outline and the starting utilization between 52% and 53.25%. One
point is about 27,900 um2 of cells, more than the gates remove and less than the smallest large
module, so a module lost in synthesis fails it.

Where the lane buffer column lies under the northern and over the southern stats pair, everything
stacks from north to south (DR-8). With 50 um pin channels for the stats macros, 80 um shared
channels for the lane pairs and 20 um between the backs of the two pairs, the stack is
2 x 191.34 + 2 x 50 + 4 x 136.97 + 2 x 80 + 20 = 1,210.56 um, or 1,211 um. The core is 1,357.02 um
tall, which leaves 146.5 um, and the margin widens the stats channels above and below the column
(see the macro table below). The core
stays at least 1,211 um tall for any standard-cell area above 347,000 um2 (about 21,000 cells),
and the floorplan script computes this budget and stops with an error when it fails.

The data flows west to east through the band between the north and south stats pairs.

==============================  =============================================================
region                          contents
==============================  =============================================================
west strip, core x 0 to 90 um   ``lane_frontend<k>``, each in its own quarter of the strip, lane
                                0 northmost (39% filled by the four front ends)
lane buffer column, 120 to 540  four two-port SRAMs in two pairs. In each pair the upper macro
um from the die's west edge     (lane 0 or 2) faces its pins south (R0) and the lower (lane 1 or
                                3) faces them north (MX) into one 80 um channel, which holds both
                                lanes' write registers and the core's read registers
east of the column              ``deskew``, then ``correction``
north and south edges, flush    ``u_stats_ram0`` and ``u_stats_ram1`` on the north edge,
with the east edge              ``u_stats_ram2`` and ``u_stats_ram3`` on the south edge, the
                                lower index to the west, with 80 um between the two of a pair.
                                The northern pair faces its pins south (R0), the southern pair
                                north (MX), each into a channel on the band
centre of the band              ``estimator``, with ``ctrl_ring`` and ``regs`` below the north
                                gap
east of the band                ``nco``, ``farrow``, ``gardner``, ``loop_filter``, then
                                ``out_packer`` beside the east pins
==============================  =============================================================

The macros lie as follows, in die coordinates from the south-west corner, as the macro stage's
report of the clean ``make signoff`` gives them. The floorplan script puts the core's south and
west edges on the row and site grid, a little more than 20 um in (22.68 and 20.16 um), and snaps
every macro to rows and sites.

==========================================  =====================  ===================
macro                                       x (um)                 y (um)
==========================================  =====================  ===================
``u_stats_ram0``, ``u_stats_ram2``          430.08 to 1,214.56     1,186.92 to 1,378.26
                                                                   and 22.68 to 214.02
``u_stats_ram1``, ``u_stats_ram3``          1,294.56 to 2,079.04   as above
``u_lane_buffer0`` (R0)                     120.00 to 539.95       933.66 to 1,070.63
``u_lane_buffer1`` (MX)                     120.00 to 539.95       714.42 to 851.39
``u_lane_buffer2`` (R0)                     120.00 to 539.95       551.88 to 688.85
``u_lane_buffer3`` (MX)                     120.00 to 539.95       332.64 to 469.61
==========================================  =====================  ===================

The stats channels above and below the lane buffer column are 116.29 um (north) and 118.62 um
(south). The centre of each stats gap is 1,254.56 um from the die's west edge. No signal can cross
a stats macro north to south, since the macro blocks Metal1 to Metal4 and Metal5 runs east to west.
The control ring and the south group of ports are therefore centred on the gaps, and the placer
keeps logic out of the gaps except for the ring and clock entry. Every macro has a halo of at least
10 um.

Pins
~~~~

Signal pins are on Metal3 on the west and east edges and on Metal2 and Metal4 on the north and
south edges (DR-9).

=================  ========================================  ======================================
group              place                                     spacing
=================  ========================================  ======================================
lane k (14 pins)   west edge, centred on lane k's quarter    2.52 um, with ``lane_clk<k>`` between
                   of the west strip, lane 0 northmost       ``lane_data<k>[9:5]`` and
                                                             ``lane_data<k>[4:0]``
output stream      east edge, centred on the core's          4.2 um, ``out_tvalid`` northmost, then
(75 pins)          centre line                               ``out_tuser``, ``out_tkeep`` and
                                                             ``out_tdata`` from the high bit down
control ring       north edge, centred on the north gap,     0.72 um, alternating Metal2 and Metal4,
(70 pins)          ``ctrl_in_*`` west, ``ctrl_out_*`` east   50.4 um in all
south group        south edge, centred on the south gap,     1.92 um, with ``core_clk`` in the
(20 pins)          ``core_clk`` at the centre                middle and the slot on each side free
=================  ========================================  ======================================

The ring's 70 pins take 50.4 um of the 60 um between the halos of the north gap. The pin orders
for the PHY and the matched filter are written from the placed design (see :doc:`integration`).

Power grid
~~~~~~~~~~

Metal1 followpins run along every row. Vertical TopMetal1 straps, one VDD and one VSS strap of
4.0 um every 75.6 um, are the block's supply pins and feed the followpins through via stacks at
every crossing. Horizontal Metal5 straps, one pair of 2.0 um every 20 um, cross each SRAM to reach
its Metal4 supply pins and are fed by the TopMetal1 straps above them. Over the standard cells
Metal5 is left to signals. TopMetal2 is left to the chip.

The static drop is at most 3% on VDD and on VSS, which is 36 mV of the 1.2 V typical supply. The
drops add along the path from a feed point to a cell, so the 3% is shared out between the levels of
the grid. The path to a cell runs through the first three levels below and the path to an SRAM
through the first and the last, each 3% in all. The estimates below assumed 60 mW in all (50 mA
per rail) at twice the mean density. Sign-off's power run on the sustained workload gave 65.8 mW
at release 1.0, with a static drop of 0.067% on the worst rail with the feed points below (run
``final``, ``runs/07_final_signoff.rst``). With the clock gates of release 1.1 it gives 56.6 mW
and 0.085% on the worst rail, ``VSS`` (record run of the release 1.1 build,
``runs/11_release_1_1.rst``).

============================================  ===========  ====================
level on the path                             share        estimate
============================================  ===========  ====================
TopMetal1 straps between feed points          1.0%         0.01 mV
via stacks from Metal1 to TopMetal1           0.5%         0.5 mV
Metal1 followpins between straps              1.5%         0.06 mV
Metal5 straps to an SRAM's supply pins        2.0%         0.05 mV
============================================  ===========  ====================

The feed points are the crossings of the TopMetal1 straps with the chip's TopMetal2 straps, whose
pitch is assumed in :doc:`integration`. The drop is far inside its share even if the chip feeds
each strap only at the north and south edges of the block (3.3 mV estimated on the TopMetal1
straps, 0.339% measured in ``runs/05_eco_and_feed_points.rst``), so the grid is sized for the SRAM
feeds and the via stacks rather than for the drop.

Spare cells
~~~~~~~~~~~

The block carries groups of spare cells spread over its logic, so that a functional fix found
after the base layers are fixed can be made in Metal1 to Metal5 and their vias alone. Every cell,
its place and the fill stay as they are. The spares add no function, change no port and are held
by the floorplan check (see `Checks of a spare group`_).

A group holds the gates that this logic's fixes need most, one scan flop with reset like every
register of the design, and tie cells. The gate mix follows the synthesized netlist, in which
NAND2, inverters, NOR2, XNOR2, OAI21, AOI21 and XOR2 are the most common gates.

==========================  =====  =========  ================================================
cell                        count  um2 each   use in a fix
==========================  =====  =========  ================================================
``sg13g2_inv_2``            2      7.26       inversion, or a buffer from the pair on a long wire
``sg13g2_nand2_1``          2      7.26       qualify or combine enables
``sg13g2_nor2_1``           2      7.26       qualify or combine enables
``sg13g2_a21oi_1``          1      9.07       an extra term in a next-state or flag equation
``sg13g2_o21ai_1``          1      9.07       an extra term in a next-state or flag equation
``sg13g2_mux2_1``           1      18.14      a new load or hold choice in front of a register
``sg13g2_xor2_1``           1      14.52      counter and pointer bits, parity, comparators
``sg13g2_xnor2_1``          1      14.52      counter and pointer bits, comparators
``sg13g2_sdfrbpq_1``        1      63.50      a new state bit, with reset and a scan input
``sg13g2_tielo``            4      7.26       ties for all 27 inputs, at most 8 on each
==========================  =====  =========  ================================================

A group is 201.4 um2. Its cells stand in two abutted rows within 28.80 x 7.56 um, the flop and
the ties in the lower row and the gates in the upper one, so a fix finds them together.

Places
^^^^^^

The groups follow the registers of each clock domain. The spare stage runs before global
placement. It places the logic once on trial (global placement without timing, which leaves the
netlist unchanged), finds each register's clock domain from its clock pin, and counts each
domain's registers in tiles of 200 x 200 um from the core's south-west corner. It then drops the
trial places, and global placement starts afresh around the fixed groups.

==============================================  ===============================================
tile                                            groups
==============================================  ===============================================
``core_clk``, 5 registers or more               one at the registers' centroid
``core_clk``, 1.5 times the median or more      two, at the centroids of the western and the
                                                eastern half of the registers
``lane_clk<k>``, 8 registers or more            one at the registers' centroid, its flop on
                                                ``lane_clk<k>``
==============================================  ===============================================

The median of the ``core_clk`` tiles is 87 registers, so a tile of 131 or more is dense. Each group
goes to the legal place nearest its centroid, stepping by four sites and one row within 300 um. A
place is legal where both rows exist over the group's width, outside every keep-out below, and at
least 20 um from any other group.

============================================  ===================================================
keep-out                                      reason
============================================  ===================================================
macro halos (10 um)                           no rows there
SRAM pin access: 30 um beyond the halo in     the SRAM pin nets, their buffers beside the halo and
front of each macro's pin edge                the registers that take SRAM outputs with no logic
                                              between. Both lane channels lie wholly inside it.
the placement blockages of the stats gaps     the ring and clock entry
20 um inside every core edge                  port buffers and capture registers
20 um each side of the ``core_clk`` trunk     the trunk's buffers and its Metal4 and Metal5 route.
                                              The path runs from the pin north to the registers'
                                              centre and across to it, as the clock tree stage
                                              draws it, from the trial's centre.
1 um beside each TopMetal1 strap              the strap's via stack reaches down to Metal1
============================================  ===================================================

The stage reads the rows, the macros and their pin edges, the blockages, the straps and the
trunk's pin from the database, so no coordinate is typed in. The figures below are from the
spare stage and from the floorplan check of the routed database of the release 1.3 build (run
record Release 1.3). The plan carries over to each new placement, and the run record of release
2.1 gives the figures of the current one.

==============  ======  ==================================================
clock domain    groups  largest distance, register to nearest own group
==============  ======  ==================================================
``core_clk``    59      286 um
``lane_clk0``   4       234 um
``lane_clk1``   3       258 um
``lane_clk2``   3       260 um
``lane_clk3``   3       317 um
==============  ======  ==================================================

The bound is 350 um from any register to the nearest group of its own clock domain. A tile's
centroid group lies within about one tile of its registers, and registers in the lane channels
reach past the 30 um pin access strip to the groups west and east of the lane column. The largest
distances fall on the lane channels (``core_clk`` 250 um, lanes up to 317 um), on the stats
channels (274 um) and on the core's reset synchronizers beside the west edge (287 um), as the
clock tree stage places them. In the west strip the distances are at most 161 um.

The 72 groups are 14,501 um2, 1.9% of release 1.2's 779,087 um2 of logic cells (2.1% of the
704,386 um2 placed before the clock trees and repairs). The starting utilization with the spares
is 52.86%, against 52.34% without.

Clock, reset and scan of the spare flops
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Each spare flop's clock pin hangs on a leaf of its domain's ungated tree. The tree builder takes it
as a sink like any register, so a fix that uses the flop changes no clock net. A tied clock pin
would save the flops' clock power, but a fix would then have to hang the flop on a leaf in metal,
where a third of the leaves already drive the fanout limit of 8 (395 of 1,115 leaf nets at
release 1.2), and the leaf's arrival and the tree's balance would move. The clocked flops cost
0.2 to 0.45 mW (see `Power of the spares`_).

The reset pin is tied low, so the flop is held in reset and its output is 0 from power-up on. The
group has no tie to 1, so every fix that uses the flop, with or without a reset of its own, cuts
this tie and takes the domain's synchronized reset net from the nearest register. The flops stay off the scan chains. Their scan enable and scan input are tied
low, so in shift mode they hold 0 like in functional mode, and they add nothing to the chains'
lengths. A fix that uses a spare flop and wants it scanned must stitch it into a chain of its
domain in metal and run the scan shift simulation again.

Tie-offs and names
^^^^^^^^^^^^^^^^^^

Every spare input is tied to a ``sg13g2_tielo`` of its own group, at most eight inputs on one tie,
so that the four-state simulation sees no unknown. Every spare output is left unconnected. A fix
reconnects an input by cutting it from its tie net in metal.

Every spare cell is named ``spare_<group>_<cell>``, for example ``spare_12_nand2_0``,
``spare_12_flop`` and ``spare_12_tie_0``, and every tie net ``spare_<group>_low_<tie>``. The flow,
sign-off's lists and a later fix find them by this prefix. Every spare is fixed and marked do-not-touch, so that
placement, the clock tree, repair and the change stage work around them and never size, buffer,
move or remove them. The flops alone are released while the tree builder hangs them on their
leaves, because it stops on a sink that it may not touch.

Power of the spares
^^^^^^^^^^^^^^^^^^^

A group leaks 2.4 nW at the typical corner, so the 72 groups leak 0.17 uW. The clocked flops cost
their clock pins' internal power. Held in reset, a flop's clock pin takes about 0.02 pJ a cycle in
the Liberty, 2.4 uW at 120 MHz. An idle flop of release 1.0 measured 4.5 uW, and its share of a
leaf buffer 1.4 uW more (see `Clock gating and power`_). The 72 flops therefore cost between
0.2 and 0.45 mW, well inside the 2.0 mW that remain under the power goal of 58.0 mW. The
sign-off power run of the release measured 0.361 mW for the 72 spare flops, 5.0 uW each, and
0.1 uW for the other spares, with 0.072 mW more in the clock trees than at release 1.2
(``runs/13_release_1_3.rst``).

Fix of LP-7 and LP-11
^^^^^^^^^^^^^^^^^^^^^

The fix of the findings LP-7 and LP-11 of the lane pipeline review (see :doc:`design_review`) is
part of the readers and the deskew control in the RTL, and it is synthesized, placed and routed
with the rest of the block. Release 1.4 released it as a change in Metal1 to Metal5 and Via1 to
Via4 alone, on 73 spare cells of release 1.3's base layers. Release 2.0 builds every mask anew,
so the spares are again unused.

LP-7 is fixed as release 1.3 planned it. A reader holds back ``prbs_error_event`` from the word
after its tag until the restart, while it has recorded its marker and the readers are not yet
stepping, because it reads those words again aligned. An error in such a word is flagged once,
when the word is read aligned. The tag word itself is shown, so an error there is seen. When the
acceptance window closes without a restart, an error in the words that a marked reader passed is
not flagged at all, at most 70 words of a failed window during acquisition (SP-4). While the
readers are rewound (see below) no error is held back, because the restart after a rewind skips
the words after the marker.

LP-11 is fixed differently from the release 1.3 example. That example reloaded every reader 128
words behind its writer at the first reload after a core reset. A marker sequence that straddles
the reload point is then read whole, but one that straddles the point 128 words earlier is split in
the same way, so the lanes align one sequence late just as often, after a reset 128 to 192 words
after a sequence begins instead of within it. Its choice by reader was also unsafe. With write
pointers near 128, or one lane released shortly before the core reset, some readers back off and
others do not. Their tags then come 128 cycles apart, no 70-cycle window holds all four, and the
lanes never align until the next reset.

The fix rewinds instead, once the failure is seen. When the first acceptance window after a core
reset closes without a restart, every reader moves back 128 words together and reads them again,
so that the markers that it passed before the reload are read. A restart on a tag read in the
window's last cycle wins over the rewind. The rewind needs all four lanes live and every reader
ready: its read pointer at 128 or above, or a tag read from its lane since the lane's last reset.
Either way no reader reads a word written before its lane's reset (SP-2), since a lane tags only
once it has locked, 32,767 words or more after its reset. At the restart each reader's restart
address moves forward the same 128 words, so the aligned readers keep the latency of release 1.3
(SP-1), and the first aligned word is then the 130th after the marker. A second window that
closes, or any lane that drops, while the readers are rewound moves every reader forward again,
and acquisition goes on as before the fix. A rewind happens at most once for each core reset, and
never after a restart.

======================  ===================================================================
signal                  function
======================  ===================================================================
``rewind_ready_n``      in each reader, read pointer below 128 and no tag since the lane's reset
``rewind_done`` (flop)  set when a window closes or the readers restart, cleared by core reset
``rewind``              window closes, no restart, ``rewind_done`` low, all lanes live and ready
``rewound`` (flop)      set by ``rewind``, then cleared by a restart, a window's close or a drop
``pointer_forward``     ``rewound`` with a restart, a window's close or a drop
``pointer_shift``       ``rewind`` or ``pointer_forward``: bit 7 of the read pointer flips
``pointer_carry``       bit 8 of the read pointer flips: the borrow going back, the carry forward
``restart_forward``     ``rewound`` with a restart: bits 8 and 7 of the issued address move
======================  ===================================================================

The flips act on the registers' next values, after the cycle's increment, reload or restart, and
the borrow and carry come from bit 7 of that next value. The issued address moves forward in the
same way from bit 7 of the restart address that it loads.

The fix reaches a marker that lies up to about 55 words before the first tag read, since a window
closes 70 cycles after that tag and the readers are then about 73 words past it. The lanes whose
markers were read in the window are ready by their tags. A lane whose marker was passed is ready
only with its read pointer at 128 or above, which holds for three quarters of the pointer's
range. A longer skew between the lane whose marker was passed and the first lane read, or such a
lane's read pointer below 128, leaves the old outcome, an alignment one sequence later. After a
rewound restart the words from the marker to the 129th after it are never read aligned. An error
in a word that a reader read before the rewind without holding it back, and again while rewound,
is flagged twice, and an error in a word that it held back and never reached again is not flagged.

The flops ``rewind_done`` and ``rewound`` are ordinary synthesized flops of the deskew control,
with the core reset and the core clock like the registers beside them. Unlike the spare flops that
carried them in release 1.4, they are on the core's scan chains like every other register, so the
scan shift simulation shifts through them.

Fixes elsewhere
^^^^^^^^^^^^^^^

A fix in a lane domain at the west edge finds that lane's groups in the west strip within 161 um
of every register there.

An SRAM output must reach its register with no logic between, because its clock-to-output
leaves little of the period (see `Memories`_). No spare lies that close, because the pin access
strip keeps the groups at least 40 um from the pin edge and the nearest lie up to 274 um away in
the stats channels and 317 um in the lane channels. A fix at an SRAM output therefore keeps the
existing output register and changes the logic after it (SP-3). Fixes on the SRAM inputs reach
the groups beside the channels.

Checks of a spare group
^^^^^^^^^^^^^^^^^^^^^^^

The floorplan check holds the spares on every database that it reads, the placed one in CI and
the final one in ``make``. It finds the groups by their prefix and checks that each holds the
planned cells with every input on a tie of its own group and every output unloaded, that every
clock domain has groups, that no register lies more than 350 um from the nearest group of its
domain, and that every spare is fixed, do-not-touch and where the spare stage's list puts it,
with the same cell. A metal-only fix names the spares that it connects in a list
(``CHECK_SPARES_USED``), which takes them out of the tie and load rules, and a used flop out of the
distance rule (SP-6). Three bad inputs must fail it: the placed design with lane 1's groups
removed, one spare gate moved by a site, and one spare inverter taken off its tie without being
listed.

Scan
----

There are twelve chains. Chains 0 to 3 hold lane 0 to 3, each on its own lane clock with its ports
in that lane's pin group. Chains 4 to 11 hold the core domain, with their ports in the south
group, and are balanced by flop count. ``scan_replace`` runs before the power grid, and the
chains are stitched by location after global placement. No chain ends on a synchronizer's first
stage. ``test_mode`` bypasses the reset synchronizers, and
``scan_en`` selects the shift path and opens every clock gate through its test enable, so each
gated register shifts on every edge. The project's scan shift simulation passes a pattern through
every chain.

Constraints
-----------

There is one SDC file for each mode, ``constraints/func.sdc`` and ``constraints/shift.sdc``,
arranged by clock and interface. They take the mean clock arrival at the port registers from the
sign-off tool's helper procedures. For the hand-off, ``scripts/handoff_sdc.tcl`` writes them out
for each mode and corner in standard commands, with each reference register named (see
:doc:`integration`).

In ``func`` the five clocks have the grade's period, 8.333 ns or 7.407 ns, which
``constraints/func.sdc`` takes from ``GRADE_PERIOD_NS``. The file stops when no grade is given, so
that no grade is taken by default. The clocks have 0.25 ns of setup and 0.05 ns of hold
uncertainty, and 5% early and late derates on cells and nets. Every port is driven by
``sg13g2_buf_4`` and loaded with 20 fF.

The lane inputs have input delays of 0.6 ns (min) and 3.3 ns (max) against their own lane clock
at the pin, without a reference pin, so the lane tree's insertion counts against hold. With up to
1.5 ns of insertion the data can change 0.9 ns before the capture clock edge, so the input path
needs about 1.0 ns of delay for hold (insertion plus 0.05 ns uncertainty plus the flop's hold,
less 0.6 ns). The setup side leaves the period less 3.3 and 0.25 ns, 4.783 ns at 120 MHz and
3.857 ns at 135 MHz, plus the insertion, so the hold buffers cost nothing there.

The control ring has input and output delays of 4.5 ns, and the output stream an output delay of
3.8 ns, against the mean clock arrival at the port registers. Every one of these ports is
registered except the ring input ``ctrl_out_tready``, which drives the load enables of the ring's
output register and output skid entry within the cycle (SG-3). The time that each budget leaves
inside the block at each grade is given in `Speed grades`_. The scan ports carry data only while
shifting and have no functional budget of their own. In ``func`` they take the shift budget's share
of the period (16 of 40 ns, so 0.4 of the period) against the mean arrival of their chain's clock,
so that every port stays constrained.

In ``shift`` all five clocks have a period of 40 ns. ``scan_en`` and ``test_mode`` are held at 1,
the resets are held inactive, and every port has 16 ns input and output delays.

Every exception has a comment in the SDC with its reason. There is no clock group and no blanket
false path. The crossings keep their bounds in ``shift`` too, since the timer still sees their
data pins there.

.. list-table::
   :header-rows: 1

   * - exception
     - mode
     - reason
   * - ``set_max_delay 4.0 -ignore_clock_latency`` and ``set_false_path -hold`` from each Gray
       pointer register to its first synchronizer stage
     - both
     - asynchronous crossing, bounded so that the bits of one pointer change within one core
       cycle of each other and the core reads either the old or the new pointer
   * - the same on the lane-control request, fields and acknowledge
     - both
     - asynchronous crossing. The fields are held stable while the request is high, and the lane
       takes them only after the request has passed its synchronizer, two lane cycles after the
       fields have arrived.
   * - the same from ``rst_n`` and ``lane_rst_n<k>`` to their reset synchronizers
     - ``func``
     - asynchronous assertion, while the release is synchronous in each domain
   * - ``set_multicycle_path -setup 2`` and ``-hold 1`` from each stats RAM (``u_stats_ram*/u_ram``)
       to the ``slice_data`` registers at its pins
     - ``func``
     - the register takes the SRAM output on the second edge after the read, and the SRAM holds it
       since ``stats_ram`` asserts in every simulation that no read follows another in the next
       cycle (SG-1)
   * - ``set_case_analysis 0`` on ``scan_en`` and ``test_mode``
     - ``func``
     - both are static in functional operation
   * - ``set_case_analysis 1`` on ``scan_en``, ``test_mode``, ``rst_n`` and ``lane_rst_n<k>``
     - ``shift``
     - the tester holds them during shift
