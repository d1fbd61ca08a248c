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
TOP_CPP := $(HARNESS) $(FLOWHASH) $(addprefix $(ROOT)/tb/,bench.cpp fault.cpp traffic.cpp scenarios.cpp tb_top.cpp)
HEADERS := $(wildcard $(ROOT)/tb/*.h) $(wildcard $(ROOT)/sw/flowhash/*.h)
CXXFLAGS := -std=c++20 -Wall -Wextra -I$(ROOT)/tb -I$(ROOT)/sw/flowhash

# the model is 50 MB of C++; its one-time code is not worth optimizing
MODEL_OPT := -MAKEFLAGS OPT_SLOW=-O0 -MAKEFLAGS OPT_FAST=-O1 -MAKEFLAGS OPT_GLOBAL=-O1

# The TMR_FAULT hooks flip register bits with blocking assignments from a DPI
# export, next to the registers' nonblocking updates. Verilator reports that
# as BLKANDNBLK, and the flip is still applied between clock edges.
VERILATOR_FLAGS := --cc --exe --build -j 2 --timing --top-module tap_top --pins-inout-enables \
	-DTMR_FAULT -DSYNC_MIX -Wno-BLKANDNBLK -Wno-fatal -O3 -I$(ROOT)/rtl/common \
	-CFLAGS "$(CXXFLAGS)" -LDFLAGS -pthread $(MODEL_OPT)

.PHONY: all build lint selftest flowhash smoke full clean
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

clean:
	rm -rf $(TB_BUILD)
