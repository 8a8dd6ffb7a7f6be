import numpy as np
import pytest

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


def test_missed_marker_flags_a_codeword_and_fills_its_pixels(frames):
    link = transmit(frames)
    # the marker after a codeword in which a video packet starts
    video = [i for i, d in enumerate(link.data) if d[0] != 255 and d[d[0]] & 0xF in (1, 2, 3)]
    link.drop_marker(video[10] + 1)
    rx = receive(link.words, link.valid, config(), FILL)
    assert rx.counter("codewords_uncorrectable") == 1
    assert [r.marker_missed for r in rx.codewords].count(True) == 1
    filled = check_frames(rx, frames, 0, allow_fill=True) + check_frames(rx, frames, 1, allow_fill=True)
    assert 0 < filled < 2 * 96 * 2


def test_valid_gap_discards_and_relocks(frames):
    link = transmit(frames)
    link.insert_gap(link.codeword_first[30] + 10, 5)
    rx = receive(link.words, link.valid, config(), FILL)
    assert rx.counter("framing_discards") == 1 and rx.counter("lock_losses") == 0
    assert sum(r.resync for r in rx.codewords) == 2
    check_frames(rx, frames, 0, allow_fill=True)
    check_frames(rx, frames, 1, allow_fill=True)


def test_four_missed_markers_lose_lock(frames):
    link = transmit(frames)
    for marker in range(50, 54):
        link.drop_marker(marker)
    rx = receive(link.words, link.valid, config(), FILL)
    assert rx.counter("lock_losses") == 1
    assert rx.counter("codewords_uncorrectable") == 4
    assert [e.kind for e in rx.framer.events].count("lock_gained") == 2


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
