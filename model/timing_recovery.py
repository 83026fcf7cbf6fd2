# Timing recovery model

PHASE_BITS = 24
PHASE_MASK = (1 << PHASE_BITS) - 1
MU_BITS = 8
MU_MAX = (1 << MU_BITS) - 1
SAMPLE_MIN = -(1 << 15)
SAMPLE_MAX = (1 << 15) - 1

NCO_W_RESET = 0xD55555
NCO_INVERSE_W_RESET = 0x04CCD
KP_SHIFT_RESET = 9
KI_SHIFT_RESET = 17

# Cubic scale: 43691 / 2^18 is 1/6 rounded up.
ONE_SIXTH = 43691


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def mu_of(phase, inverse_w):
    # Multiply the top ten phase bits (UQ0.10) by 1/W (UQ4.14).
    product = (phase >> 14) * inverse_w
    return min(product >> 16, MU_MAX)


def farrow(order, taps, mu):
    # Evaluate one interpolant from x(b-1), x(b), x(b+1), x(b+2).
    before, base, after, last = taps

    if order == 1:
        slope = (after - base) >> 4
        full = (base << 4) + slope * mu
        shift = 4
    elif order == 2:
        square = (last - after - base + before) >> 4
        slope = (-last + 3 * after - base - before) >> 4
        inner = ((square * mu) >> MU_BITS) + slope
        full = (base << 5) + inner * mu
        shift = 5
    else:
        cube = (last - before + 3 * (base - after)) >> 6
        square = (3 * (before + after - 2 * base)) >> 6
        slope = (-2 * before - 3 * base + 6 * after - last) >> 6
        inner = ((cube * mu) >> MU_BITS) + square
        inner = ((inner * mu) >> MU_BITS) + slope
        mu_sixth = (mu * ONE_SIXTH) >> 14
        full = (base << 6) + inner * mu_sixth
        shift = 6

    # Round half up and saturate to Q11.5
    rounded = (full + (1 << (shift - 1))) >> shift
    return max(SAMPLE_MIN, min(SAMPLE_MAX, rounded))


