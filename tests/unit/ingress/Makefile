ROOT := $(shell git rev-parse --show-toplevel)
BUILD ?= $(ROOT)/build
OUT := $(BUILD)/unit/ingress
HERE := $(ROOT)/tests/unit/ingress

SCENARIOS := frames overflow drain reset rate coincide key sweep scrub power_stopped
# scenarios that fail against the current RTL, each with its reason; they run
# and are reported but do not fail the target
PENDING :=
RTL := $(addprefix $(ROOT)/,$(shell cat $(ROOT)/rtl/ingress/files.f)) $(wildcard $(ROOT)/rtl/common/*.v)
SIM := $(ROOT)/sim/ecp5_iddrx1f.v $(ROOT)/sim/ecp5_delayg.v
BENCH := $(OUT)/obj/Vingress_tb

.PHONY: test reference lint break fourstate ooc

test: reference $(BENCH) $(addprefix $(OUT)/,$(addsuffix .meta,$(SCENARIOS) $(PENDING)))
	@status=0; for s in $(SCENARIOS) $(PENDING); do \
	    pending=$$(echo " $(PENDING) " | grep -c " $$s "); \
	    timeout 300 $(BENCH) +scenario=$$s +vectors=$(OUT)/$$s > $(OUT)/$$s.log 2>&1; \
	    grep -E "^(rate|power|$$s):" $(OUT)/$$s.log; \
	    if grep -qx "PASS $$s" $(OUT)/$$s.log; then echo "PASS $$s"; \
	        if [ $$pending = 1 ]; then echo "$$s is listed in PENDING but passed"; fi; \
	    elif [ $$pending = 1 ]; then echo "KNOWN FAIL $$s, see $(OUT)/$$s.log"; grep -m5 ERROR $(OUT)/$$s.log; \
	    else echo "FAIL $$s, see $(OUT)/$$s.log"; grep -m5 ERROR $(OUT)/$$s.log; status=1; fi; \
	done; exit $$status

reference:
	@python3 $(HERE)/ingress_vectors.py --check

$(OUT)/%.meta: $(HERE)/ingress_vectors.py
	@mkdir -p $(OUT)
	python3 $(HERE)/ingress_vectors.py $(OUT) $*

$(BENCH): $(HERE)/ingress_tb.sv $(RTL) $(SIM)
	@mkdir -p $(OUT)
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -O2 \
	    -I$(ROOT)/rtl/common --top-module ingress_tb -Mdir $(OUT)/obj \
	    $(HERE)/ingress_tb.sv $(RTL) $(SIM) > $(OUT)/build.log 2>&1 || { tail -30 $(OUT)/build.log; exit 1; }

# every scenario must fail when its first expected header is corrupted
break: $(BENCH) $(addprefix $(OUT)/,$(addsuffix .meta,$(SCENARIOS)))
	@status=0; for s in $(SCENARIOS); do \
	    timeout 300 $(BENCH) +scenario=$$s +vectors=$(OUT)/$$s +break > $(OUT)/$$s.break.log 2>&1; \
	    if grep -qx "PASS $$s" $(OUT)/$$s.break.log; then echo "broken $$s passed"; status=1; \
	    else echo "broken $$s failed as it must"; fi; \
	done; exit $$status

# the same scenarios with four-state values in Icarus, outside the quick test
FOURSTATE := $(OUT)/icarus/ingress_tb
fourstate: $(FOURSTATE) $(addprefix $(OUT)/,$(addsuffix .meta,$(SCENARIOS)))
	@status=0; for s in $(SCENARIOS); do \
	    timeout 900 vvp -n $(FOURSTATE) +scenario=$$s +vectors=$(OUT)/$$s > $(OUT)/$$s.fourstate.log 2>&1; \
	    if grep -qx "PASS $$s" $(OUT)/$$s.fourstate.log; then echo "PASS $$s (four-state)"; \
	    else echo "FAIL $$s (four-state), see $(OUT)/$$s.fourstate.log"; status=1; fi; \
	done; exit $$status

$(FOURSTATE): $(HERE)/ingress_tb.sv $(RTL) $(SIM)
	@mkdir -p $(OUT)/icarus
	iverilog -g2012 -I$(ROOT)/rtl/common -s ingress_tb -o $@ $(HERE)/ingress_tb.sv $(RTL) $(SIM)

lint:
	cd $(ROOT) && verilator --lint-only -Wall -Irtl/common $$(cat rtl/ingress/files.f) sim/ecp5_iddrx1f.v sim/ecp5_delayg.v \
	    rtl/common/*.v --top-module ingress_port

# out of context, with fabric flops in place of the capture cells
FREQ ?= 166
ooc:
	@mkdir -p $(BUILD)/ingress/ooc
	echo '`define INGRESS_FABRIC_CAPTURE' > $(BUILD)/ingress/ooc/fabric_capture.vh
	cd $(ROOT) && scripts/ooc.sh ingress_port $(BUILD)/ingress/ooc $(FREQ) $(BUILD)/ingress/ooc/fabric_capture.vh \
	    rtl/common/*.v $$(cat rtl/ingress/files.f)
