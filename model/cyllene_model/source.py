import math
from dataclasses import dataclass, field

import numpy as np

from . import rs
from .framer import MARKER, WORD_MASK, symbols_to_words
from .packets import (MAX_PAYLOAD, MAX_PIXELS, OVERHEAD, TYPE_CONTINUE, TYPE_FRAME_START, TYPE_LINE_START,
                      idle_packet, video_packet)
from .parser import POINTER_NONE
from .scrambler import Scrambler
from .timing import PanelTiming

PACKET_BYTES_PER_CODEWORD = 245
WORDS_PER_FRAME = 51
NOMINAL_PIXEL_HZ = 93.6e6
SCRAMBLER_SEED = 0x2D5A3C96E1F0B47


@dataclass(frozen=True)
class LinkLevel:
    """A level's link clock, and the link cycles from a byte's link word to its pixel in the packer (decoder 63,
    descrambler, parser, router, packer)."""

    name: str
    link_hz: float
    pipeline_cycles: int


BLOCK = LinkLevel("cyllene_des", 117.5e6, 72)
GRADE_6G25 = LinkLevel("cyllene_des_6g25", 156.25e6, 72)
LINK_HZ = BLOCK.link_hz

# the largest pixel bytes of one video packet, the bound on a paced source's run-ahead
RUN_AHEAD_BYTES = 3 * MAX_PIXELS


class CapacityError(Exception):
    pass


def frame_array(frame):
    """Accepts lines of (R, G, B) tuples or an array of v x h x 3 and returns v x h 24-bit values."""
    data = np.asarray(frame, dtype=np.int64)
    if data.ndim == 3:
        return (data[..., 0] << 16) | (data[..., 1] << 8) | data[..., 2]
    return data


def split_line(h_active, max_pixels=MAX_PIXELS):
    count = math.ceil(h_active / max_pixels)
    base, extra = divmod(h_active, count)
    sizes = [base + 1] * extra + [base] * (count - extra)
    starts = [sum(sizes[:i]) for i in range(count)]
    return list(zip(starts, sizes))


def line_packets(vc, stream, image, line, max_pixels=MAX_PIXELS):
    packets = []
    for first, size in split_line(image.shape[1], max_pixels):
        if first > 0:
            packet_type = TYPE_CONTINUE
        elif line == 0:
            packet_type = TYPE_FRAME_START
        else:
            packet_type = TYPE_LINE_START
        pixels = [int(p) for p in image[line, first:first + size]]
        packets.append(video_packet(vc, packet_type, line, first, pixels, stream=stream))
    return packets


def idle_fill(gap):
    """Idle packets that fill gap bytes, or overshoot by at most five bytes."""
    packets = []
    while gap > 0:
        length = max(0, min(MAX_PAYLOAD, gap - OVERHEAD))
        packets.append(idle_packet(length))
        gap -= length + OVERHEAD
    return packets


def spread_start(first_pixel, h_active, line_bytes, lead_bytes=0):
    """Byte of the line slot at which an even spread of the line's pixels over the slot reaches first_pixel."""
    return max(0, math.ceil(first_pixel * line_bytes / h_active) - lead_bytes)


def idle_bytes(gap):
    return sum(p.length for p in idle_fill(gap))


def line_schedule(items, h_active, line_bytes, spread, lead_bytes=0, free=0):
    """Start bytes, from the slot start, of a line's video packets given as (first pixel, length) in sending order.

    Back to back, each packet follows the one before it. Spread, the packets go in order of their spread start, the
    earlier stream first where two are equal, and each starts at its spread start or, while the link still carries
    the packet before it, right after that one; idle packets fill the bytes between. free is the first byte after
    the slot start that the link has not used. Returns (order, starts) with starts in sending order.
    """
    if not spread:
        order = list(range(len(items)))
        targets = [0] * len(items)
    else:
        targets = [spread_start(first, h_active, line_bytes, lead_bytes) for first, _ in items]
        order = sorted(range(len(items)), key=lambda index: targets[index])
    starts = []
    position = free
    for index in order:
        gap = targets[index] - position
        if gap > 0:
            position += idle_bytes(gap)
        starts.append(position)
        position += items[index][1]
    return order, starts


