"""Transaction model of the packet parser and the VC router.

The parser model follows the parser rules byte by byte and gives a list of tokens in the order in which the
parser's outputs carry them: ("S", vc, type, length), ("D", byte), ("E", crc_ok) and ("A",). The router model
takes those tokens and gives, for each stream, ("F",) for a frame start, ("K", count) for a skip and
("P", rgb) for a pixel. Timing is not modelled, only order and counts.
"""

MAX_LENGTH = 1024
TYPE_LINE = 1
TYPE_FIRST = 2
TYPE_FRAME = 3
TYPE_IDLE = 15
WORDS = 50
DATA_BYTES = 246


def header_check(bytes3):
    value = 0
    for byte in bytes3:
        value ^= byte
        for _ in range(8):
            value = ((value << 1) ^ 0x07) & 0xFF if value & 0x80 else (value << 1) & 0xFF
    return value


def crc16(data, value=0xFFFF):
    for byte in data:
        value ^= byte << 8
        for _ in range(8):
            value = ((value << 1) ^ 0x1021) & 0xFFFF if value & 0x8000 else (value << 1) & 0xFFFF
    return value


class Codeword:
    def __init__(self, symbols, resync=False, uncorr=False):
        assert len(symbols) == 5 * WORDS
        self.symbols = list(symbols)
        self.resync = resync
        self.uncorr = uncorr

    def word(self, index):
        return self.symbols[5 * index:5 * index + 5]


class ParserModel:
    def __init__(self):
        self.sync = False
        self.first_open = False
        self.in_body = False
        self.header = []
        self.packet = None
        self.tokens = []
        self.good = 0
        self.header_errors = 0
        self.crc_errors = 0
        self.pointer_errors = 0
        self.word_number = 0
        self.after_uncorr = False
        self.seen = {}

    def counters(self):
        return [self.good, self.header_errors, self.crc_errors, self.pointer_errors]

    def clear(self):
        self.good = self.header_errors = self.crc_errors = self.pointer_errors = 0

    def note(self, situation):
        self.seen[situation] = self.seen.get(situation, 0) + 1

    def expected_pointer(self, symbols, pointer):
        """The first header that the own count places in this codeword, 255 if none, None when a header from
        the last codeword fails its check and the pointer lies beyond it, and -1 when the pointer falls inside
        that header."""
        if self.in_body:
            packet = self.packet
            end = 1 + packet["length"] + 2 - (len(packet["bytes"]) - 4)
        elif self.header:
            missing = 4 - len(self.header)
            if pointer <= missing:
                return -1
            header = self.header + symbols[1:1 + missing]
            length = (header[1] << 8) | header[2]
            if header_check(header[:3]) != header[3] or length > MAX_LENGTH:
                return None
            end = 1 + missing + length + 2
        else:
            end = 1
        return end if end < DATA_BYTES else 255

    def codeword(self, codeword):
        pointer = codeword.symbols[0]
        # the codeword after an uncorrectable one only refills the descrambler history
        refill = self.after_uncorr
        self.after_uncorr = codeword.uncorr
        if refill:
            self.note("refill after an uncorrectable codeword" if not (codeword.resync or codeword.uncorr)
                      else "refill that is itself flagged")
        if codeword.resync or codeword.uncorr or refill:
            self.note("resync or uncorrectable, packet open" if self.sync and self.in_body
                      else "resync or uncorrectable, header open" if self.sync and self.header
                      else "resync or uncorrectable, no packet open")
            if self.sync and self.in_body:
                self.tokens.append(("A",))
            self.lose_sync()
            self.word_number += WORDS
            return
        if pointer == 0 or 246 <= pointer <= 254:
            self.note("invalid pointer in sync" if self.sync else "invalid pointer out of sync")
            self.pointer_errors += 1
            if self.sync and self.in_body:
                self.tokens.append(("A",))
            self.lose_sync()
        else:
            self.first_open = pointer != 255
            if self.sync:
                expected = self.expected_pointer(codeword.symbols, pointer)
                if expected is not None and expected != pointer:
                    # the open packet gets no byte of this codeword, and the parser restarts at the pointer
                    self.note("mismatch, pointer inside a header from the last codeword" if expected == -1
                              else "mismatch, header from the last codeword" if self.header
                              else "mismatch, packet open, pointer earlier" if self.in_body and pointer < expected
                              else "mismatch, packet open, pointer later" if self.in_body
                              else "mismatch, no packet open")
                    self.pointer_errors += 1
                    if self.in_body:
                        self.tokens.append(("A",))
                    self.lose_sync()
                    self.first_open = pointer != 255
        for word in range(WORDS):
            for lane in range(5):
                symbol = 5 * word + lane
                if 1 <= symbol < DATA_BYTES:
                    self.byte(codeword.symbols[symbol], symbol == pointer)
            self.word_number += 1

    def lose_sync(self):
        self.sync = False
        self.first_open = False
        self.in_body = False
        self.header = []
        self.packet = None

    def byte(self, value, pointer_here):
        if self.first_open and pointer_here:
            if not self.sync:
                self.note("pointer out of sync")
                self.sync = True
                self.in_body = False
                self.header = []
            else:
                # the check at the start of the codeword leaves no other case in sync
                assert not self.in_body and not self.header
            self.first_open = False
        if not self.sync:
            return
        if not self.in_body:
            self.header.append(value)
            if len(self.header) == 4:
                length = (self.header[1] << 8) | self.header[2]
                if header_check(self.header[:3]) != self.header[3] or length > MAX_LENGTH:
                    self.note("header check error" if header_check(self.header[:3]) != self.header[3]
                              else "length error")
                    if self.first_open:
                        self.note("header error with the pointer ahead")
                    self.header_errors += 1
                    self.sync = False
                    self.header = []
                    return
                self.packet = {"bytes": list(self.header), "length": length,
                               "start_word": self.word_number}
                self.tokens.append(("S", self.header[0] >> 4, self.header[0] & 15, length))
                self.in_body = True
                self.header = []
            return
        packet = self.packet
        packet["bytes"].append(value)
        index = len(packet["bytes"]) - 4
        if index <= packet["length"]:
            self.tokens.append(("D", value))
        if index == packet["length"] + 2:
            body = packet["bytes"]
            received = (body[-2] << 8) | body[-1]
            crc_ok = crc16(body[:-2]) == received
            if packet["start_word"] == self.word_number:
                self.note("start and end in one word")
            if crc_ok:
                self.good += 1
            else:
                self.crc_errors += 1
            self.tokens.append(("E", crc_ok))
            self.in_body = False
            self.packet = None


