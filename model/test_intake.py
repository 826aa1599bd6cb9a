import unittest

from tpg_model.intake import (ABANDON, LONG, MARKER_ERROR, RESYNC, SHORT, WINDOW, Descriptor, Intake,
                              WindowMark)
from tpg_model.packet import header

SYNC = [(0xDEADBEEF, 1)]


def packet(channel, window, words=4, marker=0xA5, tlast=True):
    data = [header(channel, window, marker)] + [0x11111111 * i for i in range(1, words)]
    return [(word, int(tlast and i == words - 1)) for i, word in enumerate(data)]


def run(*packets, remap=None):
    intake = Intake(remap or list(range(128)))
    words = list(SYNC)
    for p in packets:
        words += p
    events = intake.run(words)
    return intake, events


def windows(events):
    return [(type(e).__name__, e.window) for e in events]


class Rules(unittest.TestCase):
    def test_sync_packet_is_dropped(self):
        intake = Intake(list(range(128)))
        events = intake.run([(header(0, 1), 0), (header(0, 2), 1)] + packet(0, 7))
        self.assertEqual([e.window for e in events[0]], [7])

    def test_routing_and_remap(self):
        remap = list(range(128))
        remap[5] = 0x3A1
        _, events = run(packet(5, 1), packet(4, 1), remap=remap)
        self.assertEqual(events[1], [Descriptor(1, 2, 0x3A1, 1, [0x11111111, 0x22222222, 0x33333333])])
        self.assertEqual(events[0][0].slot, 2)

    def test_short(self):
        intake, events = run(packet(0, 1, 1), packet(0, 1, 2), packet(0, 1, 3), packet(0, 1, 4))
        self.assertEqual(intake.errors[SHORT], 3)
        self.assertEqual(len(events[0]), 1)

    def test_long(self):
        intake, events = run(packet(0, 1, 70), packet(2, 1))
        self.assertEqual(intake.errors[LONG], 1)
        self.assertEqual([len(e.words) for e in events[0]], [64, 3])

    def test_longest_legal(self):
        intake, events = run(packet(0, 1, 65))
        self.assertEqual(intake.errors, [0] * 8)
        self.assertEqual(len(events[0][0].words), 64)

    def test_marker(self):
        intake, events = run(packet(0, 1), packet(2, 1, 6, marker=0xA4), packet(4, 1))
        self.assertEqual(intake.errors[MARKER_ERROR], 1)
        self.assertEqual([e.slot for e in events[0]], [0, 2])

    def test_window_range(self):
        intake, events = run(packet(0, 10), packet(0, 13), packet(0, 17), packet(0, 12), packet(0, 16))
        self.assertEqual(intake.errors[WINDOW], 2)
        self.assertEqual([e.window for e in events[0]], [10, 13, 16])

    def test_window_wraps(self):
        intake, events = run(packet(0, 0xFFFE), packet(0, 0x0001), packet(0, 0xFFFF))
        self.assertEqual([e.window for e in events[0]], [0xFFFE, 0x0001])
        self.assertEqual(intake.errors[WINDOW], 1)

    def test_abandon(self):
        intake, events = run(packet(0, 1), packet(2, 1, 9, tlast=False))
        self.assertEqual(intake.errors[ABANDON], 1)
        self.assertEqual(len(events[0]), 1)


class Resync(unittest.TestCase):
    def test_fourth_agreeing_header_is_taken(self):
        intake, events = run(packet(0, 1), *[packet(2 * c, 9) for c in range(5)])
        self.assertEqual((intake.errors[WINDOW], intake.errors[RESYNC]), (3, 1))
        self.assertEqual([(e.slot, e.window) for e in events[0]], [(0, 1), (3, 9), (4, 9)])
        self.assertEqual(windows(events[1]), [("WindowMark", 9)])

    def test_other_window_restarts_count(self):
        intake, _ = run(packet(0, 1), packet(0, 9), packet(0, 9), packet(0, 8), packet(0, 9), packet(0, 9))
        self.assertEqual((intake.errors[WINDOW], intake.errors[RESYNC]), (5, 0))

    def test_first_disagreeing_window_restarts_count(self):
        intake, events = run(packet(0, 1), packet(0, 11), packet(2, 11), *[packet(2 * c, 21) for c in range(4)])
        self.assertEqual((intake.errors[WINDOW], intake.errors[RESYNC]), (5, 1))
        self.assertEqual([(e.slot, e.window) for e in events[0]], [(0, 1), (3, 21)])

    def test_accepted_header_restarts_count(self):
        intake, _ = run(packet(0, 1), packet(0, 9), packet(0, 9), packet(0, 9), packet(0, 2), packet(0, 9))
        self.assertEqual((intake.errors[WINDOW], intake.errors[RESYNC]), (4, 0))

    def test_limit_of_32767_ahead(self):
        intake, _ = run(packet(0, 0), *[packet(0, 0x8000) for _ in range(4)])
        self.assertEqual((intake.errors[RESYNC], intake.rewinds), (0, 1))
        intake, _ = run(packet(0, 0), *[packet(0, 0x7FFF) for _ in range(4)])
        self.assertEqual((intake.errors[RESYNC], intake.rewinds), (1, 0))


