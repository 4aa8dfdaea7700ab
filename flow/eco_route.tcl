source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/stage_report.tcl

# Detailed route of one ECO round, then its figures on fresh parasitics
set mode $::env(ECO_MODE)
set unrouted_file $build/eco/$::env(ECO_OUTPUT)_unrouted.txt

# Attempts
# The router can stop on a routed database with DRT-1231, a pin without an
# access point, on a net that the round did not touch (run r6, after 24
# minutes). Each attempt runs in a session of its own; after a DRT-1231 the
# next one removes the wires of every net on the named pin's instance, which
# the router then routes again from their guides. Any other failure, or a
# fifth DRT-1231, ends the stage.
if {![info exists ::env(ECO_ATTEMPT)]} {
    file delete $unrouted_file
    for {set attempt 1} {$attempt <= 5} {incr attempt} {
        set ::env(ECO_ATTEMPT) $attempt
        set log $build/$::env(ECO_OUTPUT)_route_$attempt.log
        set status [catch {exec openroad -no_init -no_splash -exit -threads [ord::thread_count] \
            -log $log [info script] >@stdout 2>@stderr}]
        if {!$status} {
            exit 0
        }
        set handle [open $log]
        set text [read $handle]
        close $handle
        set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
        if {[llength $pins] == 0} {
            error "eco_route: attempt $attempt failed without DRT-1231 (see $log)"
        }
        set handle [open $unrouted_file a]
        foreach {match pin} $pins {
            puts $handle $pin
            puts "eco_route: attempt $attempt stopped on DRT-1231 at $pin"
        }
        close $handle
    }
    error "eco_route: DRT-1231 in five attempts"
}

read_db $build/$::env(ECO_OUTPUT)_grt.odb
set block [ord::get_db_block]
if {[file exists $unrouted_file]} {
    set handle [open $unrouted_file]
    set pins [split [string trim [read $handle]] \n]
    close $handle
    foreach pin $pins {
        set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {\\ {}} $name]]
        }
        if {$inst eq "NULL"} {
            error "eco_route: no instance $name for DRT-1231 pin $pin"
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
                puts "eco_route: wires of [$net getName] removed, at [$inst getName]"
            }
        }
    }
}

# A round that changed no cell leaves every wire in place, and the router
# would spend half an hour confirming it.
set handle [open $build/eco/$::env(ECO_OUTPUT)_touched.txt]
set touched [string trim [read $handle]]
close $handle
if {$touched > 0 || [file exists $unrouted_file]} {
    set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
    detailed_route -output_drc $build/reports/9_eco_${mode}_drc.rpt \
        -droute_end_iter $detail_route_iterations -verbose 1
} else {
    puts "eco_route: the round changed no net, so no detailed route"
}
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
