import numpy as np
import pytest

from cyllene_model.clock_tracking import MIDPOINT, TrackConfig
from cyllene_model.linebuffer import QUARTER_WORDS
from cyllene_model.occupancy import Traffic, run_loop
from cyllene_model.timing import PanelTiming


def test_traffic_writes_whole_lines_in_each_slot():
    traffic = Traffic(PanelTiming(), 0.0, 93.6e6)
    assert traffic.line_length == 2 * 6 * (4 + 4 + 960 + 2)
    assert traffic.line_length < traffic.line_bytes
    # just before slot 2 begins, lines 0 and 1 are complete and nothing more is written
    slot_start = int(traffic.slot_start(2))
    codeword, offset = divmod(slot_start - 1, 245)
    cycle = 51 * codeword + 1 + (offset + 1) // 5 + 72
    written = traffic.written_bytes(np.array([cycle + 0.5, cycle + 12.5]) / traffic.link_hz, 0)
    assert written[0] == 2 * 3 * 1920
    assert written[1] > written[0]


@pytest.mark.parametrize("ppm", [500, -500])
def test_loop_holds_occupancy_within_a_quarter_of_the_buffer(ppm):
    run = run_loop(ppm, 2, TrackConfig(enable=True), seed=7, grid_step=8)
    assert run.worst_words <= QUARTER_WORDS
    assert run.underflows == [0, 0] and run.overflows == [0, 0]
    active = (np.arange(run.sample_occupancy.size) % 750) < 720
    assert np.abs(run.sample_occupancy[active][-100:] - MIDPOINT).max() <= 4
    assert abs(run.final_ffw_ppm - ppm) < 5


@pytest.mark.xfail(strict=True, reason="the specification samples at HS on every line, which reads an empty buffer "
                                       "after the last active line and saturates the loop in every vertical blanking")
def test_specified_sampling_holds_occupancy_within_a_quarter_of_the_buffer():
    run = run_loop(500, 2, TrackConfig(enable=True), seed=7, grid_step=8, sampling="hs_every_line")
    assert run.worst_words <= QUARTER_WORDS
    active = (np.arange(run.sample_occupancy.size) % 750) < 720
    assert np.abs(run.sample_occupancy[active][-100:] - MIDPOINT).max() <= 4
