import binascii
from dataclasses import dataclass

HEADER_BYTES = 4
CRC_BYTES = 2
POSITION_BYTES = 4
MAX_PAYLOAD = 1024
MAX_PIXELS = 340
OVERHEAD = HEADER_BYTES + CRC_BYTES

TYPE_CONTINUE = 1
TYPE_LINE_START = 2
TYPE_FRAME_START = 3
TYPE_IDLE = 15
VIDEO_TYPES = (TYPE_CONTINUE, TYPE_LINE_START, TYPE_FRAME_START)


def crc8(data, value=0):
    for byte in data:
        value ^= byte
        for _ in range(8):
            value = ((value << 1) ^ 0x07) & 0xFF if value & 0x80 else (value << 1) & 0xFF
    return value


def crc16(data, value=0xFFFF):
    return binascii.crc_hqx(bytes(data), value)


def crc16_bitwise(data, value=0xFFFF):
    for byte in data:
        value ^= byte << 8
        for _ in range(8):
            value = ((value << 1) ^ 0x1021) & 0xFFFF if value & 0x8000 else (value << 1) & 0xFFFF
    return value


def header_bytes(vc, packet_type, length):
    first = [((vc & 0xF) << 4) | (packet_type & 0xF), (length >> 8) & 0xFF, length & 0xFF]
    return first + [crc8(first)]


def pixels_to_bytes(pixels):
    data = []
    for pixel in pixels:
        data.extend(((pixel >> 16) & 0xFF, (pixel >> 8) & 0xFF, pixel & 0xFF))
    return data


def bytes_to_pixels(data):
    return [(data[i] << 16) | (data[i + 1] << 8) | data[i + 2] for i in range(0, len(data) - 2, 3)]


@dataclass
class Packet:
    """One packet as sent. The xor fields and length override corrupt it on purpose."""

    vc: int
    type: int
    payload: bytes
    stream: int = None
    line: int = None
    pixel: int = None
    header_xor: int = 0
    crc_xor: int = 0
    length_override: int = None

    @property
    def length(self):
        return len(self.payload) + OVERHEAD

    def encode(self):
        length = len(self.payload) if self.length_override is None else self.length_override
        first = [((self.vc & 0xF) << 4) | (self.type & 0xF), (length >> 8) & 0xFF, length & 0xFF]
        header = first + [crc8(first)]
        header = [b ^ ((self.header_xor >> (24 - 8 * i)) & 0xFF) for i, b in enumerate(header)]
        body = header + list(self.payload)
        crc = crc16(body) ^ self.crc_xor
        return body + [(crc >> 8) & 0xFF, crc & 0xFF]

    def corrupt_header(self, bit=0):
        """Flips one header bit (0 is bit 7 of byte 0), so the header check fails."""
        self.header_xor ^= 1 << (31 - bit)

    def corrupt_crc(self, mask=0x0001):
        self.crc_xor ^= mask


def video_packet(vc, packet_type, line, pixel, pixels, stream=None):
    payload = bytes([(line >> 8) & 0xFF, line & 0xFF, (pixel >> 8) & 0xFF, pixel & 0xFF] + pixels_to_bytes(pixels))
    return Packet(vc, packet_type, payload, stream=stream, line=line, pixel=pixel)


def idle_packet(length=0, vc=0):
    return Packet(vc, TYPE_IDLE, bytes(length))


def data_packet(vc, packet_type, payload):
    return Packet(vc, packet_type, bytes(payload))
