BUILD ?= ../build/model
THREADS ?= 2
MODELS := protocol allocator

RUMUR := rumur
CC := cc
CFLAGS := -std=c11 -O2 -mcx16

.PHONY: all test clean $(MODELS)

all: $(MODELS)

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) --threads $(THREADS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# a verifier that runs past five minutes is stopped and counts as a failure
$(MODELS): %: $(BUILD)/%
	@echo "checking $*"
	@status=0; timeout 300 $(BUILD)/$* > $(BUILD)/$*.log 2>&1 || status=$$?; \
	grep -A2 "^State Space Explored" $(BUILD)/$*.log | tail -n 1; \
	grep "cover .* hit" $(BUILD)/$*.log || true; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/$*.log; then \
		sed -n '/error trace for/,/End of the error trace/p' $(BUILD)/$*.log | head -n 60; \
		echo "$*: FAILED (exit $$status), log in $(BUILD)/$*.log"; \
		exit 1; \
	fi
	@echo "$*: no error found"

test:
	python3 -m unittest -v test_model

clean:
	rm -rf $(BUILD)
