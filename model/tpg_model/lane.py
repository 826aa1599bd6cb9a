"""One lane: decoder, pedestal, matched filter, hit finder and channel state."""

from .code import ESCAPE_SYMBOL, MAX_LENGTH, RAW_BITS, difference_of_symbol
from .intake import Descriptor, window_ahead

SAMPLE_MASK = (1 << RAW_BITS) - 1
PRIMITIVE = 0b01
END_OF_WINDOW = 0b10
RESTART = 0b11

# rough lane clock: cycles a packet takes, and the time of the stop marker
PACKET_CYCLES = 68
NEVER = float("inf")


def saturate(value, low, high):
    return max(low, min(high, value))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def decode(registers, words):
    """Rebuild the samples of one packet.

    Gives (samples, ok). ok is False when the decoder stopped early, in
    which case samples holds those decoded before the stop.
    """
    stream = 0
    for word in words:
        stream = (stream << 32) | word
    total = 32 * len(words)

    def peek(position, width):
        # bits past the end read as 0; a codeword that needs them is refused below
        if position + width <= total:
            return (stream >> (total - position - width)) & ((1 << width) - 1)
        available = max(0, total - position)
        head = stream & ((1 << available) - 1)
        return head << (width - available)

    if total < RAW_BITS:
        return [], False
    samples = [peek(0, RAW_BITS)]
    position = RAW_BITS
    for _ in range(63):
        kind, length, symbol = registers.decode(peek(position, MAX_LENGTH))
        if kind == "invalid" or position + length > total:
            return samples, False
        if kind == "escape":
            sample = peek(position + length - RAW_BITS, RAW_BITS)
        else:
            sample = (samples[-1] + difference_of_symbol(symbol)) & SAMPLE_MASK
        samples.append(sample)
        position += length
    return samples, True


class Settings:
    def __init__(self, registers, coefficients, threshold=64, gap=2, pedestal_limit=16, taps=8):
        if not 6 <= taps <= 12:
            raise ValueError("TAPS is 6 to 12")
        self.registers = registers
        self.coefficients = [to_signed(c, 8) for c in list(coefficients) + [0] * (12 - len(coefficients))]
        self.threshold = to_signed(threshold, 16)
        self.gap = gap & 0xF
        self.pedestal_limit = pedestal_limit & 0x7F
        if self.pedestal_limit == 0:
            raise ValueError("PED_LIMIT is 1 to 127")
        self.taps = taps


class ChannelState:
    def __init__(self, taps):
        self.pedestal = 0
        self.accumulator = 0
        self.history = [0] * (taps - 1)
        self.window = 0
        self.clear_hit()

    def clear_hit(self):
        self.hit_open = False
        self.gap = 0
        self.length = 0
        self.span = 0
        self.peak = 0
        self.total = 0


def primitive(detector, window, end, span, peak, total):
    span = min(span, 127)
    peak = saturate(peak, 0, 2047)
    total = saturate(total, 0, 65535) >> 4
    return ((PRIMITIVE << 62) | ((detector & 0x3FF) << 52) | ((window & 0xFFFF) << 36)
            | (end << 30) | (span << 23) | (peak << 12) | total)


def end_of_window(window):
    return (END_OF_WINDOW << 62) | ((window & 0xFFFF) << 36)


def restart_beat(window):
    return (RESTART << 62) | ((window & 0xFFFF) << 36)


def beat_of(item):
    """The 64-bit beat of a lane or merge item."""
    if item[0] == "primitive":
        return item[2]
    if item[0] == "restart":
        return restart_beat(item[1])
    return end_of_window(item[1])


class Lane:
    """Processes the lane's descriptors and marks in order.

    Output items are ('primitive', window, beat), ('marker', window) and
    ('restart', window). times gives beside each item a rough time, from
    the event times and PACKET_CYCLES for each packet, which only the top
    merge uses.
    """

    def __init__(self, settings):
        self.settings = settings
        self.valid = [False] * 64
        self.states = [ChannelState(settings.taps) for _ in range(64)]
        self.current = None
        self.output = []
        self.times = []
        self.clock = 0
        self.decode_errors = 0
        self.discontinuities = 0
        self.dropped_hits = 0

    def run(self, events, times=None, stop_time=NEVER):
        for event, time in zip(events, times or [0] * len(events)):
            self.clock = max(self.clock, time)
            if isinstance(event, Descriptor):
                self.take_window(event.window)
                self.clock += PACKET_CYCLES
                self.process(event)
            elif event.restart:
                self.restart(event.window)
            else:
                self.take_window(event.window)
        if self.current is not None:
            self.clock = max(self.clock, stop_time)
            self.emit(("marker", self.current))
        return self.output

    def emit(self, item):
        self.output.append(item)
        self.times.append(self.clock)

    def take_window(self, window):
        if self.current is None:
            self.current = window
        elif window_ahead(window, self.current) > 0:
            self.emit(("marker", (window - 1) & 0xFFFF))
            self.current = window

    def restart(self, window):
        """Close the current window and start again at window, whichever
        of the two is later."""
        if self.current is not None:
            self.emit(("marker", self.current))
        self.emit(("restart", window))
        self.current = window

    def process(self, descriptor):
        settings = self.settings
        slot = descriptor.slot
        state = self.states[slot]
        samples, ok = decode(settings.registers, descriptor.words)

        fresh = not self.valid[slot]
        if not fresh and descriptor.window != (state.window + 1) & 0xFFFF:
            # keep the pedestal, restart the filter and forget the hit
            self.discontinuities += 1
            self.dropped_hits += state.hit_open
            state.history = [0] * (settings.taps - 1)
            state.clear_hit()
        if fresh:
            state.history = [0] * (settings.taps - 1)
            state.clear_hit()

        for index, sample in enumerate(samples):
            if fresh and index == 0:
                state.pedestal = sample
                state.accumulator = 0
            x = self.pedestal_step(state, sample)
            y = self.filter_step(state, x)
            self.hit_step(state, y, descriptor, index)

        state.window = descriptor.window
        if ok:
            self.valid[slot] = True
        else:
            self.decode_errors += 1
            self.dropped_hits += state.hit_open
            self.valid[slot] = False
            state.clear_hit()

    def pedestal_step(self, state, sample):
        limit = self.settings.pedestal_limit
        x = sample - state.pedestal
        if sample > state.pedestal:
            state.accumulator += 1
        elif sample < state.pedestal:
            state.accumulator -= 1
        if state.accumulator >= limit:
            state.pedestal = min(state.pedestal + 1, SAMPLE_MASK)
            state.accumulator = 0
        elif state.accumulator <= -limit:
            state.pedestal = max(state.pedestal - 1, 0)
            state.accumulator = 0
        return x

    def filter_step(self, state, x):
        taps = self.settings.taps
        coefficients = self.settings.coefficients
        values = [x] + state.history
        total = sum(coefficients[k] * values[k] for k in range(taps))
        state.history = values[:taps - 1]
        return saturate(total >> 6, -32768, 32767)

    def hit_step(self, state, y, descriptor, index):
        over = y > self.settings.threshold
        if not state.hit_open:
            if over:
                state.hit_open = True
                state.gap = 0
                state.length = 1
                state.span = 1
                state.peak = y
                state.total = y
            return

        state.length += 1
        if over:
            state.gap = 0
            state.span = state.length
            state.peak = max(state.peak, y)
            state.total += y
            return
        state.gap += 1
        if state.gap > self.settings.gap:
            beat = primitive(descriptor.detector, descriptor.window, index,
                             state.span, state.peak, state.total)
            self.emit(("primitive", descriptor.window, beat))
            state.clear_hit()
