REFERENCE_HZ = 24.0e6
INTEGER_PART = 3
FRACTION_BITS = 24
FFW_MASK = (1 << FRACTION_BITS) - 1


def frequency(ffw):
    """Pixel clock of the external fractional-N PLL for a frequency word."""
    return REFERENCE_HZ * (INTEGER_PART + (ffw & FFW_MASK) / (1 << FRACTION_BITS))


def word_for(frequency_hz):
    return round((frequency_hz / REFERENCE_HZ - INTEGER_PART) * (1 << FRACTION_BITS))


def step_ppm(ffw):
    """Relative frequency change of one FFW step, in ppm."""
    return 1e6 * (REFERENCE_HZ / (1 << FRACTION_BITS)) / frequency(ffw)


class Pll:
    """Follows the FFW at once: the PLL settles within a few microseconds, far inside one panel line."""

    def __init__(self, ffw):
        self.ffw = ffw

    def update(self, ffw):
        self.ffw = ffw

    @property
    def hz(self):
        return frequency(self.ffw)
