Correction and estimator
========================

The correction stage removes the interleaving errors of the ADC. Each rail (I and Q) is sampled
by two sub-converters, so four sub-streams reach the core: I even, I odd, Q even and Q odd. The
``correction`` unit subtracts an offset and applies a gain to every sub-stream, and it moves the
odd samples of each rail in time by a derivative-based skew correction. The ``estimator`` unit
reads the corrected samples, keeps blind statistics of every sub-stream in four ``stats_ram``
rings and steps the offset, gain and skew registers, so that adaptation is a closed loop that
drives the residual errors to zero.

The registers live in ``regs``. The correction reads them directly in every cycle, and the
estimator proposes new values, which ``regs`` writes unless a ring write to the same register
arrives in the same cycle.

Formats
-------

Every sample after the correction is 16-bit two's complement in Q11.5, so its value is the ADC
LSB times 32. The registers use the following formats.

================  ======  =================================================================
quantity          width   format
================  ======  =================================================================
input sample x    10      two's complement, ADC LSB
output sample y   16      two's complement Q11.5, saturated
offset            16      two's complement Q11.5, subtracted from the sample
gain              16      unsigned Q2.14, 1.0 is ``16'h4000``
skew S            16      two's complement, S / 2^15 rail sample periods, positive when the
                          odd sub-converter samples late
================  ======  =================================================================

A rail sample period is 1/240 MHz at the nominal ADC rate of the 120 MHz grade and 1/270 MHz at
the 135 MHz grade. The skew range is one period either
way, and the correction is accurate to first order, which suits skews of a few percent.

Correction
----------

Offset and gain
~~~~~~~~~~~~~~~

For each sub-stream k, the set that is on ``in_sample`` in cycle t is corrected with the offset
and gain present in that same cycle.

.. math::

   d_k = 8 x_k - \lfloor \mathrm{offset}_k / 4 \rfloor

   u_k = \mathrm{sat}_{16}\left(\left\lfloor \frac{d_k \lfloor \mathrm{gain}_k / 4 \rfloor + 2^9}{2^{10}} \right\rfloor\right)

The difference d is Q11.3 (15 bits), and the product uses the gain as Q2.12. The two low bits
of each offset and gain register therefore do not reach the product. They accumulate the
estimator's small steps, which then take effect once they carry into bit 2. The resolution of
1/8 LSB for the offset and 2^-12 for the gain keeps the spurs of this quantization at or below
-72 dB relative to full scale.
Rounding is half up and the result saturates to 16 bits. A set with ``in_valid`` low enters the
derivative filter below as zero (u = 0).

Skew
~~~~

For each rail the odd sample n is corrected with the derivative of the rail sequence at its own
position. The filter is antisymmetric, with taps 6/8 on the two even neighbours at rail
distance 1 and -1/8 on the two odd neighbours at rail distance 2.

.. math::

   D_n = \left\lfloor \frac{6\,(u_e[n+1] - u_e[n]) - (u_o[n+1] - u_o[n-1]) + 128}{256} \right\rfloor

   y_o[n] = \mathrm{sat}_{16}\left(u_o[n] - \left\lfloor \frac{S\,D_n + 512}{1024} \right\rfloor\right)

   y_e[n] = u_e[n]

D is the derivative in ADC LSB per rail period, held in 12 bits, and S D / 1024 is the skew
times that derivative in Q11.5. The filter gain is exactly 1 at low frequency, and its response
stays within +3.5% and -4.5% of an ideal differentiator up to a quarter of the rail rate
(-11% at 0.28 of the rail rate, the band edge at 100 Mbaud and roll-off 0.35). Because the loop
chooses S to balance the error over the signal band, the residual image of a root-raised-cosine
signal after convergence is far below the image of the uncorrected skew.

=====================  =============  ============  ============
residual image         roll-off 0.05  roll-off 0.2  roll-off 0.35
=====================  =============  ============  ============
100 Mbaud              -42.1 dB       -38.5 dB      -33.6 dB
80 Mbaud               -42.3 dB       -42.5 dB      -42.3 dB
50 Mbaud               -43.7 dB       -43.1 dB      -42.1 dB
=====================  =============  ============  ============

