import random

from cyllene_model import rs
from cyllene_model.framer import symbols_to_words
from cyllene_model.scrambler import Descrambler, Scrambler, descramble_serial, scramble_serial
from cyllene_model.source import LinkEncoder
from cyllene_model.packets import idle_packet


def to_bits(data):
    return [(byte >> (7 - i)) & 1 for byte in data for i in range(8)]


def test_descrambler_matches_bit_serial_reference():
    rng = random.Random(10)
    descrambler = Descrambler()
    serial_history = [0] * 58
    for _ in range(6):
        block = [rng.randrange(256) for _ in range(rs.N)]
        fast = descrambler.descramble(block)
        bits = to_bits(block)
        expected = descramble_serial(bits, serial_history)
        serial_history = (serial_history + bits)[-58:]
        assert to_bits(fast) == expected


def test_scrambler_matches_bit_serial_reference():
    rng = random.Random(11)
    seed = rng.getrandbits(58)
    scrambler = Scrambler(seed)
    history = [(seed >> (57 - i)) & 1 for i in range(58)]
    for _ in range(4):
        data = [rng.randrange(256) for _ in range(rs.K)]
        parity = [rng.randrange(256) for _ in range(4)]
        fast = scrambler.scramble(data)
        expected = scramble_serial(to_bits(data), history)
        assert to_bits(fast) == expected
        scrambler.send(parity)
        history = (history + expected + to_bits(parity))[-58:]


def test_descrambler_recovers_data_with_parity_in_the_history():
    rng = random.Random(12)
    scrambler = Scrambler(rng.getrandbits(58))
    descrambler = Descrambler()
    for index in range(5):
        data = [rng.randrange(256) for _ in range(rs.K)]
        codeword = rs.encode(scrambler.scramble(data))
        scrambler.send(codeword[rs.K:])
        out = descrambler.descramble(codeword)
        if index > 0:
            assert out[:rs.K] == data
        else:
            # the first 58 bits see the receiver's empty history
            assert out[8:rs.K] == data[8:]


def test_every_single_wire_bit_error_is_corrected():
    # one flipped bit is one symbol error, because the decoder sits ahead of the descrambler
    link = LinkEncoder(seed=0x155).encode([idle_packet(239 + 245 * 3)])
    codeword = link.sent[2]
    for bit in range(2000):
        received = list(codeword)
        received[bit // 8] ^= 0x80 >> (bit % 8)
        result = rs.decode(received)
        assert result.status == rs.CORRECTED and result.symbols == codeword
        assert result.positions == [bit // 8]
    assert symbols_to_words(codeword) == link.words[link.codeword_first[2]:link.codeword_first[2] + 50]
