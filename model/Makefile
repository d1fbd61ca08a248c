BUILD := ../build/model
RUMUR := rumur
CC := cc
CFLAGS := -O2 -mcx16
LDLIBS := -lpthread
TIME_LIMIT := 300

MODELS := release pipeline

.PHONY: model tools clean $(MODELS:%=run-%)
.DELETE_ON_ERROR:

model: $(MODELS:%=run-%)

tools:
	@command -v $(RUMUR) >/dev/null || { echo "error: $(RUMUR) not found, install it with apt-get install -y rumur" >&2; exit 1; }
	@command -v $(CC) >/dev/null || { echo "error: $(CC) not found" >&2; exit 1; }

$(BUILD):
	mkdir -p $@

# one verifier thread, so that the run time is that of one core
$(MODELS:%=$(BUILD)/%.c): $(BUILD)/%.c: %.m | tools $(BUILD)
	$(RUMUR) --threads 1 --output $@ $<

$(MODELS:%=$(BUILD)/%): $(BUILD)/%: $(BUILD)/%.c | tools
	$(CC) $(CFLAGS) -o $@ $< $(LDLIBS)

$(MODELS:%=run-%): run-%: $(BUILD)/% | tools
	@echo "checking $*.m"
	@timeout $(TIME_LIMIT) $(BUILD)/$* > $(BUILD)/$*.log 2>&1; status=$$?; \
	  if [ $$status -eq 124 ]; then echo "error: $* ran past $(TIME_LIMIT) s" >&2; exit 1; fi; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/$*.log; then \
	    tail -n 60 $(BUILD)/$*.log; echo "error: $* failed, see $(BUILD)/$*.log" >&2; exit 1; fi
	@grep -E "[0-9]+ states, [0-9]+ rules fired" $(BUILD)/$*.log

clean:
	rm -rf $(BUILD)
