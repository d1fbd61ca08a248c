#!/usr/bin/env python3
# Runs the tests of one set from tests.list, two at a time, and prints the
# sum of their closing "N passed, N failed" lines. The top-level simulation
# reports each scenario on a PASS or FAIL line; a scenario that it was asked
# for but never reported counts as failed, and so does a command that crashes
# or ends without a closing line.
import concurrent.futures
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
LOGS = os.path.join(ROOT, "build", "tb", "logs")
TIMEOUT = {"smoke": 1500, "full": 14400, "model": 900, "rates": 3600}


def known_failures():
    """Scenarios that fail against the current RTL, each with its reason, from known_failures.txt."""
    known = {}
    path = os.path.join(ROOT, "tests", "top", "known_failures.txt")
    for line in open(path):
        line = line.strip()
        if line and not line.startswith("#"):
            name, reason = line.split(None, 1)
            known[name] = reason
    return known


def load(selected):
    tests = []
    for line in open(os.path.join(ROOT, "tests", "top", "tests.list")):
        line = line.split("#")[0].strip()
        if not line:
            continue
        kind, name, command = line.split(None, 2)
        if kind == selected or (selected == "full" and kind in ("smoke", "model")):
            tests.append((name, command))
    return tests


def planned(command):
    """Scenario names a tb_top command will run, from its own --list."""
    if "tb_top" not in command:
        return None
    words = command.split()
    listing = subprocess.run([words[0], "--list"], cwd=ROOT, capture_output=True, text=True)
    known = [line.split() for line in listing.stdout.splitlines() if line.strip()]
    # a power_up_* scenario runs in place of power_up, and only when named first
    if "--run" in words:
        names = words[words.index("--run") + 1].split(",")
        if not names[0].startswith("power_up_"):
            names.insert(0, "power_up")
    elif "--full" in words:
        names = [entry[0] for entry in known if not entry[0].startswith("power_up_")]
    else:
        names = [entry[0] for entry in known if len(entry) > 1 and entry[1] == "smoke"]
    return list(dict.fromkeys(names))


def run(test, limit):
    name, command = test
    os.makedirs(LOGS, exist_ok=True)
    log = os.path.join(LOGS, name + ".log")
    start = time.time()
    try:
        names = planned(command)
        result = subprocess.run(command, shell=True, cwd=ROOT, capture_output=True, text=True, timeout=limit)
        output, code = result.stdout + result.stderr, result.returncode
    except subprocess.TimeoutExpired as expired:
        output = (expired.stdout or b"").decode(errors="replace") + "\ntimed out after %d s\n" % limit
        code = -1
    except OSError as error:
        output, code = str(error), -1
    open(log, "w").write(output)

    expected = []
    if names is not None:
        passed = set(re.findall(r"^PASS (\S+)", output, re.M))
        failed = set(re.findall(r"^FAIL (\S+)", output, re.M))
        known = known_failures()
        expected = sorted(n for n in failed if n in known)
        stale = sorted(n for n in passed if n in known)
        failed -= set(expected)
        missing = [n for n in names if n not in passed and n not in failed and n not in expected]
        good, bad = len(passed), len(failed) + len(missing)
        if code != 0 and bad == 0 and not expected:
            bad = 1
        detail = [line for line in output.splitlines() if line.startswith(("PASS", "FAIL", "  "))]
        if missing:
            detail.append("not run or no verdict: " + ", ".join(missing))
        for n in stale:
            print("listed as a known failure but passed: %s" % n)
    else:
        closing = re.findall(r"^(\d+) passed, (\d+) failed", output, re.M)
        if closing:
            good, bad = int(closing[-1][0]), int(closing[-1][1])
        else:
            good, bad = 0, 1
        if code != 0 and bad == 0:
            bad = 1
        detail = [line for line in output.splitlines() if "FAIL" in line]
    return name, good, bad, time.time() - start, detail, log, expected


def main():
    sets = sys.argv[1:] or ["smoke"]
    tests = []
    for selected in sets:
        found = load(selected)
        if not found or selected not in TIMEOUT:
            print("no tests in set", selected)
            print("0 passed, 1 failed")
            return 1
        tests += [(name, command, TIMEOUT[selected]) for name, command in found]
    if not tests:
        print("no tests in set", " ".join(sets))
        print("0 passed, 1 failed")
        return 1
    total_good = total_bad = 0
    total_known = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        for name, good, bad, seconds, detail, log, expected in pool.map(lambda t: run(t[:2], t[2]), tests):
            total_known += expected
            print("%s %s: %d passed, %d failed (%.0f s, %s)" % ("FAIL" if bad else "PASS", name, good, bad, seconds,
                                                                 os.path.relpath(log, ROOT)))
            if bad:
                for line in detail[:40]:
                    print("    " + line)
            total_good += good
            total_bad += bad
    known = known_failures()
    for name in total_known:
        print("KNOWN FAIL %s: %s" % (name, known[name]))
    print("%d known failures, listed in tests/top/known_failures.txt" % len(total_known))
    print("%d passed, %d failed" % (total_good, total_bad))
    return 1 if total_bad else 0


if __name__ == "__main__":
    sys.exit(main())
