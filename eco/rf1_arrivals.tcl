# Clock arrival at every register and macro clock pin, by corner, in ps
source $::env(PROJECT_DIR)/flow/settings.tcl

read_db $::env(DATABASE)
read_corners
dict for {layer resistance} $upper_layer_resistance {
    set_layer_rc -layer $layer -resistance $resistance
}
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(SPEF)
read_spef -corner fast $::env(SPEF)

set handle [open $::env(OUT) w]
puts $handle "clock,pin,corner,arrival_ps"
dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
        dict for {corner time} $corners {
            puts $handle [format "%s,%s,%s,%.3f" $clock [sta::get_full_name $pin] $corner [expr {$time * 1e12}]]
        }
    }
}
close $handle
