ROOT := $(shell git rev-parse --show-toplevel)
BUILD ?= $(ROOT)/build
OUT := $(BUILD)/unit/regbus
TESTS := reset registers cut counters flags table mdio examples upset restart
RTL := $(addprefix $(ROOT)/,$(shell cat $(ROOT)/rtl/regbus/files.f)) \
       $(addprefix $(ROOT)/rtl/common/,ecc_ram_2c.v scrub_handshake.v secded_enc.v secded_dec.v tmr_reg.v tmr_sync.v sync_late.v tmr_vote.v)
RUN = $(OUT)/Vregbus_tb +examples=$(ROOT)/tests/cases/spi_examples.txt

.PHONY: test plant lint

test: $(OUT)/Vregbus_tb $(OUT)/xcheck
	@vvp -n $(OUT)/xcheck > $(OUT)/xcheck.log 2>&1; grep -E "^(PASS|FAIL|  )" $(OUT)/xcheck.log; \
	    grep -qx "PASS xcheck" $(OUT)/xcheck.log || { echo "regbus test xcheck failed, see $(OUT)/xcheck.log"; exit 1; }
	@for t in $(TESTS); do \
	    $(RUN) +test=$$t > $(OUT)/$$t.log 2>&1; status=$$?; \
	    grep -E "^(PASS|FAIL|  error)" $(OUT)/$$t.log; \
	    if [ $$status -ne 0 ] || ! grep -qx "PASS $$t" $(OUT)/$$t.log; then echo "regbus test $$t failed, see $(OUT)/$$t.log"; exit 1; fi; \
	done

# every test must fail once on its planted input
plant: $(OUT)/Vregbus_tb $(OUT)/xcheck
	@vvp -n $(OUT)/xcheck +plant > $(OUT)/xcheck.plant.log 2>&1; \
	    if grep -q "^FAIL xcheck" $(OUT)/xcheck.plant.log; then echo "CAUGHT xcheck"; else echo "planted fault in xcheck not caught"; exit 1; fi
	@for t in $(TESTS); do \
	    $(RUN) +test=$$t +plant > $(OUT)/$$t.plant.log 2>&1; status=$$?; \
	    if [ $$status -eq 0 ] || ! grep -q "^FAIL $$t" $(OUT)/$$t.plant.log; then echo "planted fault in $$t not caught"; exit 1; fi; \
	    echo "CAUGHT $$t"; \
	done

lint:
	cd $(ROOT) && verilator --lint-only -Wall -Irtl/common $(RTL) --top-module register_bus

$(OUT)/Vregbus_tb: $(RTL) regbus_tb.sv
	@mkdir -p $(OUT)
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -I$(ROOT)/rtl/common \
	    --output-split 20000 -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
	    --top-module regbus_tb -Mdir $(OUT)/obj -o $(OUT)/Vregbus_tb $(RTL) regbus_tb.sv > $(OUT)/build.log 2>&1 \
	    || { tail -40 $(OUT)/build.log; exit 1; }

$(OUT)/xcheck: $(RTL) regbus_xcheck.v
	@mkdir -p $(OUT)
	iverilog -g2012 -I$(ROOT)/rtl/common -o $@ $(RTL) regbus_xcheck.v
