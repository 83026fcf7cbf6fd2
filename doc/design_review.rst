Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and had only the
requirements and the plan. They worked concrete cases through it by reading and arithmetic and
reported only faults they could show. DR-1 to DR-12 are their findings. A second review of the
reset and restart rules found the cases SR-1 to SR-5. The plan was fixed as stated, and
:doc:`specification` describes the result. A unit run is one of the testbenches in
``tests/unit``, described in the chapter of its unit, and a bench run is a ``+test`` run of the
top-level testbench. The unit results were taken on the RTL with the kit's behavioural SRAM
model. Bench results are from commit ea79fd9 and later, where all runs pass (ten runs from
commit 5a1e742), and flow and sign-off results from the runs recorded in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 18 8

   * - finding
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - DR-1
     - The stats SRAM keeps its power-up contents, so the running totals carry minus the sum of
       512 unwritten entries. At L = 6 this biases the offset by about 13 LSB, and in RTL the
       totals stay unknown.
     - serious
     - After every core reset and every change of L, write zero to all 512 entries while the
       totals are held at zero.
     - correction unit cases from random SRAM contents (``+ram_seed``) and all ones
       (``+ram_ones``), bench run ``resets_core`` (core reset in traffic, correction registers
       against the model), gate simulation from both starts
     - unit cases, bench run and gate simulation from random and all-ones starts pass
       (sign-off run full-2)
   * - DR-2
     - A lane 640 bits late, at any word-clock phase and through two asynchronous synchronizers,
       is seen up to 67 core cycles after the first, so a 64-word window rejects it.
     - serious
     - The acceptance window is 67 core cycles.
     - lanes unit runs ``align`` (64 words and 9 bits of skew, markers read over 65 cycles)
       and ``wander_late`` (64.85 words late), bench run ``alignment`` (phase swept across a
       word with skew and wander)
     - unit runs and bench runs pass
   * - DR-3
     - One lane misses a marker or is held in reset while the others wait a whole sequence, and
       their writers overrun them after about 250 words.
     - serious
     - No reader waits longer than the window. If it closes with a lane missing, every reader
       follows its writer and acquisition retries on the next sequence.
     - lanes unit runs ``align`` (a marker left out on lane 3) and ``lane_reset``, bench runs
       ``errors`` (missed markers) and ``resets_lane``
     - unit runs and bench runs pass
   * - DR-4
     - A lane reset drops several Gray bits at once, so pointer 200 can be seen as any of 16
       values. A toggle-coded arm re-arms lanes after a reset of either side.
     - serious
     - The lane reset masks the lane's pointer, flags and reader, and the reader reloads after
       release. Lane control uses a four-phase handshake that both resets leave idle.
     - lanes unit runs ``lane_reset`` (lane 2 at pointer 200 after one arm, marker position 5)
       and ``core_reset``, bench runs ``resets_lane`` (three arms) and ``resets_core``
     - unit runs and bench runs pass
   * - DR-5
     - A core reset during a pass-through packet drops words, the decoder can then take a
       mid-packet word as a header, and readers cleared to zero see a full buffer.
     - serious
     - The ring logic discards words up to the next ``tlast`` after release, a packet in flight
       is truncated, and every reader loads its synchronized write pointer.
     - lanes unit run ``core_reset`` for the readers and flags, bench run ``resets_core``
       (stalled pass-through packet, FLAGS in the first access after release)
     - unit run and bench run pass
   * - DR-6
     - Stepping the corrections every window from 512-window totals puts a 512-window delay in
       the loop. Sign steps limit-cycle and proportional steps above 2^-7 diverge.
     - serious
     - Step once per ring turnover, from totals taken after the previous step, with a
       power-of-two gain of at most 1.
     - correction unit case ``converge`` (closed loop at L = 3, six steps), bench runs
       ``convergence`` and ``workload``
     - unit case and bench runs pass
   * - DR-7
     - Readers that stop on the first marker they read can stop one word apart, because reads
       are pipelined and each reader advances with its own pointer. Nothing flags it.
     - serious
     - Each read carries its address, and each reader records the address of its marker word.
       All readers restart together from these addresses and drop the reads in flight.
     - lanes unit runs ``align`` and ``wander_late``, bench run ``alignment`` (sample indices
       in raw output mode)
     - unit runs and bench runs pass
   * - DR-8
     - The lane buffer column between the stats rows stacks to 1,211 um. A shorter core, from a
       small cell area or wider halos, makes macros collide.
     - serious
     - The stack budget is stated, and the floorplan script computes it and stops with an error
       when it fails.
     - CI floorplan check on the trial synthesis's area
     - passes at 1,210.56 um in a core 1,357 um tall (run 02)
   * - DR-9
     - The ring ports and the south group sat at the edge centres, behind a stats macro that no
       signal can cross north to south.
     - minor
     - Both groups are centred on the gaps between the stats pairs, and the ``core_clk`` trunk
       starts at the south gap.
     - CI pin-position check, global-route overflow at the gaps, insertion in the clock report
     - pin check passes (run 02), global route without overflow and core_clk insertion
       2.055 ns at the slow corner (run 04)
   * - DR-10
     - mu is the phase times the nominal 1/W while the loop moves W. At 100 Mbaud and +100 ppm
       about one strobe in 10,000 has mu above 1.
     - minor
     - mu saturates at 1 - 2^-8 in the RTL and in the model.
     - timing recovery unit cases ``lock_plus_200ppm`` and ``lock_minus_200ppm`` against the
       model at orders 1 to 3, bench runs ``loop_plus200`` and ``loop_minus200``
     - unit cases and bench runs match the model
   * - DR-11
     - A 20 um margin round a 3:2 core gave a die of 1.487:1.
     - minor
     - Derive the die first, then the core, and check 53% on that core.
     - CI outline and utilization check
     - passes, die 2,099.55 x 1,399.70 um, 52.89% (run 02)
   * - DR-12
     - The unit table added to 34,200 cells, not the 33,000 stated, and order 3 makes the loop
       exactly 18 cycles.
     - minor
     - The sum is corrected, and order 3 is taken only if its loop fits 18 cycles. With the
       coefficients computed beside the mu multiply, the loop takes 14 cycles at order 2 and 16
       at order 3.
     - trial synthesis by module against the table, timing recovery unit cases, which fail on a
       loop latency changed by one cycle
     - unit cases pass, trial synthesis gave 53,359 cells at order 2, so order 1 was taken
       (runs 01 and 02)
   * - SR-1
     - The block is reset while the ring is idle. After release it discards words up to the next
       ``tlast``, which throws away the first real packet, a register write included, without
       any error.
     - serious
     - The ring master sends a one-word null packet to destination ``8'h00`` first after every
       core reset, so only that packet is discarded.
     - bench runs ``resets_core`` (null packet in the first cycle after release) and
       ``ring``
     - bench runs pass
   * - SR-2
     - The lane reset's synchronizer output asserts asynchronously. Used directly, it reaches
       core logic at different times, and the pointer's jump to zero can raise an overflow or
       underflow flag before the mask does.
     - serious
     - The output of ``reset_sync`` passes a ``sync_2ff`` before any core logic uses it, and
       the pointer-based flags are delayed two cycles so the mask covers the jump.
     - lanes unit run ``lane_reset`` (no flag), bench run ``resets_lane`` (each lane reset
       alone in mid-traffic)
     - unit run and bench run pass
   * - SR-3
     - After a short lane reset the pointer can still be on its way through the synchronizer
       at release. A test for a pointer stable for two cycles can pass on an old value and
       reload the reader at a wrong address.
     - serious
     - The reader reloads a fixed number of core cycles after the synchronized release, long
       enough for the jump to leave the synchronizer, with no stability test.
     - bench run ``resets_lane`` (lane 3 reset for two cycles in traffic)
     - bench run passes
   * - SR-4
     - After a lane reset the lane holds its reset fields (marker position 0) while the register
       holds another position, so the lane locks to the wrong slip.
     - serious
     - The core resends the current fields after every lane reset and after a core reset, and
       the lane keeps its marker search off until they arrive.
     - lanes unit run ``lane_reset`` (marker position 5, three transfers to lane 2), bench run
       ``resets_lane``
     - unit run and bench run pass
   * - SR-5
     - The latest lane's tag is seen two cycles after its marker address is issued, and the
       restart at marker plus one a cycle later reads that word two cycles later than following
       mode would. With wander the latest lane's latency is then 13 cycles against 12, and a
       bench at a favourable phase without wander passes.
     - serious
     - Every reader restarts at its marker address plus two in the same cycle. The latency
       table counts the extra cycle, 12 against the limit of 12.
     - lanes unit run ``align`` (latency 10.70 to 11.70 cycles), which fails on its first
       aligned sample with a restart at plus one, bench run ``alignment`` (latency against 12)
     - unit run and bench run pass
