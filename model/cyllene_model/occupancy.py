import math
from dataclasses import dataclass, field

import numpy as np

from . import pll
from .clock_tracking import MIDPOINT, ClockTracker, TrackConfig
from .linebuffer import RING_WORDS
from .packets import CRC_BYTES, HEADER_BYTES, POSITION_BYTES
from .source import BLOCK, PACKET_BYTES_PER_CODEWORD, WORDS_PER_FRAME, line_schedule, split_line
from .timing import PanelTiming

# write pointer synchronizer, in pixel cycles
SYNC_CYCLES = 3
# occupancy is evaluated every GRID pixel cycles between the line samples
GRID = 4
# a run has settled once every later sample on an active line is within this many words of the midpoint
SETTLE_WORDS = 4


@dataclass
class LoopRun:
    """The result of one closed-loop run. Occupancy is in words, times in seconds from the master's alignment."""

    ppm: float
    frames: int
    sampling: str
    level: str
    spread: bool
    sample_time: np.ndarray
    sample_occupancy: np.ndarray
    sample_ffw: np.ndarray
    line_min: np.ndarray
    line_max: np.ndarray
    stream_min: list
    stream_max: list
    underflows: list
    overflows: list
    final_ffw_ppm: float = 0.0
    settle_time: float = math.nan
    settle_frames: float = math.nan
    run_ahead: list = field(default_factory=list)

    @property
    def worst_words(self):
        return max(MIDPOINT - int(self.line_min.min()), int(self.line_max.max()) - MIDPOINT)

    @property
    def worst_pixels(self):
        return self.worst_words * 8 / 3


@dataclass
class Traffic:
    timing: PanelTiming
    ppm: float
    pixel_hz: float
    link_hz: float = BLOCK.link_hz
    pipeline_cycles: int = BLOCK.pipeline_cycles
    lead_in_bytes: int = 4 * PACKET_BYTES_PER_CODEWORD
    link_start: float = 0.0
    streams: int = 2
    spread: bool = False
    lead_bytes: int = 0
    packet_offsets: list = field(default_factory=list)

    def __post_init__(self):
        line_seconds = self.timing.h_total / (self.pixel_hz * (1 + self.ppm * 1e-6))
        self.line_bytes = line_seconds * self.link_hz * PACKET_BYTES_PER_CODEWORD / WORDS_PER_FRAME
        overhead = HEADER_BYTES + POSITION_BYTES + CRC_BYTES
        items = []
        for first, size in split_line(self.timing.h_active):
            for stream in range(self.streams):
                items.append((stream, first, size))
        order, starts = line_schedule([(first, overhead + 3 * size) for _, first, size in items], self.timing.h_active,
                                      self.line_bytes, self.spread, self.lead_bytes)
        offsets = [[] for _ in range(self.streams)]
        for index, start in zip(order, starts):
            stream, first, size = items[index]
            offsets[stream].append((start + HEADER_BYTES + POSITION_BYTES, 3 * size))
        self.packet_offsets = offsets
        self.line_length = starts[-1] + overhead + 3 * items[order[-1]][2]

    def run_ahead(self):
        """Per stream, the largest run-ahead and lag in bytes against an even spread of the line over its slot."""
        rate = 3 * self.timing.h_active / self.line_bytes
        result = []
        for offsets in self.packet_offsets:
            sent = 0
            ahead = behind = 0.0
            for offset, size in offsets:
                behind = max(behind, rate * offset - sent)
                sent += size
                ahead = max(ahead, sent - rate * (offset + size))
            result.append((ahead, behind))
        return result

    def slot_start(self, slot):
        return self.lead_in_bytes + np.ceil(np.asarray(slot) * self.line_bytes).astype(np.int64)

    def delivered_bytes(self, time):
        """Packet bytes that have reached the packer by each time."""
        cycle = np.floor((time - self.link_start) * self.link_hz).astype(np.int64) - self.pipeline_cycles
        cycle = np.maximum(cycle, 0)
        codeword, word = np.divmod(cycle, WORDS_PER_FRAME)
        # word 0 of a frame is the marker and data byte 0 the pointer
        return PACKET_BYTES_PER_CODEWORD * codeword + np.clip(5 * word - 1, 0, PACKET_BYTES_PER_CODEWORD)

    def written_bytes(self, time, stream):
        delivered = self.delivered_bytes(time)
        slot = np.floor((delivered - self.lead_in_bytes) / self.line_bytes).astype(np.int64)
        slot = np.where(self.slot_start(slot + 1) <= delivered, slot + 1, slot)
        slot = np.where(self.slot_start(slot) > delivered, slot - 1, slot)
        frame, line = np.divmod(np.maximum(slot, 0), self.timing.v_total)
        lines_before = frame * self.timing.v_active + np.minimum(line, self.timing.v_active)
        into = delivered - self.slot_start(np.maximum(slot, 0))
        partial = np.zeros_like(delivered)
        for offset, size in self.packet_offsets[stream]:
            partial += np.clip(into - offset, 0, size) // 3 * 3
        partial = np.where(line < self.timing.v_active, partial, 0)
        written = 3 * self.timing.h_active * lines_before + partial
        return np.where(slot >= 0, written, 0)


def occupancy_words(written, read):
    return written // 8 - read // 8


