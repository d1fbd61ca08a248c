ROOT := $(shell git rev-parse --show-toplevel)
BUILD ?= $(ROOT)/build
OUT := $(BUILD)/unit/common

.PHONY: test

test:
	@mkdir -p $(OUT)
	iverilog -g2012 -o $(OUT)/secded $(ROOT)/tests/unit/common/secded_tb.v $(ROOT)/rtl/common/secded_enc.v $(ROOT)/rtl/common/secded_dec.v
	vvp -n $(OUT)/secded | grep -q "^PASS secded" && echo "PASS secded"
