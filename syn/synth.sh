#!/bin/sh
# usage: syn/synth.sh TOP OUTDIR FILELIST [nokeep]
# nokeep synthesizes without the voter cells and keep attributes, to show the netlist check failing
set -eu
top=$1; out=$2; list=$3; mode=${4:-}
root=${ROOT:-$(git rev-parse --show-toplevel)}
mkdir -p "$out"
files=$(sed "s#^#$root/#" "$list" | tr '\n' ' ')
defines="-DECP5_PRIMS -DSYNTHESIS ${SYNTH_DEFINES:-}"
strip=""
if [ "$mode" = nokeep ]; then defines="-DSYNTHESIS"; strip="attrmap -remove keep"; fi
export TMPDIR=/tmp
yosys -q -l "$out/synth.log" -p "
read_verilog $defines -sv -I$root/rtl/common $files
hierarchy -top $top
$strip
proc
write_json $out/hierarchy.json
synth_ecp5 -top $top -nowidelut -run begin:map_ram
select t:\$mem_v2
write_json -selected $out/memories.json
select -clear
synth_ecp5 -top $top -nowidelut -run map_ram:map_ffs
select $top/t:\$_SDFF_* $top/t:\$_SDFFE_* $top/t:\$_SDFFCE_*
write_json -selected $out/gates.json
select -clear
write_rtlil $out/gates.il
"

# nextpnr gives the eight flip-flops of a logic tile one LSR net, so a synchronous
# clear shared by only a few flip-flops is folded into their logic instead
python3 "$root/syn/small_resets.py" "$out/gates.json" "$top" "$out/small_resets.sel" > "$out/small_resets.txt"

yosys -q -l "$out/synth_map.log" -p "
read_rtlil $out/gates.il
delete =A:blackbox
read_verilog -lib -specify +/lattice/cells_sim_ecp5.v +/lattice/cells_bb_ecp5.v
select -read $out/small_resets.sel
dffunmap -srst-only
select -clear
synth_ecp5 -top $top -nowidelut -run map_ffs: -json $out/$top.json
tee -q -o $out/stat.txt stat
"
rm -f "$out/gates.json" "$out/gates.il"
