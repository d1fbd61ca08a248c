#!/usr/bin/env python3
import argparse
import os
import queue
import re
import subprocess
import sys
import threading
import time


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("binary")
    parser.add_argument("--run", required=True, help="scenarios after power_up, comma separated")
    parser.add_argument("--seed", default="1")
    parser.add_argument("--log", required=True)
    parser.add_argument("--power-up-limit", type=float, default=3600.0, help="wall seconds")
    parser.add_argument("--limit", type=float, default=4 * 3600.0, help="wall seconds for the whole run")
    args = parser.parse_args()

    if not os.access(args.binary, os.X_OK):
        print(f"gate: FAIL: no netlist simulation at {args.binary}")
        return 1
    wanted = ["power_up"] + [name for name in args.run.split(",") if name and name != "power_up"]

    start = time.time()
    process = subprocess.Popen([args.binary, "--seed", args.seed, "--run", args.run], stdout=subprocess.PIPE,
                               stderr=subprocess.STDOUT, text=True)
    lines = queue.Queue()

    def read():
        for line in process.stdout:
            lines.put(line)
        lines.put(None)

    reader = threading.Thread(target=read)
    reader.start()
    verdicts, seen_at, stopped, closing = {}, {}, None, None
    with open(args.log, "w") as log:
        while True:
            try:
                line = lines.get(timeout=5)
            except queue.Empty:
                line = ""
            elapsed = time.time() - start
            if line is None:
                break
            log.write(line)
            log.flush()
            match = re.match(r"^(PASS|FAIL) (\S+) \(([\d.]+) us simulated, (\d+) s\)", line)
            if match:
                verdicts[match.group(2)] = match.group(1)
                seen_at[match.group(2)] = elapsed
                print(f"  {line.rstrip()}  [{elapsed:.0f} s into the run]", flush=True)
            elif line.startswith("  ") and verdicts and list(verdicts.values())[-1] == "FAIL":
                print("  " + line.rstrip(), flush=True)
            if re.match(r"^\d+ passed, \d+ failed", line):
                closing = line.strip()

            if seen_at.get("power_up", elapsed) > args.power_up_limit:
                stopped = f"power_up gave no verdict within {args.power_up_limit:.0f} s of netlist simulation"
            elif elapsed > args.limit:
                stopped = f"the run took more than {args.limit:.0f} s"
            if stopped:
                process.kill()
                break
    code = process.wait()
    reader.join()
    print(f"gate: {time.time() - start:.0f} s, log in {args.log}")

    if stopped:
        print(f"gate: FAIL: {stopped}; stopped, see the log for how far it got")
        return 1
    missing = [name for name in wanted if name not in verdicts]
    failed = [name for name, verdict in verdicts.items() if verdict != "PASS"]
    if missing or failed or code != 0 or not closing:
        print(f"gate: FAIL: failed {', '.join(failed) or 'none'}; no verdict for {', '.join(missing) or 'none'}; "
              f"exit {code}; closing line {closing or 'missing'}")
        return 1
    print(f"gate: PASS: {', '.join(wanted)} on the synthesized netlist ({closing})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
