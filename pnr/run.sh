#!/bin/sh
# usage: pnr/run.sh NETLIST OUTDIR SEED
# PLACE_OPTIONS and ROUTE_OPTIONS add nextpnr options to either stage
set -eu
netlist=$1; out=$2; seed=$3
root=${ROOT:-$(git rev-parse --show-toplevel)}
mkdir -p "$out"
export PLACEMENT_DUMP="$out/placement.json"
export FLOORPLAN_REGIONS="$out/regions.json"
floorplan=""
if [ -f "$root/pnr/floorplan.py" ] && [ -z "${NO_FLOORPLAN:-}" ]; then floorplan="--pre-place $root/pnr/floorplan.py"; fi
device="--85k --package CABGA381 --speed 8"

# The placed design carries the router setting into the second stage, which
# ignores a --router option of its own, so the router is named here.
router=${ROUTER:-router1}
start=$(date +%s)
status=0
nextpnr-ecp5 $device --json "$netlist" --lpf "$root/constr/tap.lpf" --seed "$seed" \
    --placer static --router "$router" $floorplan ${PLACE_OPTIONS:-} \
    --no-route --write "$out/placed.json" -l "$out/place.log" > "$out/place.out" 2>&1 || status=$?
echo "seed $seed: placement exit $status after $(( $(date +%s) - start )) s" | tee "$out/status.txt"
[ $status = 0 ] || exit $status

start=$(date +%s)
nextpnr-ecp5 $device --json "$out/placed.json" --lpf "$root/constr/tap.lpf" --no-pack --no-place ${ROUTE_OPTIONS:-} \
    --pre-route "$root/pnr/dump_placement.py" --post-route "$root/pnr/dump_placement.py" \
    --report "$out/report.json" --detailed-timing-report --write "$out/routed.json" \
    --textcfg "$out/tap_top.config" -l "$out/pnr.log" > "$out/stdout.txt" 2>&1 || status=$?
echo "seed $seed: routing exit $status after $(( $(date +%s) - start )) s" | tee -a "$out/status.txt"
exit $status
