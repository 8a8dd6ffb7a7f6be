#!/usr/bin/env python3
"""Writes the vectors of the parser and router unit bench.

Each case is a folder with stimulus.txt (words, gaps, configuration changes, counter clears and checkpoints),
parser.txt (the parser's tokens) and stream0.txt and stream1.txt (each packer's commands and pixels). The
expectations come from packet_model.py.
"""

import argparse
import os
import random
import sys

from packet_model import (Codeword, ParserModel, RouterConfig, RouterModel, crc16, header_check,
                          DATA_BYTES, TYPE_FIRST, TYPE_FRAME, TYPE_IDLE, TYPE_LINE, WORDS)

NUM_VC = 2
PAYLOAD_BYTES = DATA_BYTES - 1


def packet(vc, packet_type, payload, header_fault=None, crc_fault=False, length=None):
    if length is None:
        length = len(payload)
    header = [(vc << 4) | packet_type, length >> 8, length & 255]
    header.append(header_check(header))
    if header_fault == "check":
        header[3] ^= 0x5A
    crc = crc16(header + payload)
    trailer = [crc >> 8, crc & 255]
    if crc_fault:
        trailer[1] ^= 0x01
    return header + list(payload) + trailer


def video(vc, packet_type, line, pixel, pixels, **faults):
    payload = [line >> 8, line & 255, pixel >> 8, pixel & 255]
    for rgb in pixels:
        payload += [rgb >> 16, (rgb >> 8) & 255, rgb & 255]
    return packet(vc, packet_type, payload, **faults)


class Link:
    """Packets laid into codewords with their pointers, and the bench's commands in order."""

    def __init__(self, rng):
        self.rng = rng
        self.bytes = []
        self.starts = []
        self.commands = []
        self.pending_faults = []

    def add(self, data):
        self.starts.append(len(self.bytes))
        self.bytes += data
        self.emit()

    def idle(self, length):
        self.add(packet(0, TYPE_IDLE, [self.rng.randrange(256) for _ in range(length)]))

    def align(self, data_byte):
        """Pads with an idle packet so that the next header begins at this data byte (1 to 245) of a codeword."""
        gap = (data_byte - 1 - len(self.bytes)) % PAYLOAD_BYTES
        if gap < 6:
            gap += PAYLOAD_BYTES
        self.idle(gap - 6)

    def fill(self):
        """Ends the current codeword on a packet boundary with an idle packet."""
        left = (-len(self.bytes)) % PAYLOAD_BYTES
        if left == 0:
            return
        if left < 6:
            left += PAYLOAD_BYTES
        self.idle(left - 6)
        assert len(self.bytes) % PAYLOAD_BYTES == 0

    def fault(self, **fault):
        """Applies to the next codeword that is completed."""
        self.pending_faults.append(fault)

    def emit(self):
        while len(self.bytes) >= PAYLOAD_BYTES * (self.complete() + 1):
            index = self.complete()
            base = index * PAYLOAD_BYTES
            chunk = self.bytes[base:base + PAYLOAD_BYTES]
            pointer = 255
            for start in self.starts:
                if base <= start < base + PAYLOAD_BYTES:
                    pointer = start - base + 1
                    break
            symbols = [pointer] + chunk + [self.rng.randrange(256) for _ in range(4)]
            codeword = Codeword(symbols)
            for fault in self.pending_faults:
                if "pointer" in fault:
                    codeword.symbols[0] = fault["pointer"]
                codeword.resync |= fault.get("resync", False)
                codeword.uncorr |= fault.get("uncorr", False)
            self.pending_faults = []
            self.commands.append(("codeword", codeword))

    def complete(self):
        return sum(1 for command in self.commands if command[0] == "codeword")

    def gap(self, cycles):
        self.commands.append(("gap", cycles))

    def configure(self, config):
        self.commands.append(("config", config.copy()))

    def clear(self):
        self.commands.append(("clear",))

    def check(self):
        self.commands.append(("check",))


