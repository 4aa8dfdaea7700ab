# Record builder against its reference copy, and a lane swap that must fail

ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/record_builder
TIMEOUT ?= 600

.PHONY: all prove lane_swap clean

all: prove lane_swap

# dprove closes by induction over matched signals. Anything but a proof fails.
prove:
	@mkdir -p $(BUILD)
	@RECORD_BUILDER=$(ROOT)/rtl/trg_record_builder.sv AIGER=$(BUILD)/miter.aig \
	  timeout $(TIMEOUT) yosys -q -l $(BUILD)/miter.log -c equivalence.tcl > /dev/null 2>&1
	@timeout $(TIMEOUT) yosys-abc -c "read_aiger $(BUILD)/miter.aig; fold; strash; print_stats; dprove -v" \
	  > $(BUILD)/prove.log 2>&1; \
	if grep -q "^Networks are equivalent" $(BUILD)/prove.log; then \
	  echo "record builder equivalence, unbounded: PASS"; \
	else \
	  tail -3 $(BUILD)/prove.log; echo "record builder equivalence, unbounded: FAIL"; exit 1; \
	fi

# The swapped copy must give a counterexample. A timeout or tool error fails.
lane_swap:
	@mkdir -p $(BUILD)
	@patch -s -o $(BUILD)/trg_record_builder_lane_swap.sv $(ROOT)/rtl/trg_record_builder.sv \
	  $(ROOT)/tests/cases/record_builder_lane_swap/lane_swap.patch
	@RECORD_BUILDER=$(BUILD)/trg_record_builder_lane_swap.sv AIGER=$(BUILD)/lane_swap.aig \
	  timeout $(TIMEOUT) yosys -q -l $(BUILD)/lane_swap_miter.log -c equivalence.tcl > /dev/null 2>&1
	@timeout $(TIMEOUT) yosys-abc -c "read_aiger $(BUILD)/lane_swap.aig; fold; strash; dprove" \
	  > $(BUILD)/lane_swap.log 2>&1; \
	if grep -q "^Networks are NOT EQUIVALENT" $(BUILD)/lane_swap.log; then \
	  grep "asserted in frame" $(BUILD)/lane_swap.log; echo "lane swap caught: PASS"; \
	else \
	  tail -3 $(BUILD)/lane_swap.log; echo "lane swap caught: FAIL"; exit 1; \
	fi

clean:
	rm -rf $(BUILD)
