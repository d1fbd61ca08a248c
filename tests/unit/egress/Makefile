ROOT := $(shell git rev-parse --show-toplevel)
BUILD ?= $(ROOT)/build
OUT := $(BUILD)/unit/egress
RTL := $(addprefix $(ROOT)/,$(shell cat $(ROOT)/rtl/egress/files.f)) $(wildcard $(ROOT)/rtl/common/*.v) \
       $(ROOT)/sim/ecp5_oddrx1f.v $(ROOT)/sim/ecp5_iddrx1f.v $(ROOT)/sim/ecp5_delayg.v
TESTS := frames linerate txreset corereset rxstatus short
FAULTS := frames:silent linerate:dropbeat txreset:noreset corereset:noreset rxstatus:nostatus short:padlength

.PHONY: test selftest

$(OUT)/egress_xcheck.vvp: $(RTL) egress_xcheck.v
	@mkdir -p $(OUT)
	iverilog -g2012 -I$(ROOT)/rtl/common -s egress_xcheck -o $@ egress_xcheck.v $(RTL)

# the crossing alone, with synchronizer bits resolving late at random
$(OUT)/count_cross_tb.vvp: $(RTL) count_cross_tb.v
	@mkdir -p $(OUT)
	iverilog -g2012 -DSYNC_MIX -I$(ROOT)/rtl/common -s count_cross_tb -o $@ count_cross_tb.v $(RTL)

$(OUT)/Vegress_tb: $(RTL) egress_tb.sv
	@mkdir -p $(OUT)
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -I$(ROOT)/rtl/common \
	    --top-module egress_tb --Mdir $(OUT)/obj -o $(OUT)/Vegress_tb egress_tb.sv $(RTL) > $(OUT)/build.log 2>&1

test: $(OUT)/Vegress_tb $(OUT)/egress_xcheck.vvp $(OUT)/count_cross_tb.vvp
	@status=0; \
	vvp -n $(OUT)/egress_xcheck.vvp > $(OUT)/xcheck.log 2>&1; \
	if grep -q "^PASS egress_xcheck" $(OUT)/xcheck.log; then echo "PASS egress_xcheck"; \
	else echo "FAIL egress_xcheck, see $(OUT)/xcheck.log"; status=1; fi; \
	vvp -n $(OUT)/count_cross_tb.vvp > $(OUT)/count_cross.log 2>&1; \
	if grep -q "^PASS egress_count_cross" $(OUT)/count_cross.log; then echo "PASS egress_count_cross"; \
	else echo "FAIL egress_count_cross, see $(OUT)/count_cross.log"; status=1; fi; \
	for t in $(TESTS); do \
	    $(OUT)/Vegress_tb +test=$$t > $(OUT)/$$t.log 2>&1; \
	    if grep -q "^PASS egress_$$t" $(OUT)/$$t.log; then echo "PASS egress_$$t"; \
	    else echo "FAIL egress_$$t, see $(OUT)/$$t.log"; status=1; fi; \
	done; exit $$status

# each planted fault must make its test fail
selftest: $(OUT)/Vegress_tb $(OUT)/egress_xcheck.vvp
	@vvp -n $(OUT)/egress_xcheck.vvp +fault > $(OUT)/fault_xcheck.log 2>&1; \
	if grep -q "^PASS" $(OUT)/fault_xcheck.log; then echo "MISSED fault in xcheck"; exit 1; fi; \
	echo "caught fault in xcheck: $$(head -1 $(OUT)/fault_xcheck.log)"; \
	for f in $(FAULTS); do \
	    t=$${f%%:*}; p=$${f##*:}; \
	    $(OUT)/Vegress_tb +test=$$t +fault=$$p > $(OUT)/fault_$${t}_$$p.log 2>&1; \
	    if grep -q "^PASS" $(OUT)/fault_$${t}_$$p.log; then echo "MISSED fault $$p in $$t"; exit 1; fi; \
	    echo "caught fault $$p in $$t: $$(grep -m1 ERROR $(OUT)/fault_$${t}_$$p.log)"; \
	done; echo "PASS egress selftest"
