#!/bin/sh
# table lines: file (in rtl/buffer, or common/ for rtl/common), fragment of one line, replacement,
# test that must fail; split at @
set -u
root=$(git rev-parse --show-toplevel)
out=${BUILD:-$root/build}/unit/buffer/mutants
mkdir -p "$out"
status=0
number=0

while IFS='@' read -r file fragment replacement test; do
    [ -z "$file" ] && continue
    number=$((number + 1))
    dir=$out/$number
    rm -rf "$dir"
    mkdir -p "$dir/rtl" "$dir/common"
    cp "$root"/rtl/buffer/*.v "$dir/rtl/"
    cp "$root"/rtl/common/*.v "$dir/common/"
    case $file in
        common/*) target=$dir/$file ;;
        *) target=$dir/rtl/$file ;;
    esac
    if ! grep -qF -- "$fragment" "$target"; then
        echo "MISSING mutant $number: $fragment"
        status=1
        continue
    fi
    FRAGMENT=$fragment REPLACEMENT=$replacement python3 -c '
import os, sys
path = sys.argv[1]
text = open(path).read()
open(path, "w").write(text.replace(os.environ["FRAGMENT"], os.environ["REPLACEMENT"], 1))
' "$target"
    rtl=$(sed "s|^rtl/buffer/|$dir/rtl/|" "$root/rtl/buffer/files.f")
    if ! verilator --binary --timing -j "${JOBS:-2}" -Wno-fatal -Wno-lint -Wno-style -I"$dir/common" \
            --top-module buffer_tb -Mdir "$dir/obj" -o "$dir/Vbuffer_tb" \
            "$root/tests/unit/buffer/buffer_tb.sv" $rtl "$dir"/common/*.v > "$dir/build.log" 2>&1; then
        echo "BUILD FAILED mutant $number"
        status=1
        continue
    fi
    timeout 300 "$dir/Vbuffer_tb" +test="$test" > "$dir/run.log" 2>&1
    if grep -qx "PASS $test" "$dir/run.log"; then
        echo "MISSED mutant $number ($file): $test passed"
        status=1
    else
        echo "CAUGHT mutant $number ($file) by $test: $(grep -m1 ERROR "$dir/run.log")"
    fi
    rm -rf "$dir/obj"
done <<'EOF'
buffer_reader.v@free_c[c] = pass && (!quarantine || trailing);@free_c[c] = pass;@quarantine
buffer_reader.v@if (CAPTURE)@if (1'b0)@quarantine
buffer_copy.v@!queue_reserve[11] && (monitor_reserved[12:11] == 2'b00);@!monitor[11];@reserve_queue
buffer_copy.v@{8'd0, stage3_cells} + {1'b0, cell_reserve}@{8'd0, stage3_cells}@reserve_cells
buffer_copy.v@ticket_trunc - 11'd4@ticket_trunc@truncate
buffer_reader.v@!CAPTURE && (entry_kind == 2'd0), entry_beats@1'b0, entry_beats@late
buffer_reader.v@(stored[0] && !landed)@stored[0]@line_rate
buffer_reader.v@{1'b0, offer[0] && egress_ready}@2'd0@late
buffer_reserve.v@available_r (.clk(clk), .rst(clear),@available_r (.clk(clk), .rst(rst),@flush
buffer_copy.v@beat_scan_d[c*8 +: 8] = {beat_scan[6:0], beat_scan[7]};@beat_scan_d[c*8 +: 8] = even ? beat_scan : {beat_scan[6:0], beat_scan[7]};@line_rate_65
buffer_copy.v@if (beat_wrong) x[11] = 1'b1;@if (beat_wrong) x[11] = 1'b0;@kinds
common/ecc_ram.v@if (scrub_write) mem[port_address] <= pending_code;@if (1'b0) mem[port_address] <= pending_code;@scrub
buffer_copy.v@stage2_q[0] ? template_code : descriptor_next;@template_code;@template_scrub
buffer_copy.v@(template_decode && descriptor_double && !template_marked);@(template_decode && descriptor_double);@template_scrub
buffer_copy.v@!stage1_q[c*4] && !stage2_q[c*19] && @!stage1_q[c*4] && @template_scrub
EOF
exit $status
