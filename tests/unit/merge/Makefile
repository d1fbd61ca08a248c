ROOT := $(shell git rev-parse --show-toplevel)
BUILD ?= $(ROOT)/build
OUT := $(BUILD)/unit/merge
RTL := $(addprefix $(ROOT)/,$(shell cat $(ROOT)/rtl/merge/files.f)) $(sort $(wildcard $(ROOT)/rtl/common/*.v))
TESTS := equal_stamps silent_port out_of_range delay late wrap core_reset quarantine flush ecc random upsets cadence full_queue entry_upset visibility
VERILATOR := verilator --binary --timing -j 2 -Wno-fatal -I$(ROOT)/rtl/common --top-module merge_tb -o merge_tb

.PHONY: test mutants

test: $(OUT)/obj/merge_tb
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

# each planted fault must make its test fail; about 40 s of build per fault
mutants:
	python3 mutants.py --out $(OUT)/mutants --rtl $(ROOT)/rtl/merge/ordered_merge.v \
	    --other $(ROOT)/rtl/merge/merge_lut.v $(ROOT)/rtl/merge/merge_stamp_decoder.v --common $(ROOT)/rtl/common --verilator "$(VERILATOR)" \
	    --testbench merge_tb.v
