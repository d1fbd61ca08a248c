#!/usr/bin/env python3
"""Builds the unit testbench on broken copies of the lookup RTL and checks that the
named test fails on each. Exits non-zero if any copy passes its test, or if a
substitution does not apply."""

import os
import shutil
import subprocess
import sys

ROOT = subprocess.check_output(["git", "rev-parse", "--show-toplevel"], text=True).strip()
BUILD = os.environ.get("BUILD", os.path.join(ROOT, "build"))
OUT = os.path.join(BUILD, "unit", "lookup", "mutants")

# name, file, text, replacement, test that must fail
MUTANTS = [
    ("clear_short", "lookup_engine.v",
     "wire clear_done = issue_clear && at_last;",
     "wire clear_done = issue_clear && scrub_entry == LAST_ENTRY - 19'd1;", "table_clear"),
    ("last_match_wins", "lookup_engine.v",
     "wire [3:0] action_next = found_before ? action : match_result ? action_result : 4'd0;",
     "wire [3:0] action_next = match_result ? action_result : found_before ? action : 4'd0;", "slots_and_host_write"),
    ("mirror_as_drop", "lookup_client.v",
     "action == 4'd2 ? 13'd1 :",
     "action == 4'd2 ? 13'd0 :", "actions_and_miss"),
    ("double_ignored", "lookup_engine.v",
     "wire error_next = (!first && error) || decoded_double;",
     "wire error_next = !first && error;", "uncorrectable_entry"),
    ("no_correction", "lookup_decoder.v",
     "corrected <= code2 ^ flip;",
     "corrected <= code2;", "decoder_every_bit"),
    ("bad_request_unmarked", "lookup_engine.v",
     "wire [2:0] flagged_kind = flag_step && decoded_double ? OP_BAD : next_kind;",
     "wire [2:0] flagged_kind = next_kind;", "header_errors"),
    ("torn_host_write", "lookup_engine.v",
     "write_high <= write_word[71:36];",
     "write_high <= write_word[35:0];", "slots_and_host_write"),
    ("no_write_back", "lookup_engine.v",
     "wire scrub_keep = scrub_result && decoded_single && !decoded_double && !scrub_cancel && !host_hit;",
     "wire scrub_keep = 1'b0;", "scrub_correction"),
    ("no_cancel", "lookup_engine.v",
     "wire scrub_keep = scrub_result && decoded_single && !decoded_double && !scrub_cancel && !host_hit;",
     "wire scrub_keep = scrub_result && decoded_single && !decoded_double;", "scrub_against_host_write"),
    ("overrun_uncounted", "lookup_engine.v",
     "assign event_overrun = tick && sweep_active && !sweep_done;",
     "assign event_overrun = 1'b0;", "sweep_period"),
    ("one_outstanding", "lookup_client.v",
     "localparam LIST_DEPTH = 8;",
     "localparam LIST_DEPTH = 1;", "maximum_rate"),
    ("lookup_waits_flag", "lookup_engine.v",
     "wire request_ok = (next_valid || lookup_near) && slot_free[next_slot] && answer_room && !clearing &&",
     "wire request_ok = next_valid && slot_free[next_slot] && answer_room && !clearing &&", "maximum_rate"),
    ("host_read_overwritten", "lookup_engine.v",
     "assign host_capture = outcome_q[3];",
     "assign host_capture = outcome_q[3] || outcome_q[6];", "host_mix"),
    ("rotation_stuck", "lookup_client.v",
     "pick_host ? rotation : candidate_port + 3'd1};",
     "pick_host ? rotation : candidate_port};", "take_rotation"),
    ("no_lost_mode", "lookup_client.v",
     "down_d[c] = sram_in_reset || sram_epoch != epoch_seen || (sram_down && !drained);",
     "down_d[c] = sram_in_reset;", "sram_reset"),
    ("intake_waits_for_reset", "lookup_client.v",
     "(sram_down ? sram_in_reset : !queue_full);",
     "!sram_down && !queue_full;", "sram_reset_intake"),
    ("epoch_during_take", "lookup_client.v",
     "wire         drained = !occupied[0] && done_state == DONE_IDLE && issue_state == ISSUE_IDLE;",
     "wire         drained = !occupied[0] && done_state == DONE_IDLE;", "sram_reset_intake"),
    ("uncorrectable_answer_dropped", "lookup_client.v",
     "wire       apply = done_lost || (done_nonempty && (answer_bad || tag_hit));",
     "wire       apply = done_lost || (done_nonempty && tag_hit);", "answer_uncorrectable"),
    ("uncorrectable_stale_answer_dropped", "lookup_client.v",
     "wire       apply = done_lost || (done_nonempty && (answer_bad || tag_hit));",
     "wire       apply = done_lost || (done_nonempty && tag_hit);", "answer_uncorrectable_stale"),
    ("tag_unchecked", "lookup_client.v",
     "wire       apply = done_lost || (done_nonempty && (answer_bad || tag_hit));",
     "wire       apply = done_lost || done_nonempty;", "core_reset"),
    ("table_words_uncounted", "lookup_engine.v",
     "assign table_read = lookup_entry || host_capture || scrub_result;",
     "assign table_read = 1'b0;", "table_ecc_counts"),
    ("drive_early", "zbt_io.v",
     ".D(!writing[1])",
     ".D(!writing[0])", "bus_ownership"),
    ("no_turnaround", "lookup_engine.v",
     "wire [1:0] turning = !word ? {",
     "wire [1:0] turning = 1'b0 ? {", "bus_turnaround"),
    ("request_no_write_back", "lookup_request_ram.v",
     "wire [71:0] port_code = write_enable ? write_code : scrub_code;",
     "wire [71:0] port_code = write_code;", "request_scrub"),
    ("request_recount", "lookup_engine.v",
     "wire       queue_issue = request_scrub_sweeping[c] && queue_idle",
     "wire       queue_issue = queue_idle", "request_scrub"),
]


