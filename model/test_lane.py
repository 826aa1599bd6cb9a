import unittest

from tpg_model import packet
from tpg_model.code import ESCAPE_SYMBOL, CodeTable
from tpg_model.intake import Descriptor, WindowMark
from tpg_model.lane import ChannelState, Lane, Settings, end_of_window, primitive

TABLE = CodeTable.from_frequencies({s: 1 for s in range(128)})


def fields(beat):
    return {
        "type": beat >> 62,
        "detector": (beat >> 52) & 0x3FF,
        "window": (beat >> 36) & 0xFFFF,
        "end": (beat >> 30) & 0x3F,
        "span": (beat >> 23) & 0x7F,
        "peak": (beat >> 12) & 0x7FF,
        "sum": beat & 0xFFF,
    }


def make_lane(coefficients, threshold, gap, pedestal_limit, taps=8):
    return Lane(Settings(TABLE.registers(), coefficients, threshold, gap, pedestal_limit, taps))


def descriptor(slot, window, samples, detector=None):
    words = packet.encode_samples(TABLE, samples).words()
    return Descriptor(0, slot, slot if detector is None else detector, window, words)


class HandWorked(unittest.TestCase):
    """PED_LIMIT 2, COEF 32 and 32, THRESHOLD 30, GAP 1, on a fresh channel.

    sample  1000 1048 1048 1048  951 1000 1000
    ped     1000 1000 1001 1001 1001 1001 1000  (after the sample)
    x          0   48   48   47  -50   -1   -1
    y          0   24   48   47   -2  -26   -1
    The hit opens at 2, the gap passes 1 at 5, so it closes there with
    span 2, peak 48 and sum 95 (field 95 >> 4 = 5).
    """

    def setUp(self):
        self.lane = make_lane([32, 32], threshold=30, gap=1, pedestal_limit=2)
        self.samples = [1000, 1048, 1048, 1048, 951] + [1000] * 59

    def test_steps(self):
        state = ChannelState(8)
        state.pedestal = 1000
        xs, ys, pedestals = [], [], []
        for sample in self.samples[:7]:
            x = self.lane.pedestal_step(state, sample)
            xs.append(x)
            ys.append(self.lane.filter_step(state, x))
            pedestals.append(state.pedestal)
        self.assertEqual(xs, [0, 48, 48, 47, -50, -1, -1])
        self.assertEqual(ys, [0, 24, 48, 47, -2, -26, -1])
        self.assertEqual(pedestals, [1000, 1000, 1001, 1001, 1001, 1001, 1000])

    def test_primitive(self):
        output = self.lane.run([descriptor(3, 0x0102, self.samples, detector=0x2AB)])
        primitives = [fields(item[2]) for item in output if item[0] == "primitive"]
        self.assertEqual(primitives, [{"type": 1, "detector": 0x2AB, "window": 0x0102, "end": 5,
                                       "span": 2, "peak": 48, "sum": 5}])
        self.assertEqual(output[-1], ("marker", 0x0102))


class Filter(unittest.TestCase):
    def test_saturates(self):
        lane = make_lane([127] * 8, 0, 0, 1)
        state = ChannelState(8)
        for _ in range(8):
            y = lane.filter_step(state, 16383)
        self.assertEqual(y, 32767)
        for _ in range(8):
            y = lane.filter_step(state, -16383)
        self.assertEqual(y, -32768)

    def test_coefficients_beyond_taps_are_ignored(self):
        with_extra = make_lane([10] * 6 + [99] * 6, 0, 0, 1, taps=6)
        without = make_lane([10] * 6, 0, 0, 1, taps=6)
        states = [ChannelState(6), ChannelState(6)]
        for x in (100, -7, 300, 5, 0, 0, 1000, -1000):
            self.assertEqual(with_extra.filter_step(states[0], x), without.filter_step(states[1], x))


class HitFields(unittest.TestCase):
    def test_saturation(self):
        beat = primitive(0x3FF, 0xFFFF, 63, 300, 5000, 100000)
        self.assertEqual(fields(beat), {"type": 1, "detector": 0x3FF, "window": 0xFFFF, "end": 63,
                                        "span": 127, "peak": 2047, "sum": 0xFFF})

    def test_end_of_window_beat(self):
        self.assertEqual(end_of_window(0xABCD), 0x800ABCD000000000)


