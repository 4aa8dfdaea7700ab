# Record builder against its reference copy: proof, and a lane swap that must fail

ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/record_builder
TIMEOUT ?= 900

.PHONY: all prove bounded lane_swap clean

all: prove lane_swap

prove:
	@mkdir -p $(BUILD)
	@if timeout $(TIMEOUT) sby -f -d $(BUILD)/prove equivalence.sby prove > $(BUILD)/prove.log 2>&1 \
	  && grep -q "DONE (PASS" $(BUILD)/prove.log; then \
	  echo "record builder equivalence, unbounded: PASS"; \
	else \
	  tail -5 $(BUILD)/prove.log; echo "record builder equivalence, unbounded: FAIL"; exit 1; \
	fi

bounded:
	@mkdir -p $(BUILD)
	@if timeout $(TIMEOUT) sby -f -d $(BUILD)/bounded equivalence.sby bounded > $(BUILD)/bounded.log 2>&1 \
	  && grep -q "DONE (PASS" $(BUILD)/bounded.log; then \
	  echo "record builder equivalence, 25 cycles: PASS"; \
	else \
	  tail -5 $(BUILD)/bounded.log; echo "record builder equivalence, 25 cycles: FAIL"; exit 1; \
	fi

# The swapped copy must give a counterexample. A timeout or tool error fails.
lane_swap:
	@mkdir -p $(BUILD)
	@patch -s -o $(BUILD)/trg_record_builder_lane_swap.sv $(ROOT)/rtl/trg_record_builder.sv \
	  $(ROOT)/tests/cases/record_builder_lane_swap/lane_swap.patch
	@timeout $(TIMEOUT) sby -f -d $(BUILD)/lane_swap equivalence.sby lane_swap_bounded > $(BUILD)/lane_swap.log 2>&1; \
	if grep -q "DONE (FAIL" $(BUILD)/lane_swap.log; then \
	  echo "lane swap caught: PASS"; \
	else \
	  tail -5 $(BUILD)/lane_swap.log; echo "lane swap caught: FAIL"; exit 1; \
	fi

clean:
	rm -rf $(BUILD)
