import numpy as np
import pytest

from cyllene_model import rs
from cyllene_model import COUNTER_NAMES, Context, LinkConfig, LinkEncoder, PanelTiming, Receiver, Source, StreamSpec
from cyllene_model.receiver import classify, receive
from cyllene_model.source import CapacityError, frame_array

TIMING = PanelTiming(h_active=96, h_front=4, h_sync=4, h_back=8, v_active=6, v_front=1, v_sync=1, v_back=1)
FILL = (0x102030, 0x405060)


@pytest.fixture(scope="module")
def frames():
    rng = np.random.default_rng(40)
    return [[rng.integers(0, 256, (6, 96, 3)) for _ in range(3)] for _ in range(2)]


def config(vcs=(3, 5)):
    return LinkConfig(contexts=[Context(True, vcs[0], 0), Context(True, vcs[1], 1)], h_active=(96, 96), v_active=(6, 6))


def transmit(frames, pixel_hz=10e6):
    source = Source([StreamSpec(3, frames[0], 0), StreamSpec(5, frames[1], 1)], timing=TIMING, pixel_hz=pixel_hz)
    return LinkEncoder().encode(source.packets())


def check_frames(rx, frames, stream, allow_fill=False):
    shown = rx.frames(stream)
    assert len(shown) == len(frames[stream])
    filled = 0
    for frame, image in zip(shown, frames[stream]):
        assert frame.complete
        expected = frame_array(image).reshape(-1)
        written = frame.pixels != -1
        assert (frame.pixels[written] == expected[written]).all()
        filled += int((~written).sum())
    if not allow_fill:
        assert filled == 0
    return filled


def counters(rx):
    return {name: value for name, value in zip(COUNTER_NAMES, rx.counters) if value}


def test_clean_link(frames):
    link = transmit(frames)
    rx = receive(link.words, link.valid, config(), FILL)
    check_frames(rx, frames, 0)
    check_frames(rx, frames, 1)
    values = counters(rx)
    assert values["context_0_packets"] == values["context_1_packets"] == 3 * 6
    assert set(values) == {"packets_good", "context_0_packets", "context_1_packets"}
    assert rx.displayed(1, 2)[5, 95] == frame_array(frames[1][2])[5, 95]


def test_single_bit_and_double_symbol_errors_are_all_corrected(frames):
    link = transmit(frames)
    count = len(link.sent)
    for index in range(count):
        if index % 2:
            link.add_bit_error(index, (index * 37) % 2000)
        else:
            link.add_symbol_error(index, index % 250, 0xA5)
            link.add_symbol_error(index, (index * 7 + 100) % 250, 0x01 + index % 200)
    rx = receive(link.words, link.valid, config(), FILL)
    check_frames(rx, frames, 0)
    check_frames(rx, frames, 1)
    kinds = [kind for _, _, kind in classify(rx, link)]
    assert kinds.count("corrected") == len(kinds) - kinds.count("clean")
    assert rx.counter("codewords_corrected") == len(rx.codewords) - kinds.count("clean")
    assert rx.counter("codewords_uncorrectable") == 0


def test_single_bit_error_in_a_marker_loses_no_pixel(frames):
    link = transmit(frames)
    # the markers after two codewords in which a video packet starts
    video = [i for i, d in enumerate(link.data) if d[0] != 255 and d[d[0]] & 0xF in (1, 2, 3)]
    for index in (video[10], video[20]):
        link.drop_marker(index + 1, 1 << (index % 40))
    rx = receive(link.words, link.valid, config(), FILL)
    assert [e.kind for e in rx.framer.events].count("marker_missed") == 2
    assert rx.counter("codewords_uncorrectable") == 0
    check_frames(rx, frames, 0)
    check_frames(rx, frames, 1)
    assert set(counters(rx)) == {"packets_good", "context_0_packets", "context_1_packets"}


def test_valid_gap_discards_and_relocks(frames):
    link = transmit(frames)
    link.insert_gap(link.codeword_first[30] + 10, 5)
    rx = receive(link.words, link.valid, config(), FILL)
    assert rx.counter("framing_discards") == 1 and rx.counter("lock_losses") == 0
    assert sum(r.resync for r in rx.codewords) == 2
    check_frames(rx, frames, 0, allow_fill=True)
    check_frames(rx, frames, 1, allow_fill=True)


def test_resync_codeword_only_primes_the_descrambler(frames):
    link = transmit(frames)
    link.insert_gap(link.codeword_first[30] + 10, 5)
    rx = receive(link.words, link.valid, config(), FILL)
    relock = [r for r in rx.codewords if r.resync][1]
    # the history still holds the codeword before the gap, so the first 58 bits descramble wrongly
    sent = link.data[link.codeword_at(relock.first_cycle)]
    assert relock.data[:8] != sent[:8] and relock.data[8:] == sent[8:]
    # the parser starts at the first pointer after it
    later = [r for r in rx.codewords[relock.index + 1:] if r.data[0] != 255]
    started = [p.codeword for p in rx.packets if p.codeword >= relock.index]
    assert started[0] == later[0].index
    assert rx.counter("pointer_errors") == rx.counter("header_errors") == 0


