#!/usr/bin/env python3
"""Current that each supply tap feeds into the grid, from an analysis of ir_drop.py --currents."""
import argparse
import csv
import json
import math
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from ir_drop import CannotRun, read_config  # noqa: E402

NETS = ["VDD", "VSS"]
BRANCH_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location",
                 "Node1 Y location", "Current"]
SOURCE_HEADER = ["layer", "x_min_um", "y_min_um", "x_max_um", "y_max_um"]

# Both files give microns with four decimals, and nodes lie on the database grid.
SLACK_UM = 5e-5


def inside(square, layer, x, y):
    name, x_min, y_min, x_max, y_max = square
    return name == layer and x_min - SLACK_UM <= x <= x_max + SLACK_UM and y_min - SLACK_UM <= y <= y_max + SLACK_UM


def touching(one, other):
    return (one[0] == other[0] and one[1] <= other[3] + SLACK_UM and other[1] <= one[3] + SLACK_UM
            and one[2] <= other[4] + SLACK_UM and other[2] <= one[4] + SLACK_UM)


def read_squares(path):
    """[(layer, x_min, y_min, x_max, y_max)] that the solver held at the supply."""
    if not path.is_file():
        raise CannotRun(f"no {path}, so the analysis did not run with --currents")
    squares = []
    with open(path) as stream:
        rows = csv.reader(stream, delimiter="\t")
        if next(rows, None) != SOURCE_HEADER:
            raise CannotRun(f"{path} is not a source record of analyze.tcl")
        for number, row in enumerate(rows, 2):
            try:
                layer, *corners = row
                x_min, y_min, x_max, y_max = map(float, corners)
            except ValueError:
                raise CannotRun(f"cannot parse line {number} of {path}") from None
            squares.append((layer, x_min, y_min, x_max, y_max))
    if not squares:
        raise CannotRun(f"{path} holds no source")
    return squares


def group_taps(net, points, squares):
    """The listed points as taps, each a run of touching squares that hold them: [[square index]]. Also the squares
    that hold no listed point."""
    held = set()
    for layer, x, y in points:
        found = [index for index, square in enumerate(squares) if inside(square, layer, x, y)]
        if not found:
            raise CannotRun(f"the analysis fed {net} at no square around the listed point {layer} ({x:g}, {y:g}), "
                            "so it was run with another list")
        held.update(found)

    taps = []
    left = sorted(held)
    while left:
        tap = [left.pop(0)]
        grown = True
        while grown:
            grown = False
            for index in list(left):
                if any(touching(squares[index], squares[member]) for member in tap):
                    tap.append(index)
                    left.remove(index)
                    grown = True
        taps.append(sorted(tap))
    unlisted = [index for index in range(len(squares)) if index not in held]
    return taps, unlisted