The table gives the image power after the best skew relative to the image without correction,
computed from the filter response and the signal spectrum. Its symbol rates are those of the
120 MHz grade. The filter works in rail periods, so at 135 MHz each row holds at 9/8 of its rate
(112.5 Mbaud for 100). A skew of 2% of a period gives an
uncorrected image near -35 dBc, so the corrected image lies below -68 dBc.

Latency
~~~~~~~

A set on ``in_sample`` in cycle t appears on ``out_sample`` in cycle t + 7, with ``out_valid``
equal to ``in_valid`` of cycle t. The odd sample needs the next set of its rail, which is
included in the seven cycles.

=====  ========  ===========================================================================
stage  cycle     work
=====  ========  ===========================================================================
A      t         difference from the offset, gain captured with it
B      t + 1     product, in two halves of seven gain bits
C      t + 2     rounding, saturation, invalid sets zeroed
D      t + 4     derivative D of the odd sample, when the next set has left stage C
F      t + 5     skew product, in two halves of six derivative bits, with the skew of this
                 cycle
G      t + 6     subtraction and saturation into the output register
=====  ========  ===========================================================================

A register value present in cycle U therefore applies to the offset and gain of the set that
enters in cycle U, and to the skew of the odd samples of the set that entered in cycle U - 5.

Ports
~~~~~

============  ===  ===========  ==============================================================
port          dir  width        meaning
============  ===  ===========  ==============================================================
in_valid      in   1            the deskew unit's ``sample_valid``
in_sample     in   4 x 10       I even, I odd, Q even, Q odd
offset        in   4 x 16       offset registers
gain          in   4 x 16       gain registers
skew_i        in   16           skew register of the I rail
skew_q        in   16           skew register of the Q rail
out_valid     out  1            ``in_valid`` seven cycles later
out_sample    out  4 x 16       corrected samples in Q11.5
============  ===  ===========  ==============================================================

All registers, data included, are reset by ``rst_n``, so the outputs are zero until the first
valid set has passed.

Estimator
---------

Window statistics
~~~~~~~~~~~~~~~~~

The estimator takes the corrected samples y of each rail and forms v = floor(y / 256), the
eight high bits of each sample (units of 8 ADC LSB). The DC sums use the full 16 bits. A window
holds 2^L sets. For the sets n of one window it sums, for the two sub-streams of each rail,

==========  =========================  ===========================
field       even sub-stream            odd sub-stream
==========  =========================  ===========================
DC          sum of y_e[n]              sum of y_o[n-1]
power       sum of v_e[n]^2            sum of v_o[n-1]^2
previous    sum of v_o[n-1] v_e[n]     sum of v_e[n-1] v_o[n-1]
next        sum of v_e[n] v_o[n]       sum of v_o[n-1] v_e[n]
==========  =========================  ===========================

The odd window is the odd sub-stream one set earlier, so that its following neighbour is
already known, and its next field equals the even previous field of the same window. Each sum
becomes a field, the window mean rounded half up:

.. math::

   F = \left\lfloor \frac{2^{L-1} + \sum}{2^L} \right\rfloor

The DC field is Q11.5. The power field is unsigned, at most 16384, in units of 64 LSB^2, and the
product fields are signed in the same units. All four fit 16 bits without saturation.

A set is counted when the estimator is running (not clearing and not stepping) and both it and
the set before it arrived with ``in_valid`` high. A set on the estimator's ``in_sample`` in cycle
t is counted in cycle t + 2.

Window length
~~~~~~~~~~~~~

L is ``CONTROL.window_log2``. Its legal range is 3 to 6. Values 0 to 2 act as 3 and values 7 to
15 act as 6. Any change of the field clears the ring. The window must last at least eight
cycles, because each window needs three SRAM accesses and eight totals phases.

