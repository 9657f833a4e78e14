#!/usr/bin/env python3
# ============================================================================
# report.py  Merged line coverage of the RTL against a target
# ============================================================================
import argparse
import json
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))


def fail(text):
    print("report.py: " + text, flush=True)
    sys.exit(1)


def coverage_file(cases, name):
    """coverage.dat of a case, in the folder where run.py runs it."""
    folder = os.path.join(cases, name)
    try:
        with open(os.path.join(folder, "scenario.json")) as handle:
            scenario = json.load(handle)
    except (OSError, ValueError) as error:
        fail("%s: scenario unreadable: %s" % (name, error))
    if "loop" in scenario:
        folder = os.path.join(folder, "run")
    return os.path.join(folder, "coverage.dat")


def read_points(path):
    """Coverage point names of a coverage.dat, without their counts."""
    points = set()
    with open(path, errors="replace") as handle:
        for number, line in enumerate(handle, start=1):
            line = line.rstrip("\n")
            if number == 1:
                if line != "# SystemC::Coverage-3":
                    fail("%s: header '%s' not understood" % (path, line[:40]))
                continue
            match = re.match(r"^C '([^']*)' ([0-9]+)$", line)
            if not match:
                fail("%s line %d: cannot read '%s'" % (path, number, line[:80]))
            fields = dict(item.split("\x02", 1) for item in match.group(1).split("\x01") if "\x02" in item)
            if not {"f", "l", "t", "h"} <= set(fields):
                fail("%s line %d: point without file, line, type or hierarchy" % (path, number))
            points.add(match.group(1))
    if not points:
        fail("%s: no coverage point" % path)
    return points


def read_info(path):
    """File name to {line: count} from an lcov info file."""
    files = {}
    current = None
    totals = {}
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            line = line.rstrip("\n")
            if line.startswith("SF:"):
                if current is not None:
                    fail("%s line %d: SF inside a record" % (path, number))
                current = os.path.realpath(line[3:])
                files.setdefault(current, {})
                continue
            match = re.match(r"^DA:([0-9]+),([0-9]+)$", line)
            if match and current is not None:
                lines = files[current]
                lines[int(match.group(1))] = lines.get(int(match.group(1)), 0) + int(match.group(2))
                continue
            match = re.match(r"^(LF|LH|BRF|BRH):([0-9]+)$", line)
            if match and current is not None:
                totals[(current, match.group(1))] = int(match.group(2))
                continue
            if line == "end_of_record" and current is not None:
                lines = files[current]
                if totals.get((current, "LF")) not in (None, len(lines)) or \
                        totals.get((current, "LH")) not in (None, sum(1 for count in lines.values() if count)):
                    fail("%s line %d: LF or LH disagrees with the DA lines of %s" % (path, number, current))
                current = None
                continue
            if line.startswith("TN:") or line.startswith("BRDA:") and current is not None:
                continue
            fail("%s line %d: cannot read '%s'" % (path, number, line))
    if current is not None:
        fail("%s: last record not ended" % path)
    return files


def main():
    parser = argparse.ArgumentParser(description="Line coverage of rtl/ from top-level runs")
    parser.add_argument("cases", nargs="+", help="scenario names whose coverage.dat must be merged")
    parser.add_argument("--out", required=True, help="run.py output folder holding cases/")
    parser.add_argument("--threshold", type=float, default=90.0, help="least total line coverage, percent")
    parser.add_argument("--worst", type=int, default=10, help="files listed by uncovered lines")
    options = parser.parse_args()

    # The Debian package may sit beside the Verilator on PATH, so the merge
    # tool is taken from the simulator's folder and its version compared.
    verilator = shutil.which("verilator")
    if verilator is None:
        fail("verilator not found")
    merger = os.path.join(os.path.dirname(verilator), "verilator_coverage")
    if not os.access(merger, os.X_OK):
        fail("%s not found" % merger)
    versions = [subprocess.run([tool, "--version"], capture_output=True, text=True).stdout.split()[:2]
                for tool in (verilator, merger)]
    if versions[0] != versions[1] or not versions[0]:
        fail("%s is %s, verilator is %s" % (merger, " ".join(versions[1]), " ".join(versions[0])))

    # Inputs, all from one binary
    out = os.path.abspath(options.out)
    inputs = []
    reference = None
    for name in options.cases:
        path = coverage_file(os.path.join(out, "cases"), name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail("%s: %s missing or empty" % (name, path))
        points = read_points(path)
        if reference is None:
            reference = (name, points)
        elif points != reference[1]:
            fail("%s: coverage points differ from those of %s" % (name, reference[0]))
        inputs.append(path)

    # Merge
    merged = os.path.join(out, "merged.dat")
    info = os.path.join(out, "merged.info")
    for target in (merged, info):
        if os.path.exists(target):
            os.remove(target)
    for flag, target in (("--write", merged), ("--write-info", info)):
        process = subprocess.run([merger, flag, target] + inputs,
                                 capture_output=True, text=True)
        if process.returncode != 0 or not os.path.isfile(target):
            fail("verilator_coverage %s exit %d: %s" % (flag, process.returncode,
                                                         (process.stderr or process.stdout).strip()[-400:]))
    files = read_info(info)

    # Annotated sources, uncovered lines marked
    annotate = os.path.join(out, "annotate")
    shutil.rmtree(annotate, ignore_errors=True)
    process = subprocess.run([merger, "--annotate", annotate, "--annotate-min", "1", merged],
                             capture_output=True, text=True)
    if process.returncode != 0:
        fail("verilator_coverage --annotate exit %d: %s" % (process.returncode,
                                                            (process.stderr or process.stdout).strip()[-400:]))

    # Per file
    rtl = os.path.join(os.path.realpath(ROOT), "rtl") + os.sep
    rows = []
    for path, lines in sorted(files.items()):
        if not path.startswith(rtl):
            continue
        covered = sum(1 for count in lines.values() if count)
        rows.append((os.path.relpath(path, ROOT), len(lines), covered))
    if not rows:
        fail("%s holds no line of rtl/" % info)
    missing = sorted(set(name for name in os.listdir(rtl) if name.endswith(".v"))
                     - set(os.path.basename(row[0]) for row in rows))

    print("%-34s %7s %7s %7s" % ("file", "lines", "hit", "percent"))
    for name, total, covered in rows:
        print("%-34s %7d %7d %7.1f" % (name, total, covered, 100.0 * covered / total))
    total = sum(row[1] for row in rows)
    covered = sum(row[2] for row in rows)
    percent = 100.0 * covered / total
    print("%-34s %7d %7d %7.1f" % ("total", total, covered, percent))
    for name in missing:
        print("report.py: rtl/%s has no coverage point" % name)

    print("\nmost uncovered lines")
    for name, lines, hit in sorted(rows, key=lambda row: row[2] - row[1])[:options.worst]:
        print("%-34s %7d" % (name, lines - hit))

    print("\n%d runs merged into %s, annotated sources in %s"
          % (len(inputs), os.path.relpath(merged, ROOT), os.path.relpath(annotate, ROOT)))
    verdict = "PASS" if percent >= options.threshold else "FAIL"
    print("%s line coverage %.2f %% against %.2f %%" % (verdict, percent, options.threshold))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
