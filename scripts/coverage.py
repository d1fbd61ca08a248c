#!/usr/bin/env python3
import argparse
import collections
import concurrent.futures
import glob
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TARGET = 90.0
TIMEOUT = {"smoke": 3600, "full": 6 * 3600}
POINT = re.compile(r"^C '(.*)' (\d+)$")


class CoverageError(Exception):
    pass


def simulations(kind):
    found = []
    for line in open(os.path.join(ROOT, "tests", "top", "tests.list")):
        line = line.split("#")[0].strip()
        if not line:
            continue
        set_name, name, command = line.split(None, 2)
        if set_name == kind and command.split()[0].endswith("/tb_top"):
            found.append((name, command.split()[1:]))
    return found


def simulate(name, arguments, binary, out, limit):
    folder = os.path.join(out, "runs", name)
    os.makedirs(folder, exist_ok=True)
    data = os.path.join(folder, "coverage.dat")
    if os.path.exists(data):
        os.remove(data)
    log = os.path.join(folder, "run.log")
    start = time.time()
    with open(log, "w") as output:
        try:
            code = subprocess.run([binary] + arguments, cwd=folder, stdout=output, stderr=subprocess.STDOUT,
                                  timeout=limit).returncode
        except subprocess.TimeoutExpired:
            code = None
    text = open(log, errors="replace").read()
    return {
        "name": name,
        "code": code,
        "seconds": time.time() - start,
        "passed": re.findall(r"^PASS (\S+)", text, re.M),
        "failed": re.findall(r"^FAIL (\S+)", text, re.M),
        "data": data if os.path.isfile(data) else None,
        "log": log,
    }


def read_points(path):
    """Line points of one coverage file, counts summed over instances of a module."""
    if not os.path.isfile(path):
        raise CoverageError(f"{path}: no such file")
    points = collections.Counter()
    lines = open(path, errors="replace").read().splitlines()
    if not lines or not lines[0].startswith("# SystemC::Coverage"):
        raise CoverageError(f"{path}: not a Verilator coverage file")
    for number, line in enumerate(lines[1:], 2):
        match = POINT.match(line)
        if not match:
            raise CoverageError(f"{path}:{number}: cannot parse {line[:80]!r}")
        fields = dict(part.split("\x02", 1) for part in match.group(1).split("\x01") if "\x02" in part)
        if "f" not in fields or "l" not in fields:
            raise CoverageError(f"{path}:{number}: point without file or line")
        if fields.get("t", "line") != "line":
            continue
        key = (fields["f"], fields.get("S", fields["l"]), fields["l"], fields.get("n", ""), fields.get("o", ""))
        points[key] += int(match.group(2))
    if not points:
        raise CoverageError(f"{path}: no line coverage points")
    return points


def expand(ranges):
    lines = set()
    for part in ranges.split(","):
        low, _, high = part.partition("-")
        lines.update(range(int(low), int(high or low) + 1))
    return lines


def rtl_sources(points):
    root = os.path.realpath(ROOT)
    return {source for source, *_ in points
            if os.path.relpath(os.path.realpath(os.path.join(ROOT, source)), root).startswith("rtl/")}


def rtl_lines(points):
    """Per rtl/ file, each line that carries a point, and whether all its points were reached."""
    files = collections.defaultdict(dict)
    root = os.path.realpath(ROOT)
    for (source, ranges, _, _, _), count in points.items():
        path = os.path.relpath(os.path.realpath(os.path.join(ROOT, source)), root)
        if not path.startswith("rtl/"):
            continue
        for line in expand(ranges):
            files[path][line] = files[path].get(line, True) and count > 0
    if not files:
        raise CoverageError("no points in rtl/")
    return files


def spans(numbers):
    out, numbers = [], sorted(numbers)
    while numbers:
        low = high = numbers.pop(0)
        while numbers and numbers[0] == high + 1:
            high = numbers.pop(0)
        out.append(str(low) if low == high else f"{low}-{high}")
    return ",".join(out)


def report(files, label, path):
    covered = sum(sum(lines.values()) for lines in files.values())
    total = sum(len(lines) for lines in files.values())
    percent = 100.0 * covered / total
    with open(path, "w") as out:
        out.write(f"line coverage of rtl/, {label}\n")
        out.write("lines: lines that carry a Verilator line point (procedural code; continuous assignments carry none)\n")
        out.write("covered: lines whose every point was reached in at least one instance\n")
        out.write("source: non-blank lines of the file, for scale\n\n")
        out.write(f"{'file':44} {'covered':>8} {'lines':>8} {'percent':>8} {'source':>8}\n")
        for name in sorted(files):
            lines = files[name]
            hit = sum(lines.values())
            source = sum(1 for line in open(os.path.join(ROOT, name), errors="replace") if line.strip())
            out.write(f"{name:44} {hit:8d} {len(lines):8d} {100.0 * hit / len(lines):8.1f} {source:8d}\n")
        out.write(f"{'total':44} {covered:8d} {total:8d} {percent:8.2f}\n\n")
        pointless = sorted(os.path.relpath(path, ROOT) for path in glob.glob(os.path.join(ROOT, "rtl", "**", "*.v"),
                                                                              recursive=True)
                           if os.path.relpath(path, ROOT) not in files)
        out.write(f"files without a line point: {' '.join(pointless) or 'none'}\n\n")
        out.write("lines not reached\n")
        for name in sorted(files):
            missed = [line for line, hit in files[name].items() if not hit]
            if missed:
                out.write(f"{name}: {spans(missed)}\n")
    return covered, total, percent