class Rewind(unittest.TestCase):
    def test_fourth_header_behind_restarts_both_lanes(self):
        intake, events = run(packet(0, 100), packet(1, 100), *[packet(2 * c, 80) for c in range(5)])
        self.assertEqual((intake.errors[WINDOW], intake.errors[RESYNC], intake.rewinds), (3, 0, 1))
        self.assertEqual(events[0], [Descriptor(0, 0, 0, 100, events[0][0].words), WindowMark(0, 80, True),
                                     Descriptor(0, 3, 6, 80, events[0][2].words),
                                     Descriptor(0, 4, 8, 80, events[0][3].words)])
        self.assertEqual(events[1][1:], [WindowMark(1, 80, True)])
        self.assertEqual(intake.current, 80)

    def test_sixteen_windows_back_is_the_least(self):
        intake, _ = run(packet(0, 100), *[packet(0, 85) for _ in range(8)])
        self.assertEqual((intake.errors[WINDOW], intake.rewinds, intake.current), (8, 0, 100))
        intake, events = run(packet(0, 100), *[packet(0, 84) for _ in range(4)], packet(1, 85))
        self.assertEqual((intake.errors[WINDOW], intake.rewinds), (3, 1))
        self.assertEqual(windows(events[0]), [("Descriptor", 100), ("WindowMark", 84), ("Descriptor", 84),
                                              ("WindowMark", 85)])
        self.assertEqual([e.restart for e in events[0] if isinstance(e, WindowMark)], [True, False])
        self.assertEqual(events[1], [WindowMark(1, 84, True), Descriptor(1, 0, 1, 85, events[1][1].words)])

    def test_short_rewind_packet_still_restarts(self):
        intake, events = run(packet(0, 100), *[packet(0, 60) for _ in range(3)], packet(0, 60, words=2))
        self.assertEqual((intake.errors[SHORT], intake.rewinds), (1, 1))
        self.assertEqual(windows(events[0]), [("Descriptor", 100), ("WindowMark", 60)])
        self.assertEqual(windows(events[1]), [("WindowMark", 60)])

    def test_marker_error_keeps_the_count(self):
        intake, _ = run(packet(0, 100), packet(0, 60), packet(0, 60), packet(0, 50, marker=0x5A),
                        packet(0, 60), packet(0, 60))
        self.assertEqual((intake.errors[WINDOW], intake.errors[MARKER_ERROR], intake.rewinds), (3, 1, 1))

    def test_mixed_directions_restart_count(self):
        intake, _ = run(packet(0, 100), packet(0, 90), packet(0, 90), packet(0, 110), packet(0, 90),
                        packet(0, 90))
        self.assertEqual((intake.errors[WINDOW], intake.errors[RESYNC], intake.rewinds), (5, 0, 0))

    def test_event_times_are_word_indices(self):
        intake, events = run(packet(0, 1), packet(1, 1))
        self.assertEqual(intake.times, [[4], [8]])


class Marks(unittest.TestCase):
    def test_other_lane_gets_later_windows(self):
        _, events = run(packet(0, 1), packet(2, 1), packet(0, 2), packet(1, 2), packet(1, 5))
        self.assertEqual(windows(events[0]), [("Descriptor", 1), ("Descriptor", 1), ("Descriptor", 2),
                                              ("WindowMark", 5)])
        self.assertEqual(windows(events[1]), [("WindowMark", 2), ("Descriptor", 2), ("Descriptor", 5)])


if __name__ == "__main__":
    unittest.main()