def run_model(link):
    parser = ParserModel()
    router = RouterModel(NUM_VC)
    consumed = 0
    checkpoints = []
    for command in link.commands:
        if command[0] == "codeword":
            parser.codeword(command[1])
            for token in parser.tokens[consumed:]:
                router.token(token)
            consumed = len(parser.tokens)
        elif command[0] == "config":
            router.configure(command[1])
        elif command[0] == "clear":
            parser.clear()
            router.clear()
        elif command[0] == "check":
            checkpoints.append(parser.counters() + router.counters())
    return parser, router, checkpoints


def write_case(folder, link):
    os.makedirs(folder, exist_ok=True)
    parser, router, checkpoints = run_model(link)
    checks = iter(checkpoints)
    gap_after = 1
    with open(os.path.join(folder, "stimulus.txt"), "w") as stimulus:
        for command in link.commands:
            if command[0] == "codeword":
                codeword = command[1]
                for word in range(WORDS):
                    flags = ((word == 0) << 3) | ((word == WORDS - 1) << 2) | (codeword.resync << 1) | codeword.uncorr
                    value = 0
                    for symbol in codeword.word(word):
                        assert 0 <= symbol <= 255
                        value = (value << 8) | symbol
                    stimulus.write(f"W {flags:x} {value:010x}\n")
                if gap_after:
                    stimulus.write(f"I {gap_after}\n")
            elif command[0] == "gap":
                stimulus.write(f"I {command[1]}\n")
            elif command[0] == "config":
                config = command[1]
                enable = sum(bit << i for i, bit in enumerate(config.enable))
                vcs = sum(vc << (4 * i) for i, vc in enumerate(config.vc))
                streams = sum(bit << i for i, bit in enumerate(config.stream))
                stream_enable = config.stream_enable[0] | (config.stream_enable[1] << 1)
                stimulus.write(f"C {enable:x} {vcs:x} {streams:x} {stream_enable:x} "
                               f"{config.h_active[0]:x} {config.v_active[0]:x} "
                               f"{config.h_active[1]:x} {config.v_active[1]:x}\n")
            elif command[0] == "clear":
                stimulus.write("K\n")
            elif command[0] == "check":
                values = next(checks)
                stimulus.write("X " + " ".join(f"{value:x}" for value in values) + "\n")
    with open(os.path.join(folder, "parser.txt"), "w") as tokens:
        for token in parser.tokens:
            if token[0] == "S":
                tokens.write(f"S {token[1]:x} {token[2]:x} {token[3]:x}\n")
            elif token[0] == "D":
                tokens.write(f"D {token[1]:x}\n")
            elif token[0] == "E":
                tokens.write(f"E {int(token[1])}\n")
            else:
                tokens.write("A 0\n")
    for stream in range(2):
        with open(os.path.join(folder, f"stream{stream}.txt"), "w") as tokens:
            for token in router.out[stream]:
                if token[0] == "F":
                    tokens.write("F 0\n")
                elif token[0] == "K":
                    tokens.write(f"K {token[1]:x}\n")
                else:
                    tokens.write(f"P {token[1]:x}\n")
    return parser, router


def lane_coverage(link):
    """Lanes in which header byte 0, header byte 3 and the last crc byte fell, and the shared words."""
    positions = []
    for index, start in enumerate(link.starts):
        end = link.starts[index + 1] if index + 1 < len(link.starts) else len(link.bytes)
        positions.append((start, start + 3, end - 1))
    def place(stream_index):
        codeword, offset = divmod(stream_index, PAYLOAD_BYTES)
        symbol = offset + 1
        return codeword, symbol // 5, symbol % 5
    lanes = {"header start": set(), "header end": set(), "packet end": set()}
    shared = 0
    spanning_words = 0
    spanning_codewords = 0
    for head, check, last in positions:
        if last >= len(link.bytes) - (len(link.bytes) % PAYLOAD_BYTES):
            continue
        lanes["header start"].add(place(head)[2])
        lanes["header end"].add(place(check)[2])
        lanes["packet end"].add(place(last)[2])
        if place(head)[:2] != place(check)[:2]:
            spanning_words += 1
        if place(head)[0] != place(check)[0]:
            spanning_codewords += 1
        if last + 1 < len(link.bytes) and place(last)[:2] == place(last + 1)[:2]:
            shared += 1
    return lanes, shared, spanning_words, spanning_codewords


