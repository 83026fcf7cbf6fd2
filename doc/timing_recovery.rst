Timing recovery
===============

The timing recovery takes the two corrected complex samples of each core cycle and delivers up to
two interpolants per cycle at twice the symbol rate. An NCO decides where the interpolants lie
and how far each lies past its basepoint sample (mu). A Farrow interpolator of order
``FARROW_ORDER`` computes them, and a Gardner detector compares each symbol-centre interpolant with
the mid-point before it. A proportional-integral loop filter turns that error into a control word,
which adjusts the NCO step. The whole loop runs on ``core_clk``.

.. list-table::
   :header-rows: 1

   * - unit
     - file
     - function
     - cells at order 1, 2, 3
   * - ``nco``
     - ``nco.sv``
     - step and phase registers, strobes, centre labels, mu multiply
     - 2,520, 2,542, 2,512
   * - ``farrow``
     - ``farrow.sv``
     - sample window, coefficients, Horner steps, rounding, output registers
     - 4,586, 9,674, 15,810
   * - ``gardner``
     - ``gardner.sv``
     - timing error at two interpolants per symbol
     - 1,906
   * - ``loop_filter``
     - ``loop_filter.sv``
     - proportional-integral filter, control word
     - 1,046, 1,046, 1,073
   * - ``timing_recovery``
     - ``timing_recovery.sv``
     - the four units above
     - 10,058, 15,168, 21,301

The cell counts come from a Yosys run mapped to the slow library by ABC, given a driving cell
and a 6 fF load so that it buffers high-fanout nets. Of them, 1,088, 1,658 and 2,232 are
flip-flops. Without buffering the totals are 9,724, 14,733 and 20,636.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock, core reset after ``reset_sync`` (active low)
   * - ``aligned``
     - in
     - 1
     - the deskew unit holds four aligned lanes
   * - ``in_valid``, ``in_sample``
     - in
     - 1, 4 x 16
     - the correction's ``out_valid`` and ``out_sample``, corrected samples in Q11.5, in the
       order I even, I odd, Q even, Q odd
   * - ``loop_enable``
     - in
     - 1
     - ``CONTROL.loop_enable``
   * - ``nco_w``, ``nco_inverse_w``
     - in
     - 24, 18
     - ``NCO_W``, ``NCO_INVERSE_W``
   * - ``kp_shift``, ``ki_shift``
     - in
     - 5, 5
     - ``LOOP``
   * - ``out_valid``
     - out
     - 2
     - bit k is high when slot k holds a new interpolant
   * - ``out_i``, ``out_q``
     - out
     - 2 x 16
     - I and Q of each slot in Q11.5
   * - ``out_centre``
     - out
     - 2
     - bit k marks the interpolant of slot k as a symbol centre
   * - ``control_word``
     - out
     - 24
     - loop filter output, signed, read as ``CONTROL_WORD``

Every output comes from a register. Slot 0 always holds the earlier of two interpolants of one
cycle. A slot whose ``out_valid`` bit is low keeps its last interpolant and centre flag.

Registers
---------

.. list-table::
   :header-rows: 1

   * - register
     - bits
     - field
     - format
     - reset
   * - ``NCO_W`` (``0x14``)
     - 23:0
     - nominal step W
     - unsigned, 2^-24 of a cycle per rail sample
     - ``24'hD55555``
   * - ``NCO_INVERSE_W`` (``0x15``)
     - 17:0
     - 1/W for the nominal W
     - unsigned Q4.14
     - ``18'h04CCD``
   * - ``LOOP`` (``0x16``)
     - 4:0
     - ``kp_shift``
     - unsigned, 0 to 31
     - 9
   * -
     - 12:8
     - ``ki_shift``
     - unsigned, 0 to 31
     - 17
   * - ``CONTROL_WORD`` (``0x17``)
     - 23:0
     - loop filter output
     - signed, same unit as W
     - 0

W is the interpolant rate divided by the rail sample rate, so it does not depend on the speed
grade. The reset value 200/240 of 2^24 gives two interpolants per symbol at 2.4 samples per
symbol, which is 100 Mbaud at 240 Msps per rail (120 MHz) and 112.5 Mbaud at 270 Msps per rail
(135 MHz). ``18'h04CCD`` is 1.2 rounded to 14 fractional bits. For another symbol rate you write
both registers. ``NCO_INVERSE_W`` covers W down to 1/16, and mu keeps steps of 2^-8 for W of 1/4
and more, while its steps grow to 2^-6 at W = 1/16.

