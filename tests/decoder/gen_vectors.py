#!/usr/bin/env python3
"""Vectors for the decoder unit bench: link words in, decoded and descrambled codewords out."""

import argparse
import os
import random

import numpy as np

MARKER = 0xA7F23C58E1
FIELD_POLY = 0x11D
N = 250
K = 246
WORDS = 50
FRAME = 51
LATENCY = 63

# control bits of a stimulus line, above the valid bit and the data
CTRL_CLEAR = 1 << 44
CTRL_CHECK = 1 << 45
VALID = 1 << 40

# field tables
EXP = [0] * 512
LOG = [0] * 256
_value = 1
for _power in range(255):
    EXP[_power] = _value
    LOG[_value] = _power
    _value <<= 1
    if _value & 0x100:
        _value ^= FIELD_POLY
for _power in range(255, 512):
    EXP[_power] = EXP[_power - 255]


def mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


GENERATOR = [1]
for _root in range(4):
    _next = GENERATOR + [0]
    for _i, _c in enumerate(GENERATOR):
        _next[_i + 1] ^= mul(_c, EXP[_root])
    GENERATOR = _next


def remainder(symbols):
    # remainder of symbols(x) * x^4 by g(x), highest degree first
    register = [0, 0, 0, 0]
    for value in symbols:
        feedback = value ^ register[0]
        register = register[1:] + [0]
        for j in range(4):
            register[j] ^= mul(feedback, GENERATOR[j + 1])
    return register


def encode(data):
    return list(data) + remainder(data)


def syndromes(symbols):
    result = []
    for i in range(4):
        s = 0
        for k, value in enumerate(symbols):
            s ^= mul(value, EXP[(i * (N - 1 - k)) % 255])
        result.append(s)
    return result


# every error pattern of weight 1 or 2 inside the 250 symbols, for the exhaustive reference
# powers of alpha for any exponent up to 4 x 255, so that no modulo is needed
_EXP = np.array([EXP[i % 255] for i in range(4 * 255)], dtype=np.int32)
_LOG = np.array([0] + LOG[1:], dtype=np.int32)
_PAIR_P, _PAIR_Q = np.triu_indices(N, 1)
_DEGREE = np.arange(N - 1, -1, -1, dtype=np.int32)
_DEGREE_P = _DEGREE[_PAIR_P]
_DEGREE_Q = _DEGREE[_PAIR_Q]
_LOG_DENOMINATOR = _LOG[_EXP[_DEGREE_P] ^ _EXP[_DEGREE_Q]]


def _times_power(value, degree):
    # value times alpha^degree, elementwise; value may be 0
    return np.where(value == 0, 0, _EXP.take(_LOG.take(value) + degree))


def nearest_codeword(received):
    """Bounded-distance reference: the unique codeword within two symbol errors, or None."""
    s = syndromes(received)
    if not any(s):
        return list(received), []
    found = []

    # one error at position p: S_i = e X^i with X = alpha^degree and e = S0
    ok = np.full(N, s[0] != 0)
    for i in (1, 2, 3):
        ok &= _times_power(np.full(N, s[0]), i * _DEGREE) == s[i]
    for p in np.nonzero(ok)[0]:
        found.append([(int(p), s[0])])

    # two errors at p < q: e_p and e_q from S0 and S1, kept where S2 and S3 agree
    numerator = s[1] ^ _times_power(np.full(_DEGREE_Q.shape, s[0]), _DEGREE_Q)
    ep = np.where(numerator == 0, 0, _EXP.take(_LOG.take(numerator) - _LOG_DENOMINATOR + 255))
    eq = ep ^ s[0]
    ok = (ep != 0) & (eq != 0)
    for i in (2, 3):
        ok &= (_times_power(ep, i * _DEGREE_P) ^ _times_power(eq, i * _DEGREE_Q)) == s[i]
    for index in np.nonzero(ok)[0]:
        found.append([(int(_PAIR_P[index]), int(ep[index])), (int(_PAIR_Q[index]), int(eq[index]))])

    if not found:
        return None, None
    if len(found) > 1:
        raise RuntimeError("two codewords within distance 2: the code distance is wrong")
    corrected = list(received)
    for position, value in found[0]:
        corrected[position] ^= value
    return corrected, found[0]


def symbols_to_words(symbols):
    words = []
    for w in range(WORDS):
        word = 0
        for j in range(5):
            word = (word << 8) | symbols[5 * w + j]
        words.append(word)
    return words


def words_to_symbols(words):
    symbols = []
    for word in words:
        for j in range(5):
            symbols.append((word >> (32 - 8 * j)) & 0xFF)
    return symbols


