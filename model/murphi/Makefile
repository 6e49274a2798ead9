# Murphi models of the slice protocol, checked with rumur

BUILD ?= ../../build/murphi
THREADS ?= 2
TIME_LIMIT ?= 300
MODELS := messages pipeline

CFLAGS := -std=c11 -O2 -mcx16 -pthread

.PHONY: all clean
.SECONDARY:
all: $(MODELS:%=$(BUILD)/%.pass)

$(BUILD)/%.c: %.m | $(BUILD)
	rumur --quiet --threads $(THREADS) --deadlock-detection stuck --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $<

# The verifier exits non-zero on a failed invariant, assertion, liveness or cover
# property and on a deadlock; a time-out fails too.
$(BUILD)/%.pass: $(BUILD)/%.bin
	@rm -f $@
	timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1 || { tail -n 40 $(BUILD)/$*.log; echo "$*: FAILED (see $(BUILD)/$*.log)"; exit 1; }
	@grep -q "No error found" $(BUILD)/$*.log || { echo "$*: no result line"; exit 1; }
	@grep -E "states, .* rules fired" $(BUILD)/$*.log | sed 's/^[[:space:]]*/$*: /'
	@touch $@

$(BUILD):
	mkdir -p $@

clean:
	rm -rf $(BUILD)
