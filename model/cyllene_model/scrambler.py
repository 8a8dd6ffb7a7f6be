TAP_SHORT = 39
TAP_LONG = 58
HISTORY_MASK = (1 << TAP_LONG) - 1


class Scrambler:
    """Transmit side: s(n) = d(n) ^ s(n-39) ^ s(n-58) on data bits. Parity bits join the history as sent."""

    def __init__(self, seed=0):
        # bit 0 of the history is the newest bit on the wire
        self.history = seed & HISTORY_MASK

    def scramble(self, data):
        width = 8 * len(data)
        value = int.from_bytes(bytes(data), "big")
        result = 0
        history = self.history
        done = 0
        while done < width:
            # a chunk of up to 39 bits depends only on bits already sent
            chunk = min(TAP_SHORT, width - done)
            mask = (1 << chunk) - 1
            incoming = (value >> (width - done - chunk)) & mask
            tap_short = (history >> (TAP_SHORT - chunk)) & mask
            tap_long = (history >> (TAP_LONG - chunk)) & mask
            out = incoming ^ tap_short ^ tap_long
            history = ((history << chunk) | out) & HISTORY_MASK
            result = (result << chunk) | out
            done += chunk
        self.history = history
        return list(result.to_bytes(len(data), "big"))

    def send(self, data):
        width = 8 * len(data)
        value = int.from_bytes(bytes(data), "big")
        self.history = ((self.history << width) | value) & HISTORY_MASK


class Descrambler:
    """Receive side: out(n) = in(n) ^ in(n-39) ^ in(n-58) over every delivered codeword bit."""

    def __init__(self):
        self.history = 0

    def descramble(self, data):
        width = 8 * len(data)
        mask = (1 << width) - 1
        value = int.from_bytes(bytes(data), "big")
        combined = (self.history << width) | value
        out = value ^ ((combined >> TAP_SHORT) & mask) ^ ((combined >> TAP_LONG) & mask)
        self.history = combined & HISTORY_MASK
        return list(out.to_bytes(len(data), "big"))


def descramble_serial(bits, history=None):
    # bit-serial reference: one list entry per bit, in wire order
    past = list(history) if history else [0] * TAP_LONG
    out = []
    for bit in bits:
        out.append(bit ^ past[-TAP_SHORT] ^ past[-TAP_LONG])
        past.append(bit)
    return out


def scramble_serial(bits, history=None):
    past = list(history) if history else [0] * TAP_LONG
    out = []
    for bit in bits:
        sent = bit ^ past[-TAP_SHORT] ^ past[-TAP_LONG]
        out.append(sent)
        past.append(sent)
    return out
