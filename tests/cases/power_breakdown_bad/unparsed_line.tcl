# Bad instance table: the row of channel 0's coefficient table loses its total
# Sourced by scripts/power_breakdown/power_breakdown.tcl through EDIT, which
# holds instances.tsv in the variable instances_text.
set start [string first "\nu_ch0.u_coef_table.u_macro\t" $instances_text]
if {$start < 0} {
    error "no row for u_ch0.u_coef_table.u_macro"
}
set end [string first "\n" $instances_text [expr {$start + 1}]]
set tab [string last "\t" $instances_text $end]
set instances_text [string replace $instances_text $tab [expr {$end - 1}]]
