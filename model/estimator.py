# Blind estimator, stats RAM and closed loop model

import random

from correction import Correction, GAIN_ONE, signed, saturate

RING_ENTRIES = 512
WINDOW_LOG2_MIN = 3
WINDOW_LOG2_MAX = 6
WINDOW_LOG2_RESET = 4

# ADAPT field reset values
OFFSET_SHIFT_RESET = 1
GAIN_SHIFT_RESET = 1
SKEW_SHIFT_RESET = 1

# step schedule, in cycles from the first cycle of a step: each step value is rounded
# into the step register one cycle before its register's update is issued
STEP_OFFSET_FINISH = 10
STEP_DIVISION_FINISH = 29
STEP_DIVISION_CYCLES = 16
STEP_ISSUE = 78
STEP_LAST = 93

# registers in the order of their updates
TARGETS = ["offset0", "offset1", "offset2", "offset3", "gain1", "gain3", "skew_i", "skew_q"]

QUOTIENT_LIMIT = 16383
DELTA_LIMIT = 32767

START, CLEAR, RUN, STEP = range(4)

# field order in a ring word, lowest bits first
DC, POWER, PREVIOUS, NEXT = range(4)


def field_word(fields):
    return sum((value & 0xFFFF) << (16 * index) for index, value in enumerate(fields))


def word_fields(word):
    dc = signed(word, 16)
    power = (word >> 16) & 0xFFFF
    previous = signed(word >> 32, 16)
    following = signed(word >> 48, 16)
    return [dc, power, previous, following]


def effective_window_log2(window_log2):
    return max(WINDOW_LOG2_MIN, min(WINDOW_LOG2_MAX, window_log2))


def rounded_shift(magnitude, shift):
    return min((magnitude + ((1 << shift) >> 1)) >> shift, DELTA_LIMIT)


def quotient(numerator, denominator):
    """floor(numerator * 2^13 / denominator), limited, zero without a positive divisor."""
    if denominator <= 0:
        return 0
    if numerator >= 2 * denominator:
        return QUOTIENT_LIMIT
    return (numerator << 13) // denominator


class StatsRam:
    """512x64 single-port SRAM with its output register at the pins, random at power-up.

    The register takes the SRAM output two cycles after a read, so read data follows the read
    by three cycles. The SRAM output changes only on a read, which lets the register load here
    in every cycle from the output as it was a cycle earlier."""

    def __init__(self, seed=None):
        generator = random.Random(seed)
        self.memory = [generator.getrandbits(64) for _ in range(RING_ENTRIES)]
        self.sram_output = generator.getrandbits(64)
        self.read_data = generator.getrandbits(64)
        self.output_held = self.sram_output

    def step(self, enable, write, address, write_data):
        result = self.read_data
        self.read_data = self.output_held
        self.output_held = self.sram_output
        if enable and write:
            self.memory[address] = write_data
        elif enable:
            self.sram_output = self.memory[address]
        return result


def short(sample):
    return sample >> 8


def rail_words(accumulator, window_log2):
    """Ring words of the even and odd sub-stream from one rail's accumulators."""
    dc_even, dc_odd, power_even, power_odd, even_previous, even_next, odd_previous = [
        value >> window_log2 for value in accumulator]
    even = field_word([dc_even, power_even, even_previous, even_next])
    odd = field_word([dc_odd, power_odd, odd_previous, even_previous])
    return even, odd


