"""Shorts and spacing between supply nets in one database, with TM2.bR on TopMetal2.

Run it with openroad -python. Signal wires are left to the router's own checker.
"""
import argparse
import sys
from pathlib import Path

import klayout.db as kdb
import odb

sys.path.insert(0, str(Path(__file__).resolve().parent))
from tm2_spacing import CannotRun, violations  # noqa: E402

parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
parser.add_argument("--odb", required=True)
parser.add_argument("--report", help="file for every breach")
args = parser.parse_args()

MATRICES = {"R0": (1, 0, 0, 1), "R90": (0, -1, 1, 0), "R180": (-1, 0, 0, -1), "R270": (0, 1, -1, 0),
            "MY": (-1, 0, 0, 1), "MYR90": (0, -1, -1, 0), "MX": (1, 0, 0, -1), "MXR90": (0, 1, 1, 0)}


def placed(inst, box):
    a, b, c, d = MATRICES[inst.getOrient()]
    x, y = inst.getOrigin()
    corners = [(a * px + b * py + x, c * px + d * py + y) for px, py in ((box.xMin(), box.yMin()), (box.xMax(), box.yMax()))]
    return kdb.Box(min(p[0] for p in corners), min(p[1] for p in corners), max(p[0] for p in corners), max(p[1] for p in corners))


def shapes(block, net):
    """{layer name: Region} of a supply net's wires, vias, block pins and hardened blocks' pins."""
    found = {}

    def add(layer, box):
        found.setdefault(layer.getName(), kdb.Region()).insert(box)

    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getBlockVia() or box.getTechVia()
                x, y = box.getViaXY()
                for part in via.getBoxes():
                    add(part.getTechLayer(), kdb.Box(part.xMin() + x, part.yMin() + y, part.xMax() + x, part.yMax() + y))
            else:
                add(box.getTechLayer(), kdb.Box(box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    for bterm in net.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                add(box.getTechLayer(), kdb.Box(box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if not inst.getMaster().isBlock():
            continue
        for mpin in iterm.getMTerm().getMPins():
            for box in mpin.getGeometry():
                add(box.getTechLayer(), placed(inst, box))
    for region in found.values():
        region.merge()
    return found


def main():
    try:
        if not Path(args.odb).is_file():
            raise CannotRun(f"no database {args.odb}")
        db = odb.dbDatabase.create()
        odb.read_db(db, args.odb)
        block = db.getChip().getBlock()
        tech = db.getTech()
        nets = [net for net in block.getNets() if net.getSigType() in ("POWER", "GROUND")]
        if len(nets) < 2:
            raise CannotRun(f"{args.odb} has {len(nets)} supply nets")
    except (CannotRun, RuntimeError) as error:
        print(f"SUPPLY CLEARANCE CANNOT RUN: {error}")
        return 2

    dbu = 1.0 / block.getDbUnitsPerMicron()
    regions = {net.getName(): shapes(block, net) for net in nets}
    lines = []
    for index, first in enumerate(nets):
        for second in nets[index + 1:]:
            mine, theirs = regions[first.getName()], regions[second.getName()]
            for name in sorted(set(mine) & set(theirs)):
                layer = tech.findLayer(name)
                for box in (mine[name] & theirs[name]).each():
                    lines.append(f"short {first.getName()}/{second.getName()} on {name} at {box.to_dtype(dbu)}")
                space = layer.getSpacing()
                if space:
                    for pair in mine[name].separation_check(theirs[name], space).each():
                        lines.append(f"space {first.getName()}/{second.getName()} on {name}: {pair.distance() * dbu:.3f} um "
                                     f"under {space * dbu:g} at {pair.first.bbox().to_dtype(dbu)}")

    # TM2.bR on every supply shape of TopMetal2 together
    top = kdb.Region()
    for found in regions.values():
        top += found.get("TopMetal2", kdb.Region())
    top.merge()
    for pair in violations(top, dbu):
        lines.append(f"TM2.bR {pair.distance() * dbu:.3f} um apart over {max(pair.first.length(), pair.second.length()) * dbu:.1f} um "
                     f"at {pair.first.bbox().to_dtype(dbu)}")
    if top.is_empty():
        print(f"SUPPLY CLEARANCE CANNOT RUN: no supply shape on TopMetal2 in {args.odb}")
        return 2

    if args.report:
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text("".join(line + "\n" for line in lines))
    counted = {kind: sum(line.startswith(kind) for line in lines) for kind in ("short", "space", "TM2.bR")}
    verdict = "FAIL" if lines else "PASS"
    print(f"SUPPLY CLEARANCE {verdict} {args.odb}: {counted['short']} shorts, {counted['space']} spacing breaches and "
          f"{counted['TM2.bR']} TM2.bR breaches between {', '.join(net.getName() for net in nets)}")
    for line in lines[:10]:
        print("  " + line)
    return 1 if lines else 0


sys.exit(main())