def video_config(h_active, v_active, mapping):
    assert len(mapping) <= NUM_VC
    config = RouterConfig(NUM_VC)
    for ctx, (vc, stream) in enumerate(mapping):
        config.enable[ctx] = 1
        config.vc[ctx] = vc
        config.stream[ctx] = stream
    config.stream_enable = [1, 1]
    config.h_active = list(h_active)
    config.v_active = list(v_active)
    return config


def frame_packets(vc, stream_h, stream_v, rng, frame, chunk=7):
    """One frame of video packets: type 3, then lines in packets of up to chunk pixels."""
    packets = []
    for line in range(stream_v):
        pixel = 0
        while pixel < stream_h:
            count = min(chunk, stream_h - pixel)
            if line == 0 and pixel == 0:
                kind = TYPE_FRAME
            elif pixel == 0:
                kind = TYPE_FIRST
            else:
                kind = TYPE_LINE
            pixels = [(frame << 20) | (vc << 16) | (line << 8) | (pixel + i) for i in range(count)]
            packets.append((kind, line, pixel, pixels))
            pixel += count
    return packets


def case_lanes(rng):
    """Clean traffic of every length from 0 to 40 bytes and of video, so that every boundary meets every lane."""
    link = Link(rng)
    config = video_config((24, 16), (3, 4), [(1, 0), (2, 1)])
    link.configure(config)
    link.gap(4)
    frames = [frame_packets(1, 24, 3, rng, 1, chunk=5), frame_packets(2, 16, 4, rng, 2, chunk=3)]
    lengths = list(range(0, 41)) * 3
    rng.shuffle(lengths)
    for step, length in enumerate(lengths):
        kind = rng.choice([0, 4, 7, 15])
        vc = rng.choice([1, 2, 3, 9])
        link.add(packet(vc, kind, [rng.randrange(256) for _ in range(length)]))
        for stream in range(2):
            if frames[stream] and step % 2 == stream:
                kind, line, pixel, pixels = frames[stream].pop(0)
                link.add(video(1 + stream, kind, line, pixel, pixels))
    for stream in range(2):
        for kind, line, pixel, pixels in frames[stream]:
            link.add(video(1 + stream, kind, line, pixel, pixels))
    # headers that begin in each of the last five data bytes of a codeword
    for start in range(241, 246):
        link.align(start)
        link.add(packet(3, 0, [rng.randrange(256) for _ in range(rng.randrange(0, 8))]))
    link.fill()
    link.check()
    return link


