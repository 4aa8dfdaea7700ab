# Views of the changed database, written as the flow's final stage writes them
source $::env(PROJECT_DIR)/flow/settings.tcl
source $::env(PROJECT_DIR)/flow/stage_report.tcl

read_db $build/rf1_route.odb
read_corners
dict for {layer resistance} $upper_layer_resistance {
    set_layer_rc -layer $layer -resistance $resistance
}
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/func.sdc
set_propagated_clock [all_clocks]

check_placement
file mkdir $build/reports
check_antennas -report_file $build/reports/rf1_antennas.rpt

# The database goes under the flow's final name too, so that make handoff
# reads this folder as it reads the flow's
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

report_stage rf1_final {slow fast}
report_insertion rf1_final
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {slew cap fanout} \
    > $build/reports/rf1_final_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 3 >> $build/reports/rf1_final_paths.rpt
foreach net {eco_rf1_ch0_step eco_rf1_ch1_step} {
    report_checks -through [get_nets $net] -path_delay max -scenes slow >> $build/reports/rf1_final_paths.rpt
    report_checks -through [get_nets $net] -path_delay min -scenes fast >> $build/reports/rf1_final_paths.rpt
}
