# Bad limits: fakeram_256x64 at 2.0 mW, not the 3.0 mW that the run used
# Sourced by scripts/power_breakdown/power_breakdown.tcl through EDIT, which
# holds the limits file in the variable limits_text.
if {![regsub {fakeram_256x64\s*=\s*3\.0} $limits_text {fakeram_256x64 = 2.0} limits_text]} {
    error "the limits hold no macro_mw of 3.0 for fakeram_256x64"
}
