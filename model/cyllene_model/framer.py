from dataclasses import dataclass, field

MARKER = 0xA7F23C58E1
WORD_BITS = 40
WORD_MASK = (1 << WORD_BITS) - 1
CODEWORD_WORDS = 50
FRAME_WORDS = 51
SYMBOLS_PER_WORD = 5
MARKERS_TO_LOCK = 3
MISSES_TO_UNLOCK = 4

HUNT = "HUNT"
CHECK = "CHECK"
LOCK = "LOCK"


def word_to_symbols(word):
    return [(word >> (32 - 8 * j)) & 0xFF for j in range(SYMBOLS_PER_WORD)]


def symbols_to_word(symbols):
    word = 0
    for symbol in symbols:
        word = (word << 8) | symbol
    return word


def words_to_symbols(words):
    symbols = []
    for word in words:
        symbols.extend(word_to_symbols(word))
    return symbols


def symbols_to_words(symbols):
    return [symbols_to_word(symbols[i:i + SYMBOLS_PER_WORD]) for i in range(0, len(symbols), SYMBOLS_PER_WORD)]


@dataclass
class FramedCodeword:
    words: list
    first_cycle: int
    last_cycle: int
    resync: bool


@dataclass
class FramerEvent:
    cycle: int
    kind: str
    detail: dict = field(default_factory=dict)


class Framer:
    def __init__(self):
        self.state = HUNT
        self.cycle = 0
        self.markers = 0
        self.position = 0
        self.misses = 0
        self.pending = []
        self.pending_first = None
        self.resync_next = False
        self.events = []

    @property
    def locked(self):
        return self.state == LOCK

    def step(self, word, valid):
        """Takes one link cycle. Returns a FramedCodeword when one is delivered, else None."""
        cycle = self.cycle
        self.cycle += 1
        delivered = None

        if self.state == HUNT:
            if valid and word == MARKER:
                self.state = CHECK
                self.markers = 1
                self.position = 0

        elif self.state == CHECK:
            if not valid:
                self.state = HUNT
            else:
                self.position += 1
                if self.position == FRAME_WORDS:
                    if word == MARKER:
                        self.markers += 1
                        self.position = 0
                        if self.markers == MARKERS_TO_LOCK:
                            self.state = LOCK
                            self.misses = 0
                            self.pending = []
                            self.resync_next = True
                            self.events.append(FramerEvent(cycle, "lock_gained"))
                    else:
                        self.state = HUNT

        else:
            if not valid:
                if self.position == CODEWORD_WORDS:
                    # a gap at the marker position misses the marker of a complete codeword, which is delivered
                    delivered = FramedCodeword(self.pending, self.pending_first, cycle - 1, self.resync_next)
                    self.events.append(FramerEvent(cycle, "marker_missed", {"misses": self.misses + 1}))
                self.events.append(FramerEvent(cycle, "discard", {"words": len(self.pending)}))
                self.pending = []
                self.state = HUNT
            else:
                self.position += 1
                if self.position <= CODEWORD_WORDS:
                    if self.position == 1:
                        self.pending_first = cycle
                    self.pending.append(word)
                else:
                    missed = word != MARKER
                    delivered = FramedCodeword(
                        words=self.pending,
                        first_cycle=self.pending_first,
                        last_cycle=cycle - 1,
                        resync=self.resync_next,
                    )
                    self.resync_next = False
                    self.pending = []
                    self.position = 0
                    if missed:
                        self.misses += 1
                        self.events.append(FramerEvent(cycle, "marker_missed", {"misses": self.misses}))
                        if self.misses == MISSES_TO_UNLOCK:
                            self.state = HUNT
                            self.events.append(FramerEvent(cycle, "lock_lost"))
                    else:
                        self.misses = 0
        return delivered