class RouterConfig:
    def __init__(self, num_vc):
        self.enable = [0] * num_vc
        self.vc = [0] * num_vc
        self.stream = [0] * num_vc
        self.stream_enable = [0, 0]
        self.h_active = [1920, 1920]
        self.v_active = [720, 720]

    def copy(self):
        other = RouterConfig(len(self.enable))
        other.enable = list(self.enable)
        other.vc = list(self.vc)
        other.stream = list(self.stream)
        other.stream_enable = list(self.stream_enable)
        other.h_active = list(self.h_active)
        other.v_active = list(self.v_active)
        return other


class RouterModel:
    def __init__(self, num_vc):
        self.num_vc = num_vc
        self.config = RouterConfig(num_vc)
        self.aligned = [False] * num_vc
        self.position = [0] * num_vc
        self.packet = None
        self.out = [[], []]
        self.vc_packets = [0] * num_vc
        self.unmapped = 0
        self.position_errors = 0
        self.seen = {}

    def note(self, situation):
        self.seen[situation] = self.seen.get(situation, 0) + 1

    def counters(self):
        return [self.unmapped, self.position_errors] + self.vc_packets

    def clear(self):
        self.unmapped = 0
        self.position_errors = 0
        self.vc_packets = [0] * self.num_vc

    def configure(self, new):
        old = self.config
        for i in range(self.num_vc):
            stream = new.stream[i]
            changed = (new.enable[i] != old.enable[i] or new.vc[i] != old.vc[i] or new.stream[i] != old.stream[i]
                       or new.stream_enable[stream] != old.stream_enable[stream]
                       or new.h_active[stream] != old.h_active[stream]
                       or new.v_active[stream] != old.v_active[stream])
            if changed:
                if self.aligned[i]:
                    self.note("aligned context changed")
                self.aligned[i] = False
        self.config = new.copy()

    def token(self, token):
        kind = token[0]
        if kind == "S":
            self.start(token[1], token[2], token[3])
        elif kind == "D":
            self.data(token[1])
        elif kind == "E":
            packet = self.packet
            if packet["hit"] and token[1]:
                self.vc_packets[packet["ctx"]] += 1
            self.packet = None
        elif kind == "A":
            packet = self.packet
            if packet and packet["misfit"] and packet["payload"] < 4:
                self.note("position error, length, cut before the position")
            if packet and packet["route"]:
                self.note("routed packet aborted with a partial pixel" if packet["residue"]
                          else "routed packet aborted")
            self.packet = None

    def start(self, vc, packet_type, length):
        config = self.config
        ctx = None
        if packet_type != TYPE_IDLE:
            for i in range(self.num_vc):
                if config.enable[i] and config.vc[i] == vc:
                    ctx = i
                    break
        if ctx is None and packet_type != TYPE_IDLE:
            self.note("unmapped")
            self.unmapped += 1
        video = (ctx is not None and packet_type in (TYPE_LINE, TYPE_FIRST, TYPE_FRAME)
                 and config.stream_enable[config.stream[ctx]])
        stream = config.stream[ctx] if ctx is not None else 0
        length_good = length >= 7 and (length - 4) % 3 == 0
        self.packet = {"hit": ctx is not None, "ctx": ctx, "type": packet_type, "length": length,
                       "video": video and length_good, "stream": stream,
                       "h": config.h_active[stream], "v": config.v_active[stream],
                       "misfit": video and not length_good, "payload": 0,
                       "position": [], "residue": [], "route": False}
        if video and not length_good:
            self.note("position error, length" if length >= 4 else "position error, no position")
            self.position_errors += 1

    def data(self, value):
        packet = self.packet
        packet["payload"] += 1
        if not packet["video"]:
            return
        if len(packet["position"]) < 4:
            packet["position"].append(value)
            if len(packet["position"]) == 4:
                self.decide(packet)
            return
        packet["residue"].append(value)
        if len(packet["residue"]) == 3:
            red, green, blue = packet["residue"]
            packet["residue"] = []
            if packet["route"]:
                self.out[packet["stream"]].append(("P", (red << 16) | (green << 8) | blue))
                self.position[packet["ctx"]] += 1

    def decide(self, packet):
        line = (packet["position"][0] << 8) | packet["position"][1]
        pixel = (packet["position"][2] << 8) | packet["position"][3]
        length = packet["length"]
        h_active, v_active = packet["h"], packet["v"]
        kind = packet["type"]
        ctx = packet["ctx"]
        out = self.out[packet["stream"]]
        count = (length - 4) // 3
        good = pixel + count <= h_active and line < v_active
        if kind == TYPE_FRAME and (line, pixel) != (0, 0):
            good = False
        if kind == TYPE_FIRST and pixel != 0:
            good = False
        if not good:
            self.note("position error, rule 1")
            self.position_errors += 1
            return
        frame = h_active * v_active
        expected = self.position[ctx]
        if kind == TYPE_FRAME:
            if not self.aligned[ctx]:
                self.note("aligned by a frame packet")
                out.append(("F",))
            elif expected > 0:
                if frame - expected > 0:
                    self.note("realigned with a skip to the frame end")
                    out.append(("K", frame - expected))
                else:
                    self.note("frame packet at the frame end")
                out.append(("F",))
            self.aligned[ctx] = True
            self.position[ctx] = 0
            packet["route"] = True
            return
        if not self.aligned[ctx]:
            self.note("dropped while unaligned")
            return
        if expected == frame:
            self.note("line packet at the frame end")
            out.append(("F",))
            expected = 0
        target = line * h_active + pixel
        if target < expected:
            self.note("late packet")
            self.position_errors += 1
            return
        if target > expected:
            self.note("skip to the packet")
            out.append(("K", target - expected))
        self.position[ctx] = target
        packet["route"] = True
