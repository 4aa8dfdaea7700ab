# Clock gate views
# The kit's ICG views give the CLK to GCLK arcs the condition "ENA + !ENA*SE",
# and OpenSTA drops a conditioned arc once case analysis holds SE at 1, as
# scan_mode does in shift mode. The registers behind every root gate were
# then untimed in the shift round, while sign-off times them (run r4). The
# ECO stage reads run-time copies of the sequential views without that
# condition on the timing arcs.
proc icg_view {library} {
    if {![string match *_SEQ_* [file tail $library]]} {
        return $library
    }
    set handle [open $library]
    set text [read $handle]
    close $handle
    set count [regsub -all {(timing_type : combinational_(?:rise|fall);\n)\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\n} \
        $text {\1} text]
    if {$count == 0} {
        error "icg_view: no conditioned clock gate arc in $library"
    }
    set folder $::build/eco/liberty
    file mkdir $folder
    set copy $folder/[file tail $library]
    set handle [open $copy w]
    puts -nonewline $handle $text
    close $handle
    puts "icg_view: $count arcs freed in [file tail $library]"
    return $copy
}

set slow_libraries [lmap library $slow_libraries {icg_view $library}]
set fast_libraries [lmap library $fast_libraries {icg_view $library}]