@dataclass
class StreamSpec:
    vc: int
    frames: list
    stream: int = 0


@dataclass
class Source:
    streams: list
    timing: PanelTiming = field(default_factory=PanelTiming)
    pixel_hz: float = NOMINAL_PIXEL_HZ
    ppm: float = 0.0
    link_hz: float = LINK_HZ
    lead_in_bytes: int = 4 * PACKET_BYTES_PER_CODEWORD
    paced: bool = True
    tail_lines: int = None
    max_pixels: int = MAX_PIXELS
    spread: bool = False
    lead_bytes: int = 0

    @property
    def line_bytes(self):
        line_seconds = self.timing.h_total / (self.pixel_hz * (1 + self.ppm * 1e-6))
        return line_seconds * self.link_hz * PACKET_BYTES_PER_CODEWORD / WORDS_PER_FRAME

    def packets(self):
        images = [[frame_array(f) for f in spec.frames] for spec in self.streams]
        frame_count = max(len(i) for i in images)
        tail = self.timing.v_total - self.timing.v_active if self.tail_lines is None else self.tail_lines
        slots = frame_count * self.timing.v_total - (self.timing.v_total - self.timing.v_active) + tail

        packets = idle_fill(self.lead_in_bytes)
        position = sum(p.length for p in packets)
        self.ahead = [0] * (1 + max((spec.stream for spec in self.streams), default=0))
        self.behind = list(self.ahead)
        for slot in range(slots):
            frame, line = divmod(slot, self.timing.v_total)
            start = position
            if self.paced:
                start = self.lead_in_bytes + math.ceil(slot * self.line_bytes)
                if position >= start + OVERHEAD:
                    raise CapacityError(f"line slot {slot} starts at byte {start}, the link is at {position}")
                filler = idle_fill(start - position)
                packets.extend(filler)
                position += sum(p.length for p in filler)
            if line >= self.timing.v_active:
                continue
            per_stream = []
            for spec, frames in zip(self.streams, images):
                if frame < len(frames):
                    per_stream.append(line_packets(spec.vc, spec.stream, frames[frame], line, self.max_pixels))
            line_list = []
            for index in range(max((len(p) for p in per_stream), default=0)):
                for stream_packets in per_stream:
                    if index < len(stream_packets):
                        line_list.append(stream_packets[index])
            items = [(p.pixel, p.length) for p in line_list]
            order, starts = line_schedule(items, self.timing.h_active, self.line_bytes, self.spread and self.paced,
                                          self.lead_bytes, position - start)
            for index, offset in zip(order, starts):
                filler = idle_fill(start + offset - position)
                packets.extend(filler)
                position += sum(p.length for p in filler)
                packet = line_list[index]
                self._measure(packet, position - start)
                packets.append(packet)
                position += packet.length
        return packets

    def _measure(self, packet, offset):
        """Largest run-ahead and lag of the packet's stream against an even spread of its line over the slot."""
        rate = 3 * self.timing.h_active / self.line_bytes
        first = 3 * packet.pixel
        size = len(packet.payload) - 4
        # lag just before the first pixel byte, run-ahead just after the last one
        behind = rate * (offset + 8) - first
        ahead = first + size - rate * (offset + 8 + size)
        stream = packet.stream
        self.ahead[stream] = max(self.ahead[stream], ahead)
        self.behind[stream] = max(self.behind[stream], behind)


