#!/usr/bin/env python3
"""ECO passes on the routed design, up to a bound, keeping the best result.

Each pass takes sign-off's extraction of the design it starts from, and
flow/eco.tcl judges and repairs it. The loop stops when a pass finds the
design met, when a design gains nothing over the one before, or at the bound.
"""

import argparse
import hashlib
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

# A design at sign-off's extraction with these slacks (ns) and no slew,
# capacitance or fanout violation is left alone. They are sign-off's own
# limits, since the figures come from its extraction: run 016's routed design
# started with hold +0.012 ns, passed sign-off, and a pass that repaired it to
# a 0.02 ns margin came out at -0.345 ns of setup and 9 slew misses.
MET_SETUP = 0.0
MET_HOLD = 0.0

# Sign-off judges the starting design's slack and electrical limits on the
# same extraction, and a design that passes both is left alone. The pass's
# own OpenSTA count differs: it takes antenna diodes for loads (15 nets over
# the fanout limit in run 016, which sign-off passes), and a repair of them
# cost 0.345 ns of setup.
JUDGED = ("slack", "electrical")

RESULTS = Path("results/ihp-sg13g2/hyacinth_cf")
LOGS = Path("logs/ihp-sg13g2/hyacinth_cf")
SPEFS = {"slow": "slow_1p08V_125C.spef", "fast": "fast_1p32V_m40C.spef"}
FINAL_VIEWS = ["6_final.odb", "6_final.sdc", "6_final.gds", "6_final.v"]

FIGURE_LINES = {
    "setup": re.compile(r"^ECO pass \d+ (\w+): setup WNS (\S+) ns, TNS (\S+) ns$"),
    "hold": re.compile(r"^ECO pass \d+ (\w+): hold WNS (\S+) ns$"),
    "limits": re.compile(r"^ECO pass \d+ (\w+): (\d+) slew, (\d+) capacitance, (\d+) fanout violations$"),
}


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def run(command, cwd):
    print("+", command, flush=True)
    return subprocess.run(command, shell=True, cwd=cwd).returncode


