[tasks]
prove
bounded
lane_swap_prove prove lane_swap
lane_swap_bounded bounded lane_swap

[options]
prove: mode prove
bounded: mode bmc
bounded: depth 25

[engines]
prove: abc pdr
bounded: abc bmc3

[script]
~lane_swap: read_slang trg_pkg.sv trg_record_builder.sv trg_record_builder_reference.sv --top trg_record_builder --top trg_record_builder_reference
lane_swap: read_slang trg_pkg.sv trg_record_builder_lane_swap.sv trg_record_builder_reference.sv --top trg_record_builder --top trg_record_builder_reference
proc
miter -equiv -flatten -make_assert trg_record_builder_reference trg_record_builder miter
hierarchy -top miter
# Both copies start from all flops at zero, which includes the reset state
setundef -zero -init
opt -fast
opt_clean

[files]
../../../rtl/trg_pkg.sv
../../../rtl/trg_record_builder.sv
trg_record_builder_reference.sv
lane_swap: ../../../build/record_builder/trg_record_builder_lane_swap.sv
