#!/usr/bin/env python3
"""design.json for an ECO's patched copy of the RTL."""

import argparse
import json
import os
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="the project's design.json")
    parser.add_argument("copy", help="folder that holds the patched rtl/")
    parser.add_argument("out", help="design.json to write")
    parser.add_argument("--bench", nargs=2, action="append", default=[], metavar=("RUN", "PLUSARGS"),
                        help="plusargs added to the bench run RUN")
    arguments = parser.parse_args()

    root = Path(os.path.abspath(arguments.design)).parent
    copy = Path(os.path.abspath(arguments.copy))
    design = json.loads(Path(arguments.design).read_text())

    # Sources
    # Each file or include folder that the copy holds is read from the copy,
    # by a path from the project's root, as sign-off and the flow expect.
    if not any((copy / name).is_file() for name in design["files"]):
        raise SystemExit(f"No RTL file of {arguments.design} is in {copy}")
    for key in ("files", "inc"):
        design[key] = [os.path.relpath(copy / name, root) if (copy / name).exists() else name
                       for name in design.get(key) or []]

    # Bench runs
    runs = design["bench"]["plusargs"]
    for run, plusargs in arguments.bench:
        if run not in runs:
            raise SystemExit(f"No bench run {run} in {arguments.design}")
        runs[runs.index(run)] = f"{run} {plusargs}"

    Path(arguments.out).write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
