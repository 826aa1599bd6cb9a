import unittest

from tpg_model.merge import earliest, merge


def hit(window, tag):
    return ("primitive", window, tag)


def marker(window):
    return ("marker", window)


def restart(window):
    return ("restart", window)


def windows_of(items):
    return [item[:2] for item in items if item[0] != "primitive"]


def grouped(items):
    groups, current = [], []
    for item in items:
        if item[0] == "marker":
            groups.append((item[1], sorted(current)))
            current = []
        else:
            current.append(item[2])
    return groups, current


class Merge(unittest.TestCase):
    def test_window_order(self):
        lane0 = [hit(1, "a"), marker(1), hit(2, "b"), hit(2, "c"), marker(2)]
        lane1 = [marker(1), hit(2, "d"), marker(2), hit(3, "e"), marker(3)]
        groups, rest = grouped(merge([lane0, lane1], 1))
        self.assertEqual(groups, [(1, ["a"]), (2, ["b", "c", "d"]), (3, ["e"])])
        self.assertEqual(rest, [])

    def test_one_beat_for_each_window_after_a_jump(self):
        lane0 = [hit(4, "a"), marker(8), hit(9, "b"), marker(9)]
        lane1 = [marker(9)]
        groups, _ = grouped(merge([lane0, lane1], 4))
        self.assertEqual([w for w, _ in groups], [4, 5, 6, 7, 8, 9])
        self.assertEqual(groups[0][1], ["a"])
        self.assertEqual(groups[5][1], ["b"])

    def test_waits_for_slow_input(self):
        fast = [hit(1, "a"), marker(1), hit(2, "b"), marker(2)]
        slow = [hit(1, "c"), hit(1, "d"), marker(1), marker(2)]
        groups, _ = grouped(merge([fast, slow], 1))
        self.assertEqual(groups, [(1, ["a", "c", "d"]), (2, ["b"])])

    def test_stopped_input_has_closed_everything(self):
        groups, _ = grouped(merge([[hit(7, "a"), marker(7)], []], 7))
        self.assertEqual(groups, [(7, ["a"])])

    def test_late_starting_input(self):
        early = [hit(5, "a"), marker(5), hit(6, "b"), marker(6)]
        late = [hit(6, "c"), marker(6)]
        groups, _ = grouped(merge([early, late], 5))
        self.assertEqual(groups, [(5, ["a"]), (6, ["b", "c"])])

    def test_wraps(self):
        lane0 = [hit(0xFFFF, "a"), marker(0xFFFF), hit(0, "b"), marker(0)]
        lane1 = [marker(0xFFFF), marker(0)]
        groups, _ = grouped(merge([lane0, lane1], 0xFFFF))
        self.assertEqual(groups, [(0xFFFF, ["a"]), (0, ["b"])])

    def test_earlier_window_passes_at_once(self):
        lane0 = [marker(3), hit(2, "late"), marker(4)]
        lane1 = [marker(4)]
        groups, _ = grouped(merge([lane0, lane1], 3))
        self.assertEqual(groups, [(3, ["late"]), (4, [])])

    def test_partition_holds_restart_until_both_lanes_show_one(self):
        lane0 = [hit(1000, "a"), marker(1000), restart(10), hit(10, "b"), marker(10)]
        lane1 = [hit(1000, "c"), hit(1001, "d"), marker(1001), restart(10), marker(10)]
        items = merge([lane0, lane1], 1000, hold_restarts=True)
        self.assertEqual(windows_of(items), [("marker", 1000), ("marker", 1001), ("restart", 10), ("marker", 10)])
        self.assertEqual(items.index(hit(1001, "d")), 3)
        self.assertEqual(items.index(hit(10, "b")), 6)

    def test_partition_restart_waits_for_a_due_end_beat(self):
        lane0 = [marker(1000), restart(10), marker(10)]
        lane1 = [marker(1000), marker(1001), marker(1002), restart(10), marker(10)]
        items = merge([lane0, lane1], 999, hold_restarts=True)
        self.assertEqual(windows_of(items), [("marker", 999), ("marker", 1000), ("marker", 1001), ("marker", 1002),
                                             ("restart", 10), ("marker", 10)])

    def test_top_takes_restart_at_once(self):
        part0 = [marker(1000), restart(10), hit(10, "a"), marker(10)]
        part1 = [hit(1000, "x"), marker(1000), hit(1001, "y"), marker(1001)]
        late = []
        items = merge([part0, part1], 1000, late=late)
        self.assertEqual([w for kind, w in windows_of(items)], [1000, 1001])
        self.assertEqual([items[i] for i in late], [hit(10, "a")])

    def test_back_in_step_at_current_window(self):
        part0 = [marker(5), restart(6), hit(6, "a"), marker(6), hit(7, "b"), marker(7)]
        part1 = [marker(5), marker(6), marker(7)]
        times = [[0, 1, 2, 3, 4, 5], [0, 10, 20]]
        groups, _ = grouped(merge([part0, part1], 5, times=times))
        self.assertEqual(groups, [(5, []), (6, ["a"]), (7, ["b"])])

    def test_out_of_step_primitives_pass_whatever_their_window(self):
        part0 = [marker(1000), restart(2000), hit(2000, "a"), marker(2000)]
        part1 = [marker(1000), hit(1001, "b"), marker(1001), marker(1002)]
        times = [[0, 1, 2, 3], [0, 10, 11, 12]]
        late = []
        items = merge([part0, part1], 1000, times=times, late=late)
        self.assertEqual(items.index(hit(2000, "a")), 1)
        self.assertEqual(late, [1])
        self.assertEqual(windows_of(items), [("marker", 1000), ("marker", 1001), ("marker", 1002)])

    def test_rejoin_within_three_windows_of_current(self):
        # part0 steps back to 998 while C is 997, so its next window is in reach at once
        part0 = [marker(1010), restart(998), hit(998, "a"), marker(998), marker(999)]
        part1 = [marker(996), hit(997, "b"), marker(997), hit(998, "c"), marker(998), marker(999)]
        times = [[0, 1, 2, 3, 4], [0, 10, 11, 12, 13, 14]]
        groups, _ = grouped(merge([part0, part1], 996, times=times))
        self.assertEqual(groups, [(996, []), (997, ["b"]), (998, ["a", "c"]), (999, [])])

    def test_retake_counts_forward_from_current(self):
        part0 = [marker(1000), restart(2000), hit(2000, "a"), marker(2000), marker(2001)]
        part1 = [marker(1000), restart(10), hit(10, "b"), marker(10)]
        times = [[0, 1, 20, 21, 22], [0, 2, 3, 4]]
        late = []
        items = merge([part0, part1], 1000, times=times, late=late)
        self.assertEqual(windows_of(items), [("marker", 1000), ("marker", 2000), ("marker", 2001)])
        self.assertEqual([items[i] for i in late], [hit(10, "b")])

    def test_earliest_in_serial_order(self):
        self.assertEqual(earliest([0x0002, 0xFFFE, None, 0x0000]), 0xFFFE)

    def test_two_jumps_beyond_half_the_window_space(self):
        # lane 0 delivers its marker of the second jump while C still lags
        # far behind the first
        lane0 = [hit(51212, "a"), marker(9549), marker(22327), hit(22328, "b"), marker(22328)]
        lane1 = [hit(51212, "c"), marker(9549), hit(9550, "d"), marker(22327), marker(22328)]
        items = merge([lane0, lane1], 51212)
        ends = [item[1] for item in items if item[0] == "marker"]
        self.assertEqual(ends, [(51212 + k) & 0xFFFF for k in range(36653)])
        self.assertEqual(sorted(item[2] for item in items if item[0] == "primitive"), ["a", "b", "c", "d"])
        self.assertLess(items.index(hit(9550, "d")), items.index(marker(9550)))


if __name__ == "__main__":
    unittest.main()
