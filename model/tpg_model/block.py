"""The whole block: four partitions and the top merge."""

from collections import namedtuple

from .intake import DECODE, DISCONT, Intake
from .lane import NEVER, Lane, Settings, end_of_window
from .merge import earliest, first_window, merge

COUNTER_MAX = 0xFFFF


class Config:
    """Register settings of one run, with the APB writes that load them."""

    def __init__(self, table, coefficients, threshold=64, gap=2, pedestal_limit=16,
                 part_enable=0xF, remap=None, taps=8):
        self.table = table
        self.registers = table.registers()
        self.coefficients = list(coefficients) + [0] * (12 - len(coefficients))
        self.threshold = threshold & 0xFFFF
        self.gap = gap
        self.pedestal_limit = pedestal_limit
        self.part_enable = part_enable
        self.remap = remap or [list(range(128)) for _ in range(4)]
        self.taps = taps

    def settings(self):
        return Settings(self.registers, self.coefficients, self.threshold, self.gap,
                        self.pedestal_limit, self.taps)

    def apb_writes(self):
        writes = [
            (0x014, self.threshold),
            (0x018, self.gap),
            (0x01C, self.pedestal_limit),
        ]
        writes += [(0x040 + 4 * k, c & 0xFF) for k, c in enumerate(self.coefficients)]
        writes += self.registers.apb_writes()
        for p in range(4):
            for c in range(128):
                if self.remap[p][c] != c:
                    writes.append((0x400 + 0x200 * p + 4 * c, self.remap[p][c]))
        if self.part_enable != 0xF:
            writes.append((0x010, self.part_enable))
        return writes


class Partition:
    def __init__(self, config, index):
        self.intake = Intake(config.remap[index])
        self.lanes = [Lane(config.settings()) for _ in range(2)]
        self.output = []
        self.times = []

    def run(self, words, stop_time=NEVER):
        """Gives the partition's output items. stop_time is when the lanes
        see run fall, on the clock of the word indices."""
        events = self.intake.run(words)
        lane_items = [lane.run(events[i], self.intake.times[i], stop_time) for i, lane in enumerate(self.lanes)]
        self.times = []
        if self.intake.first_window is not None:
            self.output = merge(lane_items, self.intake.first_window, hold_restarts=True,
                                times=[lane.times for lane in self.lanes], output_times=self.times)
        return self.output

    def rewinds(self):
        return min(self.intake.rewinds, COUNTER_MAX)

    def errors(self):
        counts = list(self.intake.errors)
        counts[DECODE] = sum(lane.decode_errors for lane in self.lanes)
        counts[DISCONT] = sum(lane.discontinuities for lane in self.lanes)
        return [min(c, COUNTER_MAX) for c in counts]


Result = namedtuple("Result", "beats errors rewinds late")


def simulate(config, streams):
    """streams holds four lists of (data, tlast), each starting with the
    sync packet. Gives the expected output beats, ERR[p][k], REWIND[p] and
    the indices in beats of the primitives passed late. Those come after a
    rewind, resynchronization or discontinuity, and their place among the
    end-of-window beats depends on timing, which the model only guesses
    from the word indices of the inputs."""
    partitions = [Partition(config, p) for p in range(4)]
    stop_time = max(len(words) for words in streams)
    outputs = [part.run(streams[p], stop_time) for p, part in enumerate(partitions)]

    enabled = [p for p in range(4) if config.part_enable >> p & 1]
    start = earliest(first_window(outputs[p]) for p in enabled)
    beats = []
    late = []
    if start is not None:
        items = merge([outputs[p] for p in enabled], start, times=[partitions[p].times for p in enabled], late=late)
        for item in items:
            beats.append(item[2] if item[0] == "primitive" else end_of_window(item[1]))
    return Result(beats, [part.errors() for part in partitions], [part.rewinds() for part in partitions], late)


def run_block(config, streams):
    """The expected output beats and ERR[p][k] of a run."""
    result = simulate(config, streams)
    return result.beats, result.errors