class Estimator:
    """Cycle model of the estimator unit; step() takes one cycle's inputs."""

    def __init__(self):
        self.reset()

    def reset(self):
        # input and product stages
        self.stage1_valid = 0
        self.stage1_valid_delayed = 0
        self.stage1_sample = [0] * 4
        self.stage1_odd_delayed = [0, 0]
        self.stage2_valid = 0
        self.stage2 = [[0] * 7 for _ in range(2)]

        # windows and ring
        self.accumulator = [[0] * 7 for _ in range(2)]
        self.window_count = 0
        self.read_old = 0
        self.window_done = 0
        self.written = [0, 0]
        self.address = 0
        self.phase_active = 0
        self.phase = 0
        self.totals = [[0] * 4 for _ in range(4)]

        # control
        self.state = START
        self.step_cycle = 0
        self.window_log2_previous = WINDOW_LOG2_RESET
        self.aligned_previous = 0
        self.clear_pending = 0
        self.step_count = 0

        # shift and step register, two's complement
        self.shift = 0
        self.step_value = 0

    def write_words(self):
        log2 = effective_window_log2(self.window_log2_previous)
        words = []
        for rail in range(2):
            words.extend(rail_words(self.accumulator[rail], log2))
        return words

    def outputs(self, adapt_enable, offset, gain, skew_i, skew_q):
        clearing = self.state == CLEAR
        read_new = self.written[1]
        result = {
            "ram_enable": int(clearing or self.read_old or self.window_done or read_new),
            "ram_write": int(clearing or self.window_done),
            "ram_address": self.address,
            "ram_write_data": self.write_words(),
        }
        target = self.issue_target()
        result["update_valid"] = int(target is not None and bool(adapt_enable))
        values = {f"offset{k}": offset[k] & 0xFFFF for k in range(4)}
        values.update({f"gain{k}": gain[k] & 0xFFFF for k in range(4)})
        values.update({"skew_i": skew_i & 0xFFFF, "skew_q": skew_q & 0xFFFF})
        if target is not None:
            if target.startswith("gain"):
                values[target] = max(0, min(0xFFFF, values[target] + self.step_value))
            else:
                values[target] = saturate(signed(values[target], 16) + self.step_value, 16) & 0xFFFF
        result["update_offset"] = [values[f"offset{k}"] for k in range(4)]
        result["update_gain"] = [values[f"gain{k}"] for k in range(4)]
        result["update_skew_i"] = values["skew_i"]
        result["update_skew_q"] = values["skew_q"]
        result["ring_clearing"] = int(self.state in (START, CLEAR))
        result["step_count"] = self.step_count
        return result

    def issue_target(self):
        if self.state != STEP:
            return None
        cycle = self.step_cycle
        if STEP_OFFSET_FINISH + 1 <= cycle <= STEP_OFFSET_FINISH + 4:
            return TARGETS[cycle - STEP_OFFSET_FINISH - 1]
        issue = cycle - STEP_DIVISION_FINISH - 1
        if 0 <= issue <= 48 and issue % STEP_DIVISION_CYCLES == 0:
            return TARGETS[4 + issue // STEP_DIVISION_CYCLES]
        return None

    def division(self, operation):
        totals = self.totals
        stream = 2 * (operation % 2) + 1
        if operation < 2:
            error = totals[stream - 1][POWER] - totals[stream][POWER]
            numerator = abs(error)
            denominator = totals[stream][POWER]
        else:
            error = totals[stream][NEXT] - totals[stream][PREVIOUS]
            numerator = 2 * abs(error)
            denominator = (2 * totals[stream][POWER] - totals[stream][PREVIOUS]
                           - totals[stream][NEXT])
        return error < 0, quotient(numerator, denominator)

    def step(self, aligned, in_valid, in_sample, adapt_enable, window_log2, offset_shift,
             gain_shift, skew_shift, offset, gain, skew_i, skew_q, ram_read_data, rst_n=1):
        if not rst_n:
            self.reset()
            return self.outputs(adapt_enable, offset, gain, skew_i, skew_q)
        result = self.outputs(adapt_enable, offset, gain, skew_i, skew_q)

        # control decisions of this cycle
        log2 = effective_window_log2(self.window_log2_previous)
        mask = (1 << log2) - 1
        clear_request = (window_log2 != self.window_log2_previous) or (
            self.aligned_previous and not aligned)
        clear_pending = self.clear_pending
        counting = self.stage2_valid and self.state == RUN
        last = counting and self.window_count == mask

        if clear_pending or self.state == START:
            next_state = CLEAR
        elif self.state == CLEAR:
            next_state = RUN if self.address == RING_ENTRIES - 1 else CLEAR
        elif self.state == RUN:
            turnover = last and self.address == RING_ENTRIES - 1 and adapt_enable
            next_state = STEP if turnover else RUN
        else:
            next_state = RUN if self.step_cycle == STEP_LAST else STEP

        # step sequence: the shift is taken one cycle before the step value is rounded
        if self.state == STEP:
            cycle = self.step_cycle
            if STEP_OFFSET_FINISH - 1 <= cycle < STEP_OFFSET_FINISH + 3:
                self.shift = 9 + offset_shift
            if STEP_OFFSET_FINISH <= cycle < STEP_OFFSET_FINISH + 4:
                stream = cycle - STEP_OFFSET_FINISH
                total = self.totals[stream][DC]
                magnitude = rounded_shift(abs(total), self.shift)
                self.step_value = -magnitude if total < 0 else magnitude
            finish = cycle - STEP_DIVISION_FINISH
            if finish >= -1 and (finish + 1) % STEP_DIVISION_CYCLES == 0 and finish < 63:
                operation = (finish + 1) // STEP_DIVISION_CYCLES
                self.shift = gain_shift if operation < 2 else skew_shift
            if finish >= 0 and finish % STEP_DIVISION_CYCLES == 0 and finish < 64:
                operation = finish // STEP_DIVISION_CYCLES
                negative, value = self.division(operation)
                magnitude = rounded_shift(value, self.shift)
                self.step_value = -magnitude if negative else magnitude
            if cycle == STEP_ISSUE and adapt_enable:
                self.step_count = (self.step_count + 1) & 0xFFFF

        # totals: remove the oldest words, then add the new ones read back. The unit keeps
        # only the twelve totals that the steps use, which these sixteen include.
        if self.state == CLEAR:
            self.totals = [[0] * 4 for _ in range(4)]
        elif self.phase_active:
            stream = self.phase & 3
            sign = -1 if self.phase < 4 else 1
            fields = word_fields(ram_read_data[stream])
            for field in range(4):
                self.totals[stream][field] += sign * fields[field]

        # phase sequencer
        if self.state == CLEAR:
            self.phase_active = 0
            self.phase = 0
        elif self.window_done:
            self.phase_active = 1
            self.phase = 0
        elif self.phase_active:
            self.phase_active = int(self.phase != 7)
            self.phase = (self.phase + 1) & 7

        # ring address, read of the oldest entry, write, read back
        read_new = self.written[1]
        if clear_pending:
            address = 0
        elif self.state == CLEAR or read_new:
            address = (self.address + 1) % RING_ENTRIES
        else:
            address = self.address
        self.address = address
        self.written = [self.window_done] + self.written[:1]
        self.window_done = int(last)
        self.read_old = int(counting and self.window_count == mask - 2)

        # window accumulators, restarted from half a field LSB
        restart = self.window_count == 0 or clear_pending
        add = counting and not clear_pending
        base = 1 << (log2 - 1)
        for rail in range(2):
            for index in range(7):
                start = base if restart else self.accumulator[rail][index]
                value = self.stage2[rail][index] if add else 0
                self.accumulator[rail][index] = start + value
        if self.state != RUN:
            self.window_count = 0
        elif counting:
            self.window_count = 0 if self.window_count == mask else self.window_count + 1

        # product stage from the input registers
        stage2 = []
        for rail in range(2):
            even = self.stage1_sample[2 * rail]
            odd = self.stage1_sample[2 * rail + 1]
            odd_delayed = self.stage1_odd_delayed[rail]
            product_even_odd = short(even) * short(odd)
            stage2.append([
                even,
                odd_delayed,
                short(even) * short(even),
                short(odd_delayed) * short(odd_delayed),
                short(odd_delayed) * short(even),
                product_even_odd,
                self.stage2[rail][5],
            ])
        self.stage2 = stage2
        self.stage2_valid = int(self.stage1_valid and self.stage1_valid_delayed)

        # input registers
        self.stage1_odd_delayed = [self.stage1_sample[1], self.stage1_sample[3]]
        self.stage1_valid_delayed = self.stage1_valid
        self.stage1_sample = [signed(value, 16) for value in in_sample]
        self.stage1_valid = 1 if in_valid else 0

        # control registers
        self.step_cycle = self.step_cycle + 1 if self.state == STEP else 0
        self.state = next_state
        self.window_log2_previous = window_log2 & 0xF
        self.aligned_previous = 1 if aligned else 0
        self.clear_pending = int(clear_request)
        return result


class CorrectionLoop:
    """Correction, estimator and stats RAMs in closed loop, with the registers of regs."""

    def __init__(self, ram_seed=None):
        self.correction = Correction()
        self.estimator = Estimator()
        generator = random.Random(ram_seed)
        self.rams = [StatsRam(generator.getrandbits(32)) for _ in range(4)]
        self.reset_registers()

    def reset_registers(self):
        self.offset = [0] * 4
        self.gain = [GAIN_ONE] * 4
        self.skew_i = 0
        self.skew_q = 0
        self.adapt_enable = 0
        self.window_log2 = WINDOW_LOG2_RESET
        self.offset_shift = OFFSET_SHIFT_RESET
        self.gain_shift = GAIN_SHIFT_RESET
        self.skew_shift = SKEW_SHIFT_RESET

    def registers(self):
        return {"offset": list(self.offset), "gain": list(self.gain), "skew_i": self.skew_i,
                "skew_q": self.skew_q}

    def step(self, aligned, in_valid, in_sample, writes=None, rst_n=1):
        """One cycle. writes maps a register name (offset0..3, gain0..3, skew_i, skew_q,
        adapt_enable, window_log2, offset_shift, gain_shift, skew_shift) to the value that
        a ring write stores at the end of this cycle."""
        writes = writes or {}
        if not rst_n:
            self.reset_registers()
        corrected = self.correction.step(in_valid, in_sample, self.offset, self.gain,
                                         self.skew_i, self.skew_q, rst_n)
        read_data = [ram.read_data for ram in self.rams]
        estimate = self.estimator.step(
            aligned, corrected["out_valid"], corrected["out_sample"], self.adapt_enable,
            self.window_log2, self.offset_shift, self.gain_shift, self.skew_shift,
            self.offset, self.gain, self.skew_i, self.skew_q, read_data, rst_n)
        for k, ram in enumerate(self.rams):
            ram.step(estimate["ram_enable"], estimate["ram_write"], estimate["ram_address"],
                     estimate["ram_write_data"][k])

        result = dict(corrected)
        result.update(estimate)
        result.update(self.registers())
        if not rst_n:
            return result

        # registers: a ring write wins over an update in the same cycle
        update = estimate["update_valid"]
        for k in range(4):
            if f"offset{k}" in writes:
                self.offset[k] = writes[f"offset{k}"] & 0xFFFF
            elif update:
                self.offset[k] = estimate["update_offset"][k]
            if f"gain{k}" in writes:
                self.gain[k] = writes[f"gain{k}"] & 0xFFFF
            elif update:
                self.gain[k] = estimate["update_gain"][k]
        for name, key in (("skew_i", "update_skew_i"), ("skew_q", "update_skew_q")):
            if name in writes:
                setattr(self, name, writes[name] & 0xFFFF)
            elif update:
                setattr(self, name, estimate[key])
        for name in ("adapt_enable", "window_log2", "offset_shift", "gain_shift", "skew_shift"):
            if name in writes:
                setattr(self, name, writes[name])
        return result
