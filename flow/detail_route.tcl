source [file dirname [info script]]/settings.tcl

read_db $build/8_grt.odb
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Detailed route
detailed_route -output_drc $build/reports/9_route_drc.rpt \
    -droute_end_iter $detail_route_iterations -verbose 1

check_antennas -report_file $build/reports/9_antennas.rpt

write_db $build/9_route.odb