======  ===============  ======================  ===================================
L       window (sets)    turnover (cycles)       turnover with a step (cycles)
======  ===============  ======================  ===================================
3       8                4,096                   4,190
4       16               8,192                   8,286
5       32               16,384                  16,478
6       64               32,768                  32,862
======  ===============  ======================  ===================================

Ring and running totals
~~~~~~~~~~~~~~~~~~~~~~~

Each sub-stream has its own ``stats_ram`` of 512 entries, and all four use the same address. An
entry holds the fields of one window.

=======  ==========  ===================================
bits     field       format
=======  ==========  ===================================
15:0     DC          signed, Q11.5
31:16    power       unsigned, 64 LSB^2
47:32    previous    signed, 64 LSB^2
63:48    next        signed, 64 LSB^2
=======  ==========  ===================================

The estimator keeps running totals of the fields that the steps use: DC and power of all four
sub-streams, and previous and next of the two odd sub-streams. Each total is 25 bits (power
unsigned, the others two's complement) and equals the sum of its field over the 512 entries.
Let c be the cycle after the last set of a window is counted. The ring then goes through the
following sequence, in which the address is the window's entry.

===============  ============================================================================
cycle            action
===============  ============================================================================
c - 2 or before  read the oldest entry, in the cycle after the third-to-last set is counted
c                write the new entry, whose fields come straight from the accumulators
c + 1 to c + 4    subtract the oldest entry of sub-stream 0, 1, 2, 3 from its totals
c + 2            read the new entry back, then advance the address
c + 5 to c + 8    add the new entry of sub-stream 0, 1, 2, 3 to its totals
===============  ============================================================================

The read data reaches the estimator three cycles after the read, through the register at the SRAM
pins (see the ``stats_ram`` wrapper under Ports), so each read is issued at least three cycles
before the totals use its data. The register holds the oldest entry by c + 1 and until the new
entry arrives in c + 5. No read follows another in the next cycle, even with gaps in the valid sets, because a
window holds at least eight sets. The next window starts counting in cycle c, so the totals
follow the ring without a gap.

Ring clear
~~~~~~~~~~

The SRAM keeps its contents through reset and powers up random, so the estimator clears the
ring before it uses it (DR-1). It writes zero to all 512 entries, one per cycle, while it holds
the totals at zero, counts no sets and takes no step. A clear starts

* after every core reset, where cycle 0 (the first with ``rst_n`` high) is idle and the clear
  writes in cycles 1 to 512,
* after every change of ``window_log2``, where a change seen in cycle t clears in cycles t + 2
  to t + 513 and t is the first cycle in which CONTROL holds the new value,
* after every fall of ``aligned`` with the same timing, where t is the first cycle in which
  ``aligned`` (``STATUS.aligned``) is low, because the estimator starts from its initial state
  with every new alignment.

A new request restarts a clear in progress from entry 0 and abandons a step in progress, as
given under Update interface. ``ring_clearing`` (``STATUS.ring_clearing``) is high from
reset until the last clear write. The estimator counts the first set in the cycle after the clear
if the sets arrive valid, so a run that aligns during the clear starts counting when the clear
ends.

Steps
~~~~~

The estimator steps the registers once per ring turnover, from totals that hold only windows
taken after the previous step (DR-6). A turnover ends with window 511, the 512th after a clear or
after the previous step. If ``adapt_enable`` is high in the cycle in which the last set of that
window is counted, a step begins in the next cycle, which is step cycle 0 (cycle c above). The
estimator stops counting, lets the totals settle, computes the steps one after the other and
issues one register update per cycle. Counting resumes in step cycle 94 with a new window, so no
window ever mixes samples corrected before and after a step.

Below, T stands for the running total of a field, s for the shift field of the register in
``ADAPT`` and sgn for the sign. The quotient is truncated, and every shift rounds half away from
zero.

Offset of every sub-stream k. The mean DC in Q11.5 is T_dc / 512, so the step is that mean times
2^-s.

.. math::

   \Delta = \mathrm{sgn}(T_{dc}) \min\left(\left\lfloor \frac{|T_{dc}| + 2^{8+s}}{2^{9+s}} \right\rfloor, 32767\right),
   \qquad \mathrm{offset}_k \leftarrow \mathrm{sat}_{16}(\mathrm{offset}_k + \Delta)

Gain of the odd sub-streams k = 1 and 3, against the power of the even sub-stream r = k - 1 of
the same rail. The even gains are the references and are never stepped.

.. math::

   E = T_{pow,r} - T_{pow,k}, \qquad N = T_{pow,k}

Skew of the odd sub-stream k = 1 (``SKEW_I``) and k = 3 (``SKEW_Q``). A late odd sample is closer
to its next even neighbour than to its previous one, so the next product exceeds the previous
one.

.. math::

   E = T_{next,k} - T_{prev,k}, \qquad N = T_{pow,k} - (T_{prev,k} + T_{next,k}) / 2

For both, the quotient and the step are

.. math::

   q = \begin{cases} 0 & N \le 0 \\ 16383 & |E| \ge 2N \\ \lfloor 2^{13} |E| / N \rfloor & \text{otherwise} \end{cases}
   \qquad \Delta = \mathrm{sgn}(E) \left\lfloor \frac{q + \lfloor 2^{s-1} \rfloor}{2^{s}} \right\rfloor

and the gain is clamped to 0 and ``16'hFFFF``, the skew saturated to 16 bits. The divider
computes the skew quotient from 2|E| and 2N, which keeps it in integers.

The gain step is the first-order gain ratio, because a gain g changes the power by 2 dg / g. The
skew step follows from R(1 - tau) - R(1 + tau) = -2 tau R'(1), where R is the autocorrelation
of the signal over lags in rail periods, together with -R'(1) = kappa (R(0) - R(1)). For a band
within a quarter of the rail rate, kappa lies between 1.3 and 2, and the step takes kappa = 2.

==========  ========================================  =============================
register    loop gain per step                        with the reset shifts
==========  ========================================  =============================
offset      2^-s g (g is that sub-stream's gain)      0.5
gain        2^-s / g                                  0.5
skew        2^-s kappa / 2                            0.33 to 0.5
==========  ========================================  =============================

With the reset shifts every error shrinks by about half at each turnover without overshoot.
A shift of 0 gives a loop gain near 1 (dead-beat), which is the largest that DR-6 allows.

Update interface
~~~~~~~~~~~~~~~~

Each register's update is issued in its own cycle. In that cycle ``update_valid`` is high, the
register's new value is on its update port and every other update port carries the current
value of its register. ``regs`` writes all ten registers from the update ports, so only the one
in turn changes. A ring write to a register in the same cycle wins, and that register's update
is dropped, while the updates of the other registers still apply. Every new value is computed
from the register's value in the cycle of its update, so a ring write in any earlier cycle is
never overwritten with a stale value.

===========  =================  ===================================================
step cycle   update             the shift is read in step cycle
===========  =================  ===================================================
11 to 14     offset 0 to 3      9 to 12
30           gain 1             28
46           gain 3             44
62           skew I             60
78           skew Q             76
94           counting resumes
===========  =================  ===================================================

An update issued in cycle U takes effect in the correction from cycle U + 1, as given under
Latency. The last update is issued 16 cycles before counting resumes. The odd sample of the first
counted set entered the correction 5 cycles after the last register changed, and its earliest
neighbour 4 cycles after, so up to four pipeline registers between the two units would still
keep every counted window clean.

While ``adapt_enable`` is low no step begins, and updates of a step in progress are dropped
(``update_valid`` stays low). ``step_count`` (``STEP_COUNT``) counts the steps whose last update
was issued. It wraps at 16 bits and only a core reset clears it.

A change of ``window_log2`` or a fall of ``aligned`` seen in cycle t abandons a step in
progress. The updates due in cycles t and t + 1 are still issued, and none of that step is issued
from cycle t + 2, the first clear write. If t is step cycle k, the last update issued is the last
one in the table at step cycle k + 1 or earlier. For example, a change seen in step cycle 45 still
issues gain 3 in step cycle 46, while one seen in step cycle 44 ends the step after gain 1. A core
reset ends a step at once and returns every register to its reset value.

ADAPT register
~~~~~~~~~~~~~~

======  ============  =====  =================================================================
bits    field         reset  meaning
======  ============  =====  =================================================================
3:0     offset_shift  1      offset step is the mean DC times 2^-offset_shift
7:4     gain_shift    1      gain step is the first-order gain error times 2^-gain_shift
11:8    skew_shift    1      skew step is the skew estimate times 2^-skew_shift
31:12   reserved      0      reads zero
======  ============  =====  =================================================================

Convergence and ripple
~~~~~~~~~~~~~~~~~~~~~~

These figures come from the reference model in closed loop, with the reset shifts and
sub-converter errors of offsets 8, -6, 5 and -10 LSB, odd gain errors of +3% (I) and -2.5% (Q)
and odd skews of +3% (I) and -2% (Q) of a rail period. The signal is QPSK with root-raised-cosine
shaping at 10 dB below full scale. Errors are those of the registers against the injected values.

========  =========  ==========  ==============  ===============================================
L         signal     after 6     after 6         steady rms from turnover 7: offset, offset
          (Mbaud,    turnovers:  turnovers:      even minus odd, gain, skew
          roll-off)  gain        skew
========  =========  ==========  ==============  ===============================================
3         100, 0.2   0.08%       0.09% period    0.97 LSB, 0.07 LSB, 0.06%, 0.09% period
3         100, 0.35  0.08%       0.10% period    1.17 LSB, 0.07 LSB, 0.08%, 0.12% period
3         50, 0.2    0.03%       0.16% period    1.53 LSB, 0.10 LSB, 0.05%, 0.11% period
4         100, 0.2   0.10%       0.17% period    0.57 LSB, 0.07 LSB, 0.05%, 0.08% period
========  =========  ==========  ==============  ===============================================

At L = 3 six turnovers take 25,140 cycles after the 513 cycles of the clear. The errors fall
monotonically, by about half per turnover, with no sign change before they reach the ripple.
The steady ripple of an estimate with noise sigma per turnover is sigma sqrt(mu / (2 - mu)) for
a step of mu. The offsets ripple by about 1 LSB at L = 3 because the mean of the modulated
signal itself over one turnover varies by that much. Both sub-converters of a rail see the same
mean, so their difference, which sets the interleaving spur at half the rail rate, stays below
0.1 LSB. A longer window or a larger offset shift reduces the common ripple.

Gated clocks
~~~~~~~~~~~~

The running totals of each sub-stream, the ring address, ``STEP_COUNT``, and the remainder,
divisor, quotient, magnitude and step registers of the step each run on a clock gated by the
enable that loaded them before. These registers hold for almost every cycle, since a step takes
94 cycles per turnover and the totals change in one phase of eight after each window. The
accumulators of the window sums and the correction's pipeline load on every valid sample and run
on ``core_clk``. The clock gating section of :doc:`specification` gives the rule and the measured
enable activity.

Ports
~~~~~

===============  ===  =========  ==============================================================
port             dir  width      meaning
===============  ===  =========  ==============================================================
aligned          in   1          deskew alignment, its fall clears the ring
in_valid         in   1          the correction's ``out_valid``
in_sample        in   4 x 16     the correction's ``out_sample``
adapt_enable     in   1          ``CONTROL.adapt_enable``
window_log2      in   4          ``CONTROL.window_log2``
offset_shift     in   4          ``ADAPT`` fields
gain_shift       in   4
skew_shift       in   4
offset, gain     in   4 x 16     current register values
skew_i, skew_q   in   16         current register values
update_valid     out  1          one register update in this cycle
update_offset    out  4 x 16     new or current values, combinational from the register inputs
update_gain      out  4 x 16
update_skew_i    out  16
update_skew_q    out  16
ring_clearing    out  1          from reset until the last clear write
step_count       out  16         steps whose last update was issued
ram_enable       out  1          SRAM access, to all four ``stats_ram``
ram_write        out  1          write, else read
ram_address      out  9          ring entry
ram_write_data   out  4 x 64     entry of each sub-stream, zero during a clear
ram_read_data    in   4 x 64     the ``stats_ram`` outputs
===============  ===  =========  ==============================================================

``stats_ram`` wraps ``RM_IHPSG13_1P_512x64_c2_bm_bist`` as ``u_ram``, with ``A_DLY`` tied to 1,
the BIST port inactive and the bit mask all ones. Its ``read_data`` is a register fed straight
from the SRAM output. At the slow corner the SRAM's clock-to-output nearly fills the 7.407 ns
cycle (see the Memories section of :doc:`specification`), so the register takes the output on the
second edge after the SRAM's, under a two-cycle path in the constraints. A read in cycle t
therefore returns its data in cycle t + 3 and holds it until the next read. The register is
clocked only on that edge, through a clock gate whose enable is the read strobe delayed by two
flops. The SRAM holds its output through writes and idle cycles, so the register takes the same
value that it would take by loading on every cycle. The two-cycle path needs that no read follows
another in the next cycle, and ``stats_ram`` asserts this in every simulation.

=============  ===  =====  ===============================================
port           dir  width  meaning
=============  ===  =====  ===============================================
clk            in   1      ``core_clk``
rst_n          in   1      core reset, for the read strobe's flops
scan_en        in   1      opens the clock gate in scan shift
enable         in   1      access in this cycle
write          in   1      write, else read
address        in   9      entry
write_data     in   64     entry to write
read_data      out  64     entry read three cycles before, held until the next read
=============  ===  =====  ===============================================

Verification
------------

The unit testbench ``tests/unit/correction_tb.sv`` runs the correction, the estimator and the
four ``stats_ram`` with the kit's SRAM model, and holds the registers as ``regs`` does, with the
ring write winning over an update. ``model/gen_correction_cases.py`` writes its cases to
``tests/cases/correction/`` from the reference model (``model/correction.py`` and
``model/estimator.py``). The bench compares every output in every cycle with the model, the
update values and ring words through a 32-bit signature, and prints each mismatch.

=============  ======  ===================================================================
case           cycles  content
=============  ======  ===================================================================
open_loop      5,258   registers at their limits, full-scale random samples, valid gaps,
                       window lengths outside the legal range, loss of alignment in a clear
converge       25,747  closed loop from reset at L = 3, six steps
collision      18,252  ring writes in and beside update cycles, shifts changed in a step,
                       adaptation off in a step, a core reset in traffic, a window change
                       that abandons a step
=============  ======  ===================================================================

Every case passes from random SRAM contents (``+ram_seed=N``) and from all ones
(``+ram_ones``), while the model starts from other random contents. A shortened clear, a clear
that writes the last window's fields and a wrong derivative tap each make the bench fail. Build
and run it as follows (the kit's SRAM model needs ``-DFUNCTIONAL``).

.. code-block:: sh

   python3 model/gen_correction_cases.py
   S=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
   verilator --binary --timing -j 4 -DFUNCTIONAL --top-module correction_tb \
       --Mdir build/correction/obj -o correction_tb tests/unit/correction_tb.sv \
       tests/models/sg13g2_slgcp_1.v rtl/clock_gate.sv \
       rtl/correction.sv rtl/correction_gain.sv rtl/correction_skew.sv rtl/estimator.sv \
       rtl/estimator_window.sv rtl/estimator_totals.sv rtl/estimator_step.sv rtl/stats_ram.sv \
       $S/RM_IHPSG13_1P_512x64_c2_bm_bist.v $S/RM_IHPSG13_1P_core_behavioral_bm_bist.v
   build/correction/obj/correction_tb +case=collision +ram_seed=7

The unit testbench ``tests/unit/stats_ram_tb.sv`` runs one ``stats_ram`` with the kit's SRAM model
at 7.407 ns. ``make unit-stats-ram`` checks that the data of every read arrives three cycles after
it, not two, and holds through later writes and idle cycles. ``make unit-stats-ram-case`` issues
two reads in consecutive cycles, and the assertion must stop the run.
