ROOT := $(abspath ../..)
FOURSTATE_BUILD ?= $(ROOT)/build/fourstate

UNITS := ingress lookup buffer merge egress timebase regbus
RTL := $(sort $(wildcard $(ROOT)/rtl/common/*.v)) \
	$(foreach u,$(UNITS),$(addprefix $(ROOT)/,$(shell cat $(ROOT)/rtl/$(u)/files.f))) \
	$(ROOT)/rtl/top/power_on_reset.v $(ROOT)/rtl/top/tap_top.v
MODELS := $(sort $(wildcard $(ROOT)/sim/ecp5_*.v)) $(ROOT)/sim/clocks_sim.v
BENCH := $(ROOT)/tests/fourstate/fourstate_clock.v $(ROOT)/tests/fourstate/tb_fourstate.v

.PHONY: all fourstate fourstate-bad clean
all: fourstate

$(FOURSTATE_BUILD)/tb_fourstate.vvp: $(RTL) $(MODELS) $(BENCH)
	@mkdir -p $(FOURSTATE_BUILD)
	iverilog -g2012 -DSIMULATION -I$(ROOT)/rtl/common -s tb_fourstate -o $@ $(BENCH) $(MODELS) $(RTL) \
		> $(FOURSTATE_BUILD)/compile.log 2>&1 || { tail -40 $(FOURSTATE_BUILD)/compile.log; exit 1; }

# the verdict is the closing PASS line, so a crash or a cut run fails
fourstate: $(FOURSTATE_BUILD)/tb_fourstate.vvp
	@start=$$(date +%s); \
	vvp -n $< > $(FOURSTATE_BUILD)/run.log 2>&1; code=$$?; \
	grep "^fourstate" $(FOURSTATE_BUILD)/run.log; \
	echo "fourstate: $$(( $$(date +%s) - start )) s, log in $(FOURSTATE_BUILD)/run.log"; \
	[ $$code -eq 0 ] && ! grep -q "^fourstate: FAIL" $(FOURSTATE_BUILD)/run.log && grep -q "^fourstate: PASS" $(FOURSTATE_BUILD)/run.log

# the same run must fail with the reference clock or the SPI chip select left floating
UNDRIVEN ?= ref_clk spi_cs_n
fourstate-bad: $(FOURSTATE_BUILD)/tb_fourstate.vvp
	@for name in $(UNDRIVEN); do \
	    vvp -n $< +undriven=$$name > $(FOURSTATE_BUILD)/bad_$$name.log 2>&1; \
	    grep "^fourstate" $(FOURSTATE_BUILD)/bad_$$name.log; \
	    if grep -q "^fourstate: PASS" $(FOURSTATE_BUILD)/bad_$$name.log; then \
	        echo "fourstate-bad: FAIL: the check passed with $$name undriven"; exit 1; fi; \
	done; echo "fourstate-bad: PASS: the check rejected every case"

clean:
	rm -rf $(FOURSTATE_BUILD)