def merge(data, out, label):
    merged = os.path.join(out, f"merged_{label}.dat")
    result = subprocess.run(["verilator_coverage", "--write", merged] + data, capture_output=True, text=True)
    if result.returncode != 0 or not os.path.isfile(merged):
        raise CoverageError("verilator_coverage --write failed: " + (result.stdout + result.stderr).strip()[-400:])
    annotate = subprocess.run(["verilator_coverage", "--annotate", os.path.join(out, f"annotate_{label}"),
                               "--annotate-min", "1", merged], cwd=ROOT, capture_output=True, text=True)
    total = re.search(r"Total coverage \((\d+)/(\d+)\)", annotate.stdout)
    if annotate.returncode != 0 or not total:
        raise CoverageError("verilator_coverage --annotate failed: " + (annotate.stdout + annotate.stderr)[-400:])
    return merged, total.group(0)


def summarize(data, out, label):
    inputs = collections.Counter()
    for path in data:
        inputs.update(read_points(path))
    merged, points = merge(data, out, label)
    counts = read_points(merged)
    files = rtl_lines(counts)
    if files != rtl_lines(inputs):
        raise CoverageError(f"{merged} disagrees with its inputs")
    path = os.path.join(out, f"coverage_{label}.txt")
    covered, total, percent = report(files, f"{label} set", path)
    sources = rtl_sources(counts)
    rtl = [count for key, count in counts.items() if key[0] in sources]
    reached = sum(1 for count in rtl if count)
    with open(path, "a") as out_file:
        out_file.write(f"\npoints in rtl/, instances merged: {reached} of {len(rtl)}\n")
        out_file.write(f"verilator_coverage over every file and instance: {points}\n")
    print(f"coverage: {label} set: {percent:.2f} % of rtl/ lines ({covered} of {total}), target {TARGET:.0f} %; "
          f"{reached} of {len(rtl)} rtl/ points; per file in {os.path.relpath(path, ROOT)}")
    return percent


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sets", nargs="*", default=["smoke", "full"])
    parser.add_argument("--binary")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--summarize", nargs="+", metavar="DAT", help="report on existing data, run nothing")
    parser.add_argument("--label", default="given", help="set name for --summarize")
    args = parser.parse_args()
    args.out = os.path.abspath(args.out)
    os.makedirs(args.out, exist_ok=True)

    if args.summarize:
        try:
            percent = summarize(args.summarize, args.out, args.label)
        except CoverageError as error:
            print(f"coverage: FAIL: {error}")
            return 1
        if percent < TARGET:
            print(f"coverage: FAIL: {percent:.2f} %, below {TARGET:.0f} %")
            return 1
        return 0

    if not args.binary or not os.access(args.binary, os.X_OK):
        print(f"coverage: FAIL: no coverage build at {args.binary}")
        return 1
    unknown = [name for name in args.sets if name not in TIMEOUT]
    if unknown or not args.sets:
        print(f"coverage: FAIL: unknown set {' '.join(unknown)}")
        return 1

    data, broken, percent, label = [], [], None, None
    for kind in args.sets:
        runs = simulations(kind)
        if not runs:
            print(f"coverage: FAIL: no tb_top command in set {kind}")
            return 1
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            results = list(pool.map(lambda run: simulate(*run, args.binary, args.out, TIMEOUT[kind]), runs))
        for result in results:
            state = "timed out" if result["code"] is None else f"exit {result['code']}"
            print(f"  {result['name']}: {state}, {len(result['passed'])} passed, {len(result['failed'])} failed "
                  f"{' '.join(result['failed'])} ({result['seconds']:.0f} s, {os.path.relpath(result['log'], ROOT)})")
            if result["data"]:
                data.append(result["data"])
            else:
                broken.append(result["name"])
        if broken:
            print(f"coverage: FAIL: no coverage data from {', '.join(broken)}")
            return 1
        label = kind if label is None else f"{label}+{kind}"
        try:
            percent = summarize(data, args.out, label)
        except CoverageError as error:
            print(f"coverage: FAIL: {error}")
            return 1

    if percent < TARGET:
        print(f"coverage: FAIL: {percent:.2f} % after the {label} set, below {TARGET:.0f} %")
        return 1
    print(f"coverage: PASS: {percent:.2f} % after the {label} set")
    return 0


if __name__ == "__main__":
    sys.exit(main())
