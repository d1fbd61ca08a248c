#!/bin/sh
# usage: pnr/run.sh NETLIST OUTDIR SEED
# extra nextpnr options come from PNR_OPTIONS
set -eu
netlist=$1; out=$2; seed=$3
root=${ROOT:-$(git rev-parse --show-toplevel)}
mkdir -p "$out"
export PLACEMENT_DUMP="$out/placement.json"
export FLOORPLAN_REGIONS="$out/regions.json"
floorplan=""
if [ -f "$root/pnr/floorplan.py" ] && [ -z "${NO_FLOORPLAN:-}" ]; then floorplan="--pre-place $root/pnr/floorplan.py"; fi
start=$(date +%s)
status=0
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json "$netlist" --lpf "$root/constr/tap.lpf" \
    --seed "$seed" --placer static $floorplan ${PNR_OPTIONS:-} \
    --pre-route "$root/pnr/dump_placement.py" --post-route "$root/pnr/dump_placement.py" \
    --report "$out/report.json" --textcfg "$out/tap_top.config" -l "$out/pnr.log" > "$out/stdout.txt" 2>&1 || status=$?
echo "seed $seed: nextpnr exit $status after $(( $(date +%s) - start )) s" | tee "$out/status.txt"
exit $status
