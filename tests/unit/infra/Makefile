# Infrastructure unit bench: AHB slave, handshake, channel registers, tables and resets

ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/infra/unit
RTL := $(addprefix $(ROOT)/,$(shell grep -v "^//" $(ROOT)/rtl/files.f))
MODELS := kit_cells.sv

.PHONY: all clean sweep

all: $(BUILD)/Vinfra_bench
	cd $(ROOT) && $(BUILD)/Vinfra_bench

$(BUILD)/Vinfra_bench: $(RTL) $(MODELS) infra_bench.sv
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module infra_bench \
	  -Mdir $(BUILD) -o Vinfra_bench $(RTL) $(MODELS) infra_bench.sv

clean:
	rm -rf $(BUILD)

# Write across a clk_smp stop and restart, every kind of write on both channels
sweep: $(BUILD)/Vtimeout_sweep
	cd $(ROOT) && $(BUILD)/Vtimeout_sweep $(SWEEP_ARGS)

$(BUILD)/Vtimeout_sweep: $(RTL) $(MODELS) timeout_sweep.sv
	mkdir -p $(BUILD)/sweep
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module timeout_sweep \
	  -Mdir $(BUILD)/sweep -o ../Vtimeout_sweep $(RTL) $(MODELS) timeout_sweep.sv
