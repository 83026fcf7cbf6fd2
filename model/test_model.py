#!/usr/bin/env python3
# Block model checks

import os
import sys

import numpy as np

import generate
from daisy_rxfe import (CONTROL, DaisyRxfe, beat_word, pack, pack_raw,
                        register_word)

CORE_CLOCK_MHZ = 120.0
BENCH_PERIOD_NS = 8.333
LOCK_WINDOW = 64
LOCK_BOUND = 0.05
LOCK_LIMIT_SYMBOLS = 2000
TIMING_RMS_LIMIT = 0.03
OFFSET_LIMIT = 10 * 32
OFFSET_SPREAD_LIMIT = 2 * 32
GAIN_LIMIT = 0.005
SKEW_LIMIT = 0.005

failures = []


def check(name, passed, detail=""):
    print(f"  {'PASS' if passed else 'FAIL'} {name}{': ' + detail if detail else ''}", flush=True)
    if not passed:
        failures.append(name)


def signed16(value):
    return value - 0x10000 if value & 0x8000 else value


def data_rail_position(position, mu):
    # Refer an interpolant's rail position to the first data sample.
    lead = generate.DATA_START - generate.FIRST_ALIGNED
    return position - 2 * lead + mu / 256.0


def symbol_rate(case):
    """Return the delivered rate over the bench's window, per core cycle and in bench time."""
    lead = generate.DATA_START - generate.FIRST_ALIGNED
    centres = [cycle for cycle, _, _ in case["model"].centres if cycle >= lead + 32]
    count = len(centres) - 1
    span = centres[-1] - centres[0]
    per_cycle = count / span * CORE_CLOCK_MHZ
    bench = count / (span * BENCH_PERIOD_NS * 1e-3)
    return per_cycle, bench


def lock_time(case):
    """Return the lock time in symbols and cycles, and the RMS timing error after lock."""
    records = [record for record in case["model"].centres
               if data_rail_position(record[1], record[2]) >= 0]
    positions = np.array([data_rail_position(position, mu)
                          for _, position, mu in records])
    errors = case["adc"].symbol_error(positions)
    mean = np.convolve(errors, np.ones(LOCK_WINDOW) / LOCK_WINDOW, mode="valid")
    outside = np.flatnonzero(np.abs(mean) >= LOCK_BOUND)
    symbol = 0 if len(outside) == 0 else int(outside[-1]) + LOCK_WINDOW
    if symbol >= len(errors):
        return None, None, None
    lead = generate.DATA_START - generate.FIRST_ALIGNED
    cycle = records[symbol][0] - lead
    rms = float(np.sqrt(np.mean(np.square(errors[symbol:]))))
    return symbol, cycle, rms


def ideal_registers(scenario):
    offset = [32.0 * value for value in scenario["offset"]]
    gain = scenario["gain"]
    odd_gain = [(1.0 + gain[2 * rail]) / (1.0 + gain[2 * rail + 1]) for rail in range(2)]
    skew = [value * 32768.0 for value in scenario["skew"]]
    return offset, odd_gain, skew


def register_errors(scenario, registers):
    offset, odd_gain, skew = ideal_registers(scenario)
    offset_error = [signed16(registers["offset"][k]) - offset[k] for k in range(4)]
    gain_error = [registers["gain"][2 * rail + 1] / 16384.0 - odd_gain[rail] for rail in range(2)]
    skew_error = [(signed16(registers["skew_i"]) - skew[0]) / 32768.0,
                  (signed16(registers["skew_q"]) - skew[1]) / 32768.0]
    return offset_error, gain_error, skew_error


def within_limits(errors):
    offset_error, gain_error, skew_error = errors
    spread = [abs(offset_error[2 * rail + 1] - offset_error[2 * rail]) for rail in range(2)]
    return (max(abs(value) for value in offset_error) < OFFSET_LIMIT
            and max(spread) < OFFSET_SPREAD_LIMIT
            and max(abs(value) for value in gain_error) < GAIN_LIMIT
            and max(abs(value) for value in skew_error) < SKEW_LIMIT)


def read_case_lines(name, file_name):
    path = os.path.join(generate.CASES, name, file_name)
    with open(path) as handle:
        return [line.split("//")[0].strip() for line in handle
                if line.split("//")[0].strip()]


def check_case_files(name, case):
    # Compare the committed case with the model's output.
    try:
        expected = read_case_lines(name, "expected.hex")
        params = read_case_lines(name, "params.hex")
    except OSError as error:
        check(f"{name} case files", False, str(error))
        return
    beats = [f"{beat_word(beat):020x}" for beat in case["beats"]]
    check(f"{name} expected.hex matches the model", expected == beats,
          f"{len(expected)} lines, model {len(beats)} beats")
    check(f"{name} params.hex beat count", int(params[3], 16) == len(beats))
    if len(case["model"].steps) > 1:
        registers = read_case_lines(name, "registers.hex")
        words = [f"{register_word(step):040x}" for step in case["model"].steps]
        check(f"{name} registers.hex matches the model", registers == words)


