#!/bin/sh
# table lines: fragment of one line of ecc_ram.v, replacement, test that must fail and the
# testbench's configuration define; split at @
set -u
root=$(git rev-parse --show-toplevel)
out=$1
mkdir -p "$out"
status=0
number=0

while IFS='@' read -r fragment replacement test define; do
    [ -z "$fragment" ] && continue
    number=$((number + 1))
    copy=$out/ecc_ram_$number.v
    if ! grep -qF -- "$fragment" "$root/rtl/common/ecc_ram.v"; then
        echo "MISSING recount mutant $number: $fragment"
        status=1
        continue
    fi
    FRAGMENT=$fragment REPLACEMENT=$replacement python3 -c '
import os, sys
text = open(sys.argv[1]).read()
open(sys.argv[2], "w").write(text.replace(os.environ["FRAGMENT"], os.environ["REPLACEMENT"], 1))
' "$root/rtl/common/ecc_ram.v" "$copy"
    if ! iverilog -g2012 -D"$define" -o "$out/mutant_$number" "$root/tests/unit/common/ecc_ram_recount_tb.v" "$copy" \
            $(for f in secded_enc secded_dec tmr_reg tmr_vote; do echo "$root/rtl/common/$f.v"; done) > "$out/build_$number.log" 2>&1; then
        echo "BUILD FAILED recount mutant $number"
        status=1
        continue
    fi
    vvp -n "$out/mutant_$number" +test="$test" > "$out/run_$number.log" 2>&1
    if grep -qx "PASS $test" "$out/run_$number.log"; then
        echo "MISSED recount mutant $number: $test passed"
        status=1
    else
        echo "CAUGHT recount mutant $number by $test: $(grep -m1 -E "^(  error|FAIL)" "$out/run_$number.log")"
    fi
done <<'TABLE'
uncorrectable_event <= (user_decode && (|double)) || (scrub_stage_q[S-1] && fresh);@uncorrectable_event <= (user_decode && (|double)) || (scrub_stage_q[S-1] && (|double));@once@TICKET_RAM
decoded_repair <= (|single) || fresh;@decoded_repair <= (|single);@once@DATA_RAM
assign marked[g] = double[g] && ram_word[g*N + K +: M + 1] == fixed[g*N + K +: M + 1];@assign marked[g] = 1'b0;@two@LIST_RAM
uncorrectable_event <= (user_decode && (|double)) || (scrub_stage_q[S-1] && fresh);@uncorrectable_event <= (user_decode && fresh) || (scrub_stage_q[S-1] && fresh);@user_read@DIRECT_RAM
.q(pending_address_q), .mismatch(copy_mismatch[3]));@.q(pending_address_q), .mismatch());@upset@TICKET_RAM
TABLE
exit $status
