Interface
=========

daisy-rxfe takes four ADC lanes from the receive PHY on its west edge and delivers interpolants
to the matched filter on its east edge. You configure and observe it through registers, which
you reach with packets on the chip's 32-bit control ring. The ring passes through the block on
its north edge. This document gives what you see at the ports and in the registers. The
function behind them is described in :doc:`specification`.

Ports
-----

Every port except the lane inputs belongs to ``core_clk``. Lane k carries sub-stream k, so lane
0 is I even, lane 1 is I odd, lane 2 is Q even and lane 3 is Q odd. The top module has two
parameters, ``FARROW_ORDER`` (1 to 3, default 1) and ``NODE_ADDRESS`` (default ``8'h21``).

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 14 46

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 120 MHz or 135 MHz by speed grade
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - core reset, active low
   * - ``lane_clk0`` to ``lane_clk3``
     - in
     - 1
     -
     - recovered clock of lane k, at the core's frequency, asynchronous to the core and to the
       other lanes
   * - ``lane_rst_n0`` to ``lane_rst_n3``
     - in
     - 1
     - asynchronous
     - reset of lane k from the PHY, active low
   * - ``lane_data0`` to ``lane_data3``
     - in
     - 10
     - ``lane_clk<k>``
     - deserialized word of lane k, bit 9 earliest in time
   * - ``out_tdata``
     - out
     - 64
     - ``core_clk``
     - one or two interpolants, or four raw samples
   * - ``out_tkeep``
     - out
     - 8
     - ``core_clk``
     - ``8'h0F`` for one interpolant, ``8'hFF`` for two or for raw samples
   * - ``out_tuser``
     - out
     - 2
     - ``core_clk``
     - bit k is high when interpolant k is a symbol-centre sample
   * - ``out_tvalid``
     - out
     - 1
     - ``core_clk``
     - the word on ``out_tdata`` is valid
   * - ``ctrl_in_tdata``
     - in
     - 32
     - ``core_clk``
     - ring word from the previous node
   * - ``ctrl_in_tvalid``, ``ctrl_in_tlast``
     - in
     - 1
     - ``core_clk``
     - ring handshake and end of packet from the previous node
   * - ``ctrl_in_tready``
     - out
     - 1
     - ``core_clk``
     - the block takes the word on ``ctrl_in_tdata``, driven from a register
   * - ``ctrl_out_tdata``
     - out
     - 32
     - ``core_clk``
     - ring word to the next node
   * - ``ctrl_out_tvalid``, ``ctrl_out_tlast``
     - out
     - 1
     - ``core_clk``
     - ring handshake and end of packet to the next node
   * - ``ctrl_out_tready``
     - in
     - 1
     - ``core_clk``
     - the next node takes the word on ``ctrl_out_tdata``
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode; high, it also opens every clock gate
   * - ``test_mode``
     - in
     - 1
     -
     - bypasses the reset synchronizers, 0 in functional mode
   * - ``scan_in0`` to ``scan_in11``
     - in
     - 1
     - chain clock
     - scan chain inputs
   * - ``scan_out0`` to ``scan_out11``
     - out
     - 1
     - chain clock
     - scan chain outputs

Every output is driven from a register, and no input reaches an output in the same cycle.

Speed grades
~~~~~~~~~~~~

The block runs at 120 MHz or 135 MHz, as the chip clocks it (see :doc:`integration`). Every cycle
count of this document holds at both grades, and no cycle moved between them. What differs is the
time that a cycle takes, and with it the throughput and the scan ports' functional budget.

.. list-table::
   :header-rows: 1

   * - figure
     - 120 MHz
     - 135 MHz
   * - sustained workload at 2.4 samples per symbol
     - 100 Mbaud
     - 112.5 Mbaud
   * - measured by the locked testbench
     - 100.01 Mbaud at 8.333 ns
     - 112.51 Mbaud at 7.407 ns
   * - scan ports in ``func``, each way
     - 3.333 ns
     - 2.963 ns

The block's own ceiling is two interpolants per core cycle at either grade. The budgets of the
other ports are given in nanoseconds and are the same at both grades (see :doc:`integration`).

Output stream
-------------

The output is an AXI4-Stream without ``out_tready``, so the matched filter must take every word
in the cycle in which ``out_tvalid`` is high. Each interpolant is 16-bit I and 16-bit Q, both
signed Q11.5 (the ADC LSB times 32). When two interpolants leave in one cycle, interpolant 0 is
the earlier in time.

.. list-table::
   :header-rows: 1

   * - ``out_tdata`` bits
     - two interpolants (``out_tkeep`` ``8'hFF``)
     - one interpolant (``out_tkeep`` ``8'h0F``)
   * - 15:0
     - I of interpolant 0
     - I of the interpolant
   * - 31:16
     - Q of interpolant 0
     - Q of the interpolant
   * - 47:32
     - I of interpolant 1
     - zero
   * - 63:48
     - Q of interpolant 1
     - zero

A single interpolant always goes to bits 31:0 and its centre flag to ``out_tuser[0]``, with
``out_tuser[1]`` low. In a cycle without a word, ``out_tvalid``, ``out_tdata``, ``out_tkeep`` and
``out_tuser`` are all zero.

Raw output mode
~~~~~~~~~~~~~~~

With ``CONTROL.raw_output`` set, the stream carries the four aligned lane samples in place of the
interpolants. Bits 16k+15 to 16k hold the 10-bit sample of lane k, sign-extended to 16 bits.
``out_tkeep`` is ``8'hFF``, ``out_tuser`` is zero, and ``out_tvalid`` is high for every aligned
sample set. The raw word leaves exactly one core cycle after the aligned sample register is
loaded. The specification's limit of 12 core cycles from a lane's pins to the aligned sample
therefore becomes 13 core cycles from the pins to ``out_tdata``, beyond that lane's skew. The
latest lane's words reach the aligned sample register at most 9 core cycles after its pins at a
fixed clock phase, 10 with one word of lane clock wander and 11 if a pointer synchronizer also
resolves a cycle late, so ``out_tdata`` follows the pins by at most 10, 11 and 12 cycles. A change
of ``CONTROL.raw_output`` takes effect between two words, and no word mixes the two modes.

Control ring
------------

The ring is a 32-bit AXI4-Stream that carries packets from node to node. A node takes a word when
``tvalid`` and ``tready`` are both high at a rising edge of ``core_clk``, and ``tlast`` marks the
last word of a packet. The block is one node, with the address ``NODE_ADDRESS``.

Packet format
~~~~~~~~~~~~~

Every packet begins with a header word. A packet to this node then carries commands. A read is one
command word, and a write is a command word followed by one data word.

.. list-table::
   :header-rows: 1

   * - word
     - bits
     - content
   * - header
     - 31:24
     - destination node
   * -
     - 23:16
     - source node
   * -
     - 15:0
     - zero in a request, ``16'h0001`` in a response, ignored on input
   * - command
     - 31
     - 1 for a write, 0 for a read
   * -
     - 30:8
     - zero, ignored on input
   * -
     - 7:0
     - register address
   * - write data
     - 31:0
     - value to write

The node answers a packet that holds reads with one response packet. Its header has the request's
source as destination, ``NODE_ADDRESS`` as source and ``16'h0001`` in bits 15:0. One data word
follows for each read, in the order of the reads, and ``tlast`` is set on the last of them. A
packet to this node without reads gets no response.

Destination ``8'h00`` is no node. A one-word packet to ``8'h00`` is the null packet, which the
ring master sends first after every core reset. The block forwards it like any other packet that
is not addressed to it.

Normal operation
~~~~~~~~~~~~~~~~

A packet for another node, including the null packet, is forwarded unchanged, with its ``tlast``.
A packet for this node is consumed and is not forwarded. Its commands execute in the order of the
packet, one word per cycle, and any response is sent immediately after it. Packets never
interleave, so a response always follows the end of the packet before it and comes ahead of
every packet after it.

The node takes and sends one word per cycle and adds no gap between the words of a packet or
between packets. The cycle counts below hold while ``ctrl_out_tready`` is high and no earlier
word waits in the node. Cycle n is the cycle in which ``ctrl_in`` takes the word named.

.. list-table::
   :header-rows: 1

   * - event
     - cycle
   * - a forwarded word leaves on ``ctrl_out``
     - n + 2
   * - a read samples its register (n is its command word)
     - n + 2
   * - a write changes its register (n is its data word), first cycle with the new value
     - n + 3
   * - the response header leaves (n is the last word of the request)
     - n + 4
   * - response data word k leaves, k from 0
     - n + 5 + k

Back-pressure
~~~~~~~~~~~~~

``ctrl_in_tready`` comes from a register. The node holds up to four words, two in a skid buffer
at its input and two in its output stage, so ``ctrl_in_tready`` follows ``ctrl_out_tready`` with
a delay. While a packet streams through at full rate, ``ctrl_in_tready`` falls two cycles after
``ctrl_out_tready`` falls and rises two cycles after it rises. A word that ``ctrl_out_tvalid``
offers stays unchanged until the next node takes it, so back-pressure in the middle of a packet
loses, repeats or reorders no word. ``ctrl_out_tdata`` and ``ctrl_out_tlast`` keep the last word
sent while ``ctrl_out_tvalid`` is low.

While a response is sent, the node takes no word from its input buffer. A packet that arrives in
that time waits. Up to two of its words are taken into the buffer, then ``ctrl_in_tready`` stays
low until the last word of the response has entered the output stage, and the packet is forwarded
after it, whole.

Registers
---------

Addresses are word addresses and every register is 32 bits wide. Bits that are not listed read
as zero, and a write ignores them. The access types are RW (read and write), RO (read only), WO
(write only, reads zero) and RW1C (read, and write one to clear a bit).

.. list-table::
   :header-rows: 1
   :widths: 9 18 8 10 38 17

   * - address
     - name
     - access
     - bits
     - field
     - reset
   * - ``0x00``
     - ID
     - RO
     - 31:16
     - block code
     - ``16'hDA15``
   * -
     -
     -
     - 15:8
     - version
     - ``8'h01``
   * -
     -
     -
     - 7:0
     - ``FARROW_ORDER``
     - parameter
   * - ``0x01``
     - CONTROL
     - RW
     - 0
     - ``check_enable``, PRBS checking and marker search in the lanes
     - 1
   * -
     -
     -
     - 7:4
     - ``marker_position``, bit of the marker in the lane word
     - 0
   * -
     -
     -
     - 8
     - ``raw_output``, raw samples on the output stream
     - 0
   * -
     -
     -
     - 9
     - ``adapt_enable``, estimator updates of the correction registers
     - 0
   * -
     -
     -
     - 10
     - ``loop_enable``, timing loop closed
     - 1
   * -
     -
     -
     - 15:12
     - ``window_log2``, estimator window of 2^L samples per sub-stream
     - 4
   * - ``0x02``
     - LANE_ARM
     - WO
     - 3:0
     - writing 1 to bit k re-arms lane k
     - 0
   * - ``0x03``
     - STATUS
     - RO
     - 3:0
     - ``lane_reset``, lane k is in reset
     - live
   * -
     -
     -
     - 7:4
     - ``lane_tagged``, a marker tag was seen from lane k since its last reset
     - live
   * -
     -
     -
     - 8
     - ``aligned``
     - live
   * -
     -
     -
     - 9
     - ``ring_clearing``, the estimator is clearing its window rings
     - live
   * -
     -
     -
     - 13:10
     - a transfer to lane k is running or due: from a lane or core reset until the resend after
       it ends, and from a change of ``check_enable`` or ``marker_position`` or a LANE_ARM write
       until that transfer ends
     - live
   * - ``0x04``
     - FLAGS
     - RW1C
     - 3:0
     - overflow of lane k's buffer
     - 0
   * -
     -
     -
     - 7:4
     - underflow of lane k's buffer
     - 0
   * -
     -
     -
     - 11:8
     - PRBS error on lane k
     - 0
   * -
     -
     -
     - 12
     - misalignment of a later marker
     - 0
   * -
     -
     -
     - 13
     - ``ring_error``, a malformed or oversized request
     - 0
   * - ``0x05``
     - LANE_OFFSET
     - RO
     - 4k+3:4k
     - bit-slip offset of lane k from its latest word
     - live
   * - ``0x06``
     - OCCUPANCY
     - RO
     - 8k+7:8k
     - words in lane k's buffer
     - live
   * - ``0x08`` to ``0x0B``
     - OFFSET0 to OFFSET3
     - RW
     - 15:0
     - offset of sub-stream k, signed Q11.5
     - 0
   * - ``0x0C`` to ``0x0F``
     - GAIN0 to GAIN3
     - RW
     - 15:0
     - gain of sub-stream k, unsigned Q2.14
     - ``16'h4000``
   * - ``0x10``
     - SKEW_I
     - RW
     - 15:0
     - skew of the I odd samples, signed Q1.15
     - 0
   * - ``0x11``
     - SKEW_Q
     - RW
     - 15:0
     - skew of the Q odd samples, signed Q1.15
     - 0
   * - ``0x12``
     - ADAPT
     - RW
     - 3:0
     - ``offset_shift``, right shift that sets the offset step
     - 1
   * -
     -
     -
     - 7:4
     - ``gain_shift``, right shift that sets the gain step
     - 1
   * -
     -
     -
     - 11:8
     - ``skew_shift``, right shift that sets the skew step
     - 1
   * - ``0x13``
     - STEP_COUNT
     - RO
     - 15:0
     - estimator steps taken
     - live
   * - ``0x14``
     - NCO_W
     - RW
     - 23:0
     - nominal NCO step W (``24'hD55555`` is 2.4 samples per symbol, 100 Mbaud at 120 MHz and
       112.5 Mbaud at 135 MHz)
     - ``24'hD55555``
   * - ``0x15``
     - NCO_INVERSE_W
     - RW
     - 17:0
     - 1/W for the nominal W, unsigned Q4.14
     - ``18'h04CCD``
   * - ``0x16``
     - LOOP
     - RW
     - 4:0
     - ``kp_shift``, right shift that sets the proportional gain of the loop filter
     - 9
   * -
     -
     -
     - 12:8
     - ``ki_shift``, right shift that sets the integral gain of the loop filter
     - 17
   * - ``0x17``
     - CONTROL_WORD
     - RO
     - 23:0
     - loop filter output
     - live

Addresses ``0x07`` and ``0x18`` to ``0xFF`` hold no register. The step and gain shifts are
explained with the estimator and the timing loop in :doc:`specification`. A status register marked live shows its source as it is in the cycle of the read.

A FLAGS bit is set in the cycle after its event and stays set until you clear it. Writing 1 to a
FLAGS bit clears it, and writing 0 leaves it. A PRBS error is flagged when its word is read. While
the lanes acquire alignment, the words that a lane passes after its marker are read again after
the restart, and an error in them is flagged only then, once. When acquisition fails on a marker
sequence, errors in those words, at most the 70 of the acceptance window, are not flagged. After a
rewind that follows a core reset (see Core reset alone), an error in a word that a lane read
before the rewind, outside those held back, and again while rewound is flagged twice, and an error
in a word held back and not read again is not flagged. The estimator writes the OFFSET, GAIN and SKEW
registers itself while ``CONTROL.adapt_enable`` is set, and you can read its latest values there.
A LANE_ARM write re-arms each lane whose bit is 1 once and starts that lane's control handshake.

Concurrent requests
-------------------

The table gives the outcome wherever two requests can meet on one register or resource.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - a ring write to an OFFSET, GAIN or SKEW register in the cycle of an estimator update
     - The write wins and the update of that register is dropped. The other registers take the
       update.
   * - a read in the cycle of an estimator update or of a status change
     - The read returns the value before the update or change.
   * - a change of ``CONTROL.window_log2``, or a fall of ``STATUS.aligned``, during an estimator
       step
     - The step is abandoned and the ring is cleared. The updates issued before the clear stay
       in the OFFSET, GAIN and SKEW registers, and the remaining ones are never issued.
       STEP_COUNT counts the step only if its SKEW_Q update was issued. :doc:`correction` gives
       the last update issued, to the cycle.
   * - a read and a write of one register in one packet
     - They execute in packet order. A read after the write returns the new value, and a read
       before it returns the old value. Of two writes the later one stays.
   * - a packet that arrives while a response is sent
     - It waits with ``ctrl_in_tready`` low, as described under back-pressure, and is forwarded
       or executed after the response.
   * - a FLAGS write that clears a bit in the cycle in which its event arrives
     - The event wins and the bit stays set. The other bits are cleared as written.
   * - a LANE_ARM write while lane k's control handshake is busy (``STATUS`` bit 10 + k) and
       lane k is out of reset
     - The arm is held and sent when the running handshake ends. Several arm writes in that
       time re-arm the lane once.
   * - a LANE_ARM write while lane k is in reset
     - The arm is dropped. The lane leaves its reset unlocked and searches for markers once
       its control fields have been resent.
   * - a write to a read-only register (ID, STATUS, LANE_OFFSET, OCCUPANCY, STEP_COUNT,
       CONTROL_WORD)
     - The write is ignored and sets no flag.
   * - a read or write of an address that holds no register
     - A read returns zero, and a write is ignored. Neither sets a flag.
   * - more than eight reads in one packet
     - Every read executes in order. The first eight are answered, and each further read sets
       ``FLAGS.ring_error`` and is not answered.
   * - a write command with ``tlast``, so without its data word
     - The write is dropped and sets ``FLAGS.ring_error``. Reads earlier in the packet are
       answered.
   * - a packet to this node that is only a header
     - It is consumed without a response.
   * - ``ctrl_out_tready`` low in the middle of a packet
     - The node holds its words and lowers ``ctrl_in_tready`` as described under
       back-pressure. No word is lost or repeated.

Resets
------

A reset of one domain alone can come at any time, in the middle of traffic. While the core is in
reset, no port accepts a transfer and every output of the core domain is low.

.. list-table::
   :header-rows: 1

   * - output
     - in core reset
   * - ``ctrl_in_tready``
     - 0
   * - ``ctrl_out_tvalid``, ``ctrl_out_tlast``, ``ctrl_out_tdata``
     - 0
   * - ``out_tvalid``, ``out_tkeep``, ``out_tuser``, ``out_tdata``
     - 0

Core reset alone
~~~~~~~~~~~~~~~~

Asserting ``rst_n`` lowers ``ctrl_in_tready``, ``ctrl_out_tvalid`` and ``out_tvalid`` at once,
without a clock edge. A ring packet in flight is truncated. The next node sees the words that
had left before the reset and no ``tlast``, and the words held in the block are lost. Every
register returns to its reset value, FLAGS is cleared, and no lane is re-armed.

The reset synchronizer releases the core two ``core_clk`` edges after ``rst_n`` rises.
``ctrl_in_tready`` rises at the next edge. From then on the node discards every input word up to
and including the next word with ``tlast``, so it never takes the rest of a truncated packet for a
header. Because the ring master sends the null packet first, only the null packet is discarded.
A packet offered in the first cycle after the release waits with ``ctrl_in_tready`` low and is
then taken.

The lanes keep running through a core reset, and ``STATUS.aligned`` rises again at the next marker
sequence that all four lanes' readers find, normally the first after the release. When the reset
released the readers within a sequence's markers, they read the last 128 words again to find the
earlier lanes' markers, and the aligned samples then start with the 130th word after the marker
instead of the second.
:doc:`lanes` gives the limits of this.

Lane reset alone
~~~~~~~~~~~~~~~~

A reset of lane k leaves the ring and every register unchanged. ``lane_data<k>`` is ignored while
the lane is in reset. ``STATUS.lane_reset[k]`` is high while the core sees the reset, and the
pointer-based flags of lane k are masked in that time. The block drops alignment, so
``STATUS.aligned`` falls and the output stream stops until all four lanes are aligned again. After
the release the core resends the lane's control fields. ``STATUS`` bit 10 + k reads 1 from the
cycle after ``STATUS.lane_reset[k]`` rises, for the whole reset, and falls when that resend has
ended. The timing of these steps is given in :doc:`specification`.

Scan
----

There are twelve scan chains. Chains 0 to 3 belong to lane domains 0 to 3 and run on their lane
clocks, and chains 4 to 11 belong to the core domain. In scan shift, ``scan_en`` and
``test_mode`` are high and every clock runs at 25 MHz at both grades. In functional mode both must
be low. The
chains are stitched after placement, so ``scan_out0`` to ``scan_out11`` are low in the RTL. In
the netlist each follows the last register of its chain, and you should ignore it in functional
mode.
