#!/usr/bin/env python3
"""Fit the flow's wire RC to the sign-off's extraction of a routed database, as set_layer_rc and set_wire_rc lines."""

import argparse
import re
import sys

ROUTING = ["Metal2", "Metal3", "Metal4", "Metal5"]
CUTS = ["Via1", "Via2", "Via3", "Via4"]
UNITS = {"PF": 1.0, "FF": 1e-3, "OHM": 1e-3, "KOHM": 1.0}


def fail(message):
    print(f"rc_fit: {message}", file=sys.stderr)
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def read_spef(path):
    """Per net: total capacitance (pF), its coupling part, total resistance (kohm)."""
    scale = {}
    names = {}
    nets = {}
    section = None
    net = None
    try:
        stream = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with stream:
        for line in stream:
            if line.startswith("*C_UNIT") or line.startswith("*R_UNIT"):
                fields = line.split()
                if len(fields) != 3 or fields[2].upper() not in UNITS:
                    fail(f"{path}: cannot read {line.strip()}")
                scale[fields[0]] = float(fields[1]) * UNITS[fields[2].upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                fields = line.split()
                name = plain(names.get(fields[1], fields[1]))
                net = nets[name] = [float(fields[2]) * scale["*C_UNIT"], 0.0, 0.0]
                section = None
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                section = None
            elif line.startswith("*") and section == "map" and not line[1].isdigit():
                section = None
            elif section == "map":
                fields = line.split()
                if len(fields) == 2:
                    names[fields[0]] = fields[1]
            elif section == "cap":
                fields = line.split()
                if len(fields) == 4:
                    net[1] += float(fields[3]) * scale["*C_UNIT"]
            elif section == "res":
                fields = line.split()
                if len(fields) == 4:
                    net[2] += float(fields[3]) * scale["*R_UNIT"]
    if "*C_UNIT" not in scale or "*R_UNIT" not in scale or not nets:
        fail(f"{path}: no units or no nets")
    return scale["*C_UNIT"], nets


def read_lengths(path):
    try:
        stream = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with stream:
        header = stream.readline().rstrip("\n").split("\t")
        missing = [column for column in ["net", "kind", "pins"] + ROUTING + CUTS if column not in header]
        if missing:
            fail(f"{path}: no column {', '.join(missing)}")
        rows = []
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"{path}: a row of {len(fields)} fields, not {len(header)}")
            row = dict(zip(header, fields))
            row["net"] = plain(row["net"])
            for column in ROUTING + CUTS:
                row[column] = float(row[column])
            rows.append(row)
    return rows


