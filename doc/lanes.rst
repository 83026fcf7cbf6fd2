Lanes and alignment
===================

Each of the four lanes has a front end on its own recovered clock. It captures the PHY's words,
finds the word boundary from the training pattern and writes every word, with its status, into
its two-port buffer. In the core domain, one ``lane_control`` per lane carries the lane's
settings across by a handshake, and ``deskew`` reads the four buffers, finds a common marker and
then reads all four in lock-step. The only signals that cross from a lane to the core are its
Gray write pointer, its reset and its acknowledge.

.. list-table::
   :header-rows: 1

   * - unit
     - files
     - clock
     - cells (trial synthesis)
   * - ``lane_frontend`` (x4)
     - ``lane_frontend.sv``, ``bit_slip.sv``, ``prbs_checker.sv``, ``marker_lock.sv``
     - ``lane_clk<k>``
     - 618 each
   * - ``lane_buffer`` (x4)
     - ``lane_buffer.sv``
     - both
     - SRAM and 6 flip-flops
   * - ``lane_control`` (x4)
     - ``lane_control.sv``
     - ``core_clk``
     - 56 each
   * - ``deskew``
     - ``deskew.sv``, ``lane_reader.sv`` (x4)
     - ``core_clk``
     - 1,449
   * - wrappers
     - ``sync_2ff.sv``, ``reset_sync.sv``
     - any
     -

The cell counts come from a Yosys run mapped to the slow library, before buffering.

Training pattern
----------------

A lane word holds ten serial bits. Bit 9 is the earliest in time and bit 0 the latest. During
training every lane carries the PRBS-15 sequence of x^15 + x^14 + 1, b[n] = b[n-14] xor b[n-15],
so the word sequence repeats every 32,767 words. The generator state before a word is the 15
bits sent just before it.

