source [file dirname [info script]]/settings.tcl

read_db $build/4_pdn.odb
read_libraries
read_sdc $::env(PROJECT_DIR)/constraints/func.sdc

# The flow leaves scan_en free, so the scan paths are timed and get hold
# repair with the functional clocks. Sign-off holds it in each mode.
unset_case_analysis [get_ports scan_en]

set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R}]
# The always-on branch's matching delay buffer must stay as written.
set_dont_touch [get_cells -hierarchical *u_delay_buffer*]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
# Clock wires will run on M5 and above, whose resistance is far below the
# platform's clock estimate.
set_wire_rc -clock -layer M5

# Global placement
global_placement -timing_driven -density $place_density

# Tie cells
# Synthesis leaves one tie cell of each kind for the whole design, whose
# nets then cross the die to hundreds of pins, so each load gets its own.
repair_tie_fanout -separation 2 [get_lib_pins TIEHIx1_ASAP7_75t_L/H]
repair_tie_fanout -separation 2 [get_lib_pins TIELOx1_ASAP7_75t_L/L]

# Spare cells
source [file dirname [info script]]/spare_cells.tcl

# Port buffers and electrical repair
# buffer_ports skips inputs under case analysis, so scan_mode gets its own.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets scan_mode] \
    -buffer_name scan_mode_port_buffer
estimate_parasitics -placement
# Nets that scan_mode holds constant go untimed under case analysis, and the
# repair passes over them, so it is lifted for the repair.
unset_case_analysis [get_ports scan_mode]
repair_design
set_case_analysis 0 [get_ports scan_mode]

# Detailed placement
# The placer pulls the macros' read logic into the pin channels, and the
# lower pins sit farther than the legalizer's default 27 um from a free row.
# No stage runs optimize_mirroring. In this OpenROAD it breaks ties in an
# order that changes from run to run, so two builds of one commit at one
# thread count mirrored one cell differently (run r10), and every later
# stage differed. It gained 1.1% of wire length here.
detailed_placement -max_displacement {60 60}
check_placement -verbose

# Setup at the slow corner
estimate_parasitics -placement
file mkdir $build/reports
report_checks -path_delay max -group_path_count 1 -format end > $build/reports/5_place_setup.rpt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} > $build/reports/5_place_paths.rpt
report_tns >> $build/reports/5_place_setup.rpt
report_wns >> $build/reports/5_place_setup.rpt
report_design_area >> $build/reports/5_place_setup.rpt
report_checks -path_delay max -group_path_count 1 -format end
report_wns
report_tns

write_db $build/5_place.odb
