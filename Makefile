ROOT ?= $(shell git rev-parse --show-toplevel)
export ROOT
BUILD ?= $(ROOT)/build
STAMPS := $(BUILD)/stamps
UNITS := ingress lookup buffer merge egress timebase regbus
SEEDS ?= 23 26 25 31
SEED ?= 23

export TMPDIR := /tmp

RTL_FILES = $(sort $(wildcard rtl/common/*.v)) $(foreach u,$(UNITS),$(shell cat rtl/$(u)/files.f)) rtl/top/power_on_reset.v rtl/top/tap_top.v
SYNTH_FILES = $(RTL_FILES) rtl/top/clocks.v
SIM_MODELS = $(sort $(wildcard sim/ecp5_*.v)) sim/clocks_sim.v

.PHONY: all ci ci-steps lanes-bad clockcheck-bad lint unit top-test synth area netcheck netcheck-bad netcheck-unit planted pack pincheck pincheck-bad holdcheck-bad floorplan-stop floorplan-unit model full pnr pnr-seeds placement crossings crossings-bad pnr-bad golden gate coverage fourstate rates bitstream clean

all: ci

# synthesis, the unit suites, the planted faults and the top-level bench are
# independent, so they run side by side
ci:
	$(MAKE) --no-print-directory -j4 --output-sync=target ci-steps

ci-steps: lint unit synth netcheck netcheck-bad pincheck pincheck-bad holdcheck-bad floorplan-stop lanes-bad clockcheck-bad pack planted top-test

$(BUILD)/synth.f: FORCE
	@mkdir -p $(BUILD)
	@printf '%s\n' $(SYNTH_FILES) > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME --timescale 1ns/1ps -Irtl/common -DSIMULATION --top-module tap_top $(RTL_FILES) $(SIM_MODELS)
	@echo "lint: PASS"

unit:
	@set -e; for u in common $(UNITS); do \
	    if [ ! -f tests/unit/$$u/Makefile ]; then echo "unit $$u: FAIL: no tests"; exit 1; fi; \
	    $(MAKE) --no-print-directory -C tests/unit/$$u test BUILD=$(BUILD); \
	done

top-test:
	$(MAKE) --no-print-directory -C tests/top smoke BUILD=$(BUILD)

synth: $(BUILD)/synth.f
	scripts/stage.sh synth $(STAMPS) "$(SYNTH_FILES) syn/synth.sh syn/small_resets.py $(BUILD)/synth.f" \
	    syn/synth.sh tap_top $(BUILD)/syn $(BUILD)/synth.f
	@grep -E "LUT4|TRELLIS_FF|DP16KD|PDPW16KD|EHXPLLL|CCU2C|TRELLIS_DPR16X4|TRELLIS_IO" $(BUILD)/syn/stat.txt | tail -8

# every module's share, from a synthesis without flattening
area: $(BUILD)/synth.f
	scripts/stage.sh area $(STAMPS) "$(SYNTH_FILES) syn/area.sh scripts/area_report.py $(BUILD)/synth.f" \
	    syn/area.sh tap_top $(BUILD)/area $(BUILD)/synth.f

netcheck: synth
	python3 scripts/netlist_check.py $(BUILD)/syn/hierarchy.json $(BUILD)/syn/memories.json \
	    $(BUILD)/syn/tap_top.json --report $(BUILD)/syn/netlist_check.txt

# the check must fail on a unit synthesized without the voter cells and keep attributes, on a
# key record cut to its eight data bits, and on a start ring with one of its copies removed
netcheck-bad:
	@mkdir -p $(BUILD)/netcheck-bad
	@printf '%s\n' $(sort $(wildcard rtl/common/*.v)) $$(cat rtl/merge/files.f) > $(BUILD)/netcheck-bad/files.f
	syn/synth.sh ordered_merge $(BUILD)/netcheck-bad $(BUILD)/netcheck-bad/files.f nokeep
	@if python3 scripts/netlist_check.py $(BUILD)/netcheck-bad/hierarchy.json $(BUILD)/netcheck-bad/memories.json \
	    $(BUILD)/netcheck-bad/ordered_merge.json --top ordered_merge > $(BUILD)/netcheck-bad/result.txt; then \
	    echo "netcheck-bad: FAIL: the check passed a netlist without voters"; exit 1; \
	else tail -1 $(BUILD)/netcheck-bad/result.txt; echo "netcheck-bad: PASS: the check rejected it"; fi
	@mkdir -p $(BUILD)/netcheck-bad/key
	@printf '%s\n' $(sort $(wildcard rtl/common/*.v)) $$(cat rtl/ingress/files.f) > $(BUILD)/netcheck-bad/key/files.f
	syn/synth.sh ingress_rx $(BUILD)/netcheck-bad/key $(BUILD)/netcheck-bad/key/files.f
	python3 scripts/netlist_check.py $(BUILD)/netcheck-bad/key/hierarchy.json $(BUILD)/netcheck-bad/key/memories.json \
	    $(BUILD)/netcheck-bad/key/ingress_rx.json --top ingress_rx
	python3 scripts/narrow_memory.py $(BUILD)/netcheck-bad/key/memories.json $(BUILD)/netcheck-bad/key/narrow.json key_mem 8
	@if python3 scripts/netlist_check.py $(BUILD)/netcheck-bad/key/hierarchy.json $(BUILD)/netcheck-bad/key/narrow.json \
	    $(BUILD)/netcheck-bad/key/ingress_rx.json --top ingress_rx > $(BUILD)/netcheck-bad/key/result.txt; then \
	    echo "netcheck-bad: FAIL: the check passed a key record without check bits"; exit 1; \
	elif ! grep -q "key_mem: key record is 8 bits wide" $(BUILD)/netcheck-bad/key/result.txt; then \
	    cat $(BUILD)/netcheck-bad/key/result.txt; echo "netcheck-bad: FAIL: the check failed for another reason"; exit 1; \
	else head -1 $(BUILD)/netcheck-bad/key/result.txt; echo "netcheck-bad: PASS: the check rejected the narrow key record"; fi
	@mkdir -p $(BUILD)/netcheck-bad/ring
	@printf '%s\n' $(sort $(wildcard rtl/common/*.v)) $$(cat rtl/ingress/files.f) > $(BUILD)/netcheck-bad/ring/files.f
	syn/synth.sh ingress_port $(BUILD)/netcheck-bad/ring $(BUILD)/netcheck-bad/ring/files.f
	python3 scripts/netlist_check.py $(BUILD)/netcheck-bad/ring/hierarchy.json $(BUILD)/netcheck-bad/ring/memories.json \
	    $(BUILD)/netcheck-bad/ring/ingress_port.json --top ingress_port
	python3 scripts/drop_memory.py $(BUILD)/netcheck-bad/ring/memories.json $(BUILD)/netcheck-bad/ring/ingress_port.json \
	    ingress_port "ring.copy[2].ram" $(BUILD)/netcheck-bad/ring/dropped_memories.json $(BUILD)/netcheck-bad/ring/dropped.json
	@if python3 scripts/netlist_check.py $(BUILD)/netcheck-bad/ring/hierarchy.json $(BUILD)/netcheck-bad/ring/dropped_memories.json \
	    $(BUILD)/netcheck-bad/ring/dropped.json --top ingress_port > $(BUILD)/netcheck-bad/ring/result.txt; then \
	    echo "netcheck-bad: FAIL: the check passed a start ring with a copy missing"; exit 1; \
	elif ! grep -qF "ring.copy[2].ram: copy missing before RAM mapping" $(BUILD)/netcheck-bad/ring/result.txt; then \
	    cat $(BUILD)/netcheck-bad/ring/result.txt; echo "netcheck-bad: FAIL: the check failed for another reason"; exit 1; \
	else head -1 $(BUILD)/netcheck-bad/ring/result.txt; echo "netcheck-bad: PASS: the check rejected the start ring with a copy missing"; fi

# the merge alone through the normal flow, for planted faults in the flow settings
netcheck-unit:
	@mkdir -p $(BUILD)/netcheck-unit
	@printf '%s\n' $(sort $(wildcard rtl/common/*.v)) $$(cat rtl/merge/files.f) > $(BUILD)/netcheck-unit/files.f
	syn/synth.sh ordered_merge $(BUILD)/netcheck-unit $(BUILD)/netcheck-unit/files.f
	python3 scripts/netlist_check.py $(BUILD)/netcheck-unit/hierarchy.json $(BUILD)/netcheck-unit/memories.json \
	    $(BUILD)/netcheck-unit/ordered_merge.json --top ordered_merge

# the pin check rows read the synthesized netlist
planted: synth
	BUILD=$(BUILD) python3 scripts/plant.py run

pincheck: synth
	python3 scripts/pincheck.py constr/tap.lpf $(BUILD)/syn/tap_top.json

pincheck-bad: synth
	@if python3 scripts/pincheck.py tests/cases/bad_pins.lpf $(BUILD)/syn/tap_top.json > $(BUILD)/pincheck-bad.txt; then \
	    echo "pincheck-bad: FAIL: the check passed a bad LPF"; exit 1; \
	else tail -4 $(BUILD)/pincheck-bad.txt; echo "pincheck-bad: PASS: the check rejected it"; fi

# the user guide's pin table must match the LPF, and the check must reject an LPF with two pins swapped
.PHONY: pintable pintable-bad
ci-steps: pintable pintable-bad

pintable:
	python3 scripts/pin_table.py constr/tap.lpf --check doc/user_guide.rst

pintable-bad:
	@mkdir -p $(BUILD)
	sed -e 's/"tap_rxd\[0\]" SITE "E2"/"tap_rxd[0]" SITE "E1"/' -e 's/"tap_rxd\[1\]" SITE "E1"/"tap_rxd[1]" SITE "E2"/' \
	    constr/tap.lpf > $(BUILD)/pintable-bad.lpf
	@if cmp -s constr/tap.lpf $(BUILD)/pintable-bad.lpf; then echo "pintable-bad: FAIL: the pins were not swapped"; exit 1; fi
	@if python3 scripts/pin_table.py $(BUILD)/pintable-bad.lpf --check doc/user_guide.rst > $(BUILD)/pintable-bad.txt; then \
	    echo "pintable-bad: FAIL: the check passed a table that differs from the LPF"; exit 1; \
	elif ! grep -q "differs from" $(BUILD)/pintable-bad.txt; then \
	    cat $(BUILD)/pintable-bad.txt; echo "pintable-bad: FAIL: the check failed for another reason"; exit 1; \
	else cat $(BUILD)/pintable-bad.txt; echo "pintable-bad: PASS: the check rejected it"; fi

# The hold allowance is the primary clock skew within a device of the ECP5 and
# ECP5-5G Family Data Sheet (External Switching Characteristics, speed grade 8),
# plus its PLL output phase error (sysCLOCK PLL Timing) between tx_clk and
# sram_clk, the two outputs of PLL 0. Both figures are assumed until the data
# sheet's own are typed in.
HOLD_SKEW ?= 0.30
HOLD_PHASE_ERROR ?= 0.50
HOLD_ALLOWANCE = --skew $(HOLD_SKEW) --pll tx_clk,sram_core_clk --phase-error $(HOLD_PHASE_ERROR)

.PHONY: holdcheck flashcheck-bad
ci-steps: flashcheck-bad

# a routed report named by REPORT
holdcheck:
	python3 scripts/hold_check.py $(REPORT) $(HOLD_ALLOWANCE)

# The hold check must pass a clean report and fail it without an allowance. It
# must fail a short path, and a path between the two outputs of PLL 0 that only
# the phase error makes short.
holdcheck-bad:
	@mkdir -p $(BUILD)
	python3 scripts/hold_check.py tests/cases/hold_report_good.json --skew $(HOLD_SKEW) > /dev/null
	@if python3 scripts/hold_check.py tests/cases/hold_report_good.json > $(BUILD)/holdcheck-bad.txt; then \
	    echo "holdcheck-bad: FAIL: the check passed without a skew allowance"; exit 1; \
	elif ! grep -q "no clock skew allowance given" $(BUILD)/holdcheck-bad.txt; then \
	    cat $(BUILD)/holdcheck-bad.txt; echo "holdcheck-bad: FAIL: the check failed for another reason"; exit 1; \
	else cat $(BUILD)/holdcheck-bad.txt; echo "holdcheck-bad: PASS: the check rejected a run without an allowance"; fi
	@if python3 scripts/hold_check.py tests/cases/hold_report_bad.json --skew $(HOLD_SKEW) > $(BUILD)/holdcheck-bad.txt; then \
	    echo "holdcheck-bad: FAIL: the check passed a hold violation"; exit 1; \
	elif ! grep -q "violation .* count_r_FF_2.M" $(BUILD)/holdcheck-bad.txt; then \
	    cat $(BUILD)/holdcheck-bad.txt; echo "holdcheck-bad: FAIL: the check failed for another reason"; exit 1; \
	else tail -2 $(BUILD)/holdcheck-bad.txt; echo "holdcheck-bad: PASS: the check rejected the short path"; fi
	@if python3 scripts/hold_check.py tests/cases/hold_report_pll.json $(HOLD_ALLOWANCE) > $(BUILD)/holdcheck-bad.txt; then \
	    echo "holdcheck-bad: FAIL: the check passed a path short by the phase error"; exit 1; \
	elif ! grep -q "FAIL: 1 hold violations" $(BUILD)/holdcheck-bad.txt || \
	    ! grep -q "violation .* on sram_core_clk: timebase_sync0_FF.M" $(BUILD)/holdcheck-bad.txt; then \
	    cat $(BUILD)/holdcheck-bad.txt; echo "holdcheck-bad: FAIL: the check failed for another reason"; exit 1; \
	else tail -2 $(BUILD)/holdcheck-bad.txt; echo "holdcheck-bad: PASS: the check rejected the path between PLL outputs"; fi

# The setup timing must agree with nextpnr on a small routed stand-in, and fail
# its report with every fmax 5 % high, its report cut short, and its report
# against an LPF with another frequency.
SETUP_TEST := $(BUILD)/setup-slack

.PHONY: setup-slack setup-slack-bad
ci-steps: setup-slack-bad crossings-bad pnr-bad

# a routed run named by RUN, e.g. RUN=build/pnr/seed23
setup-slack:
	python3 scripts/setup_slack.py $(RUN)/routed.json $(RUN)/report.json $(RUN)/route.lpf $(SETUP_OPTIONS)

setup-slack-bad:
	@mkdir -p $(SETUP_TEST)
	yosys -q -p "synth_ecp5 -top sta_standin -json $(SETUP_TEST)/standin.json" tests/cases/sta_standin.v
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json $(SETUP_TEST)/standin.json --lpf tests/cases/sta_standin.lpf \
	    --write $(SETUP_TEST)/routed.json --report $(SETUP_TEST)/report.json --detailed-timing-report -q -l $(SETUP_TEST)/nextpnr.log
	@python3 scripts/setup_slack.py $(SETUP_TEST)/routed.json $(SETUP_TEST)/report.json tests/cases/sta_standin.lpf \
	    > $(SETUP_TEST)/good.txt || { cat $(SETUP_TEST)/good.txt; echo "setup-slack-bad: FAIL: the check failed the stand-in"; exit 1; }
	@tail -1 $(SETUP_TEST)/good.txt
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); \
	    [clock.update(achieved=1.05 * clock["achieved"]) for clock in report["fmax"].values()]; \
	    json.dump(report, open(sys.argv[2], "w"))' $(SETUP_TEST)/report.json $(SETUP_TEST)/fast.json
	head -c 4096 $(SETUP_TEST)/report.json > $(SETUP_TEST)/short.json
	sed 's/"clk_a" 125 MHZ/"clk_a" 100 MHZ/' tests/cases/sta_standin.lpf > $(SETUP_TEST)/slow.lpf
	@for case in "fast.json|tests/cases/sta_standin.lpf|differs from nextpnr's by more than 2 %" \
	    "short.json|tests/cases/sta_standin.lpf|FAIL: timing report" \
	    "report.json|$(SETUP_TEST)/slow.lpf|the report was timed at"; do \
	    report=$${case%%|*}; rest=$${case#*|}; lpf=$${rest%%|*}; reason=$${rest#*|}; \
	    if python3 scripts/setup_slack.py $(SETUP_TEST)/routed.json $(SETUP_TEST)/$$report $$lpf > $(SETUP_TEST)/bad.txt; then \
	        echo "setup-slack-bad: FAIL: the check passed $$report with $$lpf"; exit 1; \
	    elif ! grep -qF "$$reason" $(SETUP_TEST)/bad.txt; then \
	        cat $(SETUP_TEST)/bad.txt; echo "setup-slack-bad: FAIL: the check failed $$report for another reason"; exit 1; \
	    else grep -F "$$reason" $(SETUP_TEST)/bad.txt | head -1; \
	        echo "setup-slack-bad: PASS: the check rejected $$report with $$(basename $$lpf)"; fi; \
	done

# Stand-in images for the flash checks: a counter, placed and packed like the
# full-size images. The check must pass them and fail a golden image at the
# wrong address, an erased golden slot and a jump to the wrong address.
FLASH_TEST := $(BUILD)/flash-test

flashcheck-bad:
	@mkdir -p $(FLASH_TEST)
	yosys -q -p "synth_ecp5 -top flash_standin -json $(FLASH_TEST)/standin.json" tests/cases/flash_standin.v
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json $(FLASH_TEST)/standin.json \
	    --lpf tests/cases/flash_standin.lpf --textcfg $(FLASH_TEST)/standin.config -q -l $(FLASH_TEST)/nextpnr.log
	pnr/bitstream.sh $(FLASH_TEST)/standin.config $(FLASH_TEST)/standin.config $(FLASH_TEST)
	python3 scripts/flash_image.py $(FLASH_TEST)/primary.bit $(FLASH_TEST)/golden.bit $(FLASH_TEST)/layout.bin \
	    --golden-address 0x300000 > /dev/null
	cp $(FLASH_TEST)/flash.bin $(FLASH_TEST)/missing.bin
	head -c 2097152 /dev/zero | tr '\000' '\377' | dd of=$(FLASH_TEST)/missing.bin bs=65536 seek=32 conv=notrunc status=none
	cp $(FLASH_TEST)/flash.bin $(FLASH_TEST)/jump.bin
	printf '\100\000\000' | dd of=$(FLASH_TEST)/jump.bin bs=1 seek=16776997 conv=notrunc status=none
	@for case in "layout:golden: data starts at 0x300101, not after the pad at 0x200100" "missing:golden: no bitstream in the slot at 0x200000" \
	    "jump:the jump at 0xFFFF00 goes to 0x400000"; do \
	    name=$${case%%:*}; reason=$${case#*:}; \
	    if python3 scripts/flash_check.py $(FLASH_TEST)/$$name.bin > $(FLASH_TEST)/$$name.txt; then \
	        echo "flashcheck-bad: FAIL: the check passed the $$name image"; exit 1; \
	    elif ! grep -qF "$$reason" $(FLASH_TEST)/$$name.txt; then \
	        cat $(FLASH_TEST)/$$name.txt; echo "flashcheck-bad: FAIL: the check failed the $$name image for another reason"; exit 1; \
	    else grep -F "$$reason" $(FLASH_TEST)/$$name.txt; echo "flashcheck-bad: PASS: the check rejected the $$name image"; fi; \
	done

# the floorplan's demand check must pass the merge in a region of its size, and stop it
# before placement once its demand is scaled past the logic bar
FLOORPLAN_MERGE = FLOORPLAN_TABLE=tests/cases/floorplan_merge.json nextpnr-ecp5 --85k --package CABGA381 --speed 8 \
    --out-of-context --json $(BUILD)/floorplan-stop/ordered_merge.json --pre-place pnr/floorplan.py

floorplan-stop:
	@mkdir -p $(BUILD)/floorplan-stop
	@printf '%s\n' $(sort $(wildcard rtl/common/*.v)) $$(cat rtl/merge/files.f) > $(BUILD)/floorplan-stop/files.f
	syn/synth.sh ordered_merge $(BUILD)/floorplan-stop $(BUILD)/floorplan-stop/files.f
	@FLOORPLAN_CHECK_ONLY=1 $(FLOORPLAN_MERGE) -l $(BUILD)/floorplan-stop/fits.log > $(BUILD)/floorplan-stop/fits.txt 2>&1 \
	    && grep -q "within its bars" $(BUILD)/floorplan-stop/fits.txt \
	    || { tail -5 $(BUILD)/floorplan-stop/fits.txt; echo "floorplan-stop: FAIL: the check did not pass a merge that fits"; exit 1; }
	@if FLOORPLAN_DEMAND_SCALE=1.5 $(FLOORPLAN_MERGE) -l $(BUILD)/floorplan-stop/over.log > $(BUILD)/floorplan-stop/over.txt 2>&1; then \
	    echo "floorplan-stop: FAIL: the floorplan did not stop an oversized demand"; exit 1; \
	elif ! grep -q "floorplan: STOP: merge: logic" $(BUILD)/floorplan-stop/over.txt || grep -q "Static placer" $(BUILD)/floorplan-stop/over.log; then \
	    tail -5 $(BUILD)/floorplan-stop/over.txt; echo "floorplan-stop: FAIL: the run ended for another reason, or placement started"; exit 1; \
	else grep "floorplan: STOP" $(BUILD)/floorplan-stop/over.txt; echo "floorplan-stop: PASS: the floorplan stopped it before placement"; fi

# the register bus alone, placed in a region with its stripes: the placement check must pass
# it, and fail the same unit placed without the floorplan; outside CI
floorplan-unit:
	@mkdir -p $(BUILD)/floorplan-unit
	@printf '%s\n' $(sort $(wildcard rtl/common/*.v)) $$(cat rtl/regbus/files.f) > $(BUILD)/floorplan-unit/files.f
	syn/synth.sh register_bus $(BUILD)/floorplan-unit $(BUILD)/floorplan-unit/files.f
	FLOORPLAN_TABLE=tests/cases/floorplan_registers.json FLOORPLAN_REGIONS=$(BUILD)/floorplan-unit/regions.json \
	    nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --json $(BUILD)/floorplan-unit/register_bus.json \
	    --pre-place pnr/floorplan.py --placer static --freq 85 --timing-allow-fail --no-route \
	    --write $(BUILD)/floorplan-unit/placed.json -l $(BUILD)/floorplan-unit/place.log > $(BUILD)/floorplan-unit/place.txt 2>&1 \
	    || { tail -5 $(BUILD)/floorplan-unit/place.txt; exit 1; }
	@grep "Max frequency" $(BUILD)/floorplan-unit/place.log | tail -1
	python3 scripts/placement_check.py $(BUILD)/floorplan-unit/placed.json --regions $(BUILD)/floorplan-unit/regions.json
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --json $(BUILD)/floorplan-unit/register_bus.json \
	    --placer static --freq 85 --timing-allow-fail --no-route \
	    --write $(BUILD)/floorplan-unit/free.json -l $(BUILD)/floorplan-unit/free.log > /dev/null 2>&1
	@if python3 scripts/placement_check.py $(BUILD)/floorplan-unit/free.json --regions $(BUILD)/floorplan-unit/regions.json \
	    --limit 2 > $(BUILD)/floorplan-unit/free.txt; then \
	    echo "floorplan-unit: FAIL: the check passed a placement without the floorplan"; exit 1; \
	else tail -1 $(BUILD)/floorplan-unit/free.txt; echo "floorplan-unit: PASS: the check rejected it"; fi

# the data RAM lane binding must stop on a netlist whose data RAM it cannot find
lanes-bad:
	@mkdir -p $(BUILD)/lanes-bad
	yosys -q -p "read_verilog tests/cases/no_data_ram.v; synth_ecp5 -top no_data_ram -json $(BUILD)/lanes-bad/design.json"
	@if nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json $(BUILD)/lanes-bad/design.json \
	    --pre-place pnr/data_lanes.py --no-route > $(BUILD)/lanes-bad/place.txt 2>&1; then \
	    echo "lanes-bad: FAIL: the lane binding passed a netlist without the data RAM"; exit 1; \
	elif ! grep -q "data_lanes: expected 16 lanes of 5 blocks" $(BUILD)/lanes-bad/place.txt; then \
	    tail -5 $(BUILD)/lanes-bad/place.txt; echo "lanes-bad: FAIL: the placement failed for another reason"; exit 1; \
	else grep "data_lanes:" $(BUILD)/lanes-bad/place.txt; echo "lanes-bad: PASS: the lane binding rejected it"; fi

# nextpnr leaves the clocks beyond its eighth block RAM clock unrouted; the check
# must fail such a routing and pass the one that pnr/clock_overflow.py completes
CLOCK_TEST := $(BUILD)/clockcheck-bad
DEVICE_ARGS := --85k --package CABGA381 --speed 8

clockcheck-bad:
	@rm -rf $(CLOCK_TEST); mkdir -p $(CLOCK_TEST)
	yosys -q -p "synth_ecp5 -top clock_standin -json $(CLOCK_TEST)/design.json" tests/cases/clock_standin.v
	nextpnr-ecp5 $(DEVICE_ARGS) --json $(CLOCK_TEST)/design.json --lpf-allow-unconstrained --seed 1 \
	    --no-route --write $(CLOCK_TEST)/placed.json -q -l $(CLOCK_TEST)/place.log
	cp $(CLOCK_TEST)/placed.json $(CLOCK_TEST)/plain.json
	nextpnr-ecp5 $(DEVICE_ARGS) --json $(CLOCK_TEST)/plain.json --lpf-allow-unconstrained --no-pack --no-place \
	    --write $(CLOCK_TEST)/plain_routed.json -q -l $(CLOCK_TEST)/plain.log
	@if python3 pnr/clock_check.py $(CLOCK_TEST)/plain_routed.json > $(CLOCK_TEST)/plain.txt; then \
	    echo "clockcheck-bad: FAIL: the check passed clocks that nextpnr left unrouted"; exit 1; \
	elif ! grep -q "on global lines none" $(CLOCK_TEST)/plain.txt; then \
	    cat $(CLOCK_TEST)/plain.txt; echo "clockcheck-bad: FAIL: the check failed for another reason"; exit 1; \
	else grep -c "on global lines none" $(CLOCK_TEST)/plain.txt | sed 's/^/clockcheck-bad: unrouted clocks found: /'; fi
	cp $(CLOCK_TEST)/placed.json $(CLOCK_TEST)/ordered.json
	python3 pnr/clock_order.py $(CLOCK_TEST)/ordered.json $(CLOCK_TEST)/plan.json > $(CLOCK_TEST)/order.txt
	CLOCK_PLAN=$(CLOCK_TEST)/plan.json nextpnr-ecp5 $(DEVICE_ARGS) --json $(CLOCK_TEST)/ordered.json \
	    --lpf-allow-unconstrained --no-pack --no-place --pre-route pnr/clock_overflow.py \
	    --write $(CLOCK_TEST)/ordered_routed.json -q -l $(CLOCK_TEST)/ordered.log
	@python3 pnr/clock_check.py $(CLOCK_TEST)/ordered_routed.json $(CLOCK_TEST)/plan.json > $(CLOCK_TEST)/ordered.txt \
	    || { cat $(CLOCK_TEST)/ordered.txt; echo "clockcheck-bad: FAIL: the completed routing was rejected"; exit 1; }
	@tail -1 $(CLOCK_TEST)/ordered.txt
	@echo "clockcheck-bad: PASS: unrouted clocks rejected, the completed routing accepted"

pack: synth
	scripts/stage.sh pack $(STAMPS) "$(BUILD)/syn/tap_top.json constr/tap.lpf" \
	    nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json $(BUILD)/syn/tap_top.json \
	    --lpf constr/tap.lpf --pack-only -l $(BUILD)/syn/pack.log
	@grep -E "Device utilisation" -A 30 $(BUILD)/syn/pack.log | grep -E "TRELLIS_COMB|TRELLIS_FF|DP16KD|EHXPLLL|TRELLIS_IO|DCC" | head -8

model:
	$(MAKE) --no-print-directory -C model model BUILD=$(BUILD)

# full-size runs, outside CI; the checks after routing run even when a seed
# misses, so that every figure is kept, and the target fails at the end
full: synth netcheck pincheck
	@status=0; $(MAKE) --no-print-directory pnr || status=1; \
	$(MAKE) --no-print-directory -k placement crossings gate coverage fourstate rates bitstream || status=1; \
	exit $$status

# Each seed places and routes on its own; a seed whose clock misses exits
# non-zero after writing its reports. The summary fails unless the committed
# seed and one other meet every clock, hold too, with all four reported.
PNR_NETLIST ?= $(BUILD)/syn/tap_top.json
PNR_LPF ?= constr/tap.lpf
PNR_DIR ?= $(BUILD)/pnr
PNR_HOLD ?= $(HOLD_ALLOWANCE)

pnr: synth
	@$(MAKE) --no-print-directory pnr-seeds

pnr-seeds:
	@mkdir -p $(PNR_DIR); pids=""; \
	for s in $(SEEDS); do \
	    LPF=$(PNR_LPF) scripts/stage.sh pnr-$$s $(STAMPS) "$(PNR_NETLIST) $(PNR_LPF) pnr/run.sh" \
	        pnr/run.sh $(PNR_NETLIST) $(PNR_DIR)/seed$$s $$s & \
	    pids="$$pids $$s:$$!"; \
	done; \
	runs=""; for entry in $$pids; do \
	    seed=$${entry%%:*}; code=0; wait $${entry#*:} || code=$$?; \
	    echo "seed $$seed: pnr/run.sh exit $$code"; runs="$$runs $(PNR_DIR)/seed$$seed:$$code"; \
	    python3 scripts/hold_check.py $(PNR_DIR)/seed$$seed/report.json $(PNR_HOLD) \
	        > $(PNR_DIR)/seed$$seed/hold.txt 2>&1 || true; \
	    tail -1 $(PNR_DIR)/seed$$seed/hold.txt; \
	done; \
	status=0; python3 pnr/summary.py --committed $(SEED) $$runs > $(PNR_DIR)/summary.txt || status=$$?; \
	cat $(PNR_DIR)/summary.txt; exit $$status

# The release summary must pass four seeds of the setup stand-in, and fail them
# once the committed seed's clock is out of reach.
PNR_TEST := $(BUILD)/pnr-bad

pnr-bad:
	@rm -rf $(PNR_TEST); mkdir -p $(PNR_TEST)
	yosys -q -p "synth_ecp5 -top sta_standin -json $(PNR_TEST)/standin.json" tests/cases/sta_standin.v
	sed 's/"clk_a" 125 MHZ/"clk_a" 900 MHZ/' tests/cases/sta_standin.lpf > $(PNR_TEST)/fast.lpf
	@DATA_LANES=0 ANCHOR=0 $(MAKE) --no-print-directory pnr-seeds PNR_NETLIST=$(PNR_TEST)/standin.json \
	    PNR_LPF=tests/cases/sta_standin.lpf PNR_DIR=$(PNR_TEST)/good PNR_HOLD="--skew $(HOLD_SKEW)" \
	    STAMPS=$(PNR_TEST)/stamps > $(PNR_TEST)/good.txt 2>&1 \
	    || { cat $(PNR_TEST)/good.txt; echo "pnr-bad: FAIL: the summary failed four good seeds"; exit 1; }
	@tail -1 $(PNR_TEST)/good.txt
	@if DATA_LANES=0 ANCHOR=0 $(MAKE) --no-print-directory pnr-seeds PNR_NETLIST=$(PNR_TEST)/standin.json \
	    PNR_LPF=$(PNR_TEST)/fast.lpf PNR_DIR=$(PNR_TEST)/fast PNR_HOLD="--skew $(HOLD_SKEW)" \
	    STAMPS=$(PNR_TEST)/stamps SEEDS="23 26 25 31" > $(PNR_TEST)/fast.txt 2>&1; then \
	    echo "pnr-bad: FAIL: the summary passed seeds whose clock misses"; exit 1; \
	elif ! grep -q "seed 23: pnr/run.sh exit 1" $(PNR_TEST)/fast.txt || \
	    ! grep -q "summary: FAIL: .*the committed seed 23 is not met" $(PNR_TEST)/fast.txt; then \
	    cat $(PNR_TEST)/fast.txt; echo "pnr-bad: FAIL: the flow failed for another reason"; exit 1; \
	else grep -E "FAIL at|summary: FAIL" $(PNR_TEST)/fast.txt | sort -u | tail -3; \
	    echo "pnr-bad: PASS: nextpnr and the summary rejected the missed clock"; fi

# Setup report, placement check and drawing of every routed seed, all drawn
# before the target fails. Setup must be met on the committed seed and one other.
placement:
	@status=0; met=""; for s in $(SEEDS); do \
	    run=$(PNR_DIR)/seed$$s; code=0; \
	    python3 scripts/setup_slack.py $$run/routed.json $$run/report.json $$run/route.lpf --require-met \
	        > $$run/setup_slack.txt 2>&1 || code=$$?; \
	    head -20 $$run/setup_slack.txt; \
	    case $$code in 0) met="$$met $$s";; 3) tail -1 $$run/setup_slack.txt;; *) tail -1 $$run/setup_slack.txt; status=1;; esac; \
	    python3 pnr/clock_check.py $$run/routed.json $$run/clock_plan.json > $$run/clock_check.txt \
	        || { grep -v ": .* wires, line" $$run/clock_check.txt; status=1; }; tail -1 $$run/clock_check.txt; \
	    regions=$$run/regions.json; \
	    python3 scripts/placement_check.py $$run/routed.json $$([ -f $$regions ] && echo --regions $$regions) || status=1; \
	    python3 scripts/placement_png.py $$run/placement.json $$run/placement.png $$([ -f $$regions ] && echo --regions $$regions) || status=1; \
	done; \
	echo "placement: setup met on seeds:$${met:- none}"; \
	case " $$met " in *" $(SEED) "*) ;; *) echo "placement: FAIL: setup not met on the committed seed $(SEED)"; status=1;; esac; \
	[ $$(echo $$met | wc -w) -ge 2 ] || { echo "placement: FAIL: setup met on no seed besides $(SEED)"; status=1; }; \
	exit $$status

# routed delays of every listed clock crossing on every seed, each seed checked
# before the target fails
crossings:
	@status=0; for s in $(SEEDS); do \
	    run=$(PNR_DIR)/seed$$s; \
	    python3 scripts/crossing_check.py $$run/routed.json $$run/report.json pnr/crossings.tsv > $$run/crossings.txt 2>&1 || status=1; \
	    echo "seed $$s: $$(tail -1 $$run/crossings.txt)"; \
	done; exit $$status

# The crossing check must pass its routed stand-in, and fail it with a chain of
# buffers on one count bit and one data bit, and with a crossing renamed in its
# table, so that the row finds nothing and the crossing is listed in no row.
CROSSING_TEST := $(BUILD)/crossings-bad

crossings-bad:
	@mkdir -p $(CROSSING_TEST)
	@for variant in good bad; do \
	    defines=$$([ $$variant = bad ] && echo -DCROSSING_BAD); \
	    yosys -q -p "read_verilog $$defines tests/cases/crossing_standin.v; synth_ecp5 -top crossing_standin \
	        -json $(CROSSING_TEST)/$$variant.json" || exit 1; \
	    nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json $(CROSSING_TEST)/$$variant.json \
	        --lpf tests/cases/crossing_standin.lpf --write $(CROSSING_TEST)/$$variant-routed.json \
	        --report $(CROSSING_TEST)/$$variant-report.json --detailed-timing-report -q -l $(CROSSING_TEST)/$$variant.log || exit 1; \
	done
	@python3 scripts/crossing_check.py $(CROSSING_TEST)/good-routed.json $(CROSSING_TEST)/good-report.json \
	    tests/cases/crossing_standin.tsv > $(CROSSING_TEST)/good.txt \
	    || { cat $(CROSSING_TEST)/good.txt; echo "crossings-bad: FAIL: the check failed the stand-in"; exit 1; }
	@tail -1 $(CROSSING_TEST)/good.txt
	sed 's/toggle_sync_/toggle_lost_/' tests/cases/crossing_standin.tsv > $(CROSSING_TEST)/renamed.tsv
	@for case in "bad|tests/cases/crossing_standin.tsv|count: .* against 8.000 ns" \
	    "bad|tests/cases/crossing_standin.tsv|word: .* against 11.760 ns" \
	    "good|$(CROSSING_TEST)/renamed.tsv|toggle: no endpoint found" \
	    "good|$(CROSSING_TEST)/renamed.tsv|from clk_a to clk_b are in no row"; do \
	    variant=$${case%%|*}; rest=$${case#*|}; table=$${rest%%|*}; reason=$${rest#*|}; \
	    if python3 scripts/crossing_check.py $(CROSSING_TEST)/$$variant-routed.json $(CROSSING_TEST)/$$variant-report.json \
	        $$table > $(CROSSING_TEST)/result.txt; then \
	        echo "crossings-bad: FAIL: the check passed the $$variant stand-in with $$(basename $$table)"; exit 1; \
	    elif ! grep -q "$$reason" $(CROSSING_TEST)/result.txt; then \
	        cat $(CROSSING_TEST)/result.txt; echo "crossings-bad: FAIL: the check failed for another reason than '$$reason'"; exit 1; \
	    else grep "$$reason" $(CROSSING_TEST)/result.txt | head -1; \
	        echo "crossings-bad: PASS: the check rejected the $$variant stand-in with $$(basename $$table)"; fi; \
	done

gate: synth
	$(MAKE) --no-print-directory -C tests/top gate BUILD=$(BUILD)

coverage:
	$(MAKE) --no-print-directory -C tests/top coverage BUILD=$(BUILD)

fourstate:
	$(MAKE) --no-print-directory -C tests/fourstate fourstate

rates:
	$(MAKE) --no-print-directory -C tests/top rates BUILD=$(BUILD)

# the golden image is the same design with bit 0 of the ID register set
golden: $(BUILD)/synth.f
	scripts/stage.sh synth-golden $(STAMPS) "$(SYNTH_FILES) syn/synth.sh syn/small_resets.py $(BUILD)/synth.f" \
	    env SYNTH_DEFINES="-DGOLDEN_IMAGE" syn/synth.sh tap_top $(BUILD)/syn-golden $(BUILD)/synth.f
	scripts/stage.sh pnr-golden $(STAMPS) "$(BUILD)/syn-golden/tap_top.json constr/tap.lpf pnr/run.sh" \
	    pnr/run.sh $(BUILD)/syn-golden/tap_top.json $(BUILD)/pnr/golden $(SEED)

bitstream: golden
	pnr/bitstream.sh $(BUILD)/pnr/seed$(SEED)/tap_top.config $(BUILD)/pnr/golden/tap_top.config $(BUILD)/bit

clean:
	rm -rf $(BUILD)/*

FORCE:
