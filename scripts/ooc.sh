#!/bin/sh
# usage: scripts/ooc.sh TOP OUTDIR FREQ_MHZ FILE...
# synthesizes one unit and places and routes it out of context on the target device
set -eu
top=$1; out=$2; freq=$3; shift 3
mkdir -p "$out"
root=${ROOT:-$(git rev-parse --show-toplevel)}
files=""
for f in "$@"; do files="$files $(cd "$(dirname "$f")" && pwd)/$(basename "$f")"; done
export TMPDIR=/tmp
yosys -q -l "$out/synth.log" -p "read_verilog -DECP5_PRIMS -DSYNTHESIS -sv -I$root/rtl/common $files; synth_ecp5 -top $top -nowidelut -json $out/$top.json; tee -o $out/stat.txt stat"
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static \
    --json "$out/$top.json" --freq "$freq" --timing-allow-fail \
    --report "$out/report.json" -l "$out/pnr.log" > /dev/null 2>&1 || { echo "nextpnr failed, see $out/pnr.log"; exit 1; }
grep -E "Max frequency for clock|Info: Device utilisation" -A0 "$out/pnr.log" | tail -12
grep -E "TRELLIS_COMB|TRELLIS_FF|DP16KD|TRELLIS_RAMW" "$out/pnr.log" | tail -4
