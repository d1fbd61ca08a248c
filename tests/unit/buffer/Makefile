ROOT := $(shell git rev-parse --show-toplevel)
BUILD ?= $(ROOT)/build
OUT := $(BUILD)/unit/buffer
JOBS ?= 2
TESTS := kinds truncate reserve_queue reserve_cells late quarantine line_rate line_rate_65 flush scrub template_scrub
RTL := $(addprefix $(ROOT)/,$(shell cat $(ROOT)/rtl/buffer/files.f)) $(wildcard $(ROOT)/rtl/common/*.v)

.PHONY: test mutants

test: $(OUT)/Vbuffer_tb
	@status=0; for t in $(TESTS); do \
		if timeout 300 $(OUT)/Vbuffer_tb +test=$$t > $(OUT)/$$t.log 2>&1 && grep -qx "PASS $$t" $(OUT)/$$t.log; then \
			echo "PASS $$t"; \
		else \
			echo "FAIL $$t"; tail -n 20 $(OUT)/$$t.log; status=1; \
		fi; \
	done; exit $$status

$(OUT)/Vbuffer_tb: $(ROOT)/tests/unit/buffer/buffer_tb.sv $(RTL)
	@mkdir -p $(OUT)
	verilator --binary --timing -j $(JOBS) -Wno-fatal -Wno-lint -Wno-style -I$(ROOT)/rtl/common \
		--top-module buffer_tb -Mdir $(OUT)/obj -o $(OUT)/Vbuffer_tb $(ROOT)/tests/unit/buffer/buffer_tb.sv $(RTL) > $(OUT)/build.log 2>&1 \
		|| { tail -n 30 $(OUT)/build.log; exit 1; }

mutants:
	JOBS=$(JOBS) BUILD=$(BUILD) sh $(ROOT)/tests/unit/buffer/mutants.sh
