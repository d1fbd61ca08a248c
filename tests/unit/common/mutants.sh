#!/bin/sh
# table lines: file in rtl/common, fragment of one line of it, replacement, test that must fail
# and the testbench's define (empty, or CROSSING for the write-back through the write port);
# split at @
set -u
root=$(git rev-parse --show-toplevel)
out=$1
mkdir -p "$out"
status=0
number=0

while IFS='@' read -r file fragment replacement test define; do
    [ -z "$fragment" ] && continue
    number=$((number + 1))
    copy=$out/$number.$file
    if ! grep -qF -- "$fragment" "$root/rtl/common/$file"; then
        echo "MISSING mutant $number: $fragment"
        status=1
        continue
    fi
    FRAGMENT=$fragment REPLACEMENT=$replacement python3 -c '
import os, sys
text = open(sys.argv[1]).read()
open(sys.argv[2], "w").write(text.replace(os.environ["FRAGMENT"], os.environ["REPLACEMENT"], 1))
' "$root/rtl/common/$file" "$copy"
    flags=""
    [ -n "$define" ] && flags="-D$define"
    sources=$(for f in ecc_ram_2c scrub_handshake secded_enc secded_dec tmr_reg tmr_vote tmr_sync sync_late; do
        if [ "$f.v" = "$file" ]; then echo "$copy"; else echo "$root/rtl/common/$f.v"; fi; done)
    if ! iverilog -g2012 $flags -o "$out/mutant_$number" "$root/tests/unit/common/ecc_ram_2c_tb.v" $sources \
            > "$out/build_$number.log" 2>&1; then
        echo "BUILD FAILED mutant $number"
        status=1
        continue
    fi
    vvp -n "$out/mutant_$number" +test="$test" > "$out/run_$number.log" 2>&1
    if grep -qx "PASS $test" "$out/run_$number.log"; then
        echo "MISSED mutant $number: $test passed"
        status=1
    else
        echo "CAUGHT mutant $number by $test: $(grep -m1 -E "error|ecc_ram_2c:" "$out/run_$number.log")"
    fi
done <<'EOF'
ecc_ram_2c.v@wire low_moved = low_seen != scrub_low;@wire low_moved = 1'b0;@written_between
ecc_ram_2c.v@if (scrub_write) mem[port_address] = pending_code;@if (1'b0) mem[port_address] = pending_code;@scrub
scrub_handshake.v@confirm && armed && !hit && !write_enable;@confirm && armed && !write_enable;@watch@CROSSING
scrub_handshake.v@else if (moved[c]) hand_d[c*5 + 4] = 1'b1;@else if (1'b0) hand_d[c*5 + 4] = 1'b1;@wrapped@CROSSING
ecc_ram_2c.v@assign allowed[c] = lead >= LEAD;@assign allowed[c] = 1'b1;@guard@CROSSING
ecc_ram_2c.v@else if (back_write) mem[back_address] = pending_code;@else if (1'b0) mem[back_address] = pending_code;@scrub@CROSSING
EOF
exit $status
