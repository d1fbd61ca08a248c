ROOT := $(shell git rev-parse --show-toplevel)
BUILD ?= $(ROOT)/build
OUT := $(BUILD)/unit/lookup

RTL := $(addprefix $(ROOT)/,$(shell cat $(ROOT)/rtl/lookup/files.f)) $(wildcard $(ROOT)/rtl/common/*.v)
PRIMITIVES := $(addprefix $(ROOT)/sim/,ecp5_oddrx1f.v ecp5_iddrx1f.v ecp5_bb.v ecp5_ofs1p3bx.v)
BENCH := $(ROOT)/tests/unit/lookup/flow_lookup_tb.v $(ROOT)/tests/unit/lookup/zbt_model.v \
         $(ROOT)/tests/unit/lookup/secded_reference.c
TESTS := table_clear slots_and_host_write actions_and_miss uncorrectable_entry decoder_every_bit table_ecc_counts \
         header_errors \
         lookup_against_host_write scrub_correction \
         scrub_against_host_write sweep_period ticket_backpressure request_scrub maximum_rate paced_rate host_mix take_rotation \
         sram_reset sram_reset_intake sram_reset_epoch_first core_reset answer_uncorrectable answer_uncorrectable_stale \
         bus_ownership bus_turnaround

.PHONY: test lint ooc ooc-resets ooc-seeds ooc-resets-seeds mutants clean

test: $(OUT)/tb
	cd $(OUT) && ./tb > run.log 2>&1; echo "exit $$?" >> $(OUT)/run.log
	@cat $(OUT)/run.log
	@grep -q "^exit 0$$" $(OUT)/run.log
	@grep -q "^RESULT errors=0 " $(OUT)/run.log
	@! grep -q "^FAIL" $(OUT)/run.log
	@for name in $(TESTS); do grep -q "^PASS $$name$$" $(OUT)/run.log || { echo "missing PASS $$name"; exit 1; }; done

$(OUT)/tb: $(RTL) $(PRIMITIVES) $(BENCH)
	mkdir -p $(OUT)
	verilator --binary --timing -j 2 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
	    --top-module flow_lookup_tb -I$(ROOT)/rtl/common --Mdir $(OUT)/obj -o $(OUT)/tb \
	    $(BENCH) $(RTL) $(PRIMITIVES) > $(OUT)/build.log 2>&1 || { tail -30 $(OUT)/build.log; exit 1; }

lint:
	cd $(ROOT) && verilator --lint-only -Wall --timescale 1ns/1ps -Irtl/common $(shell cat $(ROOT)/rtl/lookup/files.f) \
	    rtl/common/*.v sim/ecp5_oddrx1f.v sim/ecp5_iddrx1f.v sim/ecp5_bb.v sim/ecp5_ofs1p3bx.v \
	    --top-module flow_lookup

# each broken copy of the RTL must fail its named test; about 30 minutes, outside CI
mutants:
	BUILD=$(BUILD) python3 $(ROOT)/tests/unit/lookup/mutants.py

# out of context, with fabric flops in place of the DDR cells; sram_clk aims at 200 MHz,
# and core_clk (113 MHz) is read from the same report
FREQ ?= 200
ooc:
	@mkdir -p $(BUILD)/lookup/ooc
	echo '`define LOOKUP_FABRIC_IO' > $(BUILD)/lookup/ooc/fabric_io.vh
	cd $(ROOT) && scripts/ooc.sh flow_lookup $(BUILD)/lookup/ooc $(FREQ) $(BUILD)/lookup/ooc/fabric_io.vh \
	    rtl/common/*.v $$(cat rtl/lookup/files.f)

# the unit behind its reset synchronizers as tap_top builds them, so that the reset
# nets are timed from their source flops
ooc-resets:
	@mkdir -p $(BUILD)/lookup/ooc-resets
	echo '`define LOOKUP_FABRIC_IO' > $(BUILD)/lookup/ooc-resets/fabric_io.vh
	cd $(ROOT) && scripts/ooc.sh flow_lookup_resets $(BUILD)/lookup/ooc-resets $(FREQ) \
	    $(BUILD)/lookup/ooc-resets/fabric_io.vh rtl/common/*.v $$(cat rtl/lookup/files.f) \
	    tests/unit/lookup/flow_lookup_resets.v

# either netlist again on each seed, side by side; a seed without timing figures fails
SEEDS ?= 1 2 3
seeds = for s in $(SEEDS); do \
	    nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static --json $(1)/$(2).json \
	        --freq $(FREQ) --timing-allow-fail --seed $$s --report $(1)/seed$$s.json -l $(1)/seed$$s.log > /dev/null 2>&1 & \
	done; wait; \
	for s in $(SEEDS); do \
	    grep -q "Max frequency for clock 'sram_clk'" $(1)/seed$$s.log || { echo "seed $$s: FAIL: no timing, see $(1)/seed$$s.log"; exit 1; }; \
	    echo "seed $$s:"; grep "Max frequency for clock" $(1)/seed$$s.log | tail -2; \
	done

ooc-seeds: ooc
	@$(call seeds,$(BUILD)/lookup/ooc,flow_lookup)

ooc-resets-seeds: ooc-resets
	@$(call seeds,$(BUILD)/lookup/ooc-resets,flow_lookup_resets)

clean:
	rm -rf $(OUT)
