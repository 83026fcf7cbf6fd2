# Interleaving correction model

GAIN_ONE = 0x4000

DERIVATIVE_TAPS = (6, -1)
DERIVATIVE_SHIFT = 8
SKEW_SHIFT = 10
GAIN_SHIFT = 10


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def difference_stage(sample, offset):
    """Sample less offset in Q11.3, from offset bits 15:2."""
    return 8 * signed(sample, 10) - (signed(offset, 16) >> 2)


def derivative(even_before, even_after, odd_before, odd_after):
    """Scaled derivative at an odd sample from its rail neighbours."""
    weighted = (DERIVATIVE_TAPS[0] * (even_after - even_before)
                + DERIVATIVE_TAPS[1] * (odd_after - odd_before))
    return (weighted + (1 << (DERIVATIVE_SHIFT - 1))) >> DERIVATIVE_SHIFT


class Correction:
    """Cycle model of the correction unit; step() takes one cycle's inputs."""

    def __init__(self):
        self.reset()

    def reset(self):
        # stage A, B, C of every sub-stream
        self.a_valid = 0
        self.a_difference = [0] * 4
        self.a_gain = [0] * 4
        self.b_valid = 0
        self.b_product = [0] * 4
        self.c_valid = 0
        self.c_sample = [0] * 4

        # per rail: even and odd delay lines, derivative, skew product
        self.even_delay = [[0] * 3 for _ in range(2)]
        self.odd_delay = [[0] * 3 for _ in range(2)]
        self.scaled_derivative = [0, 0]
        self.skew_product = [0, 0]

        # valid from stage C to the output register
        self.valid_delay = [0] * 3
        self.out_valid = 0
        self.out_sample = [0] * 4

    def outputs(self):
        return {"out_valid": self.out_valid, "out_sample": list(self.out_sample)}

    def step(self, in_valid, in_sample, offset, gain, skew_i, skew_q, rst_n=1):
        if not rst_n:
            self.reset()
            return self.outputs()
        result = self.outputs()
        skew = (skew_i, skew_q)

        # output register
        out_sample = [0] * 4
        for rail in range(2):
            out_sample[2 * rail] = self.even_delay[rail][2]
            term = (self.skew_product[rail] + (1 << (SKEW_SHIFT - 1))) >> SKEW_SHIFT
            out_sample[2 * rail + 1] = saturate(self.odd_delay[rail][2] - term, 16)

        # skew product of the derivative registered one cycle before
        skew_product = [signed(skew[rail], 16) * self.scaled_derivative[rail]
                        for rail in range(2)]

        # derivative at the odd sample one set behind stage C
        scaled_derivative = []
        for rail in range(2):
            scaled_derivative.append(derivative(
                self.even_delay[rail][0], self.c_sample[2 * rail],
                self.odd_delay[rail][1], self.c_sample[2 * rail + 1]))

        # delay lines behind stage C
        even_delay = [[self.c_sample[2 * rail]] + self.even_delay[rail][:2] for rail in range(2)]
        odd_delay = [[self.c_sample[2 * rail + 1]] + self.odd_delay[rail][:2] for rail in range(2)]

        # stage C: round, saturate, zero an invalid set
        c_sample = [0] * 4
        if self.b_valid:
            c_sample = [saturate((self.b_product[k] + (1 << (GAIN_SHIFT - 1))) >> GAIN_SHIFT, 16)
                        for k in range(4)]

        # stage B: product of difference and gain
        b_product = [self.a_difference[k] * (self.a_gain[k] >> 2) for k in range(4)]

        # stage A: difference from the offset, gain captured with it
        a_difference = [difference_stage(in_sample[k], offset[k]) for k in range(4)]
        a_gain = [gain[k] & 0xFFFF for k in range(4)]

        self.out_valid = self.valid_delay[2]
        self.out_sample = out_sample
        self.valid_delay = [self.c_valid] + self.valid_delay[:2]
        self.skew_product = skew_product
        self.scaled_derivative = scaled_derivative
        self.even_delay = even_delay
        self.odd_delay = odd_delay
        self.c_valid = self.b_valid
        self.c_sample = c_sample
        self.b_valid = self.a_valid
        self.b_product = b_product
        self.a_valid = 1 if in_valid else 0
        self.a_difference = a_difference
        self.a_gain = a_gain
        return result
