#!/usr/bin/env python3
"""Bit-exact reference model of smd_slice at its ports.  Running the file runs its self-test."""

import random
import sys
from functools import lru_cache

LANES = 4
SYMBOLS = 16
CAP = 14
INDEX_BITS = 26
BEAT_BITS = 48
FRAME_BITS = 192

KIND_DATA = 0
KIND_CONFIG = 1

TARGET_COUNT = 0
TARGET_FORWARD = 1
TARGET_INVERSE = 2
TARGET_PRIORS = 3
TARGET_SHIFT = 4

STATUS_OVER_CAP = 1
STATUS_INDEX_ERROR = 2
STATUS_SEQUENCE = 4

LLR_MAX = 31
LLR_MIN = -31


def mask(bits):
    return (1 << bits) - 1


def field(value, low, width):
    return (value >> low) & mask(width)


# constellation

AMPLITUDE_OF_CODE = {0b10: 1, 0b11: 3, 0b01: 5, 0b00: 7}


def level_lsb(level):
    return 16 * level - 56


def gray(level):
    return level ^ (level >> 1)


def pattern_energy(pattern):
    return sum(AMPLITUDE_OF_CODE[field(pattern, 2 * d, 2)] ** 2 for d in range(4))


def pattern_of_label(label):
    pattern = 0
    for d in range(4):
        pattern |= field(label, 3 * d, 2) << (2 * d)
    return pattern


def signs_of_label(label):
    return sum(field(label, 3 * d + 2, 1) << d for d in range(4))


def label_of(pattern, signs):
    label = 0
    for d in range(4):
        label |= field(pattern, 2 * d, 2) << (3 * d)
        label |= field(signs, d, 1) << (3 * d + 2)
    return label


# ring partition

PATTERN_ORDER = sorted(range(256), key=lambda p: (pattern_energy(p), p))
RING_OF_PATTERN = [0] * 256
INDEX_OF_PATTERN = [0] * 256
for _position, _pattern in enumerate(PATTERN_ORDER):
    RING_OF_PATTERN[_pattern] = _position // 64
    INDEX_OF_PATTERN[_pattern] = _position % 64


# count table

@lru_cache(maxsize=None)
def sequences(position, weight):
    """Ring sequences for positions position..15 weighing at most weight."""
    if weight < 0:
        return 0
    if position == SYMBOLS:
        return 1
    return sum(sequences(position + 1, weight - ring) for ring in range(4))


def count_fields(position, weight):
    fields = []
    total = 0
    for ring in range(4):
        total += sequences(position + 1, weight - ring)
        fields.append(total)
    return fields


def pack_count(fields):
    word = 0
    for i, value in enumerate(fields):
        word |= (value & mask(32)) << (32 * i)
    return word


def unpack_count(word):
    return [field(word, 32 * i, 32) for i in range(4)]


def count_address(position, weight):
    return 16 * position + weight


def default_count_table():
    """Words for every address that traffic reads (w = 0..14)."""
    table = {}
    for position in range(SYMBOLS):
        for weight in range(CAP + 1):
            table[count_address(position, weight)] = pack_count(count_fields(position, weight))
    return table


def default_forward_codebook():
    return [PATTERN_ORDER[address] for address in range(256)]


def default_inverse_codebook():
    return [(RING_OF_PATTERN[p] << 6) | INDEX_OF_PATTERN[p] for p in range(256)]


# frames and beats

def frame_to_beats(frame):
    return [field(frame, BEAT_BITS * k, BEAT_BITS) for k in range(4)]


def beats_to_frame(beats):
    frame = 0
    for k, beat in enumerate(beats):
        frame |= (beat & mask(BEAT_BITS)) << (BEAT_BITS * k)
    return frame


def data_frame(index, fields, kind=KIND_DATA):
    """fields: 16 in-ring fields (index bits 5:0, signs bits 9:6)."""
    frame = (kind & mask(6)) | ((index & mask(INDEX_BITS)) << 6)
    for s, value in enumerate(fields):
        frame |= (value & mask(10)) << (32 + 10 * s)
    return frame


def frame_index(frame):
    return field(frame, 6, INDEX_BITS)


def frame_fields(frame):
    return [field(frame, 32 + 10 * s, 10) for s in range(SYMBOLS)]


