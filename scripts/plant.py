#!/usr/bin/env python3
"""Planted bugs: draws lines and faults into tests/planted.tsv, and runs each fault in a
copy of the tree, expecting the named check to fail.

  plant.py draw --count N --files GLOB... [--seed S]   adds N rows (never removes one)
  plant.py run [--only ROW]                            applies each row in a copy and runs its check
"""
import argparse
import glob
import os
import random
import re
import shutil
import subprocess
import sys

ROOT = subprocess.run(["git", "rev-parse", "--show-toplevel"], capture_output=True, text=True, check=True).stdout.strip()
TABLE = os.path.join(ROOT, "tests", "planted.tsv")
COLUMNS = ["row", "file", "line_text", "operator", "check", "status"]

# fixed list of operators: name, pattern, replacement
OPERATORS = [
    ("eq_to_ne", r"==", "!="),
    ("ne_to_eq", r"!=", "=="),
    ("and_to_or", r"&&", "||"),
    ("or_to_and", r"\|\|", "&&"),
    ("plus_to_minus", r"(?<=[\w\)\]]) \+ (?=[\w\(\{])", " - "),
    ("lt_to_le", r"(?<![<=]) < (?![<=])", " <= "),
    ("le_to_lt", r" <= (?=[\w\(])", " < "),
    ("invert_if", r"if \((.*)\)(\s*)$", r"if (!(\1))\2"),
    ("increment_constant", r"(\d+)'d(\d+)", None),
    ("lvcmos25_to_33", r"IO_TYPE=LVCMOS25", "IO_TYPE=LVCMOS33"),
    ("drop_define", r"-DECP5_PRIMS ", ""),
]


def read_table():
    if not os.path.exists(TABLE):
        return []
    rows = []
    for line in open(TABLE):
        if line.startswith("#") or not line.strip():
            continue
        rows.append(dict(zip(COLUMNS, line.rstrip("\n").split("\t"))))
    return rows


def write_table(rows):
    with open(TABLE, "w") as f:
        f.write("# planted faults, drawn by scripts/plant.py; rows are only ever added\n")
        f.write("# " + "\t".join(COLUMNS) + "\n")
        for r in rows:
            f.write("\t".join(r[c] for c in COLUMNS) + "\n")


def applies(operator, text):
    name, pattern, _ = operator
    if name == "increment_constant":
        return re.search(pattern, text) is not None
    return re.search(pattern, text) is not None


def mutate(operator, text):
    name, pattern, replacement = operator
    if name == "increment_constant":
        m = re.search(pattern, text)
        return text[: m.start()] + f"{m.group(1)}'d{int(m.group(2)) + 1}" + text[m.end():]
    return re.sub(pattern, replacement, text, count=1)


def check_for(path):
    if path.endswith(".lpf"):
        return "pincheck"
    if path.startswith("syn/"):
        return "netcheck"
    unit = path.split("/")[1]
    return f"unit:{unit}"


def draw(args):
    rows = read_table()
    rng = random.Random(args.seed)
    candidates = []
    for pattern in args.files:
        for path in sorted(glob.glob(os.path.join(ROOT, pattern))):
            rel = os.path.relpath(path, ROOT)
            for text in open(path):
                text = text.rstrip("\n")
                stripped = text.strip()
                if not stripped or stripped.startswith("//") or stripped.startswith("#"):
                    continue
                ops = [op for op in OPERATORS if applies(op, text)]
                if ops:
                    candidates.append((rel, text, ops))
    taken = {(r["file"], r["line_text"]) for r in rows}
    added = 0
    while added < args.count and candidates:
        rel, text, ops = candidates.pop(rng.randrange(len(candidates)))
        if (rel, text) in taken:
            continue
        op = rng.choice(ops)
        rows.append({"row": str(len(rows) + 1), "file": rel, "line_text": text, "operator": op[0],
                     "check": check_for(rel), "status": "drawn"})
        taken.add((rel, text))
        added += 1
    write_table(rows)
    print(f"plant: {added} rows added, {len(rows)} in the table")


