source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/stage_report.tcl
source [file dirname [info script]]/icg_views.tcl

# Detailed route of one ECO round, then its figures on fresh parasitics
set mode $::env(ECO_MODE)
read_db $build/$::env(ECO_OUTPUT)_grt.odb
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
detailed_route -output_drc $build/reports/9_eco_${mode}_drc.rpt \
    -droute_end_iter $detail_route_iterations -verbose 1
check_antennas -report_file $build/reports/9_eco_${mode}_antennas.rpt
check_placement -verbose

write_db $build/$::env(ECO_OUTPUT).odb

# Figures on fresh parasitics, after the database is written, since
# extraction drops the router's patches
read_corners
dict for {layer resistance} $upper_layer_resistance {
    set_layer_rc -layer $layer -resistance $resistance
}
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/$mode.sdc
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef $build/eco/$::env(ECO_OUTPUT).spef
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef
report_stage 9_eco_$mode {slow fast}
