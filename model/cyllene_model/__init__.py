from .clock_tracking import ClockTracker, TrackConfig
from .framer import MARKER, Framer
from .linebuffer import FrameAssembler, LineBuffer
from .packets import Packet, crc8, crc16, data_packet, idle_packet, video_packet
from .parser import Parser
from .pll import Pll
from .receiver import COUNTER_NAMES, Receiver, classify, receive
from .router import Context, LinkConfig, Router
from .source import CapacityError, LinkEncoder, LinkStream, Source, StreamSpec, transmit
from .timing import PanelTiming, frame_signals
from .occupancy import run_loop
