"""Window-ordered merge, used for both the partition merge and the top merge."""

from .intake import window_ahead


def merge(inputs, start, hold_restarts=False, times=None, late=None, output_times=None):
    """Merge item lists in window order.

    Each input is a list of ('primitive', window, beat), ('marker', window)
    and ('restart', window) items that ends when its source stops. The
    result holds the primitives and one ('marker', window) for each window
    from start on.

    With hold_restarts (the partition merge) a restart waits at the head of
    its input until every running input shows one, and the merge then sends
    one ('restart', window) for the earliest of them. Without it (the top
    merge) a restart is taken at once and its input is out of step until it
    delivers a marker for the current window or later, or every running
    input is out of step and the merge starts again from the earliest window
    that they can still send.

    Only the items of an input out of step depend on timing, and times
    (beside each input's items) orders them: such an item is taken only
    once no input in step has an earlier item waiting. The index of every
    primitive passed for a window before the current one, or from an input
    out of step, goes to late, and output_times gets the time of each
    output item.
    """
    count = len(inputs)
    if times is None:
        times = [[0] * len(items) for items in inputs]
    positions = [0] * count

    # An input that starts in a later window has nothing for the earlier
    # ones, so its first item closes them.
    closed = [(items[0][1] - 1) & 0xFFFF if items else None for items in inputs]
    out_of_step = [False] * count
    resume = [None] * count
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
        return (not exhausted(i) and head(i)[0] != "restart"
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

    while True:
        moved = True
        while moved:
            moved = False
            in_step = [times[i][positions[i]] for i in range(count) if not exhausted(i) and not out_of_step[i]]
            horizon = min(in_step) if in_step else None
            for i, items in enumerate(inputs):
                if exhausted(i):
                    continue
                if out_of_step[i] and (horizon is None or times[i][positions[i]] > horizon):
                    continue
                item = items[positions[i]]
                if item[0] == "restart":
                    if hold_restarts:
                        continue
                    out_of_step[i] = True
                    resume[i] = item[1]
                    take(i)
                    moved = True
                elif item[0] == "marker":
                    if out_of_step[i] and window_ahead(item[1], current) >= 0:
                        out_of_step[i] = False
                        closed[i] = item[1]
                    elif out_of_step[i]:
                        resume[i] = (item[1] + 1) & 0xFFFF
                    elif closed[i] is None or window_ahead(item[1], closed[i]) > 0:
                        closed[i] = item[1]
                    take(i)
                    moved = True
                elif window_ahead(item[1], current) <= 0:
                    if late is not None and (out_of_step[i] or window_ahead(item[1], current) < 0):
                        late.append(len(output))
                    take(i)
                    send(item)
                    moved = True

        delivered = any(reached(i) or head_later(i) for i in range(count))
        if all(has_closed(i) for i in range(count)) and delivered:
            send(("marker", current))
            current = (current + 1) & 0xFFFF
            continue

        # joint restart, from the earliest window that the inputs can send
        running = [i for i in range(count) if not exhausted(i)]
        if hold_restarts and running and all(held(i) for i in running):
            current = earliest(head(i)[1] for i in running)
            for i in running:
                closed[i] = (head(i)[1] - 1) & 0xFFFF
                take(i)
            send(("restart", current))
            continue
        if not hold_restarts and running and all(out_of_step[i] for i in running):
            current = earliest(resume[i] for i in running)
            for i in running:
                closed[i] = (resume[i] - 1) & 0xFFFF
                out_of_step[i] = False
            continue

        if not running:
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
