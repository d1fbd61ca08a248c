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
synth_ecp5 -top $top -nowidelut -run map_ram: -json $out/$top.json
tee -q -o $out/stat.txt stat
"