class Panel:
    def __init__(self, timing, align_cycle):
        self.timing = timing
        self.align_cycle = align_cycle

    def position(self, cycle):
        elapsed = np.maximum(cycle - self.align_cycle, 0)
        line_count, column = np.divmod(elapsed, self.timing.h_total)
        frame, line = np.divmod(line_count, self.timing.v_total)
        active = line < self.timing.v_active
        lines_before = frame * self.timing.v_active + np.minimum(line, self.timing.v_active)
        partial = np.where(active, np.minimum(column, self.timing.h_active), 0)
        reading = active & (column < self.timing.h_active) & (cycle >= self.align_cycle)
        return 3 * (lines_before * self.timing.h_active + partial), reading


SAMPLING = {
    # the specification: first cycle of HS on every line
    "hs_every_line": ("hs", False),
    # first active pixel of every active line, held through vertical blanking
    "active_line_start": ("start", True),
}


def run_loop(ppm, frames, config=None, timing=None, seed=0, streams=2, sampling="active_line_start", grid_step=GRID,
             level=BLOCK, spread=False, lead_bytes=0):
    """Closed loop over whole frames: source with a ppm offset, both streams, PI loop on stream 0, PLL. The link
    runs at the level's rate and pipeline, and the source sends each line back to back or spread over its slot."""
    sample_point, active_only = SAMPLING[sampling]
    timing = timing or PanelTiming()
    config = config or TrackConfig(enable=True)
    rng = np.random.default_rng(seed)
    nominal_hz = pll.frequency(config.nominal)
    traffic = Traffic(timing, ppm, nominal_hz, link_hz=level.link_hz, pipeline_cycles=level.pipeline_cycles,
                      link_start=rng.uniform(0, timing.v_total * timing.h_total / nominal_hz), streams=streams,
                      spread=spread, lead_bytes=lead_bytes)
    tracker = ClockTracker(config)
    frame_bytes = 3 * timing.h_active * timing.v_active

    # the pixel clock starts at a random phase; each stream aligns at 256 words after its first frame start
    clock_start = rng.uniform(0, 1 / nominal_hz)
    search_end = int((traffic.link_start + 2 * timing.v_total * timing.h_total / nominal_hz) * nominal_hz)
    search = np.arange(0, search_end)
    search_time = clock_start + search / nominal_hz
    panels = []
    for stream in range(streams):
        written = traffic.written_bytes(search_time - SYNC_CYCLES / nominal_hz, stream)
        first = int(np.argmax(written // 8 >= MIDPOINT))
        panels.append(Panel(timing, int(search[first])))

    master = panels[0]
    frequency = nominal_hz
    segment_cycle = 0
    segment_time = clock_start
    line_total = frames * timing.v_total
    sample_time = np.zeros(line_total)
    sample_occupancy = np.zeros(line_total, dtype=np.int64)
    sample_ffw = np.zeros(line_total, dtype=np.int64)
    line_min = np.full(line_total, MIDPOINT, dtype=np.int64)
    line_max = np.full(line_total, MIDPOINT, dtype=np.int64)
    stream_min = [RING_WORDS] * streams
    stream_max = [0] * streams
    underflows = [0] * streams
    overflows = [0] * streams

    previous = 0
    for line in range(line_total):
        sample_cycle = master.align_cycle + line * timing.h_total + (timing.hs_start if sample_point == "hs" else 0)
        grid = np.arange(previous, sample_cycle + 1, grid_step)
        grid[-1] = sample_cycle
        times = segment_time + (grid - segment_cycle) / frequency
        delayed = times - SYNC_CYCLES / frequency
        for stream, panel in enumerate(panels):
            written = traffic.written_bytes(delayed, stream)
            read, reading = panel.position(grid)
            words = occupancy_words(written, read)
            # both sides in the same frame: the buffer neither fills before line 0 nor drains after the last pixel
            same_frame = written // frame_bytes == read // frame_bytes
            in_frame = (grid >= panel.align_cycle) & (read % frame_bytes != 0) & same_frame
            underflows[stream] += int(np.count_nonzero(reading & (written < read + 3)))
            overflows[stream] += int(np.count_nonzero((grid >= panel.align_cycle) & (words > RING_WORDS)))
            if in_frame.any():
                stream_min[stream] = min(stream_min[stream], int(words[in_frame].min()))
                stream_max[stream] = max(stream_max[stream], int(words[in_frame].max()))
                if stream == 0:
                    line_min[line] = words[in_frame].min()
                    line_max[line] = words[in_frame].max()
            if stream == 0:
                occupancy = int(words[-1])

        if line % timing.v_total < timing.v_active or not active_only:
            ffw, _ = tracker.sample(occupancy)
        else:
            ffw = tracker.ffw
        sample_time[line] = times[-1]
        sample_occupancy[line] = occupancy
        sample_ffw[line] = ffw
        segment_time = times[-1]
        segment_cycle = sample_cycle
        frequency = pll.frequency(ffw)
        previous = sample_cycle

    align_time = clock_start + master.align_cycle / nominal_hz
    run = LoopRun(ppm, frames, sampling, level.name, spread, sample_time - align_time, sample_occupancy, sample_ffw,
                  line_min, line_max, stream_min, stream_max, underflows, overflows)
    run.run_ahead = traffic.run_ahead()
    run.final_ffw_ppm = (pll.frequency(int(sample_ffw[-timing.v_total:].mean())) / nominal_hz - 1) * 1e6
    active = (np.arange(line_total) % timing.v_total) < timing.v_active
    outside = np.nonzero(active & (np.abs(sample_occupancy - MIDPOINT) > SETTLE_WORDS))[0]
    last = outside[-1] + 1 if outside.size else 0
    if last < line_total - timing.v_total:
        run.settle_time = float(run.sample_time[last]) if last else 0.0
        run.settle_frames = last / timing.v_total
    return run

