ROOT := $(shell git rev-parse --show-toplevel)
BUILD ?= $(ROOT)/build
OUT := $(BUILD)/unit/timebase
RTL := $(addprefix $(ROOT)/,$(shell cat $(ROOT)/rtl/timebase/files.f)) $(wildcard $(ROOT)/rtl/common/*.v)
FAULTS := gray slowstop sync

.PHONY: test selftest

$(OUT)/timebase_xcheck.vvp: $(RTL) timebase_xcheck.v
	@mkdir -p $(OUT)
	iverilog -g2012 -s timebase_xcheck -o $@ timebase_xcheck.v $(RTL)

$(OUT)/Vtimebase_tb: $(RTL) timebase_tb.sv
	@mkdir -p $(OUT)
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -I$(ROOT)/rtl/common \
	    --top-module timebase_tb --Mdir $(OUT)/obj -o $(OUT)/Vtimebase_tb timebase_tb.sv $(RTL) > $(OUT)/build.log 2>&1

test: $(OUT)/Vtimebase_tb $(OUT)/timebase_xcheck.vvp
	$(OUT)/Vtimebase_tb > $(OUT)/timebase.log
	grep "^PASS timebase" $(OUT)/timebase.log
	vvp -n $(OUT)/timebase_xcheck.vvp > $(OUT)/xcheck.log
	grep "^PASS timebase_xcheck" $(OUT)/xcheck.log

# each planted fault must make the testbench fail
selftest: $(OUT)/Vtimebase_tb $(OUT)/timebase_xcheck.vvp
	@vvp -n $(OUT)/timebase_xcheck.vvp +fault > $(OUT)/fault_xcheck.log; \
	if grep -q "^PASS" $(OUT)/fault_xcheck.log; then echo "MISSED fault in xcheck"; exit 1; fi; \
	echo "caught fault in xcheck: $$(head -1 $(OUT)/fault_xcheck.log)"; \
	for f in $(FAULTS); do \
	    $(OUT)/Vtimebase_tb +fault=$$f > $(OUT)/fault_$$f.log; \
	    if grep -q "^PASS" $(OUT)/fault_$$f.log; then echo "MISSED fault $$f"; exit 1; fi; \
	    echo "caught fault $$f: $$(grep -m1 -v '^ *[0-9]* clock' $(OUT)/fault_$$f.log)"; \
	done; echo "PASS timebase selftest"