def copy_tree(target):
    if os.path.exists(target):
        shutil.rmtree(target)
    files = subprocess.run(["git", "ls-files"], cwd=ROOT, capture_output=True, text=True, check=True).stdout.split()
    for rel in files:
        os.makedirs(os.path.dirname(os.path.join(target, rel)) or target, exist_ok=True)
        shutil.copy2(os.path.join(ROOT, rel), os.path.join(target, rel))


def run_check(check, tree, build):
    env = dict(os.environ, TMPDIR="/tmp")
    if check == "pincheck":
        netlist = os.path.join(os.environ.get("BUILD", os.path.join(ROOT, "build")), "syn", "tap_top.json")
        if not os.path.exists(netlist):
            return None, "no synthesized netlist to check the pins against"
        cmd = ["python3", "scripts/pincheck.py", "constr/tap.lpf", netlist]
    elif check == "netcheck":
        cmd = ["make", f"ROOT={tree}", f"BUILD={build}", "netcheck-unit"]
    elif check.startswith("unit:"):
        cmd = ["make", f"ROOT={tree}", f"BUILD={build}", "-C", f"tests/unit/{check[5:]}", "test"]
    else:
        return None, f"unknown check {check}"
    result = subprocess.run(cmd, cwd=tree, env=env, capture_output=True, text=True, timeout=1200)
    return result.returncode, (result.stdout + result.stderr)[-2000:]


def run(args):
    rows = read_table()
    if not rows:
        print("plant: FAIL: the table is empty")
        sys.exit(1)
    build = os.environ.get("BUILD", os.path.join(ROOT, "build"))
    missed = []

    # each check must pass on the unchanged tree first, or a failure would prove nothing
    for check in sorted({r["check"] for r in rows if r["status"] not in ("removed", "equivalent")}):
        if args.only:
            break
        tree = os.path.join(build, "planted", "baseline")
        copy_tree(tree)
        code, tail = run_check(check, tree, os.path.join(build, "planted", "baseline-build"))
        if code != 0:
            print(tail)
            print(f"plant: FAIL: {check} does not pass on the unchanged tree")
            sys.exit(1)
        print(f"plant: {check} passes on the unchanged tree")
    for r in rows:
        if args.only and r["row"] != args.only:
            continue
        if r["status"] in ("removed", "equivalent"):
            print(f"plant: row {r['row']} {r['status']}, not run")
            continue
        tree = os.path.join(build, "planted", f"row{r['row']}")
        copy_tree(tree)
        path = os.path.join(tree, r["file"])
        if not os.path.exists(path):
            missed.append(f"row {r['row']}: {r['file']} no longer exists")
            continue
        lines = open(path).read().split("\n")
        where = [i for i, text in enumerate(lines) if text == r["line_text"]]
        if len(where) != 1:
            missed.append(f"row {r['row']}: line found {len(where)} times in {r['file']}")
            continue
        operator = next(op for op in OPERATORS if op[0] == r["operator"])
        lines[where[0]] = mutate(operator, lines[where[0]])
        open(path, "w").write("\n".join(lines))
        code, tail = run_check(r["check"], tree, os.path.join(build, "planted", f"row{r['row']}-build"))
        if code is None:
            missed.append(f"row {r['row']}: check could not run: {tail}")
        elif code == 0:
            missed.append(f"row {r['row']}: {r['operator']} in {r['file']} not caught by {r['check']}")
        else:
            print(f"plant: row {r['row']}: {r['operator']} in {r['file']}:{where[0] + 1} caught by {r['check']}")
    if missed:
        for m in missed:
            print(f"plant: {m}")
        print(f"plant: FAIL: {len(missed)} rows not caught")
        sys.exit(1)
    print("plant: PASS: every planted fault was caught")


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    d = sub.add_parser("draw")
    d.add_argument("--count", type=int, required=True)
    d.add_argument("--files", nargs="+", required=True)
    d.add_argument("--seed", type=int, default=1)
    r = sub.add_parser("run")
    r.add_argument("--only")
    args = parser.parse_args()
    draw(args) if args.command == "draw" else run(args)


if __name__ == "__main__":
    main()
