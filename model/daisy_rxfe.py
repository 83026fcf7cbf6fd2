# Block reference model

from correction import GAIN_ONE
from estimator import (CorrectionLoop, GAIN_SHIFT_RESET, OFFSET_SHIFT_RESET,
                       RING_ENTRIES, SKEW_SHIFT_RESET, WINDOW_LOG2_RESET)
from timing_recovery import (KI_SHIFT_RESET, KP_SHIFT_RESET, NCO_INVERSE_W_RESET,
                             NCO_W_RESET, TimingRecovery)

# register addresses
CONTROL = 0x01
OFFSET0 = 0x08
GAIN0 = 0x0C
SKEW_I = 0x10
SKEW_Q = 0x11
ADAPT = 0x12
NCO_W = 0x14
NCO_INVERSE_W = 0x15
LOOP = 0x16

# CONTROL fields
CHECK_ENABLE = 1 << 0
RAW_OUTPUT = 1 << 8
ADAPT_ENABLE = 1 << 9
LOOP_ENABLE = 1 << 10

REGISTER_RESET = {
    CONTROL: LOOP_ENABLE | CHECK_ENABLE | (WINDOW_LOG2_RESET << 12),
    OFFSET0: 0,
    OFFSET0 + 1: 0,
    OFFSET0 + 2: 0,
    OFFSET0 + 3: 0,
    GAIN0: GAIN_ONE,
    GAIN0 + 1: GAIN_ONE,
    GAIN0 + 2: GAIN_ONE,
    GAIN0 + 3: GAIN_ONE,
    SKEW_I: 0,
    SKEW_Q: 0,
    ADAPT: OFFSET_SHIFT_RESET | (GAIN_SHIFT_RESET << 4) | (SKEW_SHIFT_RESET << 8),
    NCO_W: NCO_W_RESET,
    NCO_INVERSE_W: NCO_INVERSE_W_RESET,
    LOOP: KP_SHIFT_RESET | (KI_SHIFT_RESET << 8),
}

# Idle cycles before the first aligned sample. The RTL clears the stats rings
# long before the lanes align, so the model lets the clear finish first.
IDLE_CYCLES = 2 * RING_ENTRIES


def control_fields(value):
    return {
        "check_enable": value & 1,
        "marker_position": (value >> 4) & 0xF,
        "raw_output": (value >> 8) & 1,
        "adapt_enable": (value >> 9) & 1,
        "loop_enable": (value >> 10) & 1,
        "window_log2": (value >> 12) & 0xF,
    }


def pack(interpolants):
    """Return the beat (tuser, tkeep, tdata) of zero to two interpolants, or None."""
    if not interpolants:
        return None
    data = 0
    user = 0
    for slot, (i, q, centre) in enumerate(interpolants):
        word = ((q & 0xFFFF) << 16) | (i & 0xFFFF)
        data |= word << (32 * slot)
        user |= (centre & 1) << slot
    keep = 0x0F if len(interpolants) == 1 else 0xFF
    return user, keep, data


def pack_raw(sample):
    data = 0
    for lane, value in enumerate(sample):
        data |= (value & 0xFFFF) << (16 * lane)
    return 0, 0xFF, data


def beat_word(beat):
    user, keep, data = beat
    return (user << 72) | (keep << 64) | data


class DaisyRxfe:
    """Datapath of daisy_rxfe from the first aligned sample set onwards.

    writes lists (address, value) register writes applied after reset, in
    order. step() takes one aligned set of four 10-bit samples and returns
    the output beat that it gives rise to, or None.
    """

    def __init__(self, writes=(), farrow_order=2, ram_seed=1):
        self.registers = dict(REGISTER_RESET)
        for address, value in writes:
            self.registers[address] = value
        registers = self.registers
        control = control_fields(registers[CONTROL])
        self.raw_output = control["raw_output"]

        # correction and estimator in closed loop
        self.loop = CorrectionLoop(ram_seed)
        loop = self.loop
        loop.offset = [registers[OFFSET0 + k] & 0xFFFF for k in range(4)]
        loop.gain = [registers[GAIN0 + k] & 0xFFFF for k in range(4)]
        loop.skew_i = registers[SKEW_I] & 0xFFFF
        loop.skew_q = registers[SKEW_Q] & 0xFFFF
        loop.adapt_enable = control["adapt_enable"]
        loop.window_log2 = control["window_log2"]
        loop.offset_shift = registers[ADAPT] & 0xF
        loop.gain_shift = (registers[ADAPT] >> 4) & 0xF
        loop.skew_shift = (registers[ADAPT] >> 8) & 0xF

        # timing recovery
        self.timing = TimingRecovery(
            farrow_order=farrow_order,
            nco_w=registers[NCO_W] & 0xFFFFFF,
            nco_inverse_w=registers[NCO_INVERSE_W] & 0x3FFFF,
            kp_shift=registers[LOOP] & 0x1F,
            ki_shift=(registers[LOOP] >> 8) & 0x1F,
            loop_enable=bool(control["loop_enable"]))

        # let the ring clear finish before alignment
        for _ in range(IDLE_CYCLES):
            result = self.loop.step(0, 0, [0, 0, 0, 0])
        if result["ring_clearing"]:
            raise RuntimeError("stats ring still clearing at the first aligned sample")

        # correction registers as each step completes, indexed by STEP_COUNT
        self.steps = [self.loop.registers()]
        self.cycle = 0
        self.centres = []
        self.control_words = []

    def step(self, sample):
        sample = [int(value) for value in sample]
        self.cycle += 1

        # correction and estimator
        corrected = self.loop.step(1, 1, sample)
        if self.loop.estimator.step_count != (len(self.steps) - 1) & 0xFFFF:
            self.steps.append(self.loop.registers())

        # timing recovery
        interpolants = self.timing.step(corrected["out_valid"], corrected["out_sample"])
        self.control_words.append(self.timing.control_word)
        for (_, _, centre), (position, mu) in zip(interpolants, self.timing.timing):
            if centre:
                self.centres.append((self.cycle, position, mu))

        if self.raw_output:
            return pack_raw(sample)
        return pack(interpolants)

    def run(self, samples, progress=None):
        """Return the non-empty beats for a sequence of aligned sample sets."""
        beats = []
        for index, sample in enumerate(samples):
            beat = self.step(sample)
            if beat is not None:
                beats.append(beat)
            if progress and (index + 1) % progress == 0:
                print(f"  {index + 1} of {len(samples)} cycles, {len(beats)} beats", flush=True)
        return beats


def register_word(registers):
    """Return {SKEW_Q, SKEW_I, GAIN3..0, OFFSET3..0} as one 160-bit value."""
    fields = list(registers["offset"]) + list(registers["gain"])
    fields += [registers["skew_i"], registers["skew_q"]]
    word = 0
    for index, value in enumerate(fields):
        word |= (value & 0xFFFF) << (16 * index)
    return word
