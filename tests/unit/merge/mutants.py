#!/usr/bin/env python3
"""Plants one fault at a time in a copy of the merge RTL and requires the named test to fail."""
import argparse
import glob
import os
import shlex
import subprocess
import sys

# test, plusargs, text to replace (must occur exactly once), replacement, and
# optionally the text that the first error must hold
MUTANTS = [
    ("equal_stamps", "", "merge_lut #(.INIT({BELOW, 8'd0})) tie_bit", "merge_lut #(.INIT(16'd0)) tie_bit"),
    ("silent_port", "", "assign oldest[p] = status0[p] && &beaten;", "assign oldest[p] = status0[p] && &beaten && &valid0;"),
    ("out_of_range", "", ".c(later[p]), .d(1'b0),", ".c(1'b0), .d(1'b0),"),
    ("delay", "", ".b(due_difference[31])", ".b(1'b0)"),
    ("late", "", ".b(late_difference[31])", ".b(1'b0)"),
    ("wrap", "", "wire        clamp = last_age[31] || (last_age[30] && time_now[29:0] != last_released0[29:0]);",
     "wire        clamp = 1'b0;"),
    ("core_reset", "", "wire        take_released = core_rst[c] || kept || clamp;",
     "wire        take_released = kept || clamp;"),
    ("quarantine", "", "assign release_capture = kept && quarantine;", "assign release_capture = kept;"),
    ("flush", "", "assign valid_d[c*8 + p] = !flush && ", "assign valid_d[c*8 + p] = "),
    ("ecc", "", "wire [7:0]  loaded = ram_read_uncorrectable ? 8'd0 : landing_onehot;",
     "wire [7:0]  loaded = landing_onehot;"),
    ("random", "", "landing_onehot[p] ? later[q] : !later[p];", "landing_onehot[p] ? later[q] : later[p];"),
    # no RTL fault: two flipped bits in one head stamp codeword must raise a queue error
    ("upsets", "+double", None, None, "queue error for an uncorrectable head stamp"),
    ("cadence", "", "wire       reload_due = |(oldest & nonempty);", "wire       reload_due = 1'b0;"),
    ("full_queue", "", "assign nonempty[p] = write_pointer0[p*7 +: 7] != read_pointer0[p*7 +: 7];",
     "assign nonempty[p] = write_pointer0[p*7 +: 6] != read_pointer0[p*7 +: 6];"),
    ("entry_upset", "", "due_gate ? checked_data[24:23] : 2'd0", "due_gate ? chosen_entry[24:23] : 2'd0"),
    ("visibility", "", "(in_choose && reload_due) ? oldest : fill_next;",
     "(in_choose && reload_due) ? oldest : in_release ? fill_next : 8'd0;"),
    ("stamp_ecc", "", "assign ecc_corrected = (ram_corrected && read_taken) || (releasing && verdict0[5]);",
     "assign ecc_corrected = (ram_corrected && read_taken) || (in_reload && |chosen_single);"),
    ("stamp_ecc", "", "merge_lut #(.INIT(16'h0002)) due_bit", "merge_lut #(.INIT(16'h2222)) due_bit"),
    ("stamp_ecc", "", "assign queue_error = |dropped || stamp_error;", "assign queue_error = |dropped;"),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--common", required=True)
    parser.add_argument("--verilator", required=True)
    parser.add_argument("--testbench", required=True)
    parser.add_argument("--other", nargs="*", default=[], help="unit files that are not mutated")
    args = parser.parse_args()

    source = open(args.rtl).read()
    testbench = os.path.abspath(args.testbench)
    common = [os.path.abspath(f) for f in args.other] + sorted(glob.glob(os.path.join(args.common, "*.v")))
    survivors = 0
    for number, (test, plusargs, old, new, *wanted) in enumerate(MUTANTS):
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
        first = next((line for line in output.splitlines() if "ERROR" in line or "FAIL" in line), output[-200:])
        if f"PASS {test}" in output.split("\n") or f"PASS {test}\n" in output:
            print(f"FAIL mutant {number}: test {test} passed with the fault planted")
            survivors += 1
        elif wanted and wanted[0] not in first:
            print(f"FAIL mutant {number}: test {test} failed for another reason: {first.strip()}")
            survivors += 1
        else:
            print(f"PASS mutant {number} caught by {test}: {first.strip()}")
    sys.exit(1 if survivors else 0)


if __name__ == "__main__":
    main()