class Stage:
    def __init__(self, arguments):
        self.root = Path(arguments.root).resolve()
        self.work = Path(arguments.work).resolve()
        self.orfs = arguments.orfs
        self.signoff = arguments.signoff
        self.jobs = arguments.jobs
        self.bound = arguments.passes
        self.final = arguments.final
        self.stamps = self.work / "stamps"

    def results(self, variant):
        return self.work / RESULTS / variant

    # Extraction
    # A folder is reused when its report names the starting database by the
    # same content and every source file it lists is unchanged. Other build
    # results that a whole sign-off run lists do not enter the extraction.
    def extraction_current(self, folder, odb):
        report = folder / "report.json"
        if not report.is_file() or any(not (folder / "parasitics" / name).is_file() for name in SPEFS.values()):
            return False
        data = json.loads(report.read_text())
        checks = data.get("checks", {})
        if checks.get("parasitics", {}).get("status") != "pass":
            return False
        if any(checks.get(name, {}).get("status") not in ("pass", "fail", "open") for name in JUDGED):
            return False
        databases = [value for key, value in data["inputs"].items() if key.endswith("/6_final.odb")]
        if databases != [sha256(odb)]:
            return False
        for key, value in data["inputs"].items():
            if key.startswith("build/"):
                continue
            path = self.root / key
            if not path.is_file() or sha256(path) != value:
                return False
        return True

    def extract(self, number, variant):
        folder = self.work / f"eco_pass{number}_parasitics"
        odb = self.results(variant) / "6_final.odb"
        if not self.extraction_current(folder, odb):
            # Only the slack and electrical verdicts count here, not the run's.
            run(f"{self.signoff} run signoff/hyacinth_cf.toml -D variant={variant} -j {self.jobs} "
                f"--only parasitics,{','.join(JUDGED)} --out {folder}", self.root)
            if not self.extraction_current(folder, odb):
                sys.exit(f"No usable extraction of {odb} in {folder}")
        checks = json.loads((folder / "report.json").read_text())["checks"]
        passed = all(checks[name]["status"] == "pass" for name in JUDGED)
        return {corner: folder / "parasitics" / name for corner, name in SPEFS.items()}, passed

    # One pass
    # The pass's stamp holds the sha256 of everything it reads, and its record
    # is kept beside it, so a pass whose inputs are unchanged is not run again.
    def figures(self, log):
        found = {}
        for line in log.read_text(errors="replace").splitlines():
            for kind, pattern in FIGURE_LINES.items():
                match = pattern.match(line)
                if match:
                    found.setdefault(match.group(1), {})[kind] = [float(value) for value in match.groups()[1:]]
        return found

    def run_pass(self, number, start, repair):
        variant = f"eco_pass{number}"
        spefs, passed = self.extract(number, start)
        inputs = [self.results(start) / "6_final.odb", self.results(start) / "6_final.sdc",
                  spefs["slow"], spefs["fast"], self.root / "flow/eco.tcl", self.root / "flow/scaled_spef.tcl",
                  self.root / "constraints/hyacinth_cf.sdc"]
        stamp_text = "".join(f"{sha256(path)}  {path}\n" for path in inputs) + f"repair {int(repair)} met {MET_SETUP} {MET_HOLD} signoff {int(passed)}\n"
        stamp = self.stamps / f"{variant}.sha256"
        record_path = self.stamps / f"{variant}.json"
        results = self.results(variant)
        log = self.work / LOGS / variant / "5_eco.log"
        record = None
        if stamp.is_file() and stamp.read_text() == stamp_text and record_path.is_file():
            record = json.loads(record_path.read_text())
            print(f"ECO pass {number}: inputs unchanged, its record is kept")
        else:
            stamp.unlink(missing_ok=True)
            shutil.rmtree(results, ignore_errors=True)
            results.mkdir(parents=True)
            shutil.copyfile(inputs[0], results / "5_eco_start.odb")
            shutil.copyfile(inputs[1], results / "5_eco_start.sdc")
            run(f"{self.orfs} FLOW_VARIANT={variant} run RUN_SCRIPT={self.root}/flow/eco.tcl RUN_LOG_NAME_STEM=5_eco "
                f"ECO_PASS={number} ECO_REPAIR={int(repair)} ECO_MET_SETUP={MET_SETUP} ECO_MET_HOLD={MET_HOLD} "
                f"ECO_SIGNOFF_MET={int(passed)} "
                f"ECO_SLOW_SPEF={spefs['slow']} ECO_FAST_SPEF={spefs['fast']}", self.root)
            text = log.read_text(errors="replace")
            figures = self.figures(log)
            if "start" not in figures or len(figures["start"]) != 3:
                sys.exit(f"ECO pass {number} reported no starting figures, see {log}")
            if f"ECO pass {number}: met at start" in text:
                outcome = "met"
            elif f"ECO pass {number}: no repair" in text:
                outcome = "checked"
            elif f"ECO pass {number}: the repair changed nothing" in text:
                outcome = "unchanged"
            elif (results / "5_route.odb").is_file() and "end" in figures:
                outcome = "routed"
            else:
                sys.exit(f"ECO pass {number} stopped before its end, see {log}")
            record = {"pass": number, "start_variant": start, "variant": variant, "outcome": outcome,
                      "figures": figures}
            if outcome != "routed":
                shutil.rmtree(results)
            record_path.write_text(json.dumps(record, indent=1) + "\n")
            stamp.write_text(stamp_text)

        # Finish and GDS of a routed pass, also after a stop between the two
        if record["outcome"] in ("routed", "repaired") and any(not (results / name).is_file() for name in FINAL_VIEWS):
            run(f"{self.orfs} FLOW_VARIANT={variant} do-finish do-gds", self.root)
            if any(not (results / name).is_file() for name in FINAL_VIEWS):
                sys.exit(f"ECO pass {number}: finish or GDS wrote no final views in {results}")
        if record["outcome"] == "routed":
            record["outcome"] = "repaired"
            record_path.write_text(json.dumps(record, indent=1) + "\n")
        for label in ("start", "repaired", "end"):
            if label in record["figures"]:
                print(self.summary(number, label, record["figures"][label]))
        return record

    @staticmethod
    def summary(number, label, figures):
        setup, total = figures["setup"]
        slews, caps, fanouts = (int(value) for value in figures["limits"])
        return (f"ECO pass {number} {label}: setup WNS {setup:.3f} ns, TNS {total:.3f} ns\n"
                f"ECO pass {number} {label}: hold WNS {figures['hold'][0]:.3f} ns\n"
                f"ECO pass {number} {label}: {slews} slew, {caps} capacitance, {fanouts} fanout violations")

    # Ranking
    # Worst setup decides up to the margin that counts as met, then the count
    # of slew, capacitance and fanout violations, then hold up to its margin.
    @staticmethod
    def rank(figures):
        setup = min(round(figures["setup"][0], 3), MET_SETUP)
        violations = sum(int(value) for value in figures["limits"])
        hold = min(round(figures["hold"][0], 3), MET_HOLD)
        return (setup, -violations, hold)

    def loop(self):
        self.stamps.mkdir(parents=True, exist_ok=True)
        measured = []
        start = "base"
        chosen = None
        for number in range(1, self.bound + 2):
            record = self.run_pass(number, start, repair=number <= self.bound)
            measured.append((self.rank(record["figures"]["start"]), -number, start))
            if record["outcome"] == "met":
                print(f"ECO pass {number}: {start} meets every limit")
                chosen = start
                break
            if len(measured) > 1 and measured[-1][0] <= measured[-2][0]:
                print(f"ECO pass {number}: {start} gains nothing over the design before it")
                break
            if record["outcome"] in ("checked", "unchanged"):
                break
            start = record["variant"]
        if chosen is None:
            chosen = max(measured)[2]
        self.install(chosen)

    # The final variant holds copies of the chosen design's views.
    def install(self, variant):
        final = self.results(self.final)
        shutil.rmtree(final, ignore_errors=True)
        final.mkdir(parents=True)
        for name in FINAL_VIEWS:
            shutil.copyfile(self.results(variant) / name, final / name)
        (final / "source.txt").write_text(f"{variant}\n")
        print(f"ECO: {variant} is the final design ({self.final})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--orfs", required=True, help="ORFS make command with the design's settings")
    parser.add_argument("--signoff", default="signoff")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--passes", type=int, default=5)
    parser.add_argument("--final", default="eco")
    Stage(parser.parse_args()).loop()


if __name__ == "__main__":
    main()
