source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/stage_report.tcl

read_db $build/7_cts.odb
read_corners
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/shift.sdc
set_propagated_clock [all_clocks]

set_dont_use [get_lib_cells $dont_use_cells]
set_dont_touch [get_cells -hierarchical *u_delay_buffer*]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_stage 7_shift_before_repair {slow fast}

# Hold in shift mode
# scan_clk reaches every register through the three functional trees, so a
# path that crosses between them in function mode, into a synchronizer's
# first stage, say, is a hold path in shift mode that function-mode repair
# never sees.
# With the root gates timed, a 20 ps margin asked for 7,724 buffers on run
# r7's tree, mostly on chain links behind the gates, and 10 ps for 358. After
# routing, r7's ECO shift round found only 36 endpoints under 10 ps, so shift
# takes the same margin as function mode.
repair_timing -hold -hold_margin $hold_margin

detailed_placement -max_displacement {60 60}
check_placement -verbose

estimate_parasitics -placement
report_stage 7_shift {slow fast}
report_checks -path_delay min -scenes fast -group_path_count 3 > $build/reports/7_shift_paths.rpt

write_db $build/7_shift.odb