def labels_to_beats(labels):
    beats = []
    for k in range(4):
        beat = 0
        for j in range(LANES):
            beat |= (labels[4 * k + j] & mask(12)) << (12 * j)
        beats.append(beat)
    return beats


def beats_to_labels(beats):
    return [field(beats[s // 4], 12 * (s % 4), 12) for s in range(SYMBOLS)]


def config_packet(target, address=0, data=0, ignored=0, tail=0):
    """ignored fills frame bits 31:18, tail bits 191:160."""
    frame = KIND_CONFIG
    frame |= (target & mask(4)) << 6
    frame |= (address & mask(8)) << 10
    frame |= (ignored & mask(14)) << 18
    frame |= (data & mask(128)) << 32
    frame |= (tail & mask(32)) << 160
    return frame


def priors_data(priors):
    return sum((value & mask(12)) << (16 * r) for r, value in enumerate(priors))


class FrameAssembler:
    """Frame assembly of fec_tx and fec_label."""

    def __init__(self):
        self.beats = None

    def reset(self):
        self.beats = None

    def push(self, beat, first):
        """Returns the four beats of a completed frame, else None."""
        if first:
            self.beats = [beat]
        elif self.beats is None:
            return None
        else:
            self.beats.append(beat)
        if len(self.beats) == 4:
            beats, self.beats = self.beats, None
            return beats
        return None


# block state

class SliceState:
    """Tables and registers that configuration packets write."""

    def __init__(self):
        self.count = [None] * 256
        self.forward = [None] * 256
        self.inverse = [None] * 256
        self.priors = [0] * 4
        self.shift = 0

    def copy(self):
        other = SliceState()
        other.count = list(self.count)
        other.forward = list(self.forward)
        other.inverse = list(self.inverse)
        other.priors = list(self.priors)
        other.shift = self.shift
        return other

    def reset(self):
        self.priors = [0] * 4
        self.shift = 0

    def apply_packet(self, frame):
        target = field(frame, 6, 4)
        address = field(frame, 10, 8)
        data = field(frame, 32, 128)
        if target == TARGET_COUNT:
            self.count[address] = data
        elif target == TARGET_FORWARD:
            self.forward[address] = field(data, 0, 32)
        elif target == TARGET_INVERSE:
            self.inverse[address] = field(data, 0, 32)
        elif target == TARGET_PRIORS:
            self.priors = [field(data, 16 * r, 12) for r in range(4)]
        elif target == TARGET_SHIFT:
            self.shift = field(data, 0, 4)

    def count_word(self, position, weight):
        word = self.count[count_address(position, weight)]
        if word is None:
            raise ValueError("count table word %d read before it was written"
                             % count_address(position, weight))
        return unpack_count(word)

    def table_word(self, table, address):
        word = table[address]
        if word is None:
            raise ValueError("codebook word %d read before it was written" % address)
        return word


# shell mapping

def shell_rings(state, index):
    rings = []
    weight = CAP
    for position in range(SYMBOLS):
        fields = state.count_word(position, weight)
        ring = sum(1 for i in range(3) if fields[i] <= index)
        if ring > 0:
            index -= fields[ring - 1]
        weight -= ring
        if weight < 0:
            raise ValueError("count table drives the weight below zero")
        rings.append(ring)
    return rings


def map_frame(state, frame):
    """Data frame -> four dsp_symbol beats."""
    rings = shell_rings(state, frame_index(frame))
    labels = []
    for s, value in enumerate(frame_fields(frame)):
        pattern = field(state.table_word(state.forward, 64 * rings[s] + field(value, 0, 6)), 0, 8)
        labels.append(label_of(pattern, field(value, 6, 4)))
    return labels_to_beats(labels)


# inverse mapping

def inverse_index(state, rings):
    """Returns (index, status) for the 16 rings of a label frame."""
    index = 0
    weight = CAP
    over = False
    for position in range(SYMBOLS):
        ring = rings[position]
        if over:
            continue
        if ring > weight:
            over = True
            weight = 0
            continue
        if ring > 0:
            index += state.count_word(position, weight)[ring - 1]
            weight -= ring
    if over:
        status = STATUS_OVER_CAP
    elif index >= 1 << INDEX_BITS:
        status = STATUS_INDEX_ERROR
    else:
        status = 0
    return index, status


def inverse_frame(state, label_beats):
    """Label frame -> received frame (192 bits)."""
    labels = beats_to_labels(label_beats)
    rings = []
    fields = []
    for label in labels:
        word = state.table_word(state.inverse, pattern_of_label(label))
        rings.append(field(word, 6, 2))
        fields.append(field(word, 0, 6) | (signs_of_label(label) << 6))
    index, status = inverse_index(state, rings)
    return data_frame(index, fields, kind=status)


class ReceiveSequence:
    """Sequence bit (status bit 2) of the frames that fec_rx carries.  inverse_frame leaves the
    bit clear, since it depends on the order of the frames and not on their labels."""

    def __init__(self):
        self.bit = 0

    def reset(self):
        self.bit = 0

    def take(self):
        """The next frame's sequence bit."""
        bit = self.bit
        self.bit ^= 1
        return bit


def with_sequence(frame, bit):
    return (frame & ~STATUS_SEQUENCE) | (bit << 2)


# demapping

def sample_byte(beat, symbol, dimension):
    value = field(beat, 32 * symbol + 8 * dimension, 8)
    return value - 256 if value & 0x80 else value


def level_pair(y):
    nearest = min(max((y + 64) >> 4, 0), 7)
    if nearest == 0:
        second = 1
    elif nearest == 7:
        second = 6
    elif (y + 64) & 8:
        second = nearest + 1
    else:
        second = nearest - 1
    return nearest, second


def llr_terms(state, samples):
    """Four signed samples -> twelve (shared, value) pairs, label bit order: the bit that both
    levels share, or the shifted metric difference before saturation."""
    pairs = [level_pair(y) for y in samples]
    metrics = []
    for choice in range(16):
        levels = [pairs[d][field(choice, d, 1)] for d in range(4)]
        label = 0
        for d in range(4):
            label |= gray(levels[d]) << (3 * d)
        metric = sum((samples[d] - level_lsb(levels[d])) ** 2 for d in range(4))
        metric += state.priors[RING_OF_PATTERN[pattern_of_label(label)]]
        metrics.append((label, metric))
    terms = []
    for k in range(12):
        d = k // 3
        bit_nearest = field(gray(pairs[d][0]), k % 3, 1)
        bit_second = field(gray(pairs[d][1]), k % 3, 1)
        if bit_nearest == bit_second:
            terms.append((True, bit_nearest))
            continue
        best_one = min(m for label, m in metrics if field(label, k, 1))
        best_zero = min(m for label, m in metrics if not field(label, k, 1))
        terms.append((False, (best_one - best_zero) >> state.shift))
    return terms


def demap_symbol(state, samples):
    """Four signed samples -> twelve LLRs, label bit order."""
    llrs = []
    for shared, value in llr_terms(state, samples):
        if shared:
            llrs.append(LLR_MAX if value == 0 else LLR_MIN)
        else:
            llrs.append(min(max(value, LLR_MIN), LLR_MAX))
    return llrs


def demap_beat(state, beat):
    """dsp_sample beat (128 bits) -> fec_llr beat (288 bits)."""
    word = 0
    for j in range(LANES):
        llrs = demap_symbol(state, [sample_byte(beat, j, d) for d in range(4)])
        for k, llr in enumerate(llrs):
            word |= (llr & mask(6)) << (72 * j + 6 * k)
    return word


def sample_beat(values):
    """16 signed samples, symbol-major -> dsp_sample beat."""
    beat = 0
    for i, value in enumerate(values):
        beat |= (value & 0xFF) << (8 * i)
    return beat


# helpers for stimulus

def rings_for_index(index):
    """Rings that the default table gives for a shell index (any index below the total)."""
    rings = []
    weight = CAP
    for position in range(SYMBOLS):
        fields = count_fields(position, weight)
        ring = sum(1 for i in range(3) if fields[i] <= index)
        if ring > 0:
            index -= fields[ring - 1]
        weight -= ring
        rings.append(ring)
    return rings


def labels_for_rings(rings, rng, forward=None):
    forward = forward or default_forward_codebook()
    labels = []
    for ring in rings:
        pattern = forward[64 * ring + rng.randrange(64)] & 0xFF
        labels.append(label_of(pattern, rng.randrange(16)))
    return labels


def default_state():
    state = SliceState()
    for address, word in default_count_table().items():
        state.count[address] = word
    state.forward = default_forward_codebook()
    state.inverse = default_inverse_codebook()
    return state


def load_packets(state):
    """Packets that load every table word and register of a state."""
    packets = []
    for address in range(256):
        if state.count[address] is not None:
            packets.append(config_packet(TARGET_COUNT, address, state.count[address]))
    for address in range(256):
        packets.append(config_packet(TARGET_FORWARD, address, state.forward[address]))
    for address in range(256):
        packets.append(config_packet(TARGET_INVERSE, address, state.inverse[address]))
    packets.append(config_packet(TARGET_PRIORS, 0, priors_data(state.priors)))
    packets.append(config_packet(TARGET_SHIFT, 0, state.shift))
    return packets


# self-test

def brute_force_fields(position, weight):
    """Ci of T[position][weight] by enumerating the ring sequences."""
    length = SYMBOLS - position
    fields = [0] * 4
    for code in range(4 ** length):
        rings = [(code >> (2 * i)) & 3 for i in range(length)]
        if sum(rings) <= weight:
            for i in range(rings[0], 4):
                fields[i] += 1
    return fields


def selftest():
    state = default_state()

    assert count_fields(0, 14) == [34163200, 53613440, 64049115, 69302795]
    assert count_fields(0, 14)[3] >= 1 << INDEX_BITS > count_fields(0, 13)[3]
    for position in range(SYMBOLS - 5, SYMBOLS):
        for weight in range(CAP + 1):
            assert count_fields(position, weight) == brute_force_fields(position, weight)

    assert [level_lsb(i) for i in range(8)] == [-56, -40, -24, -8, 8, 24, 40, 56]
    assert [field(gray(i), 0, 2) for i in range(8)] == [0, 1, 3, 2, 2, 3, 1, 0]
    assert sorted(PATTERN_ORDER) == list(range(256))
    for ring in range(3):
        assert pattern_energy(PATTERN_ORDER[64 * ring + 63]) <= pattern_energy(PATTERN_ORDER[64 * ring + 64])

    rng = random.Random(1)
    for trial in range(2000):
        index = rng.randrange(1 << INDEX_BITS)
        fields = [rng.randrange(1024) for _ in range(SYMBOLS)]
        frame = data_frame(index, fields)
        rings = shell_rings(state, index)
        assert sum(rings) <= CAP
        received = inverse_frame(state, map_frame(state, frame))
        assert received == frame, trial

    rings = [3, 3, 3, 3, 2] + [0] * 11
    assert inverse_index(state, rings) == (69302794, STATUS_INDEX_ERROR)
    index, status = inverse_index(state, [3] * 16)
    assert status == STATUS_OVER_CAP and index == count_fields(0, 14)[2] + count_fields(1, 11)[2] \
        + count_fields(2, 8)[2] + count_fields(3, 5)[2]

    # sequence bits from reset: 0, 1, 0, then 0 again after a reset, flagged frames included
    sequence = ReceiveSequence()
    over = inverse_frame(state, labels_to_beats(labels_for_rings([3] * 16, rng)))
    frames = [over, frame, over]
    stamped = [with_sequence(f, sequence.take()) for f in frames]
    assert [field(f, 0, 6) for f in stamped] == [STATUS_OVER_CAP, STATUS_SEQUENCE, STATUS_OVER_CAP]
    assert [f & ~STATUS_SEQUENCE for f in stamped] == frames
    sequence.reset()
    assert with_sequence(frame, sequence.take()) == frame and sequence.take() == 1

    for y in range(-128, 128):
        nearest, second = level_pair(y)
        distance = [abs(y - level_lsb(i)) for i in range(8)]
        assert distance[nearest] == min(distance)
        assert abs(nearest - second) == 1
        assert distance[second] == min(distance[i] for i in range(8) if i != nearest)

    llrs = demap_symbol(state, [8, -8, 56, -56])
    for d, level in enumerate([4, 3, 7, 0]):
        for b in range(3):
            llr = llrs[3 * d + b]
            assert (llr > 0) == (field(gray(level), b, 1) == 0)

    # symmetric range: shared ones, a difference of -256 and one of exactly -32 all give -31
    assert LLR_MIN == -LLR_MAX
    assert llr_terms(state, [8, 24, 31, 0])[3:8] == [(True, 1), (False, -256), (True, 1), (True, 1), (False, -32)]
    assert demap_symbol(state, [8, 24, 31, 0])[1:8] == [-31] * 7

    print("smd_model self-test passed")


if __name__ == "__main__":
    selftest()
    sys.exit(0)