def branch_currents(path, squares, owner):
    """Amps that leave each tap over the grid's branches, and amps that leave squares of no tap. A branch with both
    ends held at the supply carries nothing, so only branches with one end in a square count."""
    if not path.is_file():
        raise CannotRun(f"no {path}, so the analysis did not run with --currents")
    layers = {square[0] for square in squares}
    taps = max(owner) + 1 if owner else 0
    amps = [0.0] * taps
    branches = [0] * taps
    elsewhere = 0.0

    def where(layer, x, y):
        if layer in layers:
            for index, square in enumerate(squares):
                if inside(square, layer, x, y):
                    return owner[index]
        return None

    with open(path) as stream:
        rows = csv.reader(stream)
        if next(rows, None) != BRANCH_HEADER:
            raise CannotRun(f"{path} is not a current file of analyze_power_grid")
        for number, row in enumerate(rows, 2):
            try:
                if len(row) != len(BRANCH_HEADER):
                    raise ValueError
                first = where(row[0], float(row[1]), float(row[2]))
                second = where(row[3], float(row[4]), float(row[5]))
                current = float(row[6])
                if not math.isfinite(current) or current < 0:
                    raise ValueError
            except ValueError:
                raise CannotRun(f"cannot parse line {number} of {path}") from None
            if (first is None) == (second is None):
                continue
            tap = first if second is None else second
            if tap < 0:
                elsewhere += current
            else:
                amps[tap] += current
                branches[tap] += 1
    return amps, branches, elsewhere


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--analysis", required=True, help="output folder of ir_drop.py --currents")
    parser.add_argument("--config", required=True, help="sign-off configuration whose power.sources list the taps")
    parser.add_argument("--taps", type=int, required=True, help="taps that each net must have")
    parser.add_argument("--tolerance", type=float, default=2.0, help="percent by which a rail's taps may miss its current")
    parser.add_argument("--tsv", required=True, help="table of the tap currents, written only when every check passes")
    args = parser.parse_args()

    started = time.time()
    analysis = Path(args.analysis)
    table = Path(args.tsv)
    table.unlink(missing_ok=True)
    try:
        record_path = analysis / "run.json"
        if not record_path.is_file():
            raise CannotRun(f"no {record_path}, so the analysis did not run or did not finish")
        record = json.loads(record_path.read_text())
        rail_amps = record["total_mw"] * 1e-3 / record["supply_v"]
        if not rail_amps > 0:
            raise CannotRun(f"{record_path} gives no power")
        sources = read_config(args.config).get("power", {}).get("sources", {})
        squares = {net: read_squares(analysis / f"{net}.sources.tsv") for net in NETS}
        heights = [(square[2] + square[4]) / 2 for net in NETS for square in squares[net]]
        middle = (min(heights) + max(heights)) / 2

        results = {}
        for net in NETS:
            points = sources.get(net, [])
            if not points:
                raise CannotRun(f"{args.config} lists no source of {net}")
            taps, unlisted = group_taps(net, [(layer, float(x), float(y)) for layer, x, y in points], squares[net])
            owner = [-1] * len(squares[net])
            for number, tap in enumerate(taps):
                for index in tap:
                    owner[index] = number
            amps, branches, elsewhere = branch_currents(analysis / f"{net}.current.csv", squares[net], owner)
            results[net] = (taps, unlisted, amps, branches, elsewhere)
    except (CannotRun, OSError, KeyError, TypeError, ValueError) as error:
        print(f"TAPS CANNOT RUN: {error}")
        return 2

    print(f"TAPS {record['label']}: {record['total_mw']:.1f} mW ({record['power_kind']}, x{record['scale']:g}) "
          f"at {record['supply_v']:g} V, so each rail carries {rail_amps * 1e3:.2f} mA")
    passed = True
    rows = []
    for net in NETS:
        taps, unlisted, amps, branches, elsewhere = results[net]
        for number, tap in enumerate(taps):
            box = [min(squares[net][index][1] for index in tap), min(squares[net][index][2] for index in tap),
                   max(squares[net][index][3] for index in tap), max(squares[net][index][4] for index in tap)]
            edge = "north" if (box[1] + box[3]) / 2 > middle else "south"
            rows.append([net, edge, *box, amps[number] * 1e3])
            print(f"TAP {net} {edge} x {box[0]:.2f} to {box[2]:.2f} um, y {box[1]:.2f} to {box[3]:.2f} um: "
                  f"{amps[number] * 1e3:.2f} mA over {branches[number]} branches")
            if branches[number] == 0:
                passed = False
                print(f"FAIL {net}: no branch of the grid leaves the tap at x {box[0]:.2f} to {box[2]:.2f} um")
        if len(taps) != args.taps:
            passed = False
            print(f"FAIL {net}: the list gives {len(taps)} taps, and the net must have {args.taps}")
        if unlisted:
            passed = False
            print(f"FAIL {net}: the analysis was also fed at {len(unlisted)} squares that no listed tap holds, "
                  f"which carry {elsewhere * 1e3:.2f} mA")
        total = sum(amps)
        miss = round(100 * (total - rail_amps) / rail_amps, 2) + 0.0
        ok = abs(miss) <= args.tolerance
        passed &= ok
        print(f"{'PASS' if ok else 'FAIL'} {net}: {len(taps)} taps give {total * 1e3:.2f} mA, and the rail draws "
              f"{rail_amps * 1e3:.2f} mA ({miss:+.2f}%, limit {args.tolerance:g}%)")

    if passed:
        rows.sort(key=lambda row: (row[0], row[1] != "north", row[2]))
        with open(table, "w") as stream:
            stream.write("net\tedge\tx_min_um\ty_min_um\tx_max_um\ty_max_um\tcurrent_ma\n")
            for net, edge, *box, milliamps in rows:
                stream.write("\t".join([net, edge, *(f"{value:.2f}" for value in box), f"{milliamps:.2f}"]) + "\n")
    print(f"TAPS {'PASS' if passed else 'FAIL'} in {time.time() - started:.0f} s" + (f", table {table}" if passed else ""))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
