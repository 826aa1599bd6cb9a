"""Window-ordered merge, used for both the partition merge and the top merge."""

from .intake import window_ahead

# an input out of step is back in step once its next window lies from C to C+3
REJOIN_WINDOWS = 4


def merge(inputs, start, hold_restarts=False, times=None, late=None, output_times=None):
    """Merge item lists in window order.

    Each input is a list of ('primitive', window, beat), ('marker', window)
    and ('restart', window) items that ends when its source stops. The
    result holds the primitives and one ('marker', window) for each window
    from start on, and after a step back of C for each window from there.

    With hold_restarts (the partition merge) a restart waits at the head of
    its input until every running input shows one, and the merge then sends
    one ('restart', window) for the earliest of them. Without it (the top
    merge) a restart is taken at once and its input is out of step, with a
    next window: the restart's window, then one past each of its markers.
    Its primitives pass at once, and it is back in step once its next window
    lies from C to C+3. When every running input is out of step, C becomes
    the first of their next windows counting forward from C.

    After a restart at the top merge the result depends on timing, and
    times (beside each input's items) then orders the items: the merge takes
    whichever item that it may take came first. Without restarts the order
    of the items does not matter and each input is taken as far as it goes.
    The index of every primitive passed for a window before the current
    one, or from an input out of step, goes to late, and output_times gets
    the time of each output item.
    """
    count = len(inputs)
    if times is None:
        times = [[0] * len(items) for items in inputs]
    positions = [0] * count

    # An input that starts in a later window has nothing for the earlier
    # ones, so its first item closes them.
    closed = [(items[0][1] - 1) & 0xFFFF if items else None for items in inputs]
    out_of_step = [False] * count
    next_window = [None] * count
    current = start
    clock = 0
    output = []

    def exhausted(i):
        return positions[i] == len(inputs[i])

    def head(i):
        return inputs[i][positions[i]]

    def held(i):
        return hold_restarts and not exhausted(i) and head(i)[0] == "restart"

    def head_later(i):
        return (not exhausted(i) and not out_of_step[i] and head(i)[0] != "restart"
                and window_ahead(head(i)[1], current) > 0)

    def reached(i):
        return closed[i] is not None and window_ahead(closed[i], current) >= 0

    def has_closed(i):
        return exhausted(i) or out_of_step[i] or held(i) or head_later(i) or reached(i)

    def send(item):
        output.append(item)
        if output_times is not None:
            output_times.append(clock)

    def take(i):
        nonlocal clock
        clock = max(clock, times[i][positions[i]])
        positions[i] += 1

    def rejoin():
        """Inputs out of step whose next window lies from C to C+3 are back
        in step, with a marker for the window before it in place of the
        markers that they delivered."""
        for i in range(count):
            if out_of_step[i] and (next_window[i] - current) & 0xFFFF < REJOIN_WINDOWS:
                out_of_step[i] = False
                closed[i] = (next_window[i] - 1) & 0xFFFF

    def consume(i):
        """Take the head of input i if the merge may, and say whether it did."""
        item = head(i)
        if item[0] == "restart":
            if hold_restarts:
                return False
            out_of_step[i] = True
            next_window[i] = item[1]
        elif item[0] == "marker":
            if out_of_step[i]:
                next_window[i] = (item[1] + 1) & 0xFFFF
            elif closed[i] is None or window_ahead(item[1], closed[i]) > 0:
                closed[i] = item[1]
        elif out_of_step[i] or window_ahead(item[1], current) <= 0:
            if late is not None and (out_of_step[i] or window_ahead(item[1], current) < 0):
                late.append(len(output))
            send(item)
        else:
            return False
        take(i)
        rejoin()
        return True

    def end_due():
        delivered = any(reached(i) or head_later(i) for i in range(count))
        return delivered and all(has_closed(i) for i in range(count))

    def joint_restart():
        """Start again once every running input has restarted."""
        nonlocal current
        running = [i for i in range(count) if not exhausted(i)]
        if hold_restarts and running and all(held(i) for i in running):
            current = earliest(head(i)[1] for i in running)
            for i in running:
                closed[i] = None
                take(i)
            send(("restart", current))
            return True
        if not hold_restarts and running and all(out_of_step[i] for i in running):
            current = min((next_window[i] for i in running), key=lambda w: (w - current) & 0xFFFF)
            for i in range(count):
                closed[i] = None
            rejoin()
            return True
        return False

    def consume_earliest():
        for _, i in sorted((times[i][positions[i]], i) for i in range(count) if not exhausted(i)):
            if consume(i):
                return True
        return False

    timed = not hold_restarts and any(item[0] == "restart" for items in inputs for item in items)

    while True:
        if not timed:
            moved = True
            while moved:
                moved = False
                for i in range(count):
                    if not exhausted(i) and consume(i):
                        moved = True
        if end_due():
            send(("marker", current))
            current = (current + 1) & 0xFFFF
            rejoin()
            continue
        if joint_restart():
            continue
        if timed and consume_earliest():
            continue
        if all(exhausted(i) for i in range(count)):
            return output
        raise RuntimeError(f"merge stuck at window {current:#06x}")


def first_window(items):
    return items[0][1] if items else None


def earliest(windows):
    """Earliest of several window numbers, in serial order."""
    windows = [w for w in windows if w is not None]
    if not windows:
        return None
    best = windows[0]
    for w in windows[1:]:
        if window_ahead(w, best) < 0:
            best = w
    return best