def case_errors(rng):
    """Pointer, header, length and crc faults, resync and uncorrectable codewords, gaps."""
    link = Link(rng)
    config = video_config((30, 30), (4, 4), [(3, 0), (4, 1)])
    link.configure(config)
    link.gap(4)

    def traffic(count):
        for _ in range(count):
            kind = rng.choice([0, 15, 9])
            link.add(packet(rng.choice([3, 4, 7]), kind, [rng.randrange(256) for _ in range(rng.randrange(0, 60))]))

    traffic(20)
    # valid pointer moved away from the header, both earlier and later
    link.fault(pointer=5)
    traffic(12)
    link.fault(pointer=200)
    traffic(12)
    link.fault(pointer=255)
    traffic(12)
    for bad in (0, 246, 250, 254):
        link.fault(pointer=bad)
        traffic(10)
    # codewords that begin on a packet boundary, with the pointer further on and with none
    for moved in (3, 255):
        link.fill()
        link.fault(pointer=moved)
        traffic(12)
    # a codeword inside one long packet, with a pointer where there is no header
    link.add(packet(3, 0, [rng.randrange(256) for _ in range(700)]))
    link.fault(pointer=100)
    traffic(12)
    link.check()
    # header faults and lengths over 1024
    for _ in range(4):
        traffic(3)
        link.add(packet(4, 0, [rng.randrange(256) for _ in range(20)], header_fault="check"))
        traffic(3)
        link.add(packet(4, 0, [rng.randrange(256) for _ in range(20)], length=1025 + rng.randrange(3000)))
    traffic(10)
    link.check()
    # crc faults in every lane of the last byte
    for length in range(0, 16):
        link.add(packet(7, 0, [rng.randrange(256) for _ in range(length)], crc_fault=True))
        traffic(1)
    link.check()
    # resync and uncorrectable codewords, with video open across them
    frames = frame_packets(3, 30, 4, rng, 5, chunk=9)
    for index, (kind, line, pixel, pixels) in enumerate(frames):
        link.add(video(3, kind, line, pixel, pixels))
        traffic(1)
        if index == 3:
            link.fault(resync=True)
        if index == 7:
            link.fault(uncorr=True)
        if index == 9:
            link.gap(9)
    link.fill()
    link.check()
    return link