=========================================  ==========  ==========
symbol rate                                120 MHz     135 MHz
=========================================  ==========  ==========
lowest, W = 1/16                           7.5 Mbaud   8.44 Mbaud
lowest with steps of 2^-8 in mu, W = 1/4   30 Mbaud    33.75 Mbaud
=========================================  ==========  ==========

The units read the registers directly, so a write takes effect in the next cycle.

The shift reset values set the loop gains for a rail RMS 12 dB below the ADC's full scale. The
detector gain grows with the signal power, so for every 3 dB more power you add one to both
shifts, and for every 3 dB less you subtract one.

Start and hold
--------------

While ``aligned`` is low, the state of the loop, its valid flags and its output registers take
their initial values at each clock edge, and ``out_valid`` is low. The initial values are zero,
except the centre label (1) and the step register, which then holds ``NCO_W`` limited to at least
1. A core reset sets the same values, with ``24'hD55555`` in the step register. The data
registers between the NCO and the output registers are not cleared, since no output sees them
until a strobe has passed through.

The NCO and the sample window advance in each cycle in which ``aligned`` and ``in_valid`` are
both high. The deskew unit keeps ``in_valid`` high in every cycle once the first aligned sample
set has arrived, so a run is deterministic from that sample on. Samples before the first one,
x(n) for n < 0, count as zero.

NCO
---

All phases are unsigned 24-bit fractions of a cycle. The NCO keeps the phase at the odd position
P, the top ten bits of the phase at the even position E, the strobe flag of the even position S
and the centre label C. The step register W is loaded in every cycle with

::

    W = clamp(NCO_W + control_word, 1, 2^24 - 1)

where ``control_word`` is signed and counts as zero while ``aligned`` is low. In an advancing
cycle the NCO handles pair m, the sample pair that arrived in the previous advancing cycle. Its
two positions are 2m (slot 0) and 2m + 1 (slot 1). The rules are as follows, with all
subtractions taken mod 2^24 where a phase results.

::

    strobe0 = S
    strobe1 = (P < W)
    E'      = (P - W)  mod 2^24      (its top ten bits are kept)
    P'      = (P - 2W) mod 2^24
    S'      = (E' < W)                (from the whole of E')
    centre0 = C
    centre1 = C xor strobe0
    C'      = C xor strobe0 xor strobe1

A strobe on slot k places an interpolant between x(2m + k) and x(2m + k + 1), with basepoint
2m + k. The odd phase register lets the mu multiply start from registers, so the step from an
even to an odd position uses the W of the previous advancing cycle. After the initial state the
first advancing cycle handles pair -1, whose odd position has phase zero and takes a strobe with
mu = 0.

mu is unsigned with eight fractional bits. It is the top ten bits of the remaining phase at the
basepoint times ``NCO_INVERSE_W``, truncated, and saturated at 1 - 2^-8. The loop moves W above
its nominal value, so the product can exceed 1 (DR-10).

::

    mu_k = min(floor((phase_k >> 14) * NCO_INVERSE_W / 2^16), 255)

The interpolants are labelled centre and mid-point in turn. The first interpolant after the
initial state is a centre. The Gardner detector pulls the loop to the phase at which the
interpolants labelled centre lie on the symbol centres, so no other rule is needed.

Farrow interpolator
-------------------

Each slot and rail uses the four taps x(b - 1), x(b), x(b + 1) and x(b + 2) of its basepoint b
and the mu of its slot. All values are signed integers in Q11.5 units, and ``>>`` is an
arithmetic shift to the right, which rounds towards minus infinity. The coefficients are the
usual ones scaled by 2 (order 2) and 6 (order 3). The scale goes into the shifts and, at order 3,
into mu/6 for the last Horner step.

Order 1, linear::

    s = (x(b+1) - x(b)) >> 4
    F = 16 x(b) + s mu
    y = saturate((F + 8) >> 4)

Order 2, piecewise parabolic with alpha = 0.5::

    p = (x(b+2) - x(b+1) - x(b) + x(b-1)) >> 4
    s = (-x(b+2) + 3 x(b+1) - x(b) - x(b-1)) >> 4
    u = ((p mu) >> 8) + s
    F = 32 x(b) + u mu
    y = saturate((F + 16) >> 5)

Order 3, cubic Lagrange::

    c = (x(b+2) - x(b-1) + 3 x(b) - 3 x(b+1)) >> 6
    p = (3 x(b-1) + 3 x(b+1) - 6 x(b)) >> 6
    s = (-2 x(b-1) - 3 x(b) + 6 x(b+1) - x(b+2)) >> 6
    u = ((c mu) >> 8) + p
    v = ((u mu) >> 8) + s
    mu6 = (mu 43691) >> 14
    F = 64 x(b) + v mu6
    y = saturate((F + 32) >> 6)

The final step rounds half up and saturates to 16 bits (-32768 to 32767). The widths below hold
every value that can occur, so nothing else saturates. 43691 / 2^18 is 1/6 rounded up.

.. list-table::
   :header-rows: 1

   * - order
     - coefficients (signed bits)
     - Horner results (signed bits)
     - F (signed bits)
   * - 1
     - s 13
     -
     - 22
   * - 2
     - p 14, s 15
     - u 16
     - 25
   * - 3
     - c 13, p 14, s 14
     - u 15, v 16, mu6 10 (unsigned)
     - 26

Against the same polynomials evaluated exactly at mu/256, these formats add an error of 0.01,
0.08 and 0.30 ADC LSB RMS at orders 1, 2 and 3.

Gardner detector
----------------

The detector takes each interpolant's I and Q shifted right by six bits (10 bits signed, units of
two ADC LSB). It goes through the interpolants of a cycle in slot order. A mid-point interpolant
becomes the latest mid-point M. A centre interpolant C gives one error, with P the centre before
it, and then becomes P.