def test_packer():
    print("output packer", flush=True)
    one = pack([(0x1234, -2, 1)])
    check("one interpolant", one == (1, 0x0F, 0xFFFE1234), f"{one}")
    two = pack([(-1, 5, 0), (7, -32768, 1)])
    check("two interpolants", two == (2, 0xFF, 0x80000007_0005FFFF), f"{two}")
    check("no interpolant", pack([]) is None)
    raw = pack_raw([-512, 511, -1, 0])
    check("raw samples", raw == (0, 0xFF, 0x0000FFFF_01FFFE00), f"{raw}")
    check("beat word", beat_word((3, 0xFF, 1)) == (3 << 72) | (0xFF << 64) | 1)


def test_ring_clear():
    print("stats ring clear", flush=True)
    case = generate.build("workload")
    samples = case["samples"][:4500].tolist()
    writes = generate.SCENARIOS["workload"]["writes"]
    results = []
    for seed in (11, 12):
        model = DaisyRxfe(writes, farrow_order=generate.farrow_order(), ram_seed=seed)
        beats = model.run(samples)
        results.append((beats, model.steps))
    check("output does not depend on the power-up RAM contents", results[0] == results[1],
          f"{len(results[0][1]) - 1} steps")
    return case


def test_workload(case):
    print("workload", flush=True)
    per_cycle, bench = symbol_rate(case)
    ppm = (per_cycle / 100.0 - 1.0) * 1e6
    check("symbol rate at 100 Mbaud", abs(ppm) < 100.0,
          f"{per_cycle:.4f} Mbaud at 120 MHz ({ppm:+.0f} ppm), {bench:.4f} Mbaud in bench time")
    errors = register_errors(case["scenario"], case["model"].steps[-1])
    check("correction registers after the last step", within_limits(errors),
          describe_errors(errors))
    check_case_files("workload", case)


def test_loop(name):
    print(name, flush=True)
    case = generate.build(name)
    symbol, cycle, rms = lock_time(case)
    check(f"timing loop locks within {LOCK_LIMIT_SYMBOLS} symbols",
          symbol is not None and symbol < LOCK_LIMIT_SYMBOLS,
          f"locked after {symbol} symbols, {cycle} cycles")
    check("timing error after lock", rms is not None and rms < TIMING_RMS_LIMIT,
          f"rms {rms:.4f} symbol" if rms is not None else "no lock")
    control_words = np.array(case["model"].control_words[-4000:], dtype=float)
    tracked = control_words.mean() / generate.REGISTER_RESET[generate.NCO_W] * 1e6
    target = case["scenario"]["ppm"]
    check("loop tracks the rate offset", abs(tracked - target) < 0.2 * abs(target),
          f"{tracked:+.1f} ppm from the control word, {target:+.0f} ppm sent")
    per_cycle, _ = symbol_rate(case)
    check("symbol rate follows the offset", abs(per_cycle / 100.0 - 1.0 - target * 1e-6) < 1e-4,
          f"{per_cycle:.4f} Mbaud")
    check_case_files(name, case)


def describe_errors(errors):
    offset_error, gain_error, skew_error = errors
    return ("offset error " + " ".join(f"{value / 32:+.2f}" for value in offset_error)
            + " LSB, gain error " + " ".join(f"{100 * value:+.3f}" for value in gain_error)
            + " %, skew error " + " ".join(f"{value:+.4f}" for value in skew_error) + " sample")


def test_convergence():
    print("convergence", flush=True)
    case = generate.build("convergence")
    steps = case["model"].steps
    inside = [within_limits(register_errors(case["scenario"], registers)) for registers in steps]
    converged = None
    for index in range(len(inside)):
        if all(inside[index:]):
            converged = index
            break
    step_cycles = generate.SCENARIOS["convergence"]["words"] / max(1, len(steps) - 1)
    check("estimator converges and stays", converged is not None and converged < len(steps) - 1,
          f"within limits from step {converged} of {len(steps) - 1}, "
          f"about {step_cycles:.0f} cycles per step")
    for index, registers in enumerate(steps):
        print(f"    step {index}: {describe_errors(register_errors(case['scenario'], registers))}")
    check_case_files("convergence", case)


def test_bad_input():
    print("checks fail on a bad input", flush=True)
    case = generate.build("loop_plus200")
    model = DaisyRxfe([(CONTROL, generate.control())], farrow_order=generate.farrow_order())
    model.timing.loop_enable = False
    model.run(case["samples"].tolist())
    case["model"] = model
    symbol, _, _ = lock_time(case)
    check("open loop is not reported locked", symbol is None or symbol >= LOCK_LIMIT_SYMBOLS,
          f"lock symbol {symbol}")


def main():
    test_packer()
    case = test_ring_clear()
    test_workload(case)
    test_loop("loop_plus200")
    test_loop("loop_minus200")
    test_convergence()
    test_bad_input()
    print("PASS" if not failures else f"FAIL ({len(failures)}: {', '.join(failures)})")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
