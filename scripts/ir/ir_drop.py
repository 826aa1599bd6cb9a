#!/usr/bin/env python3
"""Static IR drop of one level, or of the flat hierarchy, against a limit."""
import argparse
import csv
import json
import os
import re
import subprocess
import sys
import time
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
KIT_LIBS = "$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_{corner}.lib"
KIT_CORNERS = {"slow": "slow_1p08V_125C", "typical": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
TECH_LEF = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef"


class CannotRun(Exception):
    pass


def read_power(path):
    """{instance: (cell, watts)} from a sign-off instances.tsv."""
    if not Path(path).is_file():
        raise CannotRun(f"no power table {path}")
    table = {}
    with open(path) as stream:
        rows = csv.reader(stream, delimiter="\t")
        header = next(rows, None)
        if not header or header[:2] != ["instance", "cell"] or header[-1] != "total_w":
            raise CannotRun(f"{path} is not in the sign-off's instances.tsv layout")
        for row in rows:
            table[row[0]] = (row[1], float(row[-1]))
    if not table:
        raise CannotRun(f"{path} lists no instance")
    return table


def read_config(path):
    """A sign-off configuration with the files that it includes, whose tables add up."""
    config = tomllib.loads(Path(path).read_text())
    included = config.get("include", [])
    for name in [included] if isinstance(included, str) else included:
        other = tomllib.loads((ROOT / name).read_text())
        config.setdefault("power", {}).update(other.get("power", {}))
        config["corner"] = config.get("corner", []) + other.get("corner", [])
    return config


def corner_of(config):
    """The corner that the sign-off's power uses, and its supply in volts."""
    name = config.get("power", {}).get("corner")
    corners = {entry.get("name"): entry for entry in config.get("corner", [])}
    if name is None:
        typical = [entry for entry in corners.values() if entry.get("role") == "typical" or "typ" in entry.get("name", "")]
        name = typical[0]["name"] if typical else KIT_CORNERS["typical"]
    libs = corners.get(name, {}).get("lib") or [KIT_LIBS.format(corner=name)]
    for lib in libs:
        path = Path(os.path.expandvars(lib))
        if path.is_file():
            with open(path) as stream:
                for line in stream:
                    if match := re.search(r"\bnom_voltage\s*:\s*\"?([\d.]+)", line):
                        return name, float(match[1])
    raise CannotRun(f"no Liberty file of the corner {name} states its nom_voltage")


def resistances():
    """Ohms a square or a cut for each layer that the technology LEF states."""
    path = Path(os.path.expandvars(TECH_LEF))
    if not path.is_file():
        raise CannotRun(f"no technology LEF at {path}")
    text = re.sub(r"#.*", "", path.read_text())
    ohms = {}
    for name, body in re.findall(r"^\s*LAYER\s+(\w+)\s*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S):
        if match := re.search(r"^\s*RESISTANCE\s+(?:RPERSQ\s+)?([\d.eE+-]+)", body, re.M):
            ohms[name] = float(match[1])
    if "TopMetal2" not in ohms:
        raise CannotRun(f"{path} gives no resistance for TopMetal2")
    return ohms


def powers(args):
    """{instance in the database: watts}. In a flat database every partition copy takes the partition's table. A level
    that holds the partition as a block gives each copy the table's total, as the sign-off does."""
    top = read_power(args.power)
    block_tables = {}
    for entry in args.block_power:
        master, _, path = entry.partition("=")
        block_tables[master] = read_power(path)
    watts = {}
    if args.flat:
        record = json.loads(Path(args.flat).read_text())
        inner = block_tables.get(record["master"])
        if inner is None:
            raise CannotRun(f"the flat database holds {record['master']}, which --block-power does not give")
        for name, (cell, value) in top.items():
            if cell != record["master"]:
                watts[name] = value
        for copy in record["copies"]:
            if copy not in top:
                raise CannotRun(f"{args.power} has no row for {copy}, so it is not the power of this top")
            for name, (_, value) in inner.items():
                watts[f"{copy}/{name}"] = value
    else:
        for name, (cell, value) in top.items():
            watts[name] = value + (sum(power for _, power in block_tables[cell].values()) if cell in block_tables else 0.0)
    return {name: value * args.scale for name, value in watts.items()}


def worst(path, supply, ground):
    """The largest drop (volts), with its row, from a voltage file."""
    if not path.is_file():
        raise CannotRun(f"analyze_power_grid wrote no {path}")
    best = None
    with open(path) as stream:
        for row in csv.DictReader(stream):
            value = float(row["Voltage"]) if ground else supply - float(row["Voltage"])
            if best is None or value > best[0]:
                best = (value, row)
    if best is None:
        raise CannotRun(f"{path} holds no voltage")
    return best


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--odb", required=True)
    parser.add_argument("--config", required=True, help="the sign-off configuration of the level that feeds the grid")
    parser.add_argument("--power", required=True, help="instances.tsv of the level (the top's, for a flat database)")
    parser.add_argument("--block-power", action="append", default=[], metavar="MASTER=TSV")
    parser.add_argument("--flat", help="the record that flatten.py wrote beside the flat database")
    parser.add_argument("--scale", type=float, default=1.0, help="factor on every instance's power")
    parser.add_argument("--limit", type=float, required=True, help="percent of the judged supply")
    parser.add_argument("--judged-volts", type=float, default=1.08, help="supply that the percentage is taken of")
    parser.add_argument("--power-kind", default="sign-off", help="where the powers come from, for the record")
    parser.add_argument("--label", required=True, help="name of the run, for the record and the maps")
    parser.add_argument("--currents", action="store_true",
                        help="also write each net's branch currents and source squares, for tap_currents.py")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for old in [*out.glob("*.voltage.csv"), *out.glob("*.current.csv"), *out.glob("*.sources.tsv"), out / "run.json"]:
        old.unlink(missing_ok=True)
    try:
        if not Path(args.odb).is_file():
            raise CannotRun(f"no database {args.odb}")
        config = read_config(args.config)
        corner, supply = corner_of(config)
        watts = powers(args)
        with open(out / "power.tsv", "w") as stream:
            for name, value in watts.items():
                stream.write(f"{name}\t{value:.6e}\n")
        sources = config.get("power", {}).get("sources", {})
        nets = ["VDD", "VSS"]
        settings = {
            "IR_ODB": str(Path(args.odb).resolve()),
            "IR_POWER": str((out / "power.tsv").resolve()),
            "IR_VOLTS": str(supply),
            "IR_OHMS": " ".join(f"{layer} {ohms}" for layer, ohms in resistances().items()),
            "IR_SOURCES": " ".join("%s {%s}" % (net, " ".join("{%s %s %s}" % tuple(point) for point in sources.get(net, [])))
                                   for net in nets),
            "IR_OUT": str(out.resolve()),
            "IR_CURRENTS": "1" if args.currents else "",
        }
        started = time.time()
        log = out / "analyze.log"
        with open(log, "w") as stream:
            done = subprocess.run(["openroad", "-no_init", "-threads", "2", "-exit", str(ROOT / "scripts/ir/analyze.tcl")],
                                  env=os.environ | settings, stdout=stream, stderr=subprocess.STDOUT, cwd=out)
        seconds = time.time() - started
        text = log.read_text()
        if failed := re.search(r"^IR FAIL: .*$", text, re.M):
            raise CannotRun(failed[0][len("IR FAIL: "):])
        if done.returncode != 0 or re.search(r"\[ERROR", text):
            raise CannotRun(f"openroad stopped with status {done.returncode}; see {log}")
        if re.search(r"PSM-007[123]\]", text):
            raise CannotRun(f"the solver found no node under the sources and made up its own; see {log}")

        results = {}
        for net in nets:
            drop, row = worst(out / f"{net}.voltage.csv", supply, net == "VSS")
            results[net] = {"drop_mv": 1e3 * drop, "pct": 100 * drop / args.judged_volts, "pct_of_supply": 100 * drop / supply,
                            "at": row["Instance"], "x_um": float(row["X location"]), "y_um": float(row["Y location"])}
            for written in [f"{net}.current.csv", f"{net}.sources.tsv"] if args.currents else []:
                if not (out / written).is_file():
                    raise CannotRun(f"analyze_power_grid wrote no {out / written}")
    except (CannotRun, OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"IR CANNOT RUN {args.label}: {error}")
        return 2

    total = sum(watts.values())
    sources_text = "the points of power.sources" if sources else "the pin shapes on their highest layer"
    print(f"IR {args.label}: {total * 1e3:.1f} mW ({args.power_kind}, x{args.scale:g}), corner {corner} at {supply:g} V, "
          f"fed over {sources_text}, {seconds:.0f} s")
    passed = True
    for net, result in results.items():
        ok = result["pct"] <= args.limit
        passed &= ok
        print(f"{'PASS' if ok else 'FAIL'} {net}: {result['drop_mv']:.2f} mV, {result['pct']:.3f}% of {args.judged_volts:g} V "
              f"({result['pct_of_supply']:.3f}% of {supply:g} V), limit {args.limit:g}%, at {result['at']} "
              f"({result['x_um']:g}, {result['y_um']:g})")
    databases = json.loads(Path(args.flat).read_text()) if args.flat else {}
    databases = [databases["top"], databases["partition"]] if databases else [args.odb]
    record = {"label": args.label, "odb": args.odb, "databases": databases, "power": args.power, "block_power": args.block_power,
              "power_kind": args.power_kind, "scale": args.scale, "total_mw": total * 1e3, "corner": corner,
              "supply_v": supply, "judged_v": args.judged_volts, "limit_pct": args.limit, "sources": sources_text,
              "seconds": round(seconds), "nets": results, "passed": passed}
    (out / "run.json").write_text(json.dumps(record, indent=1) + "\n")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