::

    e = M_I (C_I - P_I) + M_Q (C_Q - P_Q)

M and P start at zero. The error is signed and fits in 21 bits. A positive error means that the
centres are late, and the loop then raises W. At most one centre arrives per cycle, so there is at
most one error per cycle.

Loop filter
-----------

Each error e updates the control word and the integrator I (32 bits signed, with eight fractional
bits below the control word's LSB) in the same cycle. The control word uses the integrator as it
was before this error.

::

    control_word = saturate24(((e << 12) >> kp_shift) + (I >> 8))
    I            = saturate32(I + ((e << 20) >> ki_shift))

The proportional gain is therefore 2^(12 - kp_shift) and the integral gain 2^(12 - ki_shift)
control-word LSB per error LSB. The control word holds until the next error. While
``loop_enable`` is low, the integrator and the control word are held at zero and the NCO runs at
``NCO_W``.

Latency
-------

The timing loop, from an NCO step through the interpolator and the detector back to the NCO, is
the number of registers around it. The coefficients depend only on the samples, so they are
computed from the sample window while mu is multiplied and are not part of the loop. The
basepoint of each slot is fixed, so no select is needed either.

.. list-table::
   :header-rows: 1

   * - step
     - cycles at order 1
     - order 2
     - order 3
   * - NCO phase registers
     - 1
     - 1
     - 1
   * - mu multiply, partial products and sum (coefficients in parallel)
     - 2
     - 2
     - 2
   * - Horner steps, each multiply in two cycles
     - 2
     - 4
     - 6
   * - rounding and output register
     - 1
     - 1
     - 1
   * - Gardner difference, multiply and sum
     - 3
     - 3
     - 3
   * - loop filter, gains and then integrator with control word
     - 2
     - 2
     - 2
   * - NCO step register
     - 1
     - 1
     - 1
   * - total (the specification's limit is 18)
     - 12
     - 14
     - 16

At order 2 and counting from the cycle in which the NCO handles pair m (cycle 0), the registers are
loaded at the end of these cycles: mu partial products in cycle 0, mu and the coefficients in
cycle 1, the four Horner stages in cycles 2 to 5, the output registers in cycle 6, the detector's
operands, products and error in cycles 7 to 9, the loop filter's terms in cycle 10, the control
word in cycle 11 and the step register in cycle 12. The phase update at the end of cycle 13 is
the first to use it. Each order adds or removes two cycles of Horner steps.

``make unit-timing-recovery`` runs the bench at clock periods of 7.407 and 8.333 ns. It measures the
loop in two legs on a second instance of the unit that sees one stepped input. A step of the loop
filter's gain reaches the interpolants after 7, 9 and 11 cycles at orders 1 to 3, and a step of
``NCO_W`` reaches the control word 5 cycles after the interpolants move. The bench prints their
sums, 12, 14 and 16 cycles, and fails above 18 (``make unit-timing-recovery-case`` holds it to 11
and must fail). A large step of ``NCO_W`` can answer one cycle sooner, because the slot 1 strobe
(P < W) compares the new W before it passes the phase register. That path is shorter than the loop
and is not counted.

An interpolant reaches the output registers 2 x ``FARROW_ORDER`` + 2 clock edges after the edge
that takes in the sample pair holding its last tap, so 6 edges at order 2. The NCO phase update,
which advances both positions, closes in one cycle.

Loop performance
----------------

The unit cases of ``model/gen_timing_recovery_cases.py`` drive random QPSK symbols through a
root-raised-cosine pulse of roll-off 0.2 and a span of 16 symbols, at 2.4 samples per symbol
(100 Mbaud at 120 MHz, 112.5 Mbaud at 135 MHz), with a rail RMS 12 dB below full scale, a
signal-to-noise ratio of 30 dB, 10-bit quantization and the register reset values. The NCO starts
at phase 0. The model and the cases count samples and cycles, so the figures below hold at both
grades. The loop counts as locked once the mean timing error of the centre interpolants over 64
symbols stays within 0.03 symbol. The RMS error is taken over the last 1,000 symbols of each case.
The lock time depends on the signal's phase at the start, so the figures are those of the two
cases and are not bounds.

.. list-table::
   :header-rows: 1

   * - case
     - signal phase at the first rail sample (symbol)
     - symbols and noise
     - order
     - locked after (symbols)
     - RMS timing error (symbol)
   * - +200 ppm
     - 0.1286
     - NumPy generator seed 11, samples scaled by 32
     - 1, 2, 3
     - 910, 771, 822
     - 0.0042, 0.0079, 0.0052
   * - -200 ppm, gain 1.0625
     - 0.2508
     - NumPy generator seed 12, samples scaled by 34 with an offset of -7 (Q11.5)
     - 1, 2, 3
     - 786, 215, 247
     - 0.0046, 0.0063, 0.0054

Verification
------------

``model/timing_recovery.py`` is the bit- and cycle-accurate reference model. ``TimingRecovery``
takes the farrow order and the register values. Its ``step(valid, samples, aligned)`` models one
clock edge and returns the interpolants that ``out_valid`` flags after it, as (i, q, centre) in
slot order. ``control_word`` holds the port's value, and ``timing`` gives each returned
interpolant's basepoint and mu. The register values are attributes that you may change between
steps.

``model/gen_timing_recovery_cases.py`` writes the unit cases to ``tests/cases/timing_recovery``.
Each case has one stimulus file with a line per cycle (``aligned``, ``in_valid``, the register
inputs and the four samples) and one expected file per order with every output port after that
cycle's edge. The testbench ``tests/unit/timing_recovery_tb.sv`` runs one instance of each order
on the same stimulus and compares every port in every cycle, held slots included.

.. list-table::
   :header-rows: 1

   * - case
     - cycles
     - content
   * - ``lock_plus_200ppm``
     - 4,012
     - lock from the initial state at +200 ppm
   * - ``lock_minus_200ppm``
     - 4,012
     - lock at -200 ppm, with a gain and offset that use the fractional bits
   * - ``full_scale``
     - 1,500
     - extreme and random full-range samples with both shifts at 0, so every saturation is reached
   * - ``registers``
     - 2,400
     - loop opened and closed, new gains, W at its limits, a gap in ``in_valid`` and a loss of
       alignment

To run the check from the top of the repository::

    python3 model/gen_timing_recovery_cases.py
    verilator --binary --timing -j 4 --timescale 1ns/1ps --top-module timing_recovery_tb \
        -Mdir build/timing_recovery/unit -o timing_recovery_tb \
        rtl/nco.sv rtl/farrow.sv rtl/gardner.sv rtl/loop_filter.sv rtl/timing_recovery.sv \
        tests/unit/timing_recovery_tb.sv
    build/timing_recovery/unit/timing_recovery_tb

All three orders match the model in every cycle of all four cases. The check fails when the loop
latency changes by one cycle, and also without the saturation of mu, of an output, of the
integrator or of the control word, or without the limits of W.
