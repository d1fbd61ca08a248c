ROOT := $(shell git rev-parse --show-toplevel)
BUILD ?= $(ROOT)/build
OUT := $(BUILD)/unit/common
RAM := $(addprefix $(ROOT)/rtl/common/,secded_enc.v secded_dec.v tmr_reg.v tmr_vote.v tmr_sync.v sync_late.v scrub_handshake.v)
RAM_TESTS := scrub written_between neighbour
CROSSING_TESTS := scrub written_between watch wrapped upset guard
RECOUNT_TESTS := once user_read two single_between upset reset
RECOUNT_CONFIGS := TICKET_RAM DATA_RAM LIST_RAM DIRECT_RAM

.PHONY: test

test:
	@mkdir -p $(OUT)
	iverilog -g2012 -o $(OUT)/secded $(ROOT)/tests/unit/common/secded_tb.v $(ROOT)/rtl/common/secded_enc.v $(ROOT)/rtl/common/secded_dec.v
	vvp -n $(OUT)/secded | grep -q "^PASS secded" && echo "PASS secded"
	iverilog -g2012 -o $(OUT)/ecc_ram_2c $(ROOT)/tests/unit/common/ecc_ram_2c_tb.v $(ROOT)/rtl/common/ecc_ram_2c.v $(RAM)
	@for t in $(RAM_TESTS); do \
	    vvp -n $(OUT)/ecc_ram_2c +test=$$t > $(OUT)/$$t.log 2>&1; \
	    grep -E "^(PASS|FAIL|  )" $(OUT)/$$t.log; \
	    grep -qx "PASS $$t" $(OUT)/$$t.log || { echo "common test $$t failed, see $(OUT)/$$t.log"; exit 1; }; \
	done
	iverilog -g2012 -DCROSSING -o $(OUT)/ecc_ram_2c_crossing $(ROOT)/tests/unit/common/ecc_ram_2c_tb.v $(ROOT)/rtl/common/ecc_ram_2c.v $(RAM)
	@for t in $(CROSSING_TESTS); do \
	    vvp -n $(OUT)/ecc_ram_2c_crossing +test=$$t > $(OUT)/crossing_$$t.log 2>&1; \
	    grep -E "^(PASS|FAIL|  )" $(OUT)/crossing_$$t.log | sed 's/^PASS /PASS crossing /'; \
	    grep -qx "PASS $$t" $(OUT)/crossing_$$t.log || { echo "common test crossing $$t failed, see $(OUT)/crossing_$$t.log"; exit 1; }; \
	done
	@vvp -n $(OUT)/ecc_ram_2c +test=collision > $(OUT)/collision.log 2>&1; \
	    if grep -q "reads word 5 in the cycle it is written" $(OUT)/collision.log && ! grep -q "^PASS" $(OUT)/collision.log; then \
	        echo "PASS collision: the read during write stopped the simulation"; \
	    else echo "common test collision failed, see $(OUT)/collision.log"; exit 1; fi
	@sh $(ROOT)/tests/unit/common/mutants.sh $(OUT)/mutants
	@for c in $(RECOUNT_CONFIGS); do \
	    iverilog -g2012 -D$$c -o $(OUT)/recount_$$c $(ROOT)/tests/unit/common/ecc_ram_recount_tb.v $(ROOT)/rtl/common/ecc_ram.v $(RAM) || exit 1; \
	    for t in $(RECOUNT_TESTS); do \
	        vvp -n $(OUT)/recount_$$c +test=$$t > $(OUT)/recount_$${c}_$$t.log 2>&1; \
	        grep -E "^(FAIL|  error)" $(OUT)/recount_$${c}_$$t.log; \
	        grep -qx "PASS $$t" $(OUT)/recount_$${c}_$$t.log || { echo "common test recount $$c $$t failed, see $(OUT)/recount_$${c}_$$t.log"; exit 1; }; \
	        echo "PASS recount $$c $$t"; \
	    done; \
	done
	@sh $(ROOT)/tests/unit/common/recount_mutants.sh $(OUT)/recount_mutants
