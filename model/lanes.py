# Lane training pattern and alignment

import sys

import numpy as np

SEED = 0x7FFF
STATE_MASK = 0x7FFF
PERIOD_WORDS = 32767
WORD_BITS = 10
WORD_MASK = (1 << WORD_BITS) - 1

# Tap offsets of x^15 + x^14 + 1, as distances back in the serial stream
TAP_NEAR = 14
TAP_FAR = 15

# Checker errors caused by one inverted bit, as offsets from the inverted bit
MARKER_PATTERN = (0, TAP_NEAR, TAP_FAR)


def next_bit(state):
    """Return the next PRBS-15 bit and the new generator state.

    The state holds the 15 most recent bits, the most recent in bit 0.
    """
    bit = ((state >> (TAP_NEAR - 1)) ^ (state >> (TAP_FAR - 1))) & 1
    return bit, ((state << 1) | bit) & STATE_MASK


def generate_words(start_state, count, marker_position=0, markers=True):
    """Return transmitted words, marker flags and the final generator state.

    Bit 9 of a word is sent first. The marker inverts bit marker_position of
    the word whose starting generator state equals the seed. The inversion is
    applied after the generator, so it never enters the feedback.
    """
    words = np.zeros(count, dtype=np.int64)
    flags = np.zeros(count, dtype=bool)
    state = start_state
    for index in range(count):
        flags[index] = markers and state == SEED
        word = 0
        for _ in range(WORD_BITS):
            bit, state = next_bit(state)
            word = (word << 1) | bit
        if flags[index]:
            word ^= 1 << marker_position
        words[index] = word
    return words, flags, state


def state_before_marker(words_before):
    """Return the generator state that many words ahead of the marker word."""
    state = SEED
    for _ in range((PERIOD_WORDS - words_before) * WORD_BITS):
        _, state = next_bit(state)
    return state


def words_to_bits(words):
    """Serialize words, bit 9 first."""
    shifts = np.arange(WORD_BITS - 1, -1, -1)
    return ((np.asarray(words)[:, None] >> shifts) & 1).reshape(-1)


def bits_to_words(bits):
    """Deserialize whole words, first bit into bit 9."""
    count = len(bits) // WORD_BITS
    weights = 1 << np.arange(WORD_BITS - 1, -1, -1)
    return (np.asarray(bits[:count * WORD_BITS]).reshape(count, WORD_BITS) * weights).sum(axis=1)


def delay_words(words, delay_bits):
    """Return the raw words a lane sees when its stream arrives delay_bits late.

    The missing bits at the start are zero and the last partial word is lost.
    """
    bits = np.concatenate([np.zeros(delay_bits, dtype=np.int64), words_to_bits(words)])
    return bits_to_words(bits)


def check_bits(bits):
    """Self-synchronizing checker: one error bit per received bit."""
    bits = np.asarray(bits)
    errors = np.zeros(len(bits), dtype=np.int64)
    errors[TAP_FAR:] = bits[TAP_FAR:] ^ bits[TAP_FAR - TAP_NEAR:-TAP_NEAR] ^ bits[:-TAP_FAR]
    return errors


