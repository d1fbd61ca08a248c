ROOT := $(shell git rev-parse --show-toplevel)
BUILD ?= $(ROOT)/build
OUT := $(BUILD)/unit/merge
RTL := $(addprefix $(ROOT)/,$(shell cat $(ROOT)/rtl/merge/files.f)) $(sort $(wildcard $(ROOT)/rtl/common/*.v))
TESTS := equal_stamps silent_port out_of_range delay late wrap core_reset quarantine flush ecc stamp_ecc random upsets cadence full_queue entry_upset visibility
VERILATOR := verilator --binary --timing -j 2 -Wno-fatal -I$(ROOT)/rtl/common --top-module merge_tb -o merge_tb

.PHONY: test mutants ooc ooc-seeds

test: $(OUT)/obj/merge_tb $(OUT)/decoder/decoder_tb
	@$(OUT)/decoder/decoder_tb > $(OUT)/decoder.log 2>&1 || true; \
	if grep -q "^PASS decoder$$" $(OUT)/decoder.log; then echo "PASS decoder"; \
	else tail -20 $(OUT)/decoder.log; echo "FAIL decoder"; exit 1; fi
	@set -e; for t in $(TESTS); do \
	    $(OUT)/obj/merge_tb +test=$$t > $(OUT)/$$t.log 2>&1 || true; \
	    if grep -q "^PASS $$t$$" $(OUT)/$$t.log; then echo "PASS $$t"; \
	    else tail -20 $(OUT)/$$t.log; echo "FAIL $$t"; exit 1; fi; \
	done
	@if $(OUT)/obj/merge_tb +test=overflow > $(OUT)/overflow.log 2>&1; then status=0; else status=1; fi; \
	if [ $$status -eq 1 ] && grep -q "merge queue 0 overflow" $(OUT)/overflow.log; then echo "PASS overflow_assertion"; \
	else tail -20 $(OUT)/overflow.log; echo "FAIL overflow_assertion"; exit 1; fi

$(OUT)/obj/merge_tb: merge_tb.v $(RTL)
	@mkdir -p $(OUT)
	@$(VERILATOR) -Mdir $(OUT)/obj merge_tb.v $(RTL) > $(OUT)/build.log 2>&1 || { tail -30 $(OUT)/build.log; exit 1; }

$(OUT)/decoder/decoder_tb: decoder_tb.v $(RTL)
	@mkdir -p $(OUT)/decoder
	@verilator --binary --timing -j 2 -Wno-fatal -I$(ROOT)/rtl/common --top-module decoder_tb -o decoder_tb \
	    -Mdir $(OUT)/decoder decoder_tb.v $(ROOT)/rtl/merge/merge_lut.v $(ROOT)/rtl/merge/merge_stamp_decoder.v \
	    $(ROOT)/rtl/common/secded_enc.v $(ROOT)/rtl/common/secded_dec.v > $(OUT)/decoder/build.log 2>&1 \
	    || { tail -30 $(OUT)/decoder/build.log; exit 1; }

# each planted fault must make its test fail; about 40 s of build per fault
mutants:
	python3 mutants.py --out $(OUT)/mutants --rtl $(ROOT)/rtl/merge/ordered_merge.v \
	    --other $(ROOT)/rtl/merge/merge_lut.v $(ROOT)/rtl/merge/merge_stamp_decoder.v --common $(ROOT)/rtl/common --verilator "$(VERILATOR)" \
	    --testbench merge_tb.v

# out of context at the core clock; ooc-seeds places the same netlist again on each
# seed, and a seed without timing figures fails
FREQ ?= 85
SEEDS ?= 1 2 3
ooc:
	@mkdir -p $(BUILD)/merge/ooc
	cd $(ROOT) && scripts/ooc.sh ordered_merge $(BUILD)/merge/ooc $(FREQ) rtl/common/*.v $$(cat rtl/merge/files.f)

ooc-seeds: ooc
	@for s in $(SEEDS); do \
	    nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static \
	        --json $(BUILD)/merge/ooc/ordered_merge.json --freq $(FREQ) --timing-allow-fail --seed $$s \
	        --report $(BUILD)/merge/ooc/seed$$s.json -l $(BUILD)/merge/ooc/seed$$s.log > /dev/null 2>&1 & \
	done; wait; \
	for s in $(SEEDS); do \
	    grep -q "Max frequency for clock 'core_clk'" $(BUILD)/merge/ooc/seed$$s.log || \
	        { echo "seed $$s: FAIL: no timing, see $(BUILD)/merge/ooc/seed$$s.log"; exit 1; }; \
	    echo "seed $$s: $$(grep "Max frequency for clock 'core_clk'" $(BUILD)/merge/ooc/seed$$s.log | tail -1)"; \
	done