class TimingRecovery:
    """Bit- and cycle-accurate model of the timing_recovery unit.

    step() models one rising edge of clk: it takes the inputs present
    before the edge and returns the interpolants that out_valid flags after
    it, as (i, q, centre) tuples in slot order. control_word is the signed
    value of that port after the edge. The register inputs are attributes
    and may be changed between steps, as the register file would.
    """

    def __init__(self, farrow_order=2, nco_w=NCO_W_RESET,
                 nco_inverse_w=NCO_INVERSE_W_RESET, kp_shift=KP_SHIFT_RESET,
                 ki_shift=KI_SHIFT_RESET, loop_enable=True):
        if farrow_order not in (1, 2, 3):
            raise ValueError("farrow_order must be 1, 2 or 3")
        self.farrow_order = farrow_order
        self.nco_w = nco_w
        self.nco_inverse_w = nco_inverse_w
        self.kp_shift = kp_shift
        self.ki_shift = ki_shift
        self.loop_enable = loop_enable

        # Edges from the NCO step to the output register
        self.farrow_delay = 2 * farrow_order + 2
        self.clear()

    def step_of(self, control_word):
        # Add the control word to the nominal step and keep it within (0, 1).
        step = self.nco_w + control_word
        return max(1, min(PHASE_MASK, step))

    def clear(self):
        # NCO, starting at phase 0 on the odd position of the first pair
        self.step_register = self.step_of(0)
        self.phase_even = 0
        self.phase_odd = 0
        self.strobe_even = 0
        self.centre_next = 1

        # sample window, pairs m and m - 1 of (I even, I odd, Q even, Q odd)
        self.window = [(0, 0, 0, 0), (0, 0, 0, 0)]
        self.pair_index = -1

        # Farrow pipeline, oldest entry first
        self.pipeline = [None] * self.farrow_delay

        # output registers
        self.out_valid = [0, 0]
        self.out_i = [0, 0]
        self.out_q = [0, 0]
        self.out_centre = [0, 0]
        self.out_position = [0, 0]
        self.out_mu = [0, 0]

        # Gardner detector
        self.last_centre = (0, 0)
        self.last_mid = (0, 0)
        self.detector_operands = None
        self.detector_products = None
        self.error = None

        # loop filter
        self.terms = None
        self.integrator = 0
        self.control_word = 0

        self.timing = []

    def outputs(self):
        result = []
        self.timing = []
        for slot in range(2):
            if self.out_valid[slot]:
                result.append((self.out_i[slot], self.out_q[slot],
                               self.out_centre[slot]))
                self.timing.append((self.out_position[slot], self.out_mu[slot]))
        return result

    def step(self, valid, samples, aligned=True):
        if not aligned:
            self.clear()
            return self.outputs()

        samples = tuple(int(value) for value in samples)

        # NCO step register
        step_next = self.step_of(self.control_word)

        # loop filter, second stage, with the integrator before this error
        control_next = self.control_word
        integrator_next = self.integrator
        if self.terms is not None:
            proportional, increment = self.terms
            control_next = saturate(proportional + (self.integrator >> 8), 24)
            integrator_next = saturate(self.integrator + increment, 32)

        # loop filter, first stage
        terms_next = None
        if self.error is not None:
            terms_next = ((self.error << 12) >> self.kp_shift,
                          (self.error << 20) >> self.ki_shift)

        # hold the loop filter at zero while the loop is open
        if not self.loop_enable:
            integrator_next = 0
            control_next = 0

        # Gardner sum
        error_next = None
        if self.detector_products is not None:
            error_next = sum(self.detector_products)

        # Gardner products
        products_next = None
        if self.detector_operands is not None:
            mid, difference = self.detector_operands
            products_next = (mid[0] * difference[0], mid[1] * difference[1])

        # Gardner difference
        operands_next, centre_next, mid_next = self.detect()

        # output register
        entry = self.pipeline[0]
        valid_next = [0, 0]
        for slot in range(2):
            if entry is not None and entry[slot] is not None:
                valid_next[slot] = 1
                (self.out_i[slot], self.out_q[slot], self.out_centre[slot],
                 self.out_position[slot], self.out_mu[slot]) = entry[slot]

        # NCO phase and strobes
        pipeline_entry = None
        nco_next = (self.phase_even, self.phase_odd, self.strobe_even,
                    self.centre_next)
        window_next = self.window
        if valid:
            pipeline_entry, nco_next = self.nco(samples)
            window_next = [samples, self.window[0]]
            self.pair_index += 1

        # commit
        self.pipeline = self.pipeline[1:] + [pipeline_entry]
        self.window = window_next
        (self.phase_even, self.phase_odd, self.strobe_even,
         self.centre_next) = nco_next
        self.out_valid = valid_next
        self.last_centre = centre_next
        self.last_mid = mid_next
        self.detector_operands = operands_next
        self.detector_products = products_next
        self.error = error_next
        self.terms = terms_next
        self.integrator = integrator_next
        self.control_word = control_next
        self.step_register = step_next
        return self.outputs()

    def nco(self, samples):
        step = self.step_register

        # take the odd position's strobe and both phases of the next pair
        odd_difference = self.phase_odd - step
        pair_difference = self.phase_odd - 2 * step
        strobe = [bool(self.strobe_even), odd_difference < 0]
        phase_even_next = odd_difference & PHASE_MASK
        phase_odd_next = pair_difference & PHASE_MASK
        strobe_even_next = int(phase_even_next < step)
        phases = (self.phase_even, self.phase_odd)

        # label the interpolants in turn
        centre = [self.centre_next, self.centre_next ^ int(strobe[0])]
        parity_next = self.centre_next ^ int(strobe[0]) ^ int(strobe[1])
        nco_next = (phase_even_next, phase_odd_next, strobe_even_next,
                    parity_next)

        # taps x(2m - 1) to x(2m + 3) for both rails
        current = self.window[0]
        previous = self.window[1]
        rails = []
        for rail in range(2):
            even = 2 * rail
            odd = even + 1
            rails.append((previous[odd], current[even], current[odd],
                          samples[even], samples[odd]))

        entry = [None, None]
        for slot in range(2):
            if not strobe[slot]:
                continue
            mu = mu_of(phases[slot], self.nco_inverse_w)
            values = []
            for rail in range(2):
                taps = rails[rail][slot:slot + 4]
                values.append(farrow(self.farrow_order, taps, mu))
            position = 2 * self.pair_index + slot
            entry[slot] = (values[0], values[1], centre[slot], position, mu)
        return entry, nco_next

    def detect(self):
        # Select the centre, the mid-point before it and the centre before that.
        slots = [(self.out_i[k] >> 6, self.out_q[k] >> 6) for k in range(2)]
        is_centre = [self.out_valid[k] and self.out_centre[k] for k in range(2)]
        is_mid = [self.out_valid[k] and not self.out_centre[k] for k in range(2)]

        mid = self.last_mid
        centre_next = self.last_centre
        operands = None
        for slot in range(2):
            if is_centre[slot]:
                centre = slots[slot]
                difference = (centre[0] - self.last_centre[0],
                              centre[1] - self.last_centre[1])
                operands = (mid, difference)
                centre_next = centre
            if is_mid[slot]:
                mid = slots[slot]
        return operands, centre_next, mid