def case_router(rng):
    """Video with skips, late packets, realignment, wrap, position faults, unmapped and idle packets,
    configuration changes between packets and a counter clear."""
    link = Link(rng)
    h_active = (20, 12)
    v_active = (3, 5)
    config = video_config(h_active, v_active, [(1, 0), (2, 1)])
    link.configure(config)
    link.gap(4)

    def send(vc, kind, line, pixel, count, frame=0, **faults):
        pixels = [(frame << 20) | (vc << 16) | (line << 8) | (pixel + i) for i in range(count)]
        link.add(video(vc, kind, line, pixel, pixels, **faults))

    # unaligned contexts drop lines until a frame packet
    send(1, TYPE_LINE, 1, 0, 5)
    send(2, TYPE_FIRST, 2, 0, 4)
    # stream 0: frame 0 in order with a hole, a late packet and a skipped line end
    send(1, TYPE_FRAME, 0, 0, 6)
    send(2, TYPE_FRAME, 0, 0, 12)
    send(1, TYPE_LINE, 0, 6, 6)
    send(1, TYPE_LINE, 0, 15, 5)
    send(1, TYPE_LINE, 0, 10, 3)
    send(1, TYPE_FIRST, 2, 0, 7)
    send(2, TYPE_FIRST, 1, 0, 12)
    # frame end reached exactly, then a line packet of the next frame wraps
    send(1, TYPE_LINE, 2, 7, 13)
    send(1, TYPE_FIRST, 1, 0, 20, frame=1)
    # realign in mid frame: skip to the frame end, then frame start
    send(1, TYPE_FRAME, 0, 0, 3, frame=2)
    send(2, TYPE_FRAME, 0, 0, 2, frame=2)
    # position faults: bad length, too many pixels, line out of range, type 2 and 3 off position
    link.add(packet(1, TYPE_LINE, [0, 1, 0, 3, 9, 9]))
    link.add(packet(1, TYPE_LINE, [0, 1]))
    link.add(packet(1, TYPE_LINE, [0, 1, 0, 3]))
    send(1, TYPE_LINE, 1, 18, 3)
    send(1, TYPE_LINE, 3, 0, 2)
    send(1, TYPE_FIRST, 1, 2, 2)
    send(1, TYPE_FRAME, 1, 0, 2)
    # unmapped, idle and data packets
    link.add(packet(9, TYPE_LINE, [0, 0, 0, 0, 1, 2, 3]))
    link.add(packet(9, TYPE_IDLE, [1, 2, 3]))
    link.add(packet(2, 0, [5] * 10))
    link.add(packet(7, 0, [5] * 10))
    send(1, TYPE_LINE, 0, 3, 4, frame=2)
    send(2, TYPE_LINE, 0, 2, 5, frame=2)
    # a crc fault still passes its pixels
    send(2, TYPE_LINE, 0, 7, 2, frame=2, crc_fault=True)
    link.fill()
    link.gap(12)
    link.check()
    link.clear()

    # new configuration between packets: vc 2 moves to stream 0 with a new width, vc 7 takes stream 1
    config = video_config((8, 12), (3, 5), [(2, 0), (7, 1)])
    link.configure(config)
    link.gap(4)
    send(2, TYPE_LINE, 0, 0, 4, frame=3)
    send(2, TYPE_FRAME, 0, 0, 8, frame=3)
    send(7, TYPE_FRAME, 0, 0, 12, frame=3)
    send(2, TYPE_FIRST, 2, 0, 8, frame=3)
    send(7, TYPE_FIRST, 4, 0, 12, frame=3)
    send(7, TYPE_LINE, 3, 0, 12, frame=3)
    send(2, TYPE_FRAME, 0, 0, 8, frame=4)
    send(7, TYPE_FRAME, 0, 0, 1, frame=4)
    link.fill()

    # stream 1 disabled: its context drops everything and loses alignment
    config.stream_enable = [1, 0]
    link.configure(config)
    link.gap(4)
    send(7, TYPE_LINE, 0, 1, 3, frame=4)
    send(2, TYPE_LINE, 0, 0, 8, frame=4)
    link.fill()
    config.stream_enable = [1, 1]
    link.configure(config)
    link.gap(4)
    send(7, TYPE_LINE, 0, 4, 3, frame=4)
    send(7, TYPE_FRAME, 0, 0, 6, frame=5)
    link.fill()

    # a disabled context on vc 5 is passed over: context 1 takes the packets to stream 0
    config = video_config((8, 12), (3, 5), [(5, 1), (5, 0)])
    config.enable[0] = 0
    link.configure(config)
    link.gap(4)
    send(5, TYPE_FRAME, 0, 0, 5, frame=6)
    send(5, TYPE_LINE, 0, 5, 3, frame=6)
    link.fill()

    # two contexts on vc 5, one per stream: the lower one takes the packets
    config = video_config((8, 12), (3, 5), [(5, 0), (5, 1)])
    link.configure(config)
    link.gap(4)
    send(5, TYPE_FRAME, 0, 0, 5, frame=7)
    send(5, TYPE_LINE, 0, 6, 2, frame=7)
    link.fill()

    # routed packets cut short by a pointer into their body; the start offsets leave 0, 1 and 2 residue bytes
    config = video_config((200, 12), (4, 5), [(5, 0), (5, 1)])
    link.configure(config)
    link.gap(4)
    send(5, TYPE_FRAME, 0, 0, 10, frame=8)
    pixel = 10
    for start in (200, 201, 202, 203):
        link.fill()
        link.align(start)
        send(5, TYPE_LINE, 0, pixel, 30, frame=8)
        link.fault(pointer=2)
        pixel += 30
    # a video packet of a wrong length that is cut before its position arrives is still a position error
    link.fill()
    link.align(241)
    link.add(packet(5, TYPE_LINE, [0, 0, 0, 9, 1, 2, 3, 4]))
    link.fault(pointer=255)
    link.fill()
    send(5, TYPE_LINE, 0, pixel, 30, frame=8)
    link.fill()
    link.gap(12)
    link.check()
    return link


