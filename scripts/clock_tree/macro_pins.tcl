# Clock arrival and worst slack at each SRAM macro, at one corner, in ps
# Run once for each corner, with only that corner's libraries loaded.
source $::env(PROJECT_DIR)/flow/settings.tcl

set corner $::env(CORNER)
if {$corner ni {slow fast}} {
    error "macro_pins: CORNER is $corner, not slow or fast"
}
set libraries [expr {$corner eq "slow" ? $slow_libraries : $fast_libraries}]
foreach library $libraries {
    read_liberty $library
}
read_db $::env(DATABASE)
set_wire_estimates
dict for {layer resistance} $upper_layer_resistance {
    set_layer_rc -layer $layer -resistance $resistance
}
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# Worst slack at each endpoint among pins
proc endpoint_slacks {side pins} {
    sta::redirect_string_begin
    report_checks -path_delay $side -to $pins -format end -endpoint_path_count 1 \
        -group_path_count 100000 -digits 2
    set text [sta::redirect_string_end]
    set found {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+) \([^)]*\)\s+\S+\s+\S+\s+(-?[0-9.]+) \((?:VIOLATED|MET)\)$} $line -> pin slack]} {
            dict set found $pin $slack
        }
    }
    return $found
}

set side [expr {$corner eq "slow" ? "max" : "min"}]
set out [open $::env(OUT) w]
puts $out "macro,clock_pin,arrival_ps,inputs_timed,worst_input_slack_ps,worst_input"
set macros 0
foreach inst [get_cells -hierarchical *] {
    set cell [get_property $inst ref_name]
    if {$cell ni $macro_masters} continue
    set name [get_full_name $inst]
    set inputs [get_pins -of_objects $inst -filter "direction == input"]
    set slacks [endpoint_slacks $side $inputs]
    set worst ""
    set worst_pin ""
    dict for {pin slack} $slacks {
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set worst_pin $pin
        }
    }
    if {$worst eq ""} {
        error "macro_pins: no timed input at $name"
    }
    foreach pin $inputs {
        if {![string match *clk [get_property $pin lib_pin_name]]} continue
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            error "macro_pins: no arrival at [get_full_name $pin]"
        }
        puts $out [format "%s,%s,%.1f,%d,%.1f,%s" $name [get_property $pin lib_pin_name] $arrival \
            [dict size $slacks] $worst $worst_pin]
    }
    incr macros
}
close $out
if {$macros != 16} {
    error "macro_pins: $macros macros, not 16"
}
puts "macro_pins: $corner, $macros macros, $::env(OUT)"
