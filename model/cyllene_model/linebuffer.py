from dataclasses import dataclass

import numpy as np

RING_BYTES = 4096
RING_WORDS = 512
WORD_BYTES = 8
POINTER_MODULO = 1024
MIDPOINT_WORDS = 256
QUARTER_WORDS = 128
UNWRITTEN = -1


@dataclass
class Frame:
    """One frame as the router wrote it. Pixels never written hold UNWRITTEN."""

    pixels: np.ndarray
    h_active: int
    v_active: int
    written_to: int = 0
    complete: bool = False

    def displayed(self, fill):
        image = np.where(self.pixels == UNWRITTEN, fill, self.pixels)
        return image.reshape(self.v_active, self.h_active)

    def filled_count(self):
        return int(np.count_nonzero(self.pixels == UNWRITTEN))


class FrameAssembler:
    def __init__(self, h_active, v_active, enabled=True):
        self.h_active = h_active
        self.v_active = v_active
        self.enabled = enabled
        self.frames = []
        self.current = None
        self.position = 0
        self.commands = []

    def _close(self):
        if self.current is not None:
            self.current.written_to = self.position
            self.current.complete = self.position == self.h_active * self.v_active

    def frame_start(self):
        self.commands.append(("frame_start",))
        if not self.enabled:
            return
        self._close()
        size = self.h_active * self.v_active
        self.current = Frame(np.full(size, UNWRITTEN, dtype=np.int32), self.h_active, self.v_active)
        self.frames.append(self.current)
        self.position = 0

    def skip(self, count):
        if count == 0:
            return
        self.commands.append(("skip", count))
        if self.enabled and self.current is not None:
            self.position += count

    def pixels(self, data):
        count = len(data) // 3
        self.commands.append(("pixels", count))
        if not self.enabled or self.current is None:
            return
        raw = np.asarray(data, dtype=np.int32).reshape(count, 3)
        values = (raw[:, 0] << 16) | (raw[:, 1] << 8) | raw[:, 2]
        end = min(self.position + count, self.current.pixels.size)
        self.current.pixels[self.position:end] = values[:end - self.position]
        self.position += count

    def finish(self):
        self._close()


class LineBuffer:
    def __init__(self, fill=0):
        self.memory = bytearray(RING_BYTES)
        self.write_byte = 0
        self.read_byte = 0
        self.frame_start_byte = None
        self.fill = fill
        self.fill_bytes = [(fill >> 16) & 0xFF, (fill >> 8) & 0xFF, fill & 0xFF]

    @property
    def write_pointer(self):
        return (self.write_byte // WORD_BYTES) % POINTER_MODULO

    @property
    def read_pointer(self):
        return (self.read_byte // WORD_BYTES) % POINTER_MODULO

    @property
    def occupancy(self):
        return (self.write_pointer - self.read_pointer) % POINTER_MODULO

    def word(self, index):
        start = (index % RING_WORDS) * WORD_BYTES
        return int.from_bytes(self.memory[start:start + WORD_BYTES], "big")

    @property
    def frame_start_pointer(self):
        return self.frame_start_byte % RING_BYTES

    def frame_start(self):
        self.frame_start_byte = self.write_byte

    def skip(self, count):
        self.write_byte += 3 * count

    def pixels(self, data):
        for byte in data:
            self.memory[self.write_byte % RING_BYTES] = byte
            self.write_byte += 1

    def align(self):
        """The pixel side starts a frame at the last frame-start pointer."""
        self.read_byte = self.frame_start_byte

    def read_pixel(self):
        value = 0
        for k in range(3):
            address = self.read_byte % RING_BYTES
            # the byte will next be read one lap later, one byte further on in its pixel
            phase = (self.read_byte - self.frame_start_byte + RING_BYTES) % 3
            value = (value << 8) | self.memory[address]
            self.memory[address] = self.fill_bytes[phase]
            self.read_byte += 1
        return value
