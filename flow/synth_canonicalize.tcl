# Register arrays
# Arrays of registers are mapped word by word here, before synthesis widens
# and renames them, so each flop keeps its element's name and the final
# netlist can be matched to the RTL register by register.
memory_collect
memory_map
opt_clean