@dataclass
class LinkStream:
    words: list
    valid: list
    codeword_first: list
    marker_index: list
    sent: list
    data: list

    def __len__(self):
        return len(self.words)

    def add_symbol_error(self, codeword, symbol, value):
        word = self.codeword_first[codeword] + symbol // 5
        self.words[word] ^= (value & 0xFF) << (32 - 8 * (symbol % 5))

    def add_bit_error(self, codeword, bit):
        """Flips codeword bit 0 to 1,999 in wire order (bit 0 is bit 39 of word 0)."""
        word = self.codeword_first[codeword] + bit // 40
        self.words[word] ^= 1 << (39 - bit % 40)

    def add_word_bit_error(self, word, bit):
        self.words[word] ^= 1 << bit

    def drop_marker(self, marker, value=1):
        """Corrupts marker m, the one in front of codeword m (the last one trails the stream)."""
        self.words[self.marker_index[marker]] ^= value

    def insert_gap(self, word, cycles, data=0):
        """Inserts cycles with phy_valid low in front of link word index word."""
        self.words[word:word] = [data] * cycles
        self.valid[word:word] = [False] * cycles
        self.codeword_first = [i + cycles if i >= word else i for i in self.codeword_first]
        self.marker_index = [i + cycles if i >= word else i for i in self.marker_index]

    def clear_valid(self, word):
        self.valid[word] = False

    def prepend(self, words, valid=True):
        count = len(words)
        self.words[0:0] = [w & WORD_MASK for w in words]
        self.valid[0:0] = [valid] * count
        self.codeword_first = [i + count for i in self.codeword_first]
        self.marker_index = [i + count for i in self.marker_index]

    def codeword_at(self, first_word):
        """Index of the codeword whose word 0 sits at link word index first_word, or None."""
        try:
            return self.codeword_first.index(first_word)
        except ValueError:
            return None


class LinkEncoder:
    def __init__(self, seed=SCRAMBLER_SEED):
        self.scrambler = Scrambler(seed)

    def encode(self, packets, pointer_override=None, trailing_marker=True):
        stream = []
        starts = []
        for packet in packets:
            starts.append(len(stream))
            stream.extend(packet.encode())
        residue = len(stream) % PACKET_BYTES_PER_CODEWORD
        if residue:
            gap = PACKET_BYTES_PER_CODEWORD - residue
            if gap < OVERHEAD:
                gap += PACKET_BYTES_PER_CODEWORD
            for packet in idle_fill(gap):
                starts.append(len(stream))
                stream.extend(packet.encode())
        return self.encode_bytes(stream, starts, pointer_override, trailing_marker)

    def encode_bytes(self, stream, starts, pointer_override=None, trailing_marker=True):
        pointer_override = pointer_override or {}
        count = len(stream) // PACKET_BYTES_PER_CODEWORD
        first_header = [POINTER_NONE] * count
        for start in reversed(starts):
            index, offset = divmod(start, PACKET_BYTES_PER_CODEWORD)
            if index < count:
                first_header[index] = 1 + offset

        words, codeword_first, marker_index, sent, data = [], [], [], [], []
        for index in range(count):
            pointer = pointer_override.get(index, first_header[index])
            plain = [pointer] + stream[index * PACKET_BYTES_PER_CODEWORD:(index + 1) * PACKET_BYTES_PER_CODEWORD]
            scrambled = self.scrambler.scramble(plain)
            parity = rs.parity(scrambled)
            self.scrambler.send(parity)
            codeword = scrambled + parity
            marker_index.append(len(words))
            words.append(MARKER)
            codeword_first.append(len(words))
            words.extend(symbols_to_words(codeword))
            sent.append(codeword)
            data.append(plain)
        if trailing_marker:
            marker_index.append(len(words))
            words.append(MARKER)
        return LinkStream(words, [True] * len(words), codeword_first, marker_index, sent, data)


def transmit(streams, seed=SCRAMBLER_SEED, **source_options):
    """Frames to link words in one call: returns (packets, LinkStream)."""
    packets = Source(streams, **source_options).packets()
    return packets, LinkEncoder(seed).encode(packets)

