# Miter of the record builder against its reference copy, written as AIGER
yosys read_slang ../../../rtl/trg_pkg.sv $::env(RECORD_BUILDER) trg_record_builder_reference.sv --top trg_record_builder --top trg_record_builder_reference
yosys proc
yosys miter -equiv -flatten -make_assert trg_record_builder_reference trg_record_builder miter
yosys hierarchy -top miter

# Start state
# Every flop of both copies starts at zero. That is the reset state of the
# flops with a reset, and gives the flops without one equal values in both.
yosys setundef -zero -init

yosys async2sync
yosys chformal -assume -early
yosys formalff -clk2ff
yosys setundef -undriven -anyseq
yosys setattr -unset keep
yosys opt -full
yosys techmap
yosys opt -fast
yosys dffunmap
yosys aigmap
yosys opt_clean
yosys write_aiger -I -B -zinit $::env(AIGER)
