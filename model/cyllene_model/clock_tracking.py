from dataclasses import dataclass

MIDPOINT = 256
INTEG_BITS = 32

# reset values of TRK_CTRL, TRK_NOMINAL, TRK_FFW_MIN and TRK_FFW_MAX
RESET_KP_SHIFT = 11
RESET_KI_SHIFT = 12
RESET_NOMINAL = 15099494
RESET_FFW_MIN = 15034063
RESET_FFW_MAX = 15164925


def wrap_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


@dataclass
class TrackConfig:
    enable: bool = False
    master: int = 0
    kp_shift: int = RESET_KP_SHIFT
    ki_shift: int = RESET_KI_SHIFT
    nominal: int = RESET_NOMINAL
    ffw_min: int = RESET_FFW_MIN
    ffw_max: int = RESET_FFW_MAX


class ClockTracker:
    def __init__(self, config=None):
        self.config = config or TrackConfig()
        self.integ = 0
        self.ffw = self.config.nominal
        self.updates = 0

    def configure(self, config):
        self.config = config
        if not config.enable:
            self.integ = 0
            self.ffw = config.nominal

    def sample(self, occupancy, aligned=True, master_enabled=True):
        """Returns (ffw, update). update is True when this sample gives a new pll_ffw."""
        config = self.config
        if not config.enable:
            self.integ = 0
            changed = self.ffw != config.nominal
            self.ffw = config.nominal
            return self.ffw, changed
        if not aligned or not master_enabled:
            return self.ffw, False

        error = occupancy - MIDPOINT
        # the sum is formed at full width, and only the stored integrator is 32 bits
        candidate = self.integ + (error << config.ki_shift)
        raw = config.nominal + (error << config.kp_shift) + (candidate >> 8)
        if raw > config.ffw_max:
            self.ffw = config.ffw_max
        elif raw < config.ffw_min:
            self.ffw = config.ffw_min
        else:
            self.ffw = raw
            self.integ = wrap_signed(candidate, INTEG_BITS)
        self.updates += 1
        return self.ffw, True
