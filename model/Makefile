# Protocol models, checked with rumur

BUILD := ../build/model
MODELS := messages pipeline

RUMUR := rumur
RUMUR_FLAGS := --threads 4 --colour off
CC := cc
CFLAGS := -O2 -mcx16
LDLIBS := -lpthread

# A model that runs past the limit has to be cut down, so a time-out fails.
TIME_LIMIT := 300

.PHONY: all check clean $(MODELS)
.SECONDARY: $(MODELS:%=$(BUILD)/%.c)
.NOTPARALLEL:

all: check

check: $(MODELS)

$(MODELS): %: $(BUILD)/%
	@echo "checking $*"
	@start=$$(date +%s); \
	timeout $(TIME_LIMIT) $(BUILD)/$* > $(BUILD)/$*.log 2>&1; \
	status=$$?; \
	elapsed=$$(( $$(date +%s) - start )); \
	if [ $$status -eq 124 ]; then \
	  echo "$*: timed out after $(TIME_LIMIT) s"; exit 1; \
	fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/$*.log; then \
	  grep -v "states explored in\|liveness constraints" $(BUILD)/$*.log | tail -n 80; \
	  echo "$*: FAILED (exit $$status), full trace in $(BUILD)/$*.log"; exit 1; \
	fi; \
	grep "cover" $(BUILD)/$*.log; \
	echo "$*: passed, $$(grep -E '^[[:space:]]*[0-9]+ states, ' $(BUILD)/$*.log | sed 's/^[[:space:]]*//; s/\.$$//'), $$elapsed s wall"

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< $(LDLIBS)

$(BUILD)/%.c: %.m | $(BUILD)
	@command -v $(RUMUR) > /dev/null || { echo "$(RUMUR) not found (Debian package rumur)"; exit 1; }
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD):
	mkdir -p $@

clean:
	rm -rf $(BUILD)
