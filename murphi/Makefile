HERE := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
BUILD ?= $(abspath $(HERE)/../build/murphi)

RUMUR ?= rumur
CC ?= cc
CFLAGS ?= -O2 -mcx16
THREADS ?= 4
LIMIT ?= 300

MODELS := credit_link tx_credit
VARIANTS := $(shell sed -n 's/^\([a-z_]*\) :: .*/\1/p' $(HERE)/variants.txt)

.PHONY: all models variants clean $(MODELS) $(VARIANTS)
.SECONDARY:

all: models variants

models: $(MODELS)

variants: $(VARIANTS)

$(BUILD) $(BUILD)/variants:
	mkdir -p $@

$(BUILD)/%.c: $(HERE)/%.m | $(BUILD)
	$(RUMUR) --threads $(THREADS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# a run past the limit fails like an error
$(MODELS): %: $(BUILD)/%
	@echo "running $*"
	@timeout $(LIMIT) $(BUILD)/$* > $(BUILD)/$*.log 2>&1; \
	status=$$?; \
	grep -A2 "State Space Explored" $(BUILD)/$*.log | tail -n 1; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/$*.log; then \
	    echo "$*: FAIL (status $$status), see $(BUILD)/$*.log"; \
	    grep -A2 "error trace for the error\|liveness property" $(BUILD)/$*.log | head -n 3; \
	    exit 1; \
	fi; \
	echo "$*: no error found"

$(VARIANTS): | $(BUILD)/variants
	@RUMUR=$(RUMUR) CC=$(CC) LIMIT=$(LIMIT) sh $(HERE)/expect_failure.sh $(BUILD)/variants $(HERE)/variants.txt $@

clean:
	rm -rf $(BUILD)
