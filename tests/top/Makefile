ROOT := $(abspath ../..)
# own folder, whatever BUILD a parent make passes down
TB_BUILD ?= $(ROOT)/build/tb
OBJ := $(TB_BUILD)/obj

UNITS := ingress lookup buffer merge egress timebase regbus
RTL := $(sort $(wildcard $(ROOT)/rtl/common/*.v)) \
	$(foreach u,$(UNITS),$(addprefix $(ROOT)/,$(shell cat $(ROOT)/rtl/$(u)/files.f))) \
	$(ROOT)/rtl/top/power_on_reset.v $(ROOT)/rtl/top/tap_top.v
MODELS := $(ROOT)/sim/clocks_sim.v $(sort $(wildcard $(ROOT)/sim/ecp5_*.v))
CONFIG := $(ROOT)/tb/probes.vlt
FLOWHASH := $(ROOT)/sw/flowhash/flowhash.cpp $(ROOT)/sw/flowhash/cuckoo.cpp
HARNESS := $(addprefix $(ROOT)/tb/,frames.cpp model.cpp rgmii.cpp spi.cpp zbt_sram.cpp)
TOP_CPP := $(HARNESS) $(FLOWHASH) $(addprefix $(ROOT)/tb/,bench.cpp fault.cpp traffic.cpp scenarios.cpp rates.cpp tb_top.cpp)
HEADERS := $(wildcard $(ROOT)/tb/*.h) $(wildcard $(ROOT)/sw/flowhash/*.h)
CXXFLAGS := -std=c++20 -Wall -Wextra -I$(ROOT)/tb -I$(ROOT)/sw/flowhash

# the model is 50 MB of C++; its one-time code is not worth optimizing
MODEL_OPT := -MAKEFLAGS OPT_SLOW=-O0 -MAKEFLAGS OPT_FAST=-O1 -MAKEFLAGS OPT_GLOBAL=-O1

# The TMR_FAULT hooks flip register bits with blocking assignments from a DPI
# export, next to the registers' nonblocking updates. Verilator reports that
# as BLKANDNBLK, and the flip is still applied between clock edges.
VERILATOR_FLAGS := --cc --exe --build -j 2 --timing --top-module tap_top --pins-inout-enables --x-initial-edge \
	-DTMR_FAULT -DSYNC_MIX -Wno-BLKANDNBLK -Wno-fatal -O3 -I$(ROOT)/rtl/common \
	-CFLAGS "$(CXXFLAGS)" -LDFLAGS -pthread $(MODEL_OPT)

.PHONY: all build lint selftest flowhash smoke full rates clean coverage coverage-build coverage-bad gate gate-build gate-netlist
all: build

$(TB_BUILD)/tb_top: $(RTL) $(MODELS) $(CONFIG) $(TOP_CPP) $(HEADERS)
	@mkdir -p $(OBJ)
	verilator $(VERILATOR_FLAGS) -Mdir $(OBJ) -o $(TB_BUILD)/tb_top $(CONFIG) $(MODELS) $(RTL) $(TOP_CPP) \
		> $(TB_BUILD)/verilate.log 2>&1 || { tail -40 $(TB_BUILD)/verilate.log; exit 1; }
	@grep -c "%Warning" $(TB_BUILD)/verilate.log | xargs -I{} echo "{} Verilator warnings, see $(TB_BUILD)/verilate.log"

$(TB_BUILD)/selftest: $(ROOT)/tb/selftest.cpp $(HARNESS) $(FLOWHASH) $(HEADERS)
	@mkdir -p $(TB_BUILD)
	g++ -O2 $(CXXFLAGS) -o $@ $(ROOT)/tb/selftest.cpp $(HARNESS) $(FLOWHASH)

build: $(TB_BUILD)/tb_top $(TB_BUILD)/selftest

# the simulation models alone and inside the design, under -Wall, and the
# testbench C++ without a warning
lint: $(TB_BUILD)/tb_top
	verilator --lint-only -Wall --timing --top-module clocks $(ROOT)/sim/clocks_sim.v
	verilator --lint-only -Wall --timing -I$(ROOT)/rtl/common --top-module tap_top $(MODELS) $(RTL)
	g++ $(CXXFLAGS) -Werror -fsyntax-only $(ROOT)/tb/selftest.cpp $(HARNESS) $(FLOWHASH)
	! grep -E "(/tb/|/sw/flowhash/).*warning:" $(TB_BUILD)/verilate.log

selftest: $(TB_BUILD)/selftest
flowhash:
	$(MAKE) -C $(ROOT)/sw/flowhash all BUILD=$(TB_BUILD)/flowhash

smoke: build flowhash
	cd $(ROOT) && python3 tests/top/run_tests.py smoke model

full: build flowhash
	cd $(ROOT) && python3 tests/top/run_tests.py full

# full-length rate runs, outside CI
rates: build
	cd $(ROOT) && python3 tests/top/run_tests.py rates

# line coverage of rtl/, in its own build with its own runs
COVERAGE_BUILD ?= $(ROOT)/build/tb-coverage
COVERAGE_SETS ?= smoke full

$(COVERAGE_BUILD)/tb_top: $(RTL) $(MODELS) $(CONFIG) $(TOP_CPP) $(HEADERS)
	@mkdir -p $(COVERAGE_BUILD)/obj
	verilator $(VERILATOR_FLAGS) --coverage-line -Mdir $(COVERAGE_BUILD)/obj -o $@ $(CONFIG) $(MODELS) $(RTL) $(TOP_CPP) \
		> $(COVERAGE_BUILD)/verilate.log 2>&1 || { tail -40 $(COVERAGE_BUILD)/verilate.log; exit 1; }

coverage-build: $(COVERAGE_BUILD)/tb_top

coverage: $(COVERAGE_BUILD)/tb_top
	cd $(ROOT) && python3 scripts/coverage.py --binary $(COVERAGE_BUILD)/tb_top --out $(COVERAGE_BUILD) $(COVERAGE_SETS)

# the report must fail on a cut data file and on a missing one
coverage-bad:
	@for data in $(ROOT)/tests/cases/coverage_truncated.dat $(COVERAGE_BUILD)/bad/missing.dat; do \
	    if python3 $(ROOT)/scripts/coverage.py --out $(COVERAGE_BUILD)/bad --summarize $$data; then \
	        echo "coverage-bad: FAIL: the report accepted $$data"; exit 1; fi; \
	done; echo "coverage-bad: PASS: the report rejected both"

# smoke scenarios that need no probe and no fault hook, on the synthesized netlist
GATE_BUILD ?= $(ROOT)/build/tb-gate
SYNTH_JSON ?= $(or $(BUILD),$(ROOT)/build)/syn/tap_top.json
GATE_SCENARIOS ?= short_frames
GATE_JOBS ?= 2
GATE_THREADS ?= 2
YOSYS_SHARE := $(shell yosys-config --datdir 2>/dev/null)
CELLS := $(YOSYS_SHARE)/ecp5
GATE_MODELS := $(ROOT)/tests/gate/ecp5_dcca.v $(ROOT)/tests/gate/ecp5_dp16kd.v $(ROOT)/tests/gate/ecp5_ehxplll.v $(sort $(wildcard $(ROOT)/sim/ecp5_*.v))
GATE_CPP := $(HARNESS) $(FLOWHASH) $(addprefix $(ROOT)/tb/,bench.cpp gate_fault.cpp traffic.cpp scenarios.cpp rates.cpp tb_top.cpp)

# The project's block RAM and PLL models come first, because the installed
# library declares DP16KD as an empty black box and Verilator keeps the first
# definition of a module. simcells.v gives the tristate buffers that the
# netlist keeps for sram_dq, mdio and spi_miso. The model runs on two threads,
# because on one thread power_up takes close to the hour that the run allows.
GATE_FLAGS = --cc --exe --build -j $(GATE_JOBS) --threads $(GATE_THREADS) --timing --top-module tap_top \
	--pins-inout-enables -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP -O3 -DNO_INCLUDES -I$(CELLS) \
	-CFLAGS "$(CXXFLAGS)" -LDFLAGS -pthread $(MODEL_OPT)

$(GATE_BUILD)/tap_top_netlist.v: $(SYNTH_JSON)
	@mkdir -p $(GATE_BUILD)
	TMPDIR=/tmp yosys -q -p "read_json $<; write_verilog -noattr $@"

$(SYNTH_JSON):
	@echo "gate: FAIL: no synthesized netlist at $@, run make synth first"; exit 1

$(GATE_BUILD)/tb_top: $(GATE_BUILD)/tap_top_netlist.v $(GATE_MODELS) $(CELLS)/cells_sim.v $(YOSYS_SHARE)/simcells.v \
		$(GATE_CPP) $(HEADERS)
	@mkdir -p $(GATE_BUILD)/obj
	@start=$$(date +%s); \
	verilator $(GATE_FLAGS) -Mdir $(GATE_BUILD)/obj -o $@ $(GATE_MODELS) $(CELLS)/cells_sim.v \
		$(YOSYS_SHARE)/simcells.v $(GATE_BUILD)/tap_top_netlist.v $(GATE_CPP) > $(GATE_BUILD)/verilate.log 2>&1 \
		|| { tail -40 $(GATE_BUILD)/verilate.log; echo "gate: FAIL: the netlist did not build"; exit 1; }; \
	echo "gate: netlist simulation built in $$(( $$(date +%s) - start )) s"

gate-netlist: $(GATE_BUILD)/tap_top_netlist.v
gate-build: $(GATE_BUILD)/tb_top

gate: $(GATE_BUILD)/tb_top
	python3 $(ROOT)/scripts/gate_run.py $(GATE_BUILD)/tb_top --run $(GATE_SCENARIOS) --log $(GATE_BUILD)/run.log

clean:
	rm -rf $(TB_BUILD)
