"""Partition intake: packet checks, window tracking and lane routing."""

from collections import namedtuple

from .packet import MARKER

# error counter numbers, as in the register map
LONG, SHORT, MARKER_ERROR, WINDOW, RESYNC, ABANDON, DECODE, DISCONT = range(8)

MAX_WORDS = 65
MIN_WORDS = 4
# a step back of fewer windows recovers without a rewind
REWIND_MIN = 16

Descriptor = namedtuple("Descriptor", "lane slot detector window words")
# a mark with restart set is the restart of a rewind
WindowMark = namedtuple("WindowMark", "lane window restart", defaults=(False,))


def window_ahead(window, current):
    """W - Wc as a serial number, -32768 to 32767."""
    difference = (window - current) & 0xFFFF
    return difference - 0x10000 if difference & 0x8000 else difference


class Intake:
    """Turns one partition's input words into lane descriptors and marks.

    words is a list of (data, tlast) as accepted after run rises. A packet
    still open at the end of the list is abandoned, as when run is cleared
    and the source sends no more. times holds, beside each lane's events,
    the index of the word that sent the event, which the top merge uses as
    a rough clock.
    """

    def __init__(self, remap):
        self.remap = remap
        self.errors = [0] * 8
        self.current = None
        self.first_window = None
        self.resync_window = None
        self.resync_count = 0
        self.rewinds = 0
        self.events = [[], []]
        self.times = [[], []]
        self.position = 0

    def run(self, words):
        state = "sync"
        packet = []
        for position, (data, tlast) in enumerate(words):
            self.position = position
            if state == "sync":
                if tlast:
                    state = "header"
            elif state == "drop":
                if tlast:
                    state = "header"
            elif state == "header":
                if self.check_header(data):
                    packet = [data]
                    state = "header" if tlast else "payload"
                    if tlast:
                        self.errors[SHORT] += 1
                else:
                    state = "header" if tlast else "drop"
            else:
                packet.append(data)
                if tlast:
                    if len(packet) < MIN_WORDS:
                        self.errors[SHORT] += 1
                    else:
                        self.push(packet)
                    state = "header"
                elif len(packet) == MAX_WORDS:
                    self.errors[LONG] += 1
                    self.push(packet)
                    state = "drop"
        if state == "payload":
            self.errors[ABANDON] += 1
        return self.events

    def check_header(self, data):
        """Marker and window checks, made once the header is taken."""
        if data >> 24 != MARKER:
            self.errors[MARKER_ERROR] += 1
            return False
        window = data & 0xFFFF
        lane = (data >> 16) & 1
        if self.current is None:
            self.accept(window, lane)
            return True
        ahead = window_ahead(window, self.current)
        if 0 <= ahead <= 3:
            self.accept(window, lane)
            return True

        # the fourth far header in a row with one window is taken
        if self.resync_count and window == self.resync_window:
            self.resync_count += 1
        else:
            self.resync_window = window
            self.resync_count = 1
        if self.resync_count == 4 and ahead > 0:
            self.errors[RESYNC] += 1
            self.accept(window, lane)
            return True
        if self.resync_count == 4 and ahead <= -REWIND_MIN:
            self.rewinds += 1
            self.rewind(window)
            return True
        self.errors[WINDOW] += 1
        return False

    def accept(self, window, lane):
        self.resync_count = 0
        if self.current is None:
            self.first_window = window
        elif window != self.current:
            # the other lane closes the earlier windows even without traffic
            self.send(WindowMark(1 - lane, window))
        self.current = window

    def rewind(self, window):
        """Both lanes restart at the rewind's header. The lane that owns the
        packet then gets its descriptor as usual, which is the same to the
        lane as a restart that carries the descriptor."""
        self.resync_count = 0
        for lane in range(2):
            self.send(WindowMark(lane, window, True))
        self.current = window

    def send(self, event):
        self.events[event.lane].append(event)
        self.times[event.lane].append(self.position)

    def push(self, packet):
        channel = (packet[0] >> 16) & 0x7F
        lane = channel & 1
        window = packet[0] & 0xFFFF
        self.send(Descriptor(lane, channel >> 1, self.remap[channel], window, packet[1:]))
