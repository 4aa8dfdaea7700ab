source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/stage_report.tcl

read_db $build/9_eco_last.odb
read_corners
dict for {layer resistance} $upper_layer_resistance {
    set_layer_rc -layer $layer -resistance $resistance
}
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/func.sdc
set_propagated_clock [all_clocks]

# Fill
filler_placement $fill_cells
check_placement
global_connect

# Nets named like an instance
# A Verilog netlist cannot declare a wire and a cell of one name (the scan
# stitch names a lockup latch and its output net alike), so such nets are renamed.
set block [ord::get_db_block]
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        $net rename "[$net getName]_q"
    }
}

# Final database and views
# The database and DEF are written before extraction, which drops the
# router's patches.
set results $build/results
file mkdir $results
write_db $build/10_final.odb
file copy -force $build/10_final.odb $results/final.odb
write_def $results/final.def

set physical_only {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP} || [string match DECAP* [$master getName]]} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $results/final.v

# Parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/final.spef
read_spef -corner slow $results/final.spef
read_spef -corner fast $results/final.spef

report_stage 10_final {slow fast}
report_insertion 10_final
report_clock_latency -scenes slow > $build/reports/10_final_latency.rpt
report_clock_skew -setup -scenes slow >> $build/reports/10_final_latency.rpt
report_clock_skew -hold -scenes fast >> $build/reports/10_final_latency.rpt
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {slew cap fanout} \
    > $build/reports/10_final_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 3 >> $build/reports/10_final_paths.rpt
report_design_area >> $build/reports/10_final.rpt