def case_faults(rng):
    """Headers across the codeword boundary under pointer, header and resync faults, then dense random faults."""
    link = Link(rng)
    config = video_config((30, 30), (4, 4), [(3, 0), (4, 1)])
    link.configure(config)
    link.gap(4)

    def long_packet():
        link.add(packet(3, 0, [rng.randrange(256) for _ in range(rng.randrange(12, 40))]))

    def short_packets(count):
        for _ in range(count):
            link.add(packet(rng.choice([3, 4]), rng.choice([0, 15]), [rng.randrange(256) for _ in range(rng.randrange(0, 4))]))

    for start in range(240, 246):
        header_end = start + 3 - PAYLOAD_BYTES
        # clean; a pointer inside the header; a pointer just after the header; a header fault; a resync
        for fault in ("none", "inside", "after", "header", "resync", "uncorr"):
            # a fresh codeword, so that the parser is in sync when the header arrives
            link.fill()
            short_packets(2)
            link.align(start)
            if fault == "header":
                link.add(packet(3, 0, [rng.randrange(256) for _ in range(20)], header_fault="check"))
            else:
                long_packet()
            if fault == "inside" and header_end >= 1:
                link.fault(pointer=rng.randrange(1, header_end + 1))
            elif fault == "after" and 1 <= header_end <= 3:
                link.fault(pointer=rng.randrange(header_end + 1, 5))
            elif fault in ("resync", "uncorr"):
                link.fault(**{fault: True})
            short_packets(3)
    link.check()

    # a pointer into the body of a packet from the last codeword, and a length over 1024, both in sync
    for pointer in (1, 2, 30, 245):
        link.fill()
        short_packets(2)
        link.add(packet(3, 0, [rng.randrange(256) for _ in range(300)]))
        link.fault(pointer=pointer)
        short_packets(3)
        link.fill()
        short_packets(2)
        link.add(packet(4, 0, [rng.randrange(256) for _ in range(10)], length=1025 + pointer))
        short_packets(3)
    link.check()

    # a restart in lane 0 or 1 on a header that completes in the same word, good and bad
    for data_byte in (1, 5, 6, 10, 11):
        for header_fault in (None, "check"):
            link.fault(resync=True)
            link.fill()
            link.align(data_byte)
            link.add(packet(4, 0, [rng.randrange(256) for _ in range(rng.randrange(0, 9))], header_fault=header_fault))
            short_packets(4)
    link.check()

    # dense random faults on short packets
    for _ in range(900):
        roll = rng.random()
        if roll < 0.04:
            link.fault(pointer=rng.choice([0, 255, 246, rng.randrange(1, 246)]))
        elif roll < 0.05:
            link.fault(resync=True)
        elif roll < 0.06:
            link.fault(uncorr=True)
        link.add(packet(rng.choice([3, 4, 8]), rng.choice([0, 1, 15]),
                        [rng.randrange(256) for _ in range(rng.choice([0, 1, 2, 3, rng.randrange(0, 30)]))],
                        header_fault="check" if rng.random() < 0.02 else None,
                        length=1025 if rng.random() < 0.01 else None,
                        crc_fault=rng.random() < 0.03))
    link.fill()
    link.check()
    return link


def case_random(rng):
    """A long mixed run under random faults."""
    link = Link(rng)
    h_active = (40, 31)
    v_active = (5, 3)
    config = video_config(h_active, v_active, [(1, 0), (2, 1)])
    link.configure(config)
    link.gap(4)
    streams = [frame_packets(1, 40, 5, rng, 0, chunk=11) * 3, frame_packets(2, 31, 3, rng, 0, chunk=13) * 4]
    frame_number = [0, 0]
    step = 0
    while streams[0] or streams[1]:
        step += 1
        roll = rng.random()
        if roll < 0.03:
            link.fault(pointer=rng.choice([0, 255, 250, rng.randrange(1, 246)]))
        elif roll < 0.05:
            link.fault(resync=True)
        elif roll < 0.06:
            link.fault(uncorr=True)
        if rng.random() < 0.3:
            link.add(packet(rng.choice([1, 2, 5, 9]), rng.choice([0, 15, 6]),
                            [rng.randrange(256) for _ in range(rng.randrange(0, 30))],
                            header_fault="check" if rng.random() < 0.03 else None,
                            crc_fault=rng.random() < 0.05))
        stream = rng.randrange(2)
        if streams[stream]:
            kind, line, pixel, pixels = streams[stream].pop(0)
            if kind == TYPE_FRAME:
                frame_number[stream] += 1
            if rng.random() < 0.04:
                continue
            pixels = [(frame_number[stream] << 20) | value for value in pixels]
            # now and then a packet across the codeword boundary is cut by a pointer into its body
            cut = len(pixels) >= 11 and rng.random() < 0.08
            if cut:
                link.align(rng.randrange(215, 235))
            link.add(video(1 + stream, kind, line, pixel, pixels, crc_fault=rng.random() < 0.03))
            if cut:
                link.fault(pointer=rng.randrange(1, 9))
        if rng.random() < 0.02:
            link.gap(rng.randrange(2, 8))
    link.fill()
    link.check()
    return link