def find_markers(raw_words):
    """Return (raw word index, raw bit position) of every isolated inverted bit.

    An inverted bit at serial position n gives checker errors at n, n + 14
    and n + 15, with none in between. The raw bit position counts from bit 0
    of the word, so the first bit of a word is position 9.
    """
    errors = check_bits(words_to_bits(raw_words))
    found = []
    for first in np.flatnonzero(errors[:len(errors) - TAP_FAR]):
        if not (errors[first + TAP_NEAR] and errors[first + TAP_FAR]):
            continue
        if errors[first + 1:first + TAP_NEAR].any():
            continue
        found.append((first // WORD_BITS, WORD_BITS - 1 - first % WORD_BITS))
    return found


def slip_estimate(raw_position, marker_position):
    """Return the bit slip and the aligned word that carries the marker.

    The second value is 0 when the marker lies in the aligned word formed
    with the marker's raw word as the current word, and 1 when it lies in the
    next one.
    """
    slip = (raw_position - marker_position) % WORD_BITS
    return slip, 0 if raw_position >= marker_position else 1


def align_words(raw_words, slip):
    """Return aligned word t = {raw t-1, raw t}[slip + 9:slip]."""
    raw_words = np.asarray(raw_words)
    previous = np.concatenate([[0], raw_words[:-1]])
    return (((previous << WORD_BITS) | raw_words) >> slip) & WORD_MASK


def lane_lock(raw_words, marker_position):
    """Return the lane's slip, lock word and tagged aligned word indices.

    The first marker found is a candidate. Exactly one sequence later the
    aligned word at the candidate's slip must show a checker error at the
    marker position, which locks the lane and tags that word. A locked lane
    tags every later word at the expected sequence position that shows the
    error. A failed confirmation drops the candidate, and the search goes on
    with the next marker found.
    """
    markers = find_markers(raw_words)
    for marker_word, raw_position in markers:
        slip, offset = slip_estimate(raw_position, marker_position)
        aligned = align_words(raw_words, slip)
        errors = check_bits(words_to_bits(aligned)).reshape(-1, WORD_BITS)
        column = WORD_BITS - 1 - marker_position
        first = marker_word + offset
        confirm = first + PERIOD_WORDS
        if confirm >= len(aligned) or not errors[confirm, column]:
            continue
        tags = [index for index in range(confirm, len(aligned), PERIOD_WORDS) if errors[index, column]]
        return {"slip": slip, "lock_word": confirm, "tags": tags, "aligned": aligned}
    return None


def alignment_marker(lane_tags):
    """Return the first word index tagged on every lane, or None."""
    common = set(lane_tags[0])
    for tags in lane_tags[1:]:
        common &= set(tags)
    return min(common) if common else None


def aligned_samples(lane_words, marker_index, count):
    """Return the sample sets the deskew unit delivers, one row per core cycle.

    lane_words holds each lane's transmitted words indexed alike, so that
    marker_index is the same transmitted word on every lane. The first set
    holds the words at marker_index + 2.
    """
    first = marker_index + 2
    return np.stack([np.asarray(words)[first:first + count] for words in lane_words], axis=1)


def to_signed(words):
    """Read 10-bit words as two's complement samples."""
    words = np.asarray(words)
    return np.where(words >= 1 << (WORD_BITS - 1), words - (1 << WORD_BITS), words)


def self_check():
    """Check lock and alignment for several delays and marker positions."""
    lead_words = 200
    count = lead_words + 2 * PERIOD_WORDS + 100
    start = state_before_marker(lead_words)
    failures = 0
    for marker_position in (0, 5, 9):
        words, flags, _ = generate_words(start, count, marker_position)
        marker_indices = [int(index) for index in np.flatnonzero(flags)]
        print(f"marker position {marker_position}: markers at words {marker_indices}")
        if marker_indices[:2] != [lead_words, lead_words + PERIOD_WORDS]:
            failures += 1
            print("  FAIL marker indices")
        for delay in (0, 1, 9, 10, 23, 175, 649):
            raw = delay_words(words, delay)
            result = lane_lock(raw, marker_position)
            expected_slip = (-delay) % WORD_BITS
            word_delay = (delay + expected_slip) // WORD_BITS
            expected_lock = lead_words + PERIOD_WORDS + word_delay
            if result is None:
                failures += 1
                print(f"  delay {delay:3d}: FAIL no lock")
                continue
            aligned = result["aligned"]
            sent = words[:len(aligned) - word_delay]
            received = aligned[word_delay:]
            good = (result["slip"] == expected_slip and result["lock_word"] == expected_lock
                    and np.array_equal(received[2:], sent[2:]))
            failures += 0 if good else 1
            print(f"  delay {delay:3d}: slip {result['slip']} lock word {result['lock_word']} "
                  f"{'ok' if good else 'FAIL'}")
    unmarked, _, _ = generate_words(SEED, 3, markers=False)
    print("first words after the seed state: " + " ".join(f"10'h{word:03X}" for word in unmarked))
    lane_words = [np.arange(100) + 1000 * lane for lane in range(4)]
    samples = aligned_samples(lane_words, 10, 3)
    if samples[0, 3] != 3012 or samples[2, 0] != 14:
        failures += 1
        print("FAIL aligned sample helper")
    print("PASS" if failures == 0 else f"FAIL ({failures})")
    return failures


if __name__ == "__main__":
    sys.exit(1 if self_check() else 0)
