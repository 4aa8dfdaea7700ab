source [file dirname [info script]]/settings.tcl

# One mode and one corner a session, since at_mean_arrival picks the register
# that the port delays count from at the corner that is loaded
set mode $::env(MODE)
set corner $::env(CORNER)
set handoff $::env(HANDOFF)
read_db $build/10_final.odb
foreach library [expr {$corner eq "slow" ? $slow_libraries : $fast_libraries}] {
    read_liberty $library
}
source $platform/setRC.tcl
# The parasitics come ahead of the SDC, as in sign-off, because at_mean_arrival
# measures the clock tree while the SDC is read.
read_spef $build/results/final.spef

# Exception reasons
# write_sdc drops comments, so the SDC is read from a copy in which every
# exception carries the comment lines right above it as its -comment. A first
# line of at most five words without a period is a group label and is left
# out. Case analysis takes no -comment, so its reasons go into the header.
set handle [open $::env(PROJECT_DIR)/constraints/$mode.sdc]
set lines [split [read $handle] \n]
close $handle
set comment {}
set copy {}
set case_notes {}
foreach line $lines {
    if {[regexp {^\s*#\s*(.*)$} $line -> words]} {
        lappend comment $words
        lappend copy $line
        continue
    }
    set first [lindex $comment 0]
    if {[llength $comment] > 1 && [regexp -all {\S+} $first] <= 5 && ![string match *. $first]} {
        set comment [lrange $comment 1 end]
    }
    set reason [join $comment]
    set comment {}
    if {[regexp {^(\s*)(set_false_path|set_multicycle_path|set_max_delay|set_min_delay|set_clock_groups)\M(.*)$} \
            $line -> indent command rest]} {
        if {$reason eq ""} {
            error "$mode.sdc: $command without a reason above it: $line"
        }
        set line "$indent$command -comment [list $reason]$rest"
    } elseif {[string match set_case_analysis* [string trim $line]]} {
        lappend case_notes "[string trim $line]: $reason"
    }
    lappend copy $line
}
set work $build/handoff_sdc
file mkdir $work
set handle [open $work/${mode}_$corner.sdc w]
puts $handle [join $copy \n]
close $handle

set ::clock_tree_built 1
read_sdc $work/${mode}_$corner.sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $work/${mode}_${corner}_written.sdc

# Header
# The delays name the registers that at_mean_arrival chose, and the header
# gives each one's clock arrival at this corner.
set handle [open $work/${mode}_${corner}_written.sdc]
set body [read $handle]
close $handle
set references {}
foreach {match clock pin} [regexp -all -inline -- \
        {-clock \[get_clocks \{([^\}]+)\}\] [^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} $body] {
    dict set references $clock $pin
}
if {![dict size $references]} {
    error "$mode.sdc: no port delay names a reference register, so the clock tree was not measured"
}
set header [list \
    "# Edenton-TRG constraints, mode $mode, $corner corner, run $::env(RUN)" \
    "# constraints/$mode.sdc as read on the final database with its SPEF and this" \
    "# corner's Liberty, and written out by write_sdc. Every exception keeps its" \
    "# reason as -comment." \
    "#" \
    "# Port delays count from the clock arrival at the register nearest each" \
    "# clock's mean arrival at this corner:"]
dict for {clock pin} $references {
    set early [get_property [get_pins $pin] arrival_min_rise]
    set late [get_property [get_pins $pin] arrival_max_rise]
    lappend header [format "#   %-8s %s, early %.1f ps, late %.1f ps" $clock $pin $early $late]
}
lappend header "#" "# Case analysis:"
foreach note $case_notes {
    lappend header "#   $note"
}
set handle [open $handoff/edenton_trg_${mode}_$corner.sdc w]
puts $handle [join $header \n]
puts -nonewline $handle $body
close $handle