def solve(columns, values):
    """Least squares by the normal equations: the coefficients and the rms relative error."""
    size = len(columns[0])
    matrix = [[0.0] * (size + 1) for _ in range(size)]
    for row, value in zip(columns, values):
        for i in range(size):
            if row[i] == 0.0:
                continue
            matrix[i][size] += row[i] * value
            for j in range(size):
                matrix[i][j] += row[i] * row[j]
    for i in range(size):
        pivot = max(range(i, size), key=lambda r: abs(matrix[r][i]))
        matrix[i], matrix[pivot] = matrix[pivot], matrix[i]
        if abs(matrix[i][i]) < 1e-30:
            fail("the fit is singular (a layer or via without data)")
        for r in range(size):
            if r != i:
                factor = matrix[r][i] / matrix[i][i]
                for c in range(i, size + 1):
                    matrix[r][c] -= factor * matrix[i][c]
    coefficients = [matrix[i][size] / matrix[i][i] for i in range(size)]
    predicted = [sum(a * b for a, b in zip(row, coefficients)) for row in columns]
    ratio = sum(predicted) / sum(values)
    errors = sorted((p - v) / v for p, v in zip(predicted, values) if v > 0)
    spread = (errors[len(errors) // 10], errors[len(errors) // 2], errors[9 * len(errors) // 10])
    return coefficients, ratio, spread


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lengths", required=True, help="table of scripts/rc_lengths.tcl")
    parser.add_argument("--spef", required=True, help="the sign-off's SPEF of the slow corner")
    parser.add_argument("--steiner", help="Steiner estimate of scripts/rc_lengths.tcl, for set_wire_rc")
    parser.add_argument("--global-route", metavar="PREFIX",
                        help="global-route lengths of scripts/rc_lengths.tcl (PREFIX.LAYER.spef), for set_layer_rc")
    parser.add_argument("--corner", action="append", default=[], metavar="NAME=SPEF",
                        help="a further corner whose capacitance scale is read from its SPEF's C_UNIT")
    parser.add_argument("--platform", required=True, help="the platform's setRC.tcl, for the layers left out")
    parser.add_argument("--run", required=True, help="the run that the SPEF comes from, for the first line")
    parser.add_argument("--out", required=True)
    parser.add_argument("--min-length", type=float, default=2.0,
                        help="nets shorter than this (um) are left out of the fit")
    arguments = parser.parse_args()

    scale, extracted = read_spef(arguments.spef)
    rows = read_lengths(arguments.lengths)
    unmatched = [row["net"] for row in rows if row["net"] not in extracted]
    if len(unmatched) > len(rows) // 100:
        fail(f"{len(unmatched)} of {len(rows)} nets are not in {arguments.spef}, for example {unmatched[:3]}")

    steiner = {}
    if arguments.steiner:
        # 1 fF and 1 ohm per um, so capacitance in pF times 1000 is the length
        steiner = {name: values[0] * 1000.0 for name, values in read_spef(arguments.steiner)[1].items()}

    corners = []
    for entry in arguments.corner:
        name, _, path = entry.partition("=")
        if not name or not path:
            fail(f"--corner {entry}: not NAME=SPEF")
        with open(path) as stream:
            header = "".join(stream.readline() for _ in range(20))
        match = re.search(r"^\*C_UNIT\s+(\S+)\s+(\S+)", header, re.M)
        if not match or match.group(2).upper() not in UNITS:
            fail(f"{path}: no C_UNIT in its header")
        corners.append((name, float(match.group(1)) * UNITS[match.group(2).upper()] / scale))

    # Global-route lengths: each layer's file reads 1 fF per um on that layer alone
    routed_globally = {}
    if arguments.global_route:
        for index, layer in enumerate(ROUTING):
            for name, values in read_spef(f"{arguments.global_route}.{layer}.spef")[1].items():
                routed_globally.setdefault(name, [0.0] * len(ROUTING))[index] = values[0] * 1000.0

    fitted = {}
    wire = {}
    report = []
    for kind in ("signal", "clock"):
        chosen = [row for row in rows if row["kind"] == kind and row["net"] in extracted
                  and sum(row[layer] for layer in ROUTING) >= arguments.min_length]
        if len(chosen) < 100:
            fail(f"only {len(chosen)} {kind} nets to fit")
        capacitance = [extracted[row["net"]][0] for row in chosen]
        coupling = sum(extracted[row["net"]][1] for row in chosen) / sum(capacitance)
        report.append(f"{kind}: {len(chosen)} nets, coupling {coupling:.0%} of capacitance")

        # Against the detailed route
        lengths = [[row[layer] for layer in ROUTING] for row in chosen]
        layer_c, c_ratio, c_spread = solve(lengths, capacitance)
        layer_r, r_ratio, r_spread = solve([a + [row[cut] for cut in CUTS] for a, row in zip(lengths, chosen)],
                                           [extracted[row["net"]][2] for row in chosen])
        report.append("  detailed route, C (fF/um): " + " ".join(f"{layer} {value * 1e3:.4f}"
                                                              for layer, value in zip(ROUTING, layer_c)))
        report.append(f"    sum ratio {c_ratio:.3f}, relative error p10/p50/p90 " + "/".join(f"{e:+.2f}" for e in c_spread))
        report.append("  detailed route, R (ohm/um, ohm a via): " + " ".join(
            f"{name} {value * 1e3:.3f}" for name, value in zip(ROUTING + CUTS, layer_r)))
        report.append(f"    sum ratio {r_ratio:.3f}, relative error p10/p50/p90 " + "/".join(f"{e:+.2f}" for e in r_spread))
        layer_r, via_r = layer_r[:len(ROUTING)], layer_r[len(ROUTING):]

        # Against the global route, which the estimate -global_routing sees
        if routed_globally:
            used = [row for row in chosen if row["net"] in routed_globally]
            global_c, c_ratio, c_spread = solve([routed_globally[row["net"]] for row in used],
                                                [extracted[row["net"]][0] for row in used])
            report.append(f"  global route over {len(used)} nets, C (fF/um): " + " ".join(
                f"{layer} {value * 1e3:.4f}" for layer, value in zip(ROUTING, global_c)))
            report.append(f"    sum ratio {c_ratio:.3f}, relative error p10/p50/p90 " + "/".join(f"{e:+.2f}" for e in c_spread))
            bins = {}
            for row in used:
                length = sum(row[layer] for layer in ROUTING)
                total = bins.setdefault(min(int(length).bit_length(), 10), [0, 0.0, 0.0])
                total[0] += 1
                total[1] += length
                total[2] += sum(routed_globally[row["net"]])
            report.append("    global over detailed length, by detailed length below 2^n um: " + " ".join(
                f"n={n} {total[2] / total[1]:.2f} ({total[0]})" for n, total in sorted(bins.items())))
        else:
            global_c = layer_c

        if kind == "signal":
            if min(layer_r + via_r + global_c) <= 0.0:
                fail("a fitted value is not positive:\n" + "\n".join(report))
            for layer, r, c in zip(ROUTING, layer_r, global_c):
                fitted[layer] = (r, c)
            for cut, r in zip(CUTS, via_r):
                fitted[cut] = (r, None)

        # set_wire_rc per um of the Steiner tree (or of the route without one)
        # Vias stay out of its resistance: most of them sit in series with a
        # single pin, where they add far less delay than the same ohms spread
        # along the wire would.
        if steiner:
            used = [row for row in chosen if steiner.get(row["net"], 0.0) > 0.0]
            base = [steiner[row["net"]] for row in used]
            source = "Steiner"
        else:
            used = chosen
            base = [sum(row[layer] for layer in ROUTING) for row in used]
            source = "routed"
        (c_value,), c_ratio, c_spread = solve([[length] for length in base],
                                              [extracted[row["net"]][0] for row in used])
        r_value = sum(sum(r * row[layer] for layer, r in zip(ROUTING, layer_r)) for row in used) / sum(base)
        detour = sum(sum(row[layer] for layer in ROUTING) for row in used) / sum(base)
        wire[kind] = (r_value, c_value)
        report.append(f"  per {source} um over {len(used)} nets: {c_value * 1e3:.4f} fF/um "
                      f"(relative error p10/p50/p90 " + "/".join(f"{e:+.2f}" for e in c_spread)
                      + f"), {r_value * 1e3:.4f} ohm/um, routed length {detour:.3f} times the {source} length")

    # Layers and vias that the design does not route on keep the platform's values
    kept = []
    try:
        platform = open(arguments.platform).read()
    except OSError as error:
        fail(f"cannot read {arguments.platform}: {error}")
    for line in platform.splitlines():
        match = re.match(r"\s*set_layer_rc\s+-(layer|via)\s+(\S+)\s+(.*)", line)
        if match and match.group(2) not in fitted:
            kept.append(line.strip())
    if not kept:
        fail(f"{arguments.platform}: no set_layer_rc line")

    lines = [
        f"# Generated by scripts/rc_fit.py from {arguments.run}; edit the generator, not this file",
        "",
        "# Per layer and via",
        "# Resistance is fitted to the detailed route. Capacitance, ground plus coupling at "
        f"{scale:g} times the extraction,",
        "# is fitted to the global route where one was given, since only the global-route estimate reads it.",
        "# Units are kohm and pF per um.",
    ]
    for layer in ROUTING:
        r, c = fitted[layer]
        lines.append(f"set_layer_rc -layer {layer} -resistance {r:.5E} -capacitance {c:.5E}")
    for cut in CUTS:
        lines.append(f"set_layer_rc -via {cut} -resistance {fitted[cut][0]:.5E}")
    lines += ["", "# Placement estimate"]
    for kind in ("signal", "clock"):
        r, c = wire[kind]
        lines.append(f"set_wire_rc -{kind} -resistance {r:.5E} -capacitance {c:.5E}")
    lines += ["", "# Not routed in the fitted layout, kept from the platform"] + kept
    for name, ratio in corners:
        lines += ["", f"# {name.capitalize()} corner, where the extraction's capacitance scale is "
                  f"{ratio * scale:g} instead of {scale:g}",
                  f"if {{[sta::find_scene {name}] ne \"NULL\"}} {{"]
        # set_layer_rc sets a resistance left out to zero, so both are given
        for layer in ROUTING:
            r, c = fitted[layer]
            lines.append(f"    set_layer_rc -corner {name} -layer {layer} -resistance {r:.5E} -capacitance {c * ratio:.5E}")
        for kind in ("signal", "clock"):
            r, c = wire[kind]
            lines.append(f"    set_wire_rc -corner {name} -{kind} -resistance {r:.5E} -capacitance {c * ratio:.5E}")
        lines.append("}")
    with open(arguments.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(report))
    print(f"rc_fit: wrote {arguments.out}")


if __name__ == "__main__":
    main()