def false_header(rng, vc, data_byte):
    """A data packet of VC 9 for a codeword's data byte 1 whose payload holds, at data byte data_byte, the header of
    a video packet of VC vc that passes its check."""
    head = [(vc << 4) | TYPE_LINE, 0, 40]
    head.append(header_check(head))
    payload = [rng.randrange(256) for _ in range(180)]
    payload[data_byte - 5:data_byte - 1] = head
    return packet(9, 0, payload)


def video_sender(link, rng):
    """Video of VC 3 to stream 0 and VC 4 to stream 1, a packet of each stream per step."""
    frames = [[], []]
    for frame in range(1, 4):
        frames[0] += frame_packets(3, 30, 4, rng, frame, chunk=5)
        frames[1] += frame_packets(4, 30, 4, rng, frame, chunk=6)

    def send(steps):
        for _ in range(steps):
            for stream in range(2):
                kind, line, pixel, pixels = frames[stream].pop(0)
                link.add(video(3 + stream, kind, line, pixel, pixels))
    return send


def case_resync(rng):
    """Codewords with the resync mark only prime the descrambler, whatever their pointer names."""
    link = Link(rng)
    link.configure(video_config((30, 30), (4, 4), [(3, 0), (4, 1)]))
    link.gap(4)
    send = video_sender(link, rng)
    send(4)
    link.fill()

    # a pointer at a header that passes its check, then the parser starts at the next codeword's pointer
    link.fault(resync=True, pointer=60)
    link.add(false_header(rng, 3, 60))
    send(4)
    link.check()
    # an invalid pointer is not counted
    link.fill()
    link.fault(resync=True, pointer=250)
    send(5)
    link.fill()
    link.check()
    # two codewords in a row
    link.fault(resync=True, pointer=60)
    link.add(false_header(rng, 4, 60))
    link.fill()
    link.fault(resync=True, pointer=100)
    link.add(false_header(rng, 3, 100))
    send(6)
    link.fill()
    link.check()
    return link


def case_refill(rng):
    """A codeword after an uncorrectable one only refills the descrambler history, whatever its pointer names."""
    link = Link(rng)
    link.configure(video_config((30, 30), (4, 4), [(3, 0), (4, 1)]))
    link.gap(4)
    send = video_sender(link, rng)
    send(4)
    link.fill()

    # codeword k uncorrectable, k + 1 with its pointer at a header that passes its check, k + 2 with its own pointer
    link.fault(uncorr=True)
    send(3)
    link.fill()
    link.fault(pointer=60)
    link.add(false_header(rng, 3, 60))
    send(3)
    link.check()
    # k + 1 uncorrectable as well, so k + 2 only refills the history
    link.fill()
    link.fault(uncorr=True)
    send(3)
    link.fill()
    link.fault(uncorr=True, pointer=60)
    link.add(false_header(rng, 4, 60))
    link.fill()
    link.fault(pointer=100)
    link.add(false_header(rng, 3, 100))
    send(3)
    link.check()
    # k + 1 with the resync mark: k + 2 is parsed
    link.fill()
    link.fault(uncorr=True)
    send(3)
    link.fill()
    link.fault(resync=True, pointer=60)
    link.add(false_header(rng, 3, 60))
    send(3)
    link.check()
    # an invalid pointer in k + 1 is not counted
    link.fill()
    link.fault(uncorr=True)
    send(3)
    link.fill()
    link.fault(pointer=250)
    send(6)
    link.fill()
    send(2)
    link.fill()
    link.check()
    return link


