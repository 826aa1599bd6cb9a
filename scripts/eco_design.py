#!/usr/bin/env python3
"""Design file of an ECO's patched copy, with its paths pointing into the copy."""

import argparse
import json
import sys
from pathlib import Path

COPIED = ("rtl/", "tb/", "tests/", "model/")


def moved(path, prefix):
    return prefix + path if path.startswith(COPIED) else path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--copy", required=True, help="the patched copy, relative to the project's root")
    parser.add_argument("--design", required=True, help="the design file inside the copy, e.g. design.json")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    source = Path(args.copy) / args.design
    if not source.is_file():
        sys.exit(f"eco_design.py: {source} is missing")
    design = json.loads(source.read_text())
    prefix = args.copy.rstrip("/") + "/"

    design["files"] = [moved(name, prefix) for name in design["files"]]
    bench = design["bench"]
    for key in ("files", "data", "inc"):
        bench[key] = [moved(name, prefix) for name in bench.get(key, [])]
    design["model"] = moved(design["model"], prefix)

    missing = [name for name in design["files"] + bench["files"] + bench["data"] if not Path(name).exists()]
    if missing:
        sys.exit(f"eco_design.py: {source} names files that the copy lacks: {', '.join(missing)}")
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(json.dumps(design, indent=2) + "\n")
    print(f"eco_design.py: {args.out} from {source}")


if __name__ == "__main__":
    main()
