import numpy as np
import pytest

from cyllene_model import PanelTiming, Source, StreamSpec
from cyllene_model.clock_tracking import TrackConfig
from cyllene_model.linebuffer import QUARTER_WORDS
from cyllene_model.occupancy import Traffic, run_loop
from cyllene_model.packets import TYPE_IDLE
from cyllene_model.source import BLOCK, GRADE_6G25, RUN_AHEAD_BYTES, line_schedule, spread_start

TIMING = PanelTiming()
NOMINAL_HZ = 93.6e6


def video_starts(packets):
    """Byte offset of every video packet, with its stream, line and first pixel."""
    position = 0
    starts = []
    for packet in packets:
        if packet.type != TYPE_IDLE:
            starts.append((position, packet))
        position += packet.length
    return starts


def one_line_source(level, spread, lead_bytes=0):
    frames = [np.arange(TIMING.h_active * TIMING.v_active).reshape(TIMING.v_active, TIMING.h_active)]
    streams = [StreamSpec(3, frames, 0), StreamSpec(5, frames, 1)]
    return Source(streams, timing=TIMING, pixel_hz=NOMINAL_HZ, link_hz=level.link_hz, spread=spread,
                  lead_bytes=lead_bytes, tail_lines=0)


def test_levels_set_link_rate_and_pipeline():
    assert GRADE_6G25.link_hz == 156.25e6 and BLOCK.link_hz == 117.5e6
    block = Traffic(TIMING, 0.0, NOMINAL_HZ, link_hz=BLOCK.link_hz)
    grade = Traffic(TIMING, 0.0, NOMINAL_HZ, link_hz=GRADE_6G25.link_hz)
    assert grade.line_bytes / block.line_bytes == pytest.approx(156.25 / 117.5)
    # one more pipeline cycle delays every byte by exactly one link cycle
    later = Traffic(TIMING, 0.0, NOMINAL_HZ, link_hz=GRADE_6G25.link_hz, pipeline_cycles=GRADE_6G25.pipeline_cycles + 1)
    time = (np.arange(1000, 5000) + 0.5) / GRADE_6G25.link_hz
    assert np.array_equal(later.delivered_bytes(time + 1 / GRADE_6G25.link_hz), grade.delivered_bytes(time))


def test_back_to_back_sends_each_line_from_the_slot_start():
    source = one_line_source(GRADE_6G25, spread=False)
    starts = video_starts(source.packets())[:12]
    lengths = [p.length for _, p in starts]
    assert [s for s, _ in starts] == [starts[0][0] + sum(lengths[:i]) for i in range(len(starts))]


def test_spread_starts_each_packet_at_its_spread_start():
    source = one_line_source(GRADE_6G25, spread=True)
    starts = video_starts(source.packets())
    slot = source.lead_in_bytes
    previous_end = slot
    for offset, packet in starts[:12]:
        target = slot + spread_start(packet.pixel, TIMING.h_active, source.line_bytes)
        # at the spread start, or right after the packet before it, or after a shortest idle packet
        assert offset == max(target, previous_end) or (0 < target - previous_end < 6 and offset == previous_end + 6)
        previous_end = offset + packet.length
    assert max(source.ahead) <= RUN_AHEAD_BYTES
    # stream 1 waits for stream 0's packet of the same pixels, and stream 0 waits for nothing
    rate = 3 * TIMING.h_active / source.line_bytes
    assert source.behind[0] < rate * 10 and source.behind[1] < rate * (starts[0][1].length + 10)


def test_source_and_traffic_agree_on_offsets_and_run_ahead():
    source = one_line_source(GRADE_6G25, spread=True)
    starts = video_starts(source.packets())
    traffic = Traffic(TIMING, 0.0, NOMINAL_HZ, link_hz=GRADE_6G25.link_hz, spread=True)
    for stream in range(2):
        offsets = [o - source.lead_in_bytes + 8 for o, p in starts[:12] if p.stream == stream]
        assert offsets == [o for o, _ in traffic.packet_offsets[stream]]
        assert traffic.run_ahead()[stream][0] == pytest.approx(source.ahead[stream])


@pytest.mark.parametrize("level", [BLOCK, GRADE_6G25])
def test_spread_lines_fit_their_slots(level):
    traffic = Traffic(TIMING, -500.0, NOMINAL_HZ, link_hz=level.link_hz, spread=True)
    assert traffic.line_length <= traffic.line_bytes
    assert all(ahead <= RUN_AHEAD_BYTES for ahead, _ in traffic.run_ahead())


def test_back_to_back_runs_ahead_beyond_the_bound_at_the_grade():
    traffic = Traffic(TIMING, 0.0, NOMINAL_HZ, link_hz=GRADE_6G25.link_hz)
    assert traffic.run_ahead()[0][0] > 2 * RUN_AHEAD_BYTES


def test_schedule_keeps_order_of_equal_starts():
    order, starts = line_schedule([(0, 100), (0, 100), (170, 50)], 340, 1000, spread=True)
    assert order == [0, 1, 2] and starts == [0, 100, 500]
    order, starts = line_schedule([(0, 100), (0, 100), (170, 50)], 340, 1000, spread=False)
    assert starts == [0, 100, 200]


@pytest.mark.parametrize("ppm", [500, -500])
def test_paced_grade_holds_occupancy_within_a_quarter_of_the_buffer(ppm):
    run = run_loop(ppm, 2, TrackConfig(enable=True), seed=7, grid_step=8, level=GRADE_6G25, spread=True)
    assert run.worst_words <= QUARTER_WORDS
    assert run.underflows == [0, 0] and run.overflows == [0, 0]


@pytest.mark.xfail(strict=True, reason="back-to-back lines leave the buffer without data for about 6.7 us of each "
                                       "line at 156.25 MHz")
def test_back_to_back_grade_holds_occupancy_within_a_quarter_of_the_buffer():
    run = run_loop(500, 2, TrackConfig(enable=True), seed=7, grid_step=8, level=GRADE_6G25)
    assert run.worst_words <= QUARTER_WORDS