# situations of the parser rules that the cases must reach
REQUIRED = [
    "mismatch, packet open, pointer earlier", "mismatch, packet open, pointer later", "mismatch, no packet open",
    "mismatch, header from the last codeword", "mismatch, pointer inside a header from the last codeword",
    "header check error", "length error", "header error with the pointer ahead", "invalid pointer in sync",
    "invalid pointer out of sync", "pointer out of sync", "resync or uncorrectable, packet open",
    "resync or uncorrectable, header open", "start and end in one word", "refill after an uncorrectable codeword",
    "refill that is itself flagged",
]

REQUIRED_ROUTER = [
    "aligned context changed", "routed packet aborted", "routed packet aborted with a partial pixel", "unmapped",
    "position error, no position", "position error, length", "position error, length, cut before the position",
    "position error, rule 1", "aligned by a frame packet",
    "realigned with a skip to the frame end", "frame packet at the frame end", "dropped while unaligned",
    "line packet at the frame end", "late packet", "skip to the packet",
]

def set_contexts(count):
    global NUM_VC
    if not 2 <= count <= 8:
        sys.exit(f"the router has 2 to 8 contexts, not {count}")
    NUM_VC = count


CASES = {
    "lanes": case_lanes,
    "errors": case_errors,
    "faults": case_faults,
    "router": case_router,
    "random": case_random,
    "resync": case_resync,
    "refill": case_refill,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="where the case folders are written")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--num-vc", type=int, default=NUM_VC, help="router contexts, 2 to 8")
    arguments = parser.parse_args()
    set_contexts(arguments.num_vc)
    seen = {}
    for name, builder in CASES.items():
        rng = random.Random(f"{arguments.seed}-{name}")
        link = builder(rng)
        parser_model, router_model = write_case(os.path.join(arguments.folder, name), link)
        lanes, shared, spanning_words, spanning_codewords = lane_coverage(link)
        tokens = parser_model.tokens
        print(f"{name}: {len(link.commands)} commands, {sum(1 for t in tokens if t[0] == 'S')} starts, "
              f"{sum(1 for t in tokens if t[0] == 'A')} aborts, parser counters {parser_model.counters()}, "
              f"router counters {router_model.counters()}, pixels {len(router_model.out[0])}+{len(router_model.out[1])}")
        print(f"  lanes: " + ", ".join(f"{key} {sorted(value)}" for key, value in lanes.items())
              + f"; words shared by an end and a start {shared}; headers across words {spanning_words}, "
              f"across codewords {spanning_codewords}")
        print("  " + "; ".join(f"{key} {value}" for key, value in sorted(parser_model.seen.items())))
        print("  " + "; ".join(f"{key} {value}" for key, value in sorted(router_model.seen.items())))
        for key, value in list(parser_model.seen.items()) + list(router_model.seen.items()):
            seen[key] = seen.get(key, 0) + value
        if name == "lanes":
            for key, value in lanes.items():
                if value != set(range(5)):
                    sys.exit(f"lanes case misses a lane for {key}: {sorted(value)}")
            if spanning_codewords == 0:
                sys.exit("lanes case has no header across codewords")
    missing = [situation for situation in REQUIRED + REQUIRED_ROUTER if situation not in seen]
    if missing:
        sys.exit("no case reaches: " + ", ".join(missing))


if __name__ == "__main__":
    main()
