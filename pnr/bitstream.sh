#!/bin/sh
# usage: pnr/bitstream.sh BUILD   (SEED names the committed seed, default 1)
# packs the primary (committed seed) and golden images and assembles the flash image
set -eu
build=$1
root=${ROOT:-$(git rev-parse --show-toplevel)}
out="$build/bit"
mkdir -p "$out"
for pair in "primary seed${SEED:-1}" "golden golden"; do
    set -- $pair
    config="$build/pnr/$2/tap_top.config"
    if [ ! -f "$config" ]; then echo "bitstream: FAIL: $config missing"; exit 1; fi
    ecppack "$config" "$out/$1.bit"
done
# the golden image also goes in as the second input, because this ecpmulti stops on one input with a golden image
ecpmulti --flashsize 128 --input "$out/primary.bit" --input "$out/golden.bit" --address 0x400000 \
    --golden "$out/golden.bit" --goldenaddr 0x200000 --output "$out/flash.bin"
ls -l "$out"