Once per sequence the transmitter inverts the bit at the marker position P (0 to 9) of the word
whose generator state is the seed, all ones (``15'h7FFF``). The inversion is applied after the
generator and never enters its feedback, as in Bit Synchronization and Lane Alignment with PRBS
Patterns, sections II.C and III. The three words that follow the seed state are ``10'h000``,
``10'h020`` and ``10'h003`` without the marker, so the marker word for P = 0 is ``10'h001``.

Lane front end
--------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - lane clock, lane reset from ``reset_sync``
   * - ``lane_data``
     - in
     - 10
     - word from the PHY
   * - ``control_request``
     - in
     - 1
     - handshake request from the core, synchronized inside
   * - ``control_arm``, ``control_marker_position``, ``control_check_enable``
     - in
     - 1, 4, 1
     - fields, stable while the request is high
   * - ``control_acknowledge``
     - out
     - 1
     - handshake acknowledge, registered
   * - ``buffer_write``, ``buffer_address``
     - out
     - 1, 8
     - buffer write enable and address, registered
   * - ``buffer_data``
     - out
     - 16
     - buffer word, from the slipped word register and the aligned checker
   * - ``write_pointer_gray``
     - out
     - 9
     - words written, Gray code, registered

The front end works through three lane edges. Counting from the edge that captures a word at the
pins as edge 0, the slipped word and the raw checker word are registered at edge 1, and at edge 2
the SRAM writes the buffer word with its tag while the Gray pointer advances.

Bit slip
~~~~~~~~

The front end keeps the previous raw word. For a slip s (0 to 9) the aligned word is
window[s+9:s], where window is {previous, current} with bit 19 the earliest. A slip of s
therefore starts the aligned word s bits before the current raw word. A lane whose stream arrives
d bits late needs the slip (10 - d mod 10) mod 10.

Checker and marker search
~~~~~~~~~~~~~~~~~~~~~~~~~

The self-synchronizing checker computes e[n] = r[n] xor r[n-14] xor r[n-15] over the received
bits. A clean PRBS gives no error. One inverted bit at position n gives exactly three errors, at
n, n + 14 and n + 15, with none between the first two. The first of these is the inverted bit
itself.

The front end runs one checker on the raw words and one on the aligned words. The marker search
looks at three raw checker words and finds a single inverted bit in the oldest of them. If it
lies at raw bit position j (bit 9 of a word is position 9), the slip is s = (j - P) mod 10. For
j at least P the inverted bit lies at bit P of the aligned word formed with its own raw word as
the current word, and for j below P it lies in the aligned word one lane cycle later. That word
is the marker word.

Lock and tag
~~~~~~~~~~~~

The first marker found becomes a candidate. The front end takes its slip and the marker
position at once and counts words to the next marker. Exactly 32,767 words after the candidate's
marker word, the aligned checker must show an error at bit P of the aligned word. If it does, the
lane locks and tags that word, the marker word that confirmed the lock. If it does not, the
candidate is dropped and the search goes on. Markers found while a candidate is waiting, up to
and including the lane cycle that checks it, are ignored. A bit error on the line that the search
takes for a marker therefore delays the lock by a sequence. A word lost between the first two
markers brings the second a word early, so the candidate is dropped and the lane locks at the
third marker. For j below P the early marker is found in the very cycle that checks the candidate
and is ignored, so the lane locks at the fourth.

A locked lane keeps its slip and marker position and tags every later word at the expected
sequence position whose aligned checker shows the error at bit P. The tag sits on the marker
word itself, the word that carries the inverted bit. Lock holds through data mode and through
changes of the fields, until an arm or a lane reset.

The search sees a marker four lane edges after the raw word that carries its inverted bit is
captured. A marker therefore counts when that word is captured at the third lane edge before the
lane takes its fields or later, or at the second lane edge before it takes an arm or later. The
lane takes its fields, and an arm, on the third lane edge after ``request`` rises, or on the
fourth when its first synchronizer stage resolves late. On a clean line it tags for the first time
at the marker one sequence after the first marker that counts.

The search and the tags need ``check_enable`` set and fields received since the last lane reset.
Marker positions 10 to 15 stop the search. An arm clears the candidate and the lock, and the
slip stays as it was until the next candidate.

The PRBS error flag is set on a word when the lane is locked, ``check_enable`` is set and the
aligned checker shows an error outside the marker's own pattern. That pattern is bit P of the
expected marker word and the two errors 14 and 15 bits after it, in the next one or two words.
One bit error on the line therefore flags two or three consecutive words. An unlocked lane never
sets the flag, because it cannot tell a bit error from a marker.

Buffer word
~~~~~~~~~~~

The front end writes one word on every lane edge from the first edge after its reset ends, at
the address given by bits 7:0 of its 9-bit write pointer. A lane in reset writes nothing. Each
write advances the pointer, and the Gray code of the new count is registered on the same edge.

=====  ============================================================
bits   content
=====  ============================================================
9:0    aligned word (10-bit two's complement sample in data mode)
10     marker tag
11     PRBS error flag
15:12  slip
=====  ============================================================

Lane control handshake
----------------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock and reset
   * - ``lane_reset``
     - in
     - 1
     - the lane's synchronized reset from ``deskew``
   * - ``arm``
     - in
     - 1
     - one-cycle command to re-arm the lane
   * - ``marker_position``, ``check_enable``
     - in
     - 4, 1
     - current register fields
   * - ``request``
     - out
     - 1
     - handshake request, registered
   * - ``request_arm``, ``request_marker_position``, ``request_check_enable``
     - out
     - 1, 4, 1
     - fields sent, held while ``request`` is high
   * - ``acknowledge``
     - in
     - 1
     - from the lane, synchronized inside
   * - ``busy``
     - out
     - 1
     - a transfer is running or due

The handshake has four phases. The core loads the fields and raises ``request``. The lane, once
its synchronized request is high and its acknowledge low, takes the fields and raises
``control_acknowledge``. The core then drops ``request``, and the lane drops the acknowledge,
which returns the core to idle. An arm is acted on once, when the lane takes fields with the arm
bit set. Arms and field changes that arrive during a transfer are sent after it.

A transfer starts when the core side is idle, sees the acknowledge low and the lane out of reset,
and one of these is due. The current fields are resent after every lane reset and after every
core reset, any change of ``marker_position`` or ``check_enable`` sends them, and an arm sends
them with the arm bit set. A resend never carries an arm, so no reset re-arms a lane. Both sides
are idle while either is in reset, and a lane sees no request while the core is in reset.

The field registers on the core side have no reset. A core reset in mid-transfer drops the
request at once while the lane may still see it high for two cycles, and the fields must not
change under it. After a core reset no transfer starts for two cycles, until the acknowledge
synchronizer shows the lane's real state rather than its own reset value.

Deskew
------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock and reset
   * - ``write_pointer_gray``
     - in
     - 4 x 9
     - Gray write pointers from the lanes, synchronized inside
   * - ``lane_reset_async``
     - in
     - 4
     - lane resets from the core-domain ``reset_sync`` outputs (1 is in reset), synchronized
       inside
   * - ``lane_reset``
     - out
     - 4
     - synchronized lane reset levels
   * - ``read_enable``, ``read_address``
     - out
     - 4 x 1, 4 x 8
     - buffer read ports, registered
   * - ``read_word``
     - in
     - 4 x 10
     - sample bits of the buffer words, from the SRAMs, one cycle after the address
   * - ``read_status``
     - in
     - 4 x 6
     - status bits 15:10 of the buffer words, registered, two cycles after the address
   * - ``aligned``, ``sample_valid``
     - out
     - 1
     - the four lanes are aligned, and ``sample`` holds a new set (equal)
   * - ``sample``
     - out
     - 4 x 10
     - aligned sample register
   * - ``lane_tagged``, ``lane_offset``, ``occupancy``
     - out
     - 4 x 1, 4 x 4, 4 x 8
     - lane status
   * - ``overflow_event``, ``underflow_event``, ``prbs_error_event``, ``misalign_event``
     - out
     - 4 x 1, 4 x 1, 4 x 1, 1
     - one-cycle flags

Readers
~~~~~~~

Each lane has a reader with the lane's synchronized write pointer converted back to binary. The
distance is that pointer minus the address of the next word to read, taken modulo 512, and values
of 256 and above mean that the reader is ahead of its writer. Before alignment every reader
follows its own writer and reads one word whenever the distance is at least two. Each read
carries its address and a valid bit through the SRAM and the read status register, so that the
address of every tag arrives with the tag. A status word is used only when its read was valid, the
reader is live and no restart came between, so the SRAM output before the first read after a
reset, or of a dropped read, never reaches a tag or a flag. The aligned sample register loads
only in the cycle after a lock-step read.

Acquisition
~~~~~~~~~~~

While the lanes are not aligned, every reader records the address of the first tagged word it
reads and keeps following its writer. The first tag from any lane opens the acceptance window. A
tag read up to 70 cycles after the first is accepted, and the window closes after that cycle
(DR-2, LP-3). When the fourth lane's tag is read and all four lanes are live, every reader
restarts on the next edge at its own marker address plus two, all in the same cycle (SR-5). The
reads still in flight are dropped, and from then on the four readers read every cycle.
``aligned`` and ``sample_valid`` rise two cycles after the restart, with the words at marker plus
two in ``sample``. A tag read in the cycle in which a lane's ``lane_reset`` is first high starts
no restart, although that lane's marker is cleared only on the next edge, and the readers go on
following their writers.

The window covers 64 words plus 9 bits of skew, up to one word of capture phase, one word of wander
between the first and the latest lane, up to two cycles of synchronizer uncertainty (the phase phi
and a first stage that resolves a cycle late) and a difference in pointer flight between two lanes
of up to the 4.0 ns bound, 0.48 cycle at 120 MHz and 0.54 cycle at 135 MHz. That is 69.4 cycles at
either grade, so the last tag can be read 70 cycles after the first. The skew and the window are
counted in words and cycles, so they are shorter in time at 135 MHz, and :doc:`integration` gives
both in nanoseconds for each grade under Lane skew and latency (SG-7). If the window closes with a
lane missing, the recorded addresses are discarded and acquisition retries with the next sequence.
No reader ever waits for a marker, so a missed marker or a lane held in reset cannot let a writer
overrun its reader (DR-3).

The first window after a core reset that closes without a restart rewinds the readers once. Every
reader moves 128 words back on the window's last edge and reads those words again, so that a
marker that it passed before its reload is read with the others of its sequence (LP-11). The
rewind needs all four lanes live, and each reader's read pointer at 128 or above or a tag read
from its lane since the lane's reset. While the readers are
rewound, ``occupancy`` shows 128 words more. At the restart every reader's restart address moves
128 words forward, so the latency is the one without a rewind and the first aligned word is the
130th after the marker. If the next window also closes without a restart, or a lane drops, every
reader moves forward again and acquisition goes on with the next sequence. A restart on the
window's last cycle wins over the rewind.

Once aligned, a tag must be read on all four lanes in the same cycle, or ``misalign_event`` is
set. A lane reset drops the alignment on the next edge after ``lane_reset`` rises, and every
reader of a lane that is not in reset then reloads from its write pointer, so that it follows
again two words behind. A core reset drops it at once.

Flags and status
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - output
     - rule
   * - ``occupancy``
     - the reader's distance, zero when the reader is ahead, masked or in reset
   * - ``overflow_event``
     - distance of 252 to 255, four words short of the buffer depth to cover the words that the
       synchronizer does not show yet
   * - ``underflow_event``
     - an aligned read of a word not yet shown written (distance zero, or the reader ahead)
   * - ``prbs_error_event``
     - a word read with its PRBS error flag, except from the word after the reader's tag until the
       restart, since those words are read again aligned (LP-7). While the readers are rewound,
       every error is shown.
   * - ``misalign_event``
     - tags read on some but not all lanes in one aligned cycle
   * - ``lane_tagged``
     - a tag was read from the lane since its last reset or the last core reset
   * - ``lane_offset``
     - slip field of the latest word read

``occupancy``, ``overflow_event`` and ``underflow_event`` come from the pointer and reach the
outputs two cycles after the distance that causes them. A lane that is masked, because it is in
reset or waiting for its reload, reads nothing and raises no flag. The delay lets the mask cover
the pointer's jump to zero at a lane reset even when the pointer's synchronizer resolves a cycle
before the reset's (SR-2).

Latency
-------

The latency is counted from the lane edge that captures a word at the pins to the core edge that
loads it into the aligned sample register. The latest lane sets it, and every other lane's words
wait longer by that lane's skew. The table follows the latest lane's marker word M and the first
aligned word M + 2. Here phi, in (0, 1], is the time from the Gray pointer's arrival at the first
synchronizer stage to the next core edge there. Lane and core clocks have the same frequency, so a
lane cycle counts as a core cycle. The table leaves out the pointer's flight D, from the lane edge
through the pointer register and its route to the first stage, less the difference in clock
insertion. The constraints bound the route to 4.0 ns, so D is at most 0.48 cycle at 120 MHz and
0.54 cycle at 135 MHz, and the layout's figure is given in the run record of each release.

.. list-table::
   :header-rows: 1

   * - step
     - clock
     - time after M is captured
   * - capture of the raw word that completes M
     - lane
     - 0
   * - slipped word and raw checker word registered
     - lane
     - 1
   * - SRAM write of M with its tag, Gray pointer M + 1
     - lane
     - 2
   * - SRAM write of M + 1, Gray pointer M + 2, so that M is readable
     - lane
     - 3
   * - first synchronizer stage
     - core
     - 3 + phi
   * - second synchronizer stage
     - core
     - 4 + phi
   * - read of M issued
     - core
     - 5 + phi
   * - SRAM read
     - core
     - 6 + phi
   * - read status register, tag read
     - core
     - 7 + phi
   * - restart, read of M + 2 issued in every reader
     - core
     - 8 + phi
   * - SRAM read
     - core
     - 9 + phi
   * - aligned sample register holds M + 2
     - core
     - 10 + phi

M + 2 is captured two cycles after M, so its latency and that of every later word is 8 + phi + D,
at most 9 cycles at a fixed phase with D at zero, as in the unit bench. The contributions beyond
that are listed below, each against the specification's limit of 12 cycles. With D at its bound
each figure rises by up to 0.54 cycle and stays below 12.

.. list-table::
   :header-rows: 1

   * - case
     - adds
     - worst latency
   * - fixed phase
     -
     - 9
   * - lane clock wander of one word peak to peak
     - 1
     - 10
   * - as above, with a first synchronizer stage that resolves a pointer change one cycle late
     - 1
     - 11
   * - lane clock wander of one word either way of the nominal phase
     - 2
     - 11

After the restart the reads come at fixed core edges. A lane that drifts earlier then writes each
word sooner before its read, which raises both its latency and its occupancy by the drift, and a
lane that drifts later lowers both. Before the restart, a reader in follow mode reads at most one
word per cycle, so a lane that drifts earlier leaves its reader up to one word further behind, and
that lag is carried into the restart. The worst latency therefore comes from a lane that is at its
latest when its marker is read and drifts earlier afterwards. With one word peak to peak the lag
and the drift together stay within one word, and with one word either way they can reach two. A
late synchronizer delays the tag read and so the restart by one cycle, and it cannot move a word
earlier.

A late synchronizer together with one word of wander either way is beyond what the design meets.
By the table its latency can reach 12 + D cycles, and the occupancy can reach 0 for a cycle,
which raises ``underflow_event`` on a word that has been written (LP-2). The specification takes
lane clock wander as one word peak to peak.

Stages taken out
~~~~~~~~~~~~~~~~

Release 1.1 loaded M + 2 into the aligned sample register at 12 + phi, two cycles later than the
table above. Two stages were taken out, and one candidate was kept.

* The buffer word register is gone. The SRAM's write port registers its data and address at its
  own clock edge, so the buffer word only repeated that register. The write port now takes the
  aligned word straight from the slipped word register, with the tag and the PRBS error flag from
  the aligned checker and the slip from ``marker_lock``. The buffer word at an address is the same
  as before, and it is written one lane cycle earlier.
* The read data register now holds only the six status bits (tag, PRBS error flag and slip). The
  ten sample bits go from the SRAM's port B output straight into the aligned sample register. The
  status bits keep their register, because the tag drives the restart logic (the four-lane
  restart condition, the marker address plus two and the restart multiplexer in front of the read
  address register), which would not fit behind 5.4 ns of SRAM clock-to-output.
* The Gray pointer that makes a word readable one word after its write is kept. Reading a word as
  soon as the pointer shows it written would save a cycle as well, but it would leave the latest
  lane's occupancy at 2 (1 to 3 with wander). A late synchronizer bit or a word of wander either
  way could then take the reader's distance to 0, which raises ``underflow_event`` on a word that
  has been written, and the occupancy would leave the range of 2 to 4 that the specification gives.

Single-cycle paths
~~~~~~~~~~~~~~~~~~

Each change makes one new path of a single cycle. Both are timed at the slow corner against the
period less the setup uncertainty, 8.083 ns at 120 MHz and 7.157 ns at 135 MHz, the grade at which
the layout is closed.

.. list-table::
   :header-rows: 1

   * - path
     - clock
     - estimate at the slow corner
   * - ``aligned_word`` through the aligned checker and the tag and error logic to the SRAM's
       ``A_DIN``
     - ``lane_clk<k>``
     - about 2.5 ns of register and logic delay, and the SRAM's setup on ``A_DIN`` is negative
       (-0.12 to -0.87 ns in the kit's slow Liberty model)
   * - SRAM ``B_CLK`` to ``B_DOUT[9:0]``, through the load enable of the aligned sample register
     - ``core_clk``
     - 5.07 to 5.39 ns of clock-to-output over the Liberty table (5.14 ns in the datasheet's
       Timing Characteristics), 5.66 ns with the 5% derate, plus about 0.5 ns for the multiplexer
       and setup. With the core skew at its limit of 0.8 ns, 1.1 ns is left for the wire at
       120 MHz and 0.2 ns at 135 MHz

The aligned sample register must therefore be placed near its SRAM's pins, and ``B_DOUT`` may
carry at most 64 fF. In the release 1.2 layout the path has 1.39 ns of slack with three buffers on
its wire, and the lane registers reach ``A_DIN`` with 3.18 ns at 8.333 ns (``make lane-paths``, run
record of release 1.2). The run record of release 2.1 gives both paths on its layout at both
grades.

Write-to-read distance
~~~~~~~~~~~~~~~~~~~~~~

The datasheet of ``RM_IHPSG13_2P_256x16_c2_bm_bist`` (sections Introduction and Timing
Characteristics) says that the two ports work independently with no conflict handling, and it
gives no time between a write on one port and a read of the same address on the other. The design
sets its own bound of one clock period plus the array access time that the datasheet gives as
clock-to-output (5.14 ns at the slow corner), from the write edge to the read edge, so that the
write has ended before the read starts. That is 13.5 ns at 120 MHz and 12.5 ns at 135 MHz.

A word n is written at the lane edge at which the pointer becomes n + 1. In follow mode its read
waits for pointer n + 2, one lane cycle later, and the SRAM reads it 3 + phi core cycles after
that, so the read edge comes more than 4 cycles (33 ns at 120 MHz, 29.6 ns at 135 MHz) after the
write edge. While aligned, a
read issued with a synchronized distance d reaches the SRAM 2 + phi + d cycles after the word's
write. The smallest distance in operation is 1 (below), so the write-to-read time is never less
than 3 cycles (25 ns at 120 MHz, 22.2 ns at 135 MHz), and the reader never reads the address
being written.

Occupancy and flags
~~~~~~~~~~~~~~~~~~~

The restart rule is unchanged. When the fourth lane's tag is read, every reader restarts on the
next edge at its marker address plus two, and reads in flight are dropped. At that edge the latest
lane's synchronized pointer shows M + 5, so its occupancy is 3. One word of wander peak to peak
moves it between 2 and 4, and one word either way between 1 and 5. A first stage that resolves
late lowers the seen distance by one. With the clocks at the same frequency the next changes can
fall close to the core edge as well, so the shortfall can last many cycles, but it never exceeds
one word. With one word of wander peak to peak the smallest distance is therefore 1, and no
underflow is raised in normal operation.

``underflow_event`` is raised when a reader is made to read with a distance of 0 or less, that is a
word that the synchronized pointer does not show written. The real pointer is never behind the
synchronized one, so the flag is never missed, and it is never false with the distances above.

``overflow_event`` is raised at a distance of 252 to 255. From the time the first stage takes the
pointer to the end of the SRAM's read access, about 4.2 cycles pass, so the real pointer is up to
4 words ahead of the synchronized one with an ideal synchronizer and 5 with a late one. The writer
reaches the word being read at a lead of 256. The distance grows by at most one word per cycle,
or two when a late bit resolves, so it cannot pass over the four values, and the flag is never
missed. With a late synchronizer it can come in the same cycle as the first overwritten read
rather than before it.

``misalign_event`` and ``prbs_error_event`` come from the read status register, which now loads in
the same cycle as the aligned sample register. Their own register makes them rise one cycle after
the sample set whose words carry them.

Resets
------

A lane reset alone stops that lane's writes at once and clears its lock, candidate, fields and
pointer. In the core domain the lane's reset passes ``reset_sync``, asserted asynchronously,
and then the ``sync_2ff`` inside ``deskew``, so ``lane_reset`` rises two or three cycles after
the pin and no core logic sees the reset any other way (SR-2). From then on the lane's reader
is masked, alignment is dropped and the other readers follow their writers. ``lane_reset`` falls
four or five cycles after the pin is released. The reader reloads from the synchronized write
pointer three cycles later, a fixed time with no stability test (SR-3), and ``lane_control``
resends the fields on the first edge after ``lane_reset`` falls (SR-4). The lane then locks by
the rule under Lock and tag, and the lanes align again at the marker that confirms the lock.

A core reset alone clears the readers, the window, the flags and the handshake state, while the
lanes keep writing and keep their lock. ``aligned``, ``sample_valid`` and every flag are low
during the reset and in the first cycle after it. Every reader reloads from its synchronized
write pointer three cycles after the release, once the pointer synchronizer holds real values,
so no overflow is flagged (DR-5). ``lane_control`` resends the current fields on the third edge
after the release. Because the lanes stay locked, the lanes align again at the next marker. If
the readers reloaded within that marker's span, the first window closes without the earlier
lanes' markers and the rewind reads them again, so the lanes still align on that sequence, with
the first aligned word 130 after the marker. The rewind reaches a marker up to about 55 words
before the first tag read. With a longer skew between those lanes, or a read pointer below 128
when the window closes, the lanes align one sequence later.

Clock-domain crossings
----------------------

Each synchronizer is a ``sync_2ff`` whose flip-flops are the registers ``sync_stage1`` and
``sync_stage2``, and each ``reset_sync`` holds ``release_stage1`` and ``release_stage2``. The
constraints and the Gray-bus report find the first stages by these names.

.. list-table::
   :header-rows: 1

   * - crossing
     - from
     - to
     - synchronizer instance
     - timing
   * - Gray write pointer, 9 bits
     - ``lane_clk<k>``
     - ``core_clk``
     - ``u_deskew.u_reader<k>.u_pointer_sync``
     - 4.0 ns maximum, hold not checked
   * - lane reset level
     - ``reset_sync`` in the core domain
     - ``core_clk``
     - ``u_deskew.u_lane_reset_sync`` (bit k for lane k)
     - asynchronous assertion, then two flops
   * - control request
     - ``core_clk``
     - ``lane_clk<k>``
     - ``u_lane_frontend.u_request_sync``
     - two flops
   * - control fields, 6 bits
     - ``core_clk``
     - ``lane_clk<k>``
     - none, stable while the request is high
     - at most one lane clock period, since the lane takes them two edges after the request
   * - control acknowledge
     - ``lane_clk<k>``
     - ``core_clk``
     - ``u_lane_control.u_acknowledge_sync``
     - two flops

Wrappers
--------

``sync_2ff`` (parameter ``WIDTH``, ports ``clk``, ``rst_n``, ``d``, ``q``) is two flip-flops per
bit, reset to zero. ``reset_sync`` (ports ``clk``, ``rst_n``, ``test_mode``, ``rst_sync_n``)
asserts its output with ``rst_n`` and releases it on the second edge after ``rst_n`` rises.
With ``test_mode`` set its output follows ``rst_n`` directly, so scan controls every reset from
the pin. Every register of the lanes runs on its free-running lane clock or on ``core_clk``,
except the slip and lock position of ``marker_lock`` and each reader's marker address in
``lane_reader``, which run on clocks gated by their enables (an accepted marker candidate, and
the first tag in the acquisition window). The gate opens for every edge while its domain is in
reset and in scan shift.

``lane_buffer`` wraps ``RM_IHPSG13_2P_256x16_c2_bm_bist`` as instance ``u_ram``. Port A writes on
``write_clk`` and port B reads on ``read_clk``. ``A_DLY`` and ``B_DLY`` are tied to 1, the BIST
inputs are inactive and the bit masks are all ones. Bits 15:10 of the port B output go straight into the
read status register, so ``read_status`` holds them two edges after the address is registered.
Bits 9:0 leave the wrapper unregistered as ``read_word``, valid from the SRAM's clock-to-output
after the edge that follows the address, for the aligned sample register.
The ports have no collision logic, and the reader never reads the address being written.

Figures for testbenches
-----------------------

=============================================================  ====================================
figure                                                         value
=============================================================  ====================================
sequence length                                                32,767 words
first aligned sample set                                       words at the common marker plus two,
                                                               plus 130 after a rewind
first tag of a lane after its fields or an arm, clean line     one sequence after the first marker
                                                               that counts
acceptance window, last accepted tag after the first           70 cycles
latest tag read to restart                                     1 cycle
restart to ``aligned`` and ``sample_valid`` high               2 cycles
lane pin assertion to ``lane_reset`` high                      2 to 3 cycles
lane pin release to ``lane_reset`` low                         4 to 5 cycles
``lane_reset`` low, or core reset released, to reader reload   3 cycles
``lane_reset`` low to field resend (``request`` high)          1 cycle
core reset released to field resend                            3 cycles
pointer condition to ``occupancy`` and pointer flags           2 cycles
overflow threshold                                             occupancy 252
latest lane's occupancy while aligned                          3, from 2 to 4 with wander
PRBS error flags for one bit error on the line                 2 or 3 words
latency, latest lane's pins to ``sample``                      at most 10 cycles with wander, 11 with
                                                               a late synchronizer
=============================================================  ====================================

Verification
------------

``model/lanes.py`` is the reference for the pattern and the alignment. It generates the
transmitted words from a generator state with the marker at position P, delays a lane by any
number of bits, runs the checker, finds markers and their slip, models the lock rule and gives
the sample sets that ``deskew`` delivers (``aligned_samples``, first set at marker plus two). It
leaves out the rewind after a core reset.
Run by itself, it checks lock, slip, lock word and the recovered words for marker positions 0, 5
and 9 and delays from 0 to 649 bits, and prints the words after the seed state. It fails when
the slip rule is inverted.

``tests/unit/lanes_tb.sv`` joins four front ends, buffers and handshakes with ``deskew``, uses
the kit's two-port SRAM model and drives four lane clocks at the core frequency with their own
phases and a slow wander. ``+period_ns=X`` sets the clock period (8.333 ns unless given), and
every fixed delay of the bench scales with it, so that each case keeps its phases and pointers.
The Makefile's lanes targets run at 7.407 ns, and ``make unit-lanes-sweep-120`` and
``make unit-lanes-window-120`` run the sweeps and the window again at 8.333 ns. The results in the
tables below were taken at 8.333 ns. Each transmitter starts 200 words before its marker, so
markers arrive at words 200, 32,967, 65,734 and 98,501. You build and run it from the repository
root.

.. code-block:: sh

   S=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
   verilator --binary --timing -j 4 --timescale 1ns/1ps -DFUNCTIONAL -Wno-fatal \
     --top-module lanes_tb --Mdir build/lanes/obj -o lanes_tb \
     $S/RM_IHPSG13_2P_256x16_c2_bm_bist.v $S/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
     tests/models/sg13g2_slgcp_1.v rtl/clock_gate.sv \
     rtl/sync_2ff.sv rtl/reset_sync.sv rtl/prbs_checker.sv rtl/bit_slip.sv rtl/marker_lock.sv \
     rtl/lane_frontend.sv rtl/lane_buffer.sv rtl/lane_control.sv rtl/lane_reader.sv \
     rtl/deskew.sv tests/unit/lanes_tb.sv
   build/lanes/obj/lanes_tb +test=align

Every run checks each tag against the transmitted marker word and the slip, every aligned sample
against the transmitted word of its index on all four lanes, the latency of every sample and the
flags, and ends with ``PASS`` or ``FAIL``. ``+phase_shift=X`` moves all lane clocks by X words
against the core clock.

.. list-table::
   :header-rows: 1

   * - test
     - what it does
     - result
   * - ``align``
     - marker position 5, lane 2 64 words and 9 bits behind lane 1, lane 2 drifting a word
       earlier after alignment, 400 words of data mode with lane-coded words, one bit error on
       lane 1, lane 3's third marker left out
     - pass, aligned at marker 32,967, markers read over 65 cycles, 2 PRBS error flags on lane 1
       only, 1 misalignment flag, latency 8.70 to 9.70 cycles
   * - ``lane_reset``
     - lane 2 reset alone at write pointer 200 while aligned, after one arm, marker position 5
     - pass, window closes without lane 2 at marker 65,734, aligned again at 98,501, three
       transfers to lane 2 and none extra to the others, no flag, occupancy at most 68
   * - ``core_reset``
     - core reset alone while aligned, marker position field changed to 7 in the first cycle
       after it
     - pass, outputs idle in that cycle, position 7 sent to every lane, lanes keep lock and
       align again at marker 65,734, no flag
   * - ``wander_late``
     - marker position 9, lane 2 64.85 words late and drifting a word later after alignment
     - pass, no underflow, lane 2 occupancy 3 to 4, latency 8.20 to 9.20 cycles

The runs of the LP-7 and LP-11 fix are listed in ``tests/cases/lanes_fix/unit_lanes.runs`` and
in the test plan. ``lp7_follow_error`` counts the flags of errors in the follow-mode words of
three lanes, and ``lp11_core_reset_span`` puts a core reset's reload at each point of the marker
span, from offset -6 to 34 in steps of 2. ``make unit-lanes-fix`` runs both on the RTL without
the fix, where each must fail on its own check (a doubled flag, an alignment one sequence late),
and on ``rtl/``, where both pass. The other runs cover the read pointer at 126 to 128 and at the
wrap, a marker out of the rewind's reach, a lane reset while rewound, a core reset after a
restart, stale words after a lane's release and errors around a rewind.

``restart_drop`` resets lane 1 so that ``lane_reset[1]`` in the deskew is first high in the cycle
in which the latest lane's tag completes the four, and checks that cycle itself. Lane 1 is held
in reset for 400 cycles. Every occupancy must stay at 4 or below from the fourth cycle of the
reset, and after the realignment at marker 98,501 the latest lane's occupancy must be 3 and the
latency at most 9.4 cycles, half a cycle above the 8.91 cycles of the same phases with the
reset a cycle earlier or later (``restart_drop_early`` and ``restart_drop_late``). ``make
unit-lanes-restart-drop-case`` runs it at both grades' periods on a deskew whose restart does
not need every lane live, where it must fail on those checks alone. It does, with occupancies of
44 and 18 in reset, 4 after the realignment and 9.91 cycles of latency.

``make unit-lanes-sweep`` runs ``align`` and ``wander_late`` with ``+phase_shift`` from 0.0 to
0.9 in steps of 0.1, in four ways, and ``make unit`` (so CI) includes it. Every run must pass all
checks of the testbench against its way's latency limit. The late synchronizer model
``tests/models/sync_2ff_late.sv`` replaces every ``sync_2ff`` of the bench and passes a change of
its input one edge late, on every change (``+sync_late=every``) or on a seeded random choice for
the latest change of each bit (``+sync_late=random +sync_seed=7``). With ``+wander_either_way``
the latest lane swings a word to either side of its phase, so its reader carries a word of lag
into the restart and the lane then drifts a word earlier.

.. list-table::
   :header-rows: 1

   * - way
     - limit (cycles)
     - worst latency (cycles)
   * - ideal synchronizer, one word of wander
     - 11
     - 9.9999
   * - late synchronizer, random and on every change, one word of wander
     - 12
     - 10.9999
   * - ideal synchronizer, one word of wander either way
     - 12
     - 10.9999

Every worst figure comes from ``align`` at a shift of 0.7 and ``wander_late`` at 0.2, and the
markers are read over 65 to 67 cycles. ``make unit-lanes-sweep-case`` holds the three ways to 9.9,
10.9 and 10.9 cycles and must fail on latency alone, while the ideal synchronizer must meet 10.9.
``make unit-lanes-late`` runs ``lane_reset`` and ``core_reset`` with the late model in both modes.
They show no overflow, no underflow and no misalignment flag, and since every aligned sample is
compared with the transmitted word of its index, no word is lost or repeated. A run of the late
build without a mode stops. Restarting at marker plus one instead of plus two fails ``align`` on
its first aligned sample.

``make unit-lanes-window`` runs the sweep with only lane 2's pointer synchronizer late
(``+sync_late_only=u_reader2.u_pointer_sync``). The markers are then read over 66 to 68 cycles,
68 in ``wander_late`` at shifts of 0.2 and 0.3, and all 20 runs pass with the window of 70 cycles.
``make unit-lanes-window-case`` runs the same sweep on a deskew with release 1.1's window of 67
cycles and must fail. Those two runs find no alignment at marker 32,967, because lane 2's tag is
read 68 cycles after the first (LP-3).

The late model together with the wander either way, outside ``make unit``, gave 11.9999 cycles
and no flag over the same shifts (LP-2).

The bench runs on the RTL with the kit's behavioural SRAM model only. The pointer's flight D is
zero in it, and no run resets a lane across a marker or for only one to three cycles (SR-3).
