from dataclasses import dataclass, field

from .packets import CRC_BYTES, HEADER_BYTES, MAX_PAYLOAD, crc8, crc16

DATA_BYTES = 246
POINTER_NONE = 255


def pointer_valid(pointer):
    return 1 <= pointer <= DATA_BYTES - 1


@dataclass
class ReceivedPacket:
    vc: int
    type: int
    length: int
    header: list
    codeword: int
    payload: list = field(default_factory=list)
    crc: list = field(default_factory=list)
    crc_ok: bool = None
    aborted: bool = False

    @property
    def complete(self):
        return self.crc_ok is not None


@dataclass
class ParserCounters:
    packets: int = 0
    header_errors: int = 0
    crc_errors: int = 0
    pointer_errors: int = 0


class Parser:
    def __init__(self, on_packet=None, on_start=None):
        self.in_sync = False
        self.header = []
        self.current = None
        self.remaining = 0
        self.counters = ParserCounters()
        self.events = []
        self.packets = []
        self.on_packet = on_packet
        self.on_start = on_start
        self.codeword_index = -1
        self.after_uncorrectable = False

    def _start(self, packet):
        self.current = packet
        self.remaining = packet.length + CRC_BYTES
        if self.on_start is not None:
            self.on_start(packet)

    def _emit(self, packet):
        self.packets.append(packet)
        if self.on_packet is not None:
            self.on_packet(packet)

    def _abort(self):
        if self.current is not None:
            self.current.aborted = True
            self._emit(self.current)
        self.current = None
        self.header = []
        self.remaining = 0

    def _error(self, kind):
        if kind == "header":
            self.counters.header_errors += 1
        elif kind == "crc":
            self.counters.crc_errors += 1
        else:
            self.counters.pointer_errors += 1
        self.events.append((self.codeword_index, kind))

    def _header_packet(self):
        vc = self.header[0] >> 4
        packet_type = self.header[0] & 0xF
        length = (self.header[1] << 8) | self.header[2]
        if crc8(self.header[:3]) != self.header[3] or length > MAX_PAYLOAD:
            return None
        return ReceivedPacket(vc, packet_type, length, list(self.header), self.codeword_index)

    def codeword(self, data, resync=False, uncorrectable=False):
        """Takes the 246 descrambled data bytes of one delivered codeword."""
        self.codeword_index += 1
        pointer = data[0]

        # the codeword after an uncorrectable one only refills the descrambler history, since its first 58 bits,
        # the pointer included, were descrambled with the uncorrected bits
        refill = self.after_uncorrectable
        self.after_uncorrectable = uncorrectable
        if resync or uncorrectable or refill:
            self._abort()
            self.in_sync = False
            return

        if not self.in_sync:
            if pointer == POINTER_NONE:
                return
            if not pointer_valid(pointer):
                self._error("pointer")
                return
            self.in_sync = True
            self._abort()
            self._parse(data, pointer)
            return

        # the first header that the own count places in this codeword
        position = 1
        starting = None
        if self.header:
            # a header that began in the last codeword is checked only when the pointer lies beyond it
            missing = HEADER_BYTES - len(self.header)
            if pointer == POINTER_NONE or (pointer_valid(pointer) and pointer > missing):
                self.header.extend(data[1:1 + missing])
                position = 1 + missing
                starting = self._header_packet()
                self.header = []
                if starting is None:
                    self._error("header")
                    self._restart(data, pointer)
                    return
                expected = self._header_at(position + starting.length + CRC_BYTES)
            else:
                expected = None
        elif self.current is not None:
            expected = self._header_at(position + self.remaining)
        else:
            expected = position

        # on a mismatch the open packet gets no byte of this codeword
        if expected != pointer:
            self._error("pointer")
            self._abort()
            self._restart(data, pointer)
            return

        if starting is not None:
            self._start(starting)
        self._parse(data, position)

    @staticmethod
    def _header_at(position):
        return position if position < DATA_BYTES else POINTER_NONE

    def _restart(self, data, pointer):
        """Restarts at a valid pointer, or waits out of sync for the next codeword."""
        self.in_sync = pointer_valid(pointer)
        if self.in_sync:
            self._parse(data, pointer)

    def _parse(self, data, position):
        while position < DATA_BYTES:
            if self.current is None:
                take = min(HEADER_BYTES - len(self.header), DATA_BYTES - position)
                self.header.extend(data[position:position + take])
                position += take
                if len(self.header) < HEADER_BYTES:
                    return
                packet = self._header_packet()
                self.header = []
                if packet is None:
                    self._error("header")
                    self.in_sync = False
                    return
                self._start(packet)
                continue

            take = min(self.remaining, DATA_BYTES - position)
            chunk = data[position:position + take]
            payload_left = self.current.length - len(self.current.payload)
            self.current.payload.extend(chunk[:payload_left])
            self.current.crc.extend(chunk[payload_left:])
            self.remaining -= take
            position += take
            if self.remaining == 0:
                packet = self.current
                received = (packet.crc[0] << 8) | packet.crc[1]
                packet.crc_ok = crc16(packet.header + packet.payload) == received
                if packet.crc_ok:
                    self.counters.packets += 1
                else:
                    self._error("crc")
                self.current = None
                self._emit(packet)
