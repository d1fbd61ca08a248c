#!/usr/bin/env python3
"""Plants one fault at a time in a copy of the merge RTL and requires the named test to fail."""
import argparse
import glob
import os
import shlex
import subprocess
import sys

# test, plusargs, text to replace (must occur exactly once), replacement
MUTANTS = [
    ("equal_stamps", "", "wire [34:0] load_difference = {head_stamp, PORT} - {load_stamp, load_port};",
     "wire [34:0] load_difference = {head_stamp, ~PORT} - {load_stamp, ~load_port};"),
    ("silent_port", "", "assign oldest[p] = status[p] && &beaten;", "assign oldest[p] = status[p] && &beaten && &valid;"),
    ("out_of_range", "", "assign age_in_range[p] = valid[p] && !age[31];", "assign age_in_range[p] = valid[p];"),
    ("delay", "", "{|(choice & status) && !due_difference[31] && !delay[31],", "{|(choice & status) && !delay[31],"),
    ("late", "", "|(choice & very_old) || !late_difference[31]} : 2'b00;", "|(choice & very_old)} : 2'b00;"),
    ("wrap", "", "wire         clamp = last_age[31] || (last_age[30] && time_now[29:0] != last_released[29:0]);",
     "wire         clamp = 1'b0;"),
    ("core_reset", "", "assign last_released_d[c*32 +: 32] = core_rst[c] ? clamp_stamp :",
     "assign last_released_d[c*32 +: 32] = core_rst[c] ? 32'd0 :"),
    ("quarantine", "", "kept && quarantine, releasing,", "kept, releasing,"),
    ("flush", "", "assign valid_d[c*8 + p] = !flush && ", "assign valid_d[c*8 + p] = "),
    ("ecc", "", "wire         load = taken && !ram_read_uncorrectable;", "wire         load = taken;"),
    ("random", "", "(load && load_port == RIVAL) ? load_beaten[p] : order[INDEX];",
     "(load && load_port == RIVAL) ? !load_beaten[p] : order[INDEX];"),
    # no RTL fault: two copies of one stamp bit flipped together must be seen at the outputs
    ("upsets", "+double", None, None),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--common", required=True)
    parser.add_argument("--verilator", required=True)
    parser.add_argument("--testbench", required=True)
    args = parser.parse_args()

    source = open(args.rtl).read()
    testbench = os.path.abspath(args.testbench)
    common = sorted(glob.glob(os.path.join(args.common, "*.v")))
    survivors = 0
    for number, (test, plusargs, old, new) in enumerate(MUTANTS):
        folder = os.path.join(args.out, str(number))
        os.makedirs(folder, exist_ok=True)
        text = source
        if old is not None:
            if source.count(old) != 1:
                print(f"FAIL mutant {number}: the text to replace occurs {source.count(old)} times")
                survivors += 1
                continue
            text = source.replace(old, new)
        rtl = os.path.join(folder, "ordered_merge.v")
        with open(rtl, "w") as f:
            f.write(text)
        build = subprocess.run(shlex.split(args.verilator) + ["-Mdir", os.path.join(folder, "obj"), testbench, rtl] + common,
                               capture_output=True, text=True)
        if build.returncode != 0:
            print(f"FAIL mutant {number}: build failed")
            print(build.stdout[-2000:] + build.stderr[-2000:])
            survivors += 1
            continue
        command = [os.path.join(folder, "obj", "merge_tb"), f"+test={test}"] + plusargs.split()
        try:
            run = subprocess.run(command, capture_output=True, text=True, timeout=300)
            output = run.stdout + run.stderr
        except subprocess.TimeoutExpired:
            output = "time-out"
        with open(os.path.join(folder, "run.log"), "w") as f:
            f.write(output)
        if f"PASS {test}" in output.split("\n") or f"PASS {test}\n" in output:
            print(f"FAIL mutant {number}: test {test} passed with the fault planted")
            survivors += 1
        else:
            first = next((line for line in output.splitlines() if "ERROR" in line or "FAIL" in line), output[-200:])
            print(f"PASS mutant {number} caught by {test}: {first.strip()}")
    sys.exit(1 if survivors else 0)


if __name__ == "__main__":
    main()