class Scrambler:
    """Transmit side: data bits are scrambled, parity bits pass, and all enter the history."""

    def __init__(self, seed):
        # bit 0 is the newest bit sent
        self.sent = seed & ((1 << 58) - 1)

    def codeword(self, data):
        scrambled = []
        for value in data:
            out = 0
            for b in range(7, -1, -1):
                bit = ((value >> b) & 1) ^ ((self.sent >> 38) & 1) ^ ((self.sent >> 57) & 1)
                self.sent = ((self.sent << 1) | bit) & ((1 << 58) - 1)
                out = (out << 1) | bit
            scrambled.append(out)
        symbols = encode(scrambled)
        for value in symbols[K:]:
            self.sent = ((self.sent << 8) | value) & ((1 << 58) - 1)
        return symbols


def descramble(words, history):
    """Receive side over 40-bit words; history[0] holds the last 58 bits, bit 0 the newest."""
    out = []
    for word in words:
        result = 0
        for b in range(39, -1, -1):
            bit = (word >> b) & 1
            result = (result << 1) | (bit ^ ((history[0] >> 38) & 1) ^ ((history[0] >> 57) & 1))
            history[0] = ((history[0] << 1) | bit) & ((1 << 58) - 1)
        out.append(result)
    return out


class Framer:
    """Reference of the specification's HUNT, CHECK and LOCK rules, one stimulus line at a time."""

    def __init__(self, count):
        self.state = "HUNT"
        self.slot = 0
        self.seen = 0
        self.missed = 0
        self.resync = False
        self.start = 0
        self.words = []
        self.codewords = []
        # registered outputs after each edge: locked, lock lost, lock gained, discard, abort
        self.outputs = [[0] * 5 for _ in range(count + 1)]

    def step(self, line, valid, data):
        out = self.outputs[line + 1]
        is_marker = data == MARKER
        if self.state == "HUNT":
            if valid and is_marker:
                self.state, self.slot, self.seen = "CHECK", 1, 1
        elif self.state == "CHECK":
            if not valid:
                self.state = "HUNT"
            elif self.slot != 0:
                self.slot = 0 if self.slot == WORDS else self.slot + 1
            elif not is_marker:
                self.state = "HUNT"
            elif self.seen == 2:
                self.state, self.slot, self.missed, self.resync = "LOCK", 1, 0, True
                out[2] = 1
            else:
                self.slot, self.seen = 1, self.seen + 1
        elif not valid:
            # a gap at the marker slot discards no word, since the codeword before it is complete
            out[3] = 1
            out[4] = int(self.slot != 0)
            self.state = "HUNT"
        elif self.slot != 0:
            if self.slot == 1:
                self.start, self.words = line, []
            self.words.append(data)
            if self.slot == WORDS:
                self.codewords.append({"start": self.start, "words": self.words, "resync": self.resync})
                self.resync = False
                self.slot = 0
            else:
                self.slot += 1
        elif is_marker:
            self.slot, self.missed = 1, 0
        elif self.missed == 3:
            self.state = "HUNT"
            out[1] = 1
        else:
            self.slot, self.missed = 1, self.missed + 1
        out[0] = int(self.state == "LOCK")

    def run(self, lines):
        for line, entry in enumerate(lines):
            self.step(line, bool(entry & VALID), entry & ((1 << 40) - 1))


