from dataclasses import dataclass, field

from .packets import POSITION_BYTES, TYPE_FRAME_START, TYPE_IDLE, TYPE_LINE_START, VIDEO_TYPES

MAX_VC = 8
FRAME_SIZE_LIMIT = 1 << 21


@dataclass
class Context:
    enable: bool = False
    vc: int = 0
    stream: int = 0


@dataclass
class LinkConfig:
    contexts: list = field(default_factory=list)
    num_vc: int = 2
    stream_enable: tuple = (True, True)
    h_active: tuple = (1920, 1920)
    v_active: tuple = (720, 720)

    def context(self, index):
        if index < len(self.contexts):
            return self.contexts[index]
        return Context()

    def check(self):
        if not 2 <= self.num_vc <= MAX_VC:
            raise ValueError("the router has 2 to 8 contexts")
        if len(self.contexts) > self.num_vc:
            raise ValueError("more contexts configured than the router has")
        targets = [c.stream for c in self.contexts if c.enable]
        if len(targets) != len(set(targets)):
            raise ValueError("at most one enabled context may target a stream")
        for stream in range(2):
            if self.h_active[stream] * self.v_active[stream] >= FRAME_SIZE_LIMIT:
                raise ValueError("the frame size must be below 2^21")


@dataclass
class ContextState:
    position: int = 0
    aligned: bool = False


@dataclass
class RouterCounters:
    unmapped: int = 0
    position_errors: int = 0
    context_packets: list = field(default_factory=lambda: [0] * MAX_VC)


class Router:
    def __init__(self, config, sinks):
        config.check()
        self.config = config
        self.pending_config = None
        self.sinks = sinks
        self.states = [ContextState() for _ in range(config.num_vc)]
        self.counters = RouterCounters()
        self.events = []
        self.open = None

    def apply(self, config):
        """A new configuration, loaded at the next packet start."""
        config.check()
        self.pending_config = config

    def _load_pending(self):
        if self.pending_config is None:
            return
        old = self.config
        new = self.pending_config
        self.pending_config = None
        for index in range(new.num_vc):
            before = old.context(index)
            after = new.context(index)
            stream = after.stream
            stream_changed = ((old.stream_enable[stream], old.h_active[stream], old.v_active[stream])
                              != (new.stream_enable[stream], new.h_active[stream], new.v_active[stream]))
            if (before.enable, before.vc, before.stream) != (after.enable, after.vc, after.stream) or stream_changed:
                self.states[index] = ContextState()
        self.config = new

    def _lookup(self, vc):
        for index in range(self.config.num_vc):
            context = self.config.context(index)
            if context.enable and context.vc == vc:
                return index
        return None

    def _position_error(self, packet):
        self.counters.position_errors += 1
        self.events.append(("position", packet))

    def _count_good(self, index, packet):
        if packet.crc_ok:
            self.counters.context_packets[index] += 1

    def start(self, packet):
        """A packet begins. It is routed with the configuration that holds now."""
        self._load_pending()
        self.open = packet

    def packet(self, packet):
        """Takes one ReceivedPacket: complete, or aborted with the bytes that arrived."""
        if packet is not self.open:
            self._load_pending()
        self.open = None
        if packet.type == TYPE_IDLE:
            return
        index = self._lookup(packet.vc)
        if index is None:
            self.counters.unmapped += 1
            self.events.append(("unmapped", packet))
            return
        stream = self.config.context(index).stream
        if packet.type not in VIDEO_TYPES or not self.config.stream_enable[stream]:
            self._count_good(index, packet)
            return
        self._video(index, packet)
        self._count_good(index, packet)

    def _video(self, index, packet):
        context = self.config.context(index)
        state = self.states[index]
        stream = context.stream
        h_active = self.config.h_active[stream]
        v_active = self.config.v_active[stream]
        frame_size = h_active * v_active
        sink = self.sinks[stream]

        count, residue = divmod(packet.length - POSITION_BYTES, 3)
        if packet.length < POSITION_BYTES or residue != 0 or count < 1:
            self._position_error(packet)
            return
        if len(packet.payload) < POSITION_BYTES:
            return
        line = (packet.payload[0] << 8) | packet.payload[1]
        pixel = (packet.payload[2] << 8) | packet.payload[3]
        if pixel + count > h_active or line >= v_active:
            self._position_error(packet)
            return
        if packet.type == TYPE_FRAME_START and (line, pixel) != (0, 0):
            self._position_error(packet)
            return
        if packet.type == TYPE_LINE_START and pixel != 0:
            self._position_error(packet)
            return

        if not state.aligned:
            if packet.type != TYPE_FRAME_START:
                return
            sink.frame_start()
            state.position = 0
            state.aligned = True
        elif packet.type == TYPE_FRAME_START:
            if state.position > 0:
                sink.skip(frame_size - state.position)
                sink.frame_start()
                state.position = 0
        else:
            if state.position == frame_size:
                sink.frame_start()
                state.position = 0
            target = line * h_active + pixel
            if target < state.position:
                self._position_error(packet)
                return
            if target > state.position:
                sink.skip(target - state.position)
                state.position = target

        whole = min(count, (len(packet.payload) - POSITION_BYTES) // 3)
        if whole:
            sink.pixels(packet.payload[POSITION_BYTES:POSITION_BYTES + 3 * whole])
            state.position += whole
