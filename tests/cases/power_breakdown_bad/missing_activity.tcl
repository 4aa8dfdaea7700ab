# Bad activity: the pattern table of channel 0 loses its ce_in line
# Sourced by scripts/power_breakdown/power_breakdown.tcl through EDIT, which
# holds the activity file in the variable activity_text.
set line {set "::so::activity(u_ch0.u_pattern_table.u_macro.ce_in)"}
set start [string first $line $activity_text]
if {$start < 0} {
    error "no ce_in line for u_ch0.u_pattern_table.u_macro"
}
set end [string first "\n" $activity_text $start]
set activity_text [string replace $activity_text $start $end]
