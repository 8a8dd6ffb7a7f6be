from dataclasses import dataclass

from . import rs
from .framer import Framer, symbols_to_words, words_to_symbols
from .linebuffer import FrameAssembler
from .parser import Parser
from .router import LinkConfig, Router
from .scrambler import Descrambler

COUNTER_NAMES = [
    "lock_losses",
    "framing_discards",
    "codewords_corrected",
    "codewords_uncorrectable",
    "packets_good",
    "header_errors",
    "crc_errors",
    "pointer_errors",
    "packets_unmapped",
    "position_errors",
    "overflows_0",
    "overflows_1",
] + [f"context_{i}_packets" for i in range(8)]

COUNTER_MAX = 0xFFFF


@dataclass
class CodewordRecord:
    index: int
    first_cycle: int
    resync: bool
    decoder: str
    positions: list
    values: list
    received: list
    delivered: list
    descrambled: list

    @property
    def uncorrectable(self):
        return self.decoder == rs.UNCORRECTABLE

    @property
    def data(self):
        return self.descrambled[:rs.K]

    @property
    def delivered_words(self):
        return symbols_to_words(self.delivered)

    @property
    def descrambled_words(self):
        return symbols_to_words(self.descrambled)


class Receiver:
    def __init__(self, link_config=None, fill=(0, 0), keep_codewords=True):
        self.link_config = link_config or LinkConfig()
        self.fill = fill
        self.keep_codewords = keep_codewords
        self.framer = Framer()
        self.descrambler = Descrambler()
        config = self.link_config
        self.streams = [
            FrameAssembler(config.h_active[s], config.v_active[s], config.stream_enable[s]) for s in range(2)
        ]
        self.router = Router(self.link_config, self.streams)
        self.parser = Parser(on_packet=self.router.packet, on_start=self.router.start)
        self.codewords = []
        self.delivered = 0
        self.corrected = 0
        self.uncorrectable = 0
        self.events = []

    def apply_link_config(self, config):
        """A new link-side configuration. The router takes it at the next packet start."""
        self.router.apply(config)

    def feed(self, words, valid=None):
        if valid is None:
            valid = [True] * len(words)
        for word, word_valid in zip(words, valid):
            framed = self.framer.step(word, word_valid)
            if framed is not None:
                self._codeword(framed)
        return self

    def _codeword(self, framed):
        received = words_to_symbols(framed.words)
        result = rs.decode(received)
        uncorrectable = result.uncorrectable
        if uncorrectable:
            self.uncorrectable += 1
            self.events.append((framed.first_cycle, "uncorrectable"))
        elif result.corrected:
            self.corrected += 1
        descrambled = self.descrambler.descramble(result.symbols)
        record = CodewordRecord(
            index=self.delivered,
            first_cycle=framed.first_cycle,
            resync=framed.resync,
            decoder=result.status,
            positions=result.positions,
            values=result.values,
            received=received,
            delivered=result.symbols,
            descrambled=descrambled,
        )
        self.delivered += 1
        if self.keep_codewords:
            self.codewords.append(record)
        self.parser.codeword(descrambled[:rs.K], framed.resync, uncorrectable)

    def finish(self):
        for stream in self.streams:
            stream.finish()
        return self

    @property
    def packets(self):
        return self.parser.packets

    @property
    def locked(self):
        return self.framer.locked

    def frames(self, stream):
        return self.streams[stream].frames

    def displayed(self, stream, frame):
        return self.streams[stream].frames[frame].displayed(self.fill[stream])

    def framer_count(self, kind):
        return sum(1 for event in self.framer.events if event.kind == kind)

    @property
    def counters(self):
        """The link-side counters in register order, 16 bits and saturating."""
        parser = self.parser.counters
        router = self.router.counters
        values = [
            self.framer_count("lock_lost"),
            self.framer_count("discard"),
            self.corrected,
            self.uncorrectable,
            parser.packets,
            parser.header_errors,
            parser.crc_errors,
            parser.pointer_errors,
            router.unmapped,
            router.position_errors,
            0,
            0,
        ] + [router.context_packets[i] if i < self.link_config.num_vc else 0 for i in range(8)]
        return [min(v, COUNTER_MAX) for v in values]

    def counter(self, name):
        return self.counters[COUNTER_NAMES.index(name)]


def classify(receiver, link):
    """Compares each delivered codeword with the one sent: clean, corrected, miscorrected or uncorrectable."""
    result = []
    for record in receiver.codewords:
        index = link.codeword_at(record.first_cycle)
        if record.uncorrectable:
            kind = "uncorrectable"
        elif index is None or record.delivered != link.sent[index]:
            kind = "miscorrected"
        elif record.decoder == rs.CORRECTED:
            kind = "corrected"
        else:
            kind = "clean"
        result.append((record.index, index, kind))
    return result


def receive(words, valid=None, link_config=None, fill=(0, 0)):
    return Receiver(link_config, fill).feed(words, valid).finish()