class ChannelHistory(unittest.TestCase):
    """A pulse late in window 0 leaves a hit open into window 1."""

    def setUp(self):
        self.quiet = [1000] * 64
        self.late = [1000] * 60 + [1400] * 4

    def run_windows(self, windows):
        lane = make_lane([32, 32], threshold=30, gap=1, pedestal_limit=16)
        output = lane.run([descriptor(0, w, samples) for w, samples in windows])
        return lane, [fields(item[2]) for item in output if item[0] == "primitive"]

    def test_hit_continues_in_next_window(self):
        _, primitives = self.run_windows([(10, self.late), (11, self.quiet)])
        self.assertEqual(len(primitives), 1)
        self.assertEqual((primitives[0]["window"], primitives[0]["end"], primitives[0]["span"]), (11, 2, 5))

    def test_discontinuity_drops_hit_and_keeps_pedestal(self):
        lane, primitives = self.run_windows([(10, self.late), (12, self.quiet)])
        self.assertEqual(primitives, [])
        self.assertEqual((lane.discontinuities, lane.dropped_hits), (1, 1))
        self.assertEqual(lane.states[0].pedestal, 1000)

    def test_kept_pedestal_sees_a_level_shift(self):
        lane, _ = self.run_windows([(10, self.quiet), (12, [1300] * 64)])
        self.assertTrue(lane.states[0].hit_open)

    def test_decode_stop_clears_valid_flag(self):
        lane = make_lane([32, 32], threshold=30, gap=1, pedestal_limit=16)
        words = packet.encode_samples(TABLE, self.late).words()
        lane.run([Descriptor(0, 0, 0, 10, words[:-1]), descriptor(0, 11, [1300] * 64)])
        self.assertEqual(lane.decode_errors, 1)
        self.assertEqual(lane.discontinuities, 0)
        self.assertFalse(lane.states[0].hit_open)
        self.assertEqual(lane.states[0].pedestal, 1300)


class Markers(unittest.TestCase):
    def test_one_marker_per_later_window(self):
        lane = make_lane([32, 32], threshold=30, gap=1, pedestal_limit=16)
        events = [descriptor(0, 5, [1000] * 64), WindowMark(0, 5), WindowMark(0, 6),
                  descriptor(1, 9, [1000] * 64)]
        self.assertEqual(lane.run(events), [("marker", 5), ("marker", 8), ("marker", 9)])

    def test_restart_closes_current_window(self):
        lane = make_lane([32, 32], threshold=30, gap=1, pedestal_limit=16)
        events = [descriptor(0, 1000, [1000] * 64), WindowMark(0, 1002), WindowMark(0, 10, True),
                  descriptor(0, 10, [1000] * 64)]
        self.assertEqual(lane.run(events), [("marker", 1001), ("marker", 1002), ("restart", 10),
                                            ("marker", 10)])
        self.assertEqual(lane.discontinuities, 1)

    def test_restart_to_a_later_window(self):
        lane = make_lane([32, 32], threshold=30, gap=1, pedestal_limit=16)
        events = [descriptor(0, 7, [1000] * 64), WindowMark(0, 20, True), WindowMark(0, 21)]
        self.assertEqual(lane.run(events), [("marker", 7), ("restart", 20), ("marker", 20), ("marker", 21)])

    def test_restart_keeps_pedestal_and_drops_hit(self):
        lane = make_lane([32, 32], threshold=30, gap=1, pedestal_limit=16)
        lane.run([descriptor(0, 500, [1000] * 60 + [1400] * 4), WindowMark(0, 5, True),
                  descriptor(0, 5, [1000] * 64)])
        self.assertEqual((lane.discontinuities, lane.dropped_hits), (1, 1))
        self.assertEqual(lane.states[0].pedestal, 1000)

    def test_item_times(self):
        lane = make_lane([32, 32], threshold=30, gap=1, pedestal_limit=16)
        lane.run([descriptor(0, 1, [1000] * 64), WindowMark(0, 2)], [10, 20], stop_time=500)
        self.assertEqual(lane.times, [78, 500])

    def test_idle_lane_sends_nothing(self):
        self.assertEqual(make_lane([1], 0, 0, 1).run([]), [])


if __name__ == "__main__":
    unittest.main()