def run(name, filename, text, replacement, test):
    work = os.path.join(OUT, name)
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    sources = []
    with open(os.path.join(ROOT, "rtl", "lookup", "files.f")) as listing:
        for line in listing:
            path = line.strip()
            if not path:
                continue
            target = os.path.join(work, os.path.basename(path))
            with open(os.path.join(ROOT, path)) as source:
                content = source.read()
            if os.path.basename(path) == filename:
                if content.count(text) != 1:
                    return f"{name}: substitution does not apply"
                content = content.replace(text, replacement)
            with open(target, "w") as copy:
                copy.write(content)
            sources.append(target)
    bench = [os.path.join(ROOT, "tests", "unit", "lookup", f)
             for f in ("flow_lookup_tb.v", "zbt_model.v", "secded_reference.c")]
    common = sorted(os.path.join(ROOT, "rtl", "common", f)
                    for f in os.listdir(os.path.join(ROOT, "rtl", "common")) if f.endswith(".v"))
    primitives = [os.path.join(ROOT, "sim", f)
                  for f in ("ecp5_oddrx1f.v", "ecp5_iddrx1f.v", "ecp5_bb.v", "ecp5_ofs1p3bx.v")]
    build = subprocess.run(
        ["verilator", "--binary", "--timing", "-j", "2", "--timescale", "1ps/1ps", "-Wno-fatal", "-Wno-lint",
         "-Wno-style", "--top-module", "flow_lookup_tb", "-I" + os.path.join(ROOT, "rtl", "common"),
         "--Mdir", os.path.join(work, "obj"), "-o", os.path.join(work, "tb")] + bench + sources + common + primitives,
        capture_output=True, text=True)
    if build.returncode != 0:
        return f"{name}: build failed"
    result = subprocess.run([os.path.join(work, "tb")], capture_output=True, text=True, cwd=work, timeout=900)
    with open(os.path.join(work, "run.log"), "w") as log:
        log.write(result.stdout + result.stderr)
    if f"PASS {test}\n" in result.stdout or f"FAIL {test}" not in result.stdout:
        return f"{name}: test {test} did not fail"
    print(f"{name}: FAIL {test} as expected")
    return None


def main():
    selected = sys.argv[1:]
    problems = []
    for mutant in MUTANTS:
        if selected and mutant[0] not in selected:
            continue
        problem = run(*mutant)
        if problem:
            print(problem)
            problems.append(problem)
    if problems:
        sys.exit(1)
    print("mutants: all caught")


if __name__ == "__main__":
    main()