def test_four_missed_markers_lose_lock(frames):
    link = transmit(frames)
    for marker in range(50, 54):
        link.drop_marker(marker)
    rx = receive(link.words, link.valid, config(), FILL)
    assert rx.counter("lock_losses") == 1
    assert rx.counter("codewords_uncorrectable") == 0
    assert [e.kind for e in rx.framer.events].count("lock_gained") == 2


def test_codeword_after_an_uncorrectable_one_is_not_parsed(frames):
    link = transmit(frames)
    codeword = next(i for i in range(20, len(link.data) - 3) if link.data[i + 1][0] != 255 != link.data[i + 2][0])
    pointer = link.data[codeword + 1][0]
    # errors in the last 58 bits of the codeword; the one in symbol 245 moves the pointer of the next codeword to
    # another valid value through the 39-bit tap
    rng = np.random.default_rng(42)
    shift = next(value for value in range(1, 128) if 1 <= pointer ^ (value << 1) <= 245)
    while True:
        errors = {245: shift, 244: int(rng.integers(1, 256)), 247: int(rng.integers(1, 256)),
                  248: int(rng.integers(1, 256)), 249: int(rng.integers(1, 256))}
        received = [v ^ errors.get(i, 0) for i, v in enumerate(link.sent[codeword])]
        if rs.decode(received).uncorrectable:
            break
    for symbol, value in errors.items():
        link.add_symbol_error(codeword, symbol, value)
    rx = receive(link.words, link.valid, config(), FILL)

    record = {r.first_cycle: r for r in rx.codewords}
    flagged, refill, after = (record[link.codeword_first[codeword + i]] for i in range(3))
    assert flagged.uncorrectable and not refill.uncorrectable and not after.uncorrectable
    assert refill.data[0] == pointer ^ (shift << 1) and refill.data[8:] == link.data[codeword + 1][8:]
    assert rx.counter("codewords_uncorrectable") == 1
    assert rx.counter("pointer_errors") == rx.counter("header_errors") == rx.counter("crc_errors") == 0

    # no packet starts in the refill codeword, and the parser resumes at the next codeword's pointer
    resumed = [p for p in rx.packets if p.codeword > flagged.index]
    assert resumed[0].codeword == after.index
    start = link.data[codeword + 2][0]
    assert resumed[0].header == link.data[codeword + 2][start:start + 4]
    assert check_frames(rx, frames, 0, allow_fill=True) + check_frames(rx, frames, 1, allow_fill=True) > 0


def test_three_symbol_errors_decode_as_the_decoder_does(frames):
    rng = np.random.default_rng(41)
    link = transmit(frames)
    for index in range(5, len(link.sent) - 1):
        for position in rng.choice(250, 3, replace=False):
            link.add_symbol_error(index, int(position), int(rng.integers(1, 256)))
    rx = receive(link.words, link.valid, config(), FILL)
    kinds = [kind for _, _, kind in classify(rx, link)][3:-1]
    share = kinds.count("miscorrected") / len(kinds)
    assert kinds.count("miscorrected") + kinds.count("uncorrectable") == len(kinds)
    assert 0.25 < share < 0.7
    assert rx.counter("codewords_uncorrectable") == kinds.count("uncorrectable")
    # miscorrected codewords are parsed, and their damage is caught by the header check or the CRC
    assert rx.counter("header_errors") + rx.counter("crc_errors") + rx.counter("pointer_errors") > 0


def test_unmapped_vc_and_corrupted_packets(frames):
    source = Source([StreamSpec(3, frames[0], 0), StreamSpec(6, frames[1], 1)], timing=TIMING, pixel_hz=10e6)
    packets = source.packets()
    video = [p for p in packets if p.type in (1, 2, 3) and p.vc == 3]
    video[7].corrupt_header(20)
    video[9].corrupt_crc()
    link = LinkEncoder().encode(packets)
    rx = receive(link.words, link.valid, config(), FILL)
    assert rx.counter("packets_unmapped") == 3 * 6
    assert rx.counter("header_errors") == 1 and rx.counter("crc_errors") == 1
    assert rx.counter("context_0_packets") == 3 * 6 - 2
    assert check_frames(rx, frames, 0, allow_fill=True) >= 96
    assert not rx.frames(1)


def test_line_that_does_not_fit_its_slot_is_refused(frames):
    source = Source([StreamSpec(3, frames[0], 0), StreamSpec(5, frames[1], 1)], timing=TIMING, pixel_hz=130e6)
    with pytest.raises(CapacityError):
        source.packets()


def test_counters_saturate_at_16_bits():
    rx = Receiver(config())
    rx.parser.counters.crc_errors = 70000
    assert rx.counter("crc_errors") == 0xFFFF
