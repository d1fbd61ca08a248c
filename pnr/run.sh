#!/bin/sh
# usage: pnr/run.sh NETLIST OUTDIR SEED
# PLACE_OPTIONS and ROUTE_OPTIONS add nextpnr options to either stage, LPF names another LPF
set -eu
netlist=$1; out=$2; seed=$3
root=${ROOT:-$(git rev-parse --show-toplevel)}
lpf=${LPF:-$root/constr/tap.lpf}
mkdir -p "$out"

# A run that may pass a missed clock is no sign-off run. The placed design keeps
# allowFail in its settings, so a routing stage would inherit it from placement.
case "${PLACE_OPTIONS:-} ${ROUTE_OPTIONS:-}" in
*allow-fail*|*allow-unconstrained*|*ignore-rel-clk*)
    echo "seed $seed: options that pass a missed clock are not taken: ${PLACE_OPTIONS:-} ${ROUTE_OPTIONS:-}" | tee "$out/status.txt"
    exit 2;;
esac
export PLACEMENT_DUMP="$out/placement.json"
export FLOORPLAN_REGIONS="$out/regions.json" FLOORPLAN_REPORT="$out/floorplan.txt"
rm -f "$FLOORPLAN_REGIONS" "$FLOORPLAN_REPORT"
# The regions of pnr/floorplan.py are sized for the netlist before the area pass, which
# is over their logic bar, so the floorplan is opt-in until then (FLOORPLAN=1, with
# FLOORPLAN_LOGIC_FILL to raise the bar). Its placement runs the placer twice.
floorplan=""
if [ -n "${FLOORPLAN:-}" ]; then floorplan="--pre-place $root/pnr/floorplan.py"; fi
# BOUNDS=1 holds each unit inside an overlapping bounding box instead (pnr/bounds.py);
# PLACER names another placer than the static one
if [ -n "${BOUNDS:-}" ]; then floorplan="--pre-place $root/pnr/bounds.py"; fi
# The flip-flops of small reset sets are bound first (pnr/anchor.py), without which the
# legaliser can stall at this fill; ANCHOR=0 leaves them to the placer
if [ "${ANCHOR:-1}" != 0 ]; then floorplan="--pre-place $root/pnr/anchor.py $floorplan"; fi
# the data RAM's blocks are bound by lane (pnr/data_lanes.py); DATA_LANES=0 leaves them to the placer
if [ "${DATA_LANES:-1}" != 0 ]; then floorplan="--pre-place $root/pnr/data_lanes.py $floorplan"; fi
device="--85k --package CABGA381 --speed 8"

rm -f "$out/placed.json" "$out/routed.json" "$out/report.json" "$out/pnr.log" "$out/tap_top.config" \
    "$out/clock_plan.json" "$out/clock_order.txt"
start=$(date +%s)
status=0
nextpnr-ecp5 $device --json "$netlist" --lpf "$lpf" --seed "$seed" \
    --placer "${PLACER:-static}" $floorplan ${PLACE_OPTIONS:-} \
    --no-route --write "$out/placed.json" -l "$out/place.log" > "$out/place.out" 2>&1 || status=$?
echo "seed $seed: placement exit $status after $(( $(date +%s) - start )) s" | tee "$out/status.txt"
[ $status = 0 ] || exit $status

# The routing stage takes the router and its timing drive from the placed
# design, not from its own options. Reported runs route with timing drive, which
# at this fill also finished sooner than router1 without it.
python3 "$root/pnr/route_settings.py" "$out/placed.json" "${ROUTER:-router1}" "${ROUTE_TIMING:-1}"
# nextpnr leaves a block RAM clock beyond its eighth global line unrouted, so the
# buffers are ordered for it and the rest are routed onto the spare lines first
python3 "$root/pnr/clock_order.py" "$out/placed.json" "$out/clock_plan.json" > "$out/clock_order.txt"
export CLOCK_PLAN="$out/clock_plan.json"
# The clocks of the placed design are the global-buffer nets, which the LPF's
# FREQUENCY PORT lines do not reach; pnr/route_lpf.py adds them by name.
python3 "$root/pnr/route_lpf.py" "$lpf" "$out/place.log" "$out/route.lpf"
# the clocks alone route in under a minute, so a plan that does not route stops the seed here
python3 "$root/pnr/clocks_only.py" "$out/placed.json" "$out/clocks_only.json" > /dev/null
nextpnr-ecp5 $device --json "$out/clocks_only.json" --lpf "$out/route.lpf" --no-pack --no-place \
    --pre-route "$root/pnr/clock_overflow.py" --write "$out/clocks_routed.json" -l "$out/clocks.log" \
    > "$out/clocks.out" 2>&1 || { echo "seed $seed: the clocks alone did not route" | tee -a "$out/status.txt"; exit 2; }
python3 "$root/pnr/clock_check.py" "$out/clocks_routed.json" "$CLOCK_PLAN" > "$out/clock_check_placed.txt" \
    || { tail -3 "$out/clock_check_placed.txt"; echo "seed $seed: clock check failed before routing" | tee -a "$out/status.txt"; exit 2; }
rm -f "$out/clocks_only.json" "$out/clocks_routed.json"

# nextpnr exits 1 when a clock misses its target, after it has written the
# routed design, the report and the configuration, so the figures are kept.
start=$(date +%s)
nextpnr-ecp5 $device --json "$out/placed.json" --lpf "$out/route.lpf" --no-pack --no-place ${ROUTE_OPTIONS:-} \
    --pre-route "$root/pnr/clock_overflow.py" --pre-route "$root/pnr/dump_placement.py" \
    --post-route "$root/pnr/dump_placement.py" \
    --report "$out/report.json" --detailed-timing-report --write "$out/routed.json" \
    --textcfg "$out/tap_top.config" -l "$out/pnr.log" > "$out/stdout.txt" 2>&1 || status=$?
echo "seed $seed: routing exit $status after $(( $(date +%s) - start )) s" | tee -a "$out/status.txt"
exit $status