class Stream:
    """Builds the stimulus: frames from a transmitter, channel errors, gaps and bench controls."""

    def __init__(self, rng):
        self.rng = rng
        self.lines = []
        self.scrambler = Scrambler(rng.getrandbits(58))
        self.sent = {}
        self.last_gap = None

    def idle(self, count):
        self.lines.extend([0] * count)

    def check(self):
        # counters are compared here, after the pipeline has drained
        self.idle(80)
        self.lines.append(CTRL_CHECK)

    def word(self, value):
        self.lines.append(VALID | value)

    def frame(self, errors=None, bit_flip=None, symbols=None, gap_at=None, marker_flip=None):
        """A marker and one codeword; errors maps a symbol position to an XOR value."""
        self.word(MARKER if marker_flip is None else MARKER ^ (1 << marker_flip))
        if symbols is None:
            data = [self.rng.randrange(256) for _ in range(K)]
            sent = self.scrambler.codeword(data)
        else:
            data = None
            sent = list(symbols)
        received = list(sent)
        for position, value in (errors or {}).items():
            received[position] ^= value
        words = symbols_to_words(received)
        if bit_flip is not None:
            words[bit_flip // 40] ^= 1 << (39 - bit_flip % 40)
        for w, value in enumerate(words):
            if gap_at == w:
                self.last_gap = len(self.lines)
                self.lines.append(0)
            if w == 0:
                first_line = len(self.lines)
            self.word(value)
        self.sent[first_line] = (data, sent)
        return first_line

    def garbage(self, count):
        for _ in range(count):
            value = self.rng.getrandbits(40)
            if value != MARKER:
                self.word(value)

    def clear_at(self, line):
        while len(self.lines) <= line:
            self.lines.append(0)
        self.lines[line] |= CTRL_CLEAR


def random_errors(rng, count, positions=None):
    chosen = positions if positions is not None else rng.sample(range(N), count)
    return {p: rng.randrange(1, 256) for p in chosen}


def uncorrectable_errors(rng, count):
    while True:
        errors = random_errors(rng, count)
        if nearest_codeword([errors.get(k, 0) for k in range(N)])[0] is None:
            return errors


def removed_position_pattern(rng, degree):
    # the syndromes of an error at a removed position (degree 250 to 254), made from parity symbols:
    # v x^degree mod g(x) differs from v x^degree by a codeword of the full code
    parity = remainder([rng.randrange(1, 256)] + [0] * (degree - 4))
    return {K + j: parity[j] for j in range(4) if parity[j]}


def build(rng):
    s = Stream(rng)

    # reset state, then noise and lone markers
    s.idle(20)
    s.check()
    s.garbage(150)
    s.word(MARKER)
    s.garbage(30)
    s.word(MARKER)
    s.idle(1)
    s.garbage(60)
    s.check()

    # lock on the third marker
    for _ in range(6):
        s.frame()

    # single errors at every position, clean codewords between them
    positions = list(range(N))
    rng.shuffle(positions)
    for index, position in enumerate(positions):
        s.frame(errors=random_errors(rng, 1, [position]))
        if index % 5 == 4:
            s.frame()

    # double errors covering every position, parity included
    rng.shuffle(positions)
    for index in range(0, N, 2):
        s.frame(errors=random_errors(rng, 2, positions[index:index + 2]))

    # errors in the last words next to clean codewords, in both orders
    for position in (5 * 46 + 2, 5 * 49, 5 * 49 + 4, 5 * 48 + 1):
        partner = 5 * 49 + 3 if position != 5 * 49 + 3 else 0
        s.frame(errors=random_errors(rng, 1, [position]))
        s.frame()
        s.frame()
        s.frame(errors=random_errors(rng, 1, [position]))
        s.frame(errors=random_errors(rng, 2, [position, partner]))
        s.frame()
    for _ in range(4):
        s.frame(errors=random_errors(rng, 5))
        s.frame()
        s.frame()
        s.frame(errors=random_errors(rng, 4))
        s.frame(errors={5 * 46: 0x5A, 5 * 49: 0xC3})
        s.frame(errors=random_errors(rng, 6))

    # three or more errors and random words; the reference decides each outcome
    for index in range(160):
        s.frame(errors=random_errors(rng, 3 + index % 8))
    for _ in range(12):
        s.frame(symbols=[rng.randrange(256) for _ in range(N)])

    # error locators with a root at a removed position, alone and with one more error
    for degree in range(250, 255):
        for _ in range(3):
            s.frame(errors=removed_position_pattern(rng, degree))
            pattern = removed_position_pattern(rng, degree)
            pattern[rng.randrange(K)] = rng.randrange(1, 256)
            s.frame(errors=pattern)

    # single wire bit errors
    for _ in range(40):
        s.frame(bit_flip=rng.randrange(40 * WORDS))

    # missed markers after clean and corrected codewords, which are not flagged: one, three, then four in a row
    s.frame(errors=random_errors(rng, 1))
    s.frame(marker_flip=rng.randrange(40))
    s.frame()
    s.frame(errors=random_errors(rng, 2))
    for _ in range(3):
        s.frame(marker_flip=rng.randrange(40))
    s.frame()
    s.frame(errors=random_errors(rng, 1))
    for _ in range(4):
        s.frame(marker_flip=rng.randrange(40))
    for _ in range(5):
        s.frame()
    s.check()

    # a gap inside a codeword, at the marker slot, at word 0 and at word 49
    for gap in (20, None, 0, 49):
        for _ in range(4):
            s.frame()
        if gap is None:
            s.idle(1)
            s.frame()
        else:
            s.frame(gap_at=gap)
        for _ in range(4):
            s.frame()
    s.check()

    # clear alone, then an event in the clearing cycle of three counters
    s.clear_at(len(s.lines) + 5)
    s.check()
    for _ in range(3):
        s.frame()
    s.frame(gap_at=10)
    s.clear_at(s.last_gap + 1)
    s.check()
    for _ in range(3):
        s.frame()
    start = s.frame(errors=uncorrectable_errors(rng, 3))
    s.frame(marker_flip=3)
    s.frame()
    s.clear_at(start + LATENCY + 1)
    s.check()
    for index in range(6):
        s.frame(marker_flip=None if index < 3 else 5)
    lost = len(s.lines)
    s.frame(marker_flip=5)
    s.clear_at(lost + 1)
    s.check()

    # a gap while checking, then lock again
    s.frame()
    s.frame()
    s.idle(1)
    for _ in range(8):
        s.frame()
    s.check()
    return s


def decode_all(stream, framer):
    history = [0]
    records = []
    proven = 0
    previous_clean = None
    for codeword in framer.codewords:
        received = words_to_symbols(codeword["words"])
        corrected, errors = nearest_codeword(received)
        correctable = corrected is not None
        output = corrected if correctable else received
        dec_words = symbols_to_words(output)
        ds_words = descramble(dec_words, history)
        records.append({"start": codeword["start"], "resync": codeword["resync"], "uncorr": not correctable,
                        "corrected": correctable and bool(errors), "dec": dec_words, "ds": ds_words})

        # the transmitter's data come back once the history holds a whole earlier codeword
        data, sent = stream.sent.get(codeword["start"], (None, None))
        clean = output == sent
        if clean and data is not None and previous_clean == codeword["start"] - FRAME and not codeword["resync"]:
            if words_to_symbols(ds_words)[:K] != data:
                raise RuntimeError("the descrambler reference does not undo the scrambler")
            proven += 1
        previous_clean = codeword["start"] if clean else None
    return records, proven


def counter_checks(stream, framer, records):
    # front-end counters change at the edge after an event's port cycle, the decoder's one cycle after the
    # first word leaves; a clear in that cycle leaves 1
    updates = {}
    for line, out in enumerate(framer.outputs):
        if out[1]:
            updates.setdefault(line, []).append("lock_loss")
        if out[3]:
            updates.setdefault(line, []).append("discard")
    for record in records:
        if record["uncorr"]:
            updates.setdefault(record["start"] + LATENCY + 1, []).append("uncorr")
        elif record["corrected"]:
            updates.setdefault(record["start"] + LATENCY + 1, []).append("corrected")
    counters = {"lock_loss": 0, "discard": 0, "corrected": 0, "uncorr": 0}
    checks = []
    for line, entry in enumerate(stream.lines):
        names = updates.get(line, [])
        for name in counters:
            if entry & CTRL_CLEAR:
                counters[name] = int(name in names)
            else:
                counters[name] = min(counters[name] + names.count(name), 0xFFFF)
        if entry & CTRL_CHECK:
            checks.append(dict(counters))
    return checks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", default="build/dec/vectors_seed1")
    args = parser.parse_args()
    rng = random.Random(args.seed)

    stream = build(rng)
    stream.lines.append(0)
    framer = Framer(len(stream.lines))
    framer.run(stream.lines)
    records, proven = decode_all(stream, framer)
    checks = counter_checks(stream, framer, records)
    os.makedirs(args.out, exist_ok=True)

    # line: expected front-end outputs after this edge in bits 52:48, controls, valid, data
    with open(os.path.join(args.out, "stimulus.hex"), "w") as f:
        for line, entry in enumerate(stream.lines):
            flags = 0
            for bit, value in enumerate(framer.outputs[line]):
                flags |= value << bit
            f.write(f"{(flags << 48) | entry:016x}\n")

    with open(os.path.join(args.out, "expected.hex"), "w") as f:
        for record in records:
            f.write(f"{(record['start'] << 32) | (record['uncorr'] << 1) | record['resync']:016x}\n")
            for value in record["dec"] + record["ds"]:
                f.write(f"{value:016x}\n")

    with open(os.path.join(args.out, "checks.hex"), "w") as f:
        for c in checks:
            f.write(f"{c['lock_loss']:04x}{c['discard']:04x}{c['corrected']:04x}{c['uncorr']:04x}\n")

    # two codewords for the saturation phase: one with a single error, one beyond correction
    base = encode([rng.randrange(256) for _ in range(K)])
    single = list(base)
    single[17] ^= 0x42
    beyond = list(base)
    for position in (3, 90, 201):
        beyond[position] ^= 0x81
    if nearest_codeword(beyond)[0] is not None:
        raise RuntimeError("the saturation codeword must be beyond correction")
    with open(os.path.join(args.out, "saturation.hex"), "w") as f:
        for value in symbols_to_words(single) + symbols_to_words(beyond):
            f.write(f"{value:010x}\n")

    with open(os.path.join(args.out, "sizes.vh"), "w") as f:
        f.write(f"localparam int LINES = {len(stream.lines)};\n")
        f.write(f"localparam int CODEWORDS = {len(records)};\n")
        f.write(f"localparam int CHECKS = {len(checks)};\n")

    corrected = sum(r["corrected"] for r in records)
    flagged = sum(r["uncorr"] for r in records)
    print(f"{len(stream.lines)} lines, {len(records)} codewords delivered ({corrected} corrected, "
          f"{flagged} flagged), {len(checks)} counter checks, "
          f"{proven} descrambled codewords matched to the transmitter's data")


if __name__ == "__main__":
    main()
