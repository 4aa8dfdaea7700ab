source [file dirname [info script]]/settings.tcl

# Parasitics of the routed database that an ECO round starts from
read_db $build/$::env(ECO_INPUT).odb
read_libraries
dict for {layer resistance} $upper_layer_resistance {
    set_layer_rc -layer $layer -resistance $resistance
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
file mkdir $build/eco
write_spef $build/eco/$::env(ECO_INPUT).spef
