# Clock insertion, skew and scheduled offsets on a database with its clock tree

set project $::env(PROJECT_DIR)
source $project/flow/settings.tcl

set insertion_limit 350.0
set skew_limit 80.0
set offset_limit 100.0
# The plan's nominal clk_smp tree at SS: the mean arrival over the unscheduled
# flops, as the SDC times it, derates included
set tree_limit 250.0
set clocks {clk_smp clk_acq hclk}

proc finish {status message} {
    puts "$status clock_check: $message"
    exit [expr {$status eq "PASS" ? 0 : 1}]
}

if {![info exists ::env(DATABASE)]} {
    set ::env(DATABASE) $build/10_final.odb
}
set database $::env(DATABASE)
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
foreach file [list $database $spef $project/constraints/func.sdc $project/flow/skew_schedule] {
    if {$file ne "" && ![file readable $file]} {
        finish FAIL "cannot read $file"
    }
}

# One session for each corner
# Two corners in one session mix their latencies, so this script runs itself
# once for each corner and collects the verdicts.
if {![info exists ::env(CORNER)]} {
    set scratch [file normalize $project/build/checks]
    file mkdir $scratch
    set verdicts {}
    set failed {}
    set seconds 1800
    foreach corner {slow typical fast} {
        set ::env(CORNER) $corner
        # Logs are named by database, so a bad input's run keeps the final database's logs
        set log $scratch/clock_check_[file rootname [file tail $::env(DATABASE)]]_$corner.log
        set status [catch {exec timeout $seconds openroad -no_init -no_splash -exit -threads 3 \
            -log $log [info script] >@stdout 2>@stderr} message options]
        set last ""
        if {[file readable $log]} {
            set handle [open $log]
            foreach line [split [read $handle] \n] {
                if {[regexp {^(PASS|FAIL) clock_check} $line]} {
                    set last $line
                }
            }
            close $handle
        }
        if {![regexp {^(PASS|FAIL) clock_check ([a-z]+): (.*)$} $last -> verdict name figure] || $name ne $corner} {
            set code [expr {$status ? [dict get $options -errorcode] : "no verdict"}]
            lappend failed "$corner session ended without a verdict ($code)"
            continue
        }
        if {$verdict ne "PASS"} {
            lappend failed "$corner: $figure"
        } else {
            lappend verdicts "$corner: $figure"
        }
    }
    unset ::env(CORNER)
    if {[llength $failed]} {
        finish FAIL [join $failed "; "]
    }
    finish PASS [join $verdicts "; "]
}

# Design and corner
set corner $::env(CORNER)
proc finish {status message} {
    puts "$status clock_check $::corner: $message"
    exit [expr {$status eq "PASS" ? 0 : 1}]
}
read_db $database
switch $corner {
    slow {set libraries $slow_libraries}
    fast {set libraries $fast_libraries}
    typical {
        set libraries [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT,RVT}_TT_nldm_2*.lib*]]
        foreach name $macro_masters {
            lappend libraries $platform/lib/NLDM/$name.lib
        }
    }
    default {finish FAIL "unknown corner $corner"}
}
foreach library $libraries {
    read_liberty $library
}
source $platform/setRC.tcl
set_wire_rc -clock -layer [lindex $clock_layers 0]
set ::clock_tree_built 1
read_sdc $project/constraints/func.sdc
set_propagated_clock [all_clocks]
if {$spef ne ""} {
    read_spef $spef
    set parasitics "extracted ([file tail $spef])"
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
            || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
        finish FAIL "unparsed parasitic annotation report"
    }
    # Input ports and cell outputs that drive nothing (the spare cells) have
    # no net in the SPEF and are left out.
    set missing {}
    set unloaded {}
    set block [ord::get_db_block]
    foreach line [split $annotation \n] {
        if {![regexp {^\s+(\S+)$} $line -> driver]} continue
        set port [$block findBTerm $driver]
        set pin [$block findITerm $driver]
        if {$port ne "NULL" && [llength [[$port getNet] getITerms]] == 0} {
            lappend unloaded $driver
        } elseif {$pin ne "NULL" && ([$pin getNet] eq "NULL" || [llength [[$pin getNet] getITerms]] == 1)} {
            lappend unloaded $driver
        } else {
            lappend missing $driver
        }
    }
    if {[llength $unloaded]} {
        puts "unannotated, driving nothing: [llength $unloaded] ([join [lrange $unloaded 0 9] {, }] ...)"
    }
    if {[llength $missing] || $partial > 0 || [llength $missing] + [llength $unloaded] != $unannotated} {
        puts $annotation
        finish FAIL "$unannotated unannotated and $partial partially annotated drivers in [file tail $spef]"
    }
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}
puts "clock_check: [file tail $database], $corner corner, parasitics $parasitics"

# Skew schedule
# Entries with no levels and no offset name paths met without one, so their
# registers count with the unscheduled ones.
set scheduled {}
set listed_zero {}
set handle [open $project/flow/skew_schedule]
foreach line [split [read $handle] \n] {
    if {[regexp {^\s*(#|$)} $line]} continue
    if {![regexp {^(\S+)\s+(\d+)\s+(\S+)\s+(.*)$} $line -> pattern levels offset path]} {
        close $handle
        finish FAIL "unparsed skew_schedule line: $line"
    }
    if {$levels == 0 && $offset eq "0"} {
        lappend listed_zero $pattern
    } else {
        lappend scheduled [list $pattern $offset $path]
    }
}
close $handle

proc schedule_entry {instance} {
    foreach entry $::scheduled {
        if {[string match [lindex $entry 0] $instance]} {
            return [lindex $entry 0]
        }
    }
    return ""
}

# Sink arrivals
# Each sink is an edge-triggered register clock pin, SRAM clock pins
# included, at the late arrival of its active edge as the SDC times it
# (derates included), measured from the clock's edge at the port.
set macro_pins {}
foreach master $macro_masters {
    foreach cell [get_cells -quiet * -filter "ref_name == $master"] {
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {[string match *clk [get_property $pin lib_pin_name]]} {
                dict set macro_pins $pin 1
            }
        }
    }
}

set arrivals {}
set sink_clock {}
set sink_edges {}
foreach clock $clocks {
    set clock_object [sta::find_clock $clock]
    if {$clock_object eq "NULL" || ![$clock_object is_propagated]} {
        finish FAIL "$clock is missing or not propagated"
    }
    foreach edge {rise fall} {
        set edge_time [sta::time_sta_ui [$clock_object time $edge]]
        foreach pin [all_registers -${edge}_clock $clock -edge_triggered -clock_pins] {
            set arrival [get_property $pin arrival_max_$edge]
            if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
                finish FAIL "no $edge arrival of $clock at [get_full_name $pin]"
            }
            set latency [expr {$arrival - $edge_time}]
            if {[dict exists $arrivals $pin]} {
                set latency [expr {max($latency, [dict get $arrivals $pin])}]
            }
            dict set arrivals $pin $latency
            dict set sink_clock $pin $clock
            dict set sink_edges $pin $edge $edge_time
        }
    }
}
# The register file's write clock has only rising setup and hold checks and
# no output, so all_registers leaves it out. It is timed here by its rise.
dict for {pin value} $macro_pins {
    if {[dict exists $arrivals $pin]} continue
    set pin_clocks [get_property $pin clocks]
    if {[llength $pin_clocks] != 1 || [get_property $pin_clocks name] ni $clocks} {
        finish FAIL "SRAM clock pin [get_full_name $pin] has no single functional clock"
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        finish FAIL "no rise arrival at [get_full_name $pin]"
    }
    set edge_time [sta::time_sta_ui [$pin_clocks time rise]]
    dict set arrivals $pin [expr {$arrival - $edge_time}]
    dict set sink_edges $pin rise $edge_time
    dict set sink_clock $pin [get_property $pin_clocks name]
}
set latches [lmap cell [all_registers -level_sensitive] {get_full_name $cell}]

# Sinks by clock and kind
set groups {}
dict for {pin latency} $arrivals {
    set clock [dict get $sink_clock $pin]
    set entry [schedule_entry [get_full_name [$pin instance]]]
    if {$entry ne ""} {
        dict lappend groups [list $clock scheduled $entry] [list $latency $pin]
    } elseif {[dict exists $macro_pins $pin]} {
        dict lappend groups [list $clock macro] [list $latency $pin]
    } else {
        dict lappend groups [list $clock flop] [list $latency $pin]
    }
}

proc spread {items} {
    set sorted [lsort -real -index 0 $items]
    return [list [lindex $sorted 0] [lindex $sorted end]]
}

proc pin_name {item} {
    return [get_full_name [lindex $item 1]]
}

set failures {}

# clk_smp insertion, every sink
set smp_sinks {}
dict for {key items} $groups {
    if {[lindex $key 0] eq "clk_smp"} {
        lappend smp_sinks {*}$items
    }
}
if {![llength $smp_sinks]} {
    finish FAIL "clk_smp reaches no register"
}
lassign [spread $smp_sinks] earliest latest
set insertion [lindex $latest 0]
set smp_macro_pins 0
foreach item $smp_sinks {
    if {[dict exists $macro_pins [lindex $item 1]]} {
        incr smp_macro_pins
    }
}
puts [format "insertion clk_smp: %d sinks (%d SRAM clock pins), %.1f to %.1f ps, latest %s (limit %.0f)" \
    [llength $smp_sinks] $smp_macro_pins [lindex $earliest 0] $insertion [pin_name $latest] $insertion_limit]
if {$insertion > $insertion_limit} {
    dict set failures "clk_smp insertion" [format "%.1f ps at %s" $insertion [pin_name $latest]]
}

# Skew among unscheduled flops, and the nominal latency
set nominal {}
set skews {}
foreach clock $clocks {
    if {![dict exists $groups [list $clock flop]]} {
        finish FAIL "$clock reaches no unscheduled flop"
    }
    set items [dict get $groups [list $clock flop]]
    lassign [spread $items] earliest latest
    set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
    set sum 0.0
    foreach item $items {
        set sum [expr {$sum + [lindex $item 0]}]
    }
    dict set nominal $clock [expr {$sum / [llength $items]}]
    puts [format "skew %-7s: %d unscheduled flops, %.1f to %.1f ps, mean %.1f, skew %.1f ps (limit %.0f)" \
        $clock [llength $items] [lindex $earliest 0] [lindex $latest 0] [dict get $nominal $clock] $skew $skew_limit]
    puts [format "    earliest %s, latest %s" [pin_name $earliest] [pin_name $latest]]
    lappend skews [format "%s %.1f" $clock $skew]
    if {$skew > $skew_limit} {
        dict set failures "$clock skew" [format "%.1f ps" $skew]
    }
    if {[dict exists $groups [list $clock macro]]} {
        lassign [spread [dict get $groups [list $clock macro]]] earliest latest
        puts [format "    unscheduled SRAM clock pins: %.1f to %.1f ps (not in the skew)" \
            [lindex $earliest 0] [lindex $latest 0]]
    }
}
foreach pattern $listed_zero {
    set count 0
    dict for {pin clock} $sink_clock {
        if {[string match $pattern [get_full_name [$pin instance]]]} {
            incr count
        }
    }
    if {!$count} {
        dict set failures "skew_schedule entry $pattern" "names no register"
    }
    puts "listed without an offset, counted as unscheduled: $pattern ($count sinks)"
}
puts "latches left out ([llength $latches]): [join [lrange [lsort $latches] 0 9] {, }]"

# Scheduled offsets against the nominal latency of their clock
set worst_offset 0.0
if {![llength $scheduled]} {
    puts "offsets: flow/skew_schedule lists no scheduled offset, so this item does not apply"
    set offset_figure "offsets n/a"
} else {
    foreach entry $scheduled {
        lassign $entry pattern listed path
        set found 0
        foreach clock $clocks {
            set key [list $clock scheduled $pattern]
            if {![dict exists $groups $key]} continue
            set items [dict get $groups $key]
            incr found [llength $items]
            set offsets {}
            foreach item $items {
                set offset [expr {[lindex $item 0] - [dict get $nominal $clock]}]
                lappend offsets [list $offset [lindex $item 1]]
                if {abs($offset) > abs($worst_offset)} {
                    set worst_offset $offset
                }
                if {abs($offset) > $offset_limit} {
                    dict lappend failures "$pattern offset" [format "%+.1f ps at %s" $offset [pin_name $item]]
                }
            }
            lassign [spread $offsets] low high
            puts [format "offset %-32s %-7s %2d sinks, %+.1f to %+.1f ps against %.1f (listed %s ps at SS; limit %.0f)" \
                $pattern $clock [llength $items] [lindex $low 0] [lindex $high 0] [dict get $nominal $clock] \
                $listed $offset_limit]
        }
        if {!$found} {
            dict set failures "skew_schedule entry $pattern" "names no sink"
        }
    }
    set offset_figure [format "worst offset %+.1f ps" $worst_offset]
}

# Nominal clk_smp tree, judged at SS only
set tree_figure ""
if {$corner eq "slow"} {
    set tree [dict get $nominal clk_smp]
    puts [format "nominal clk_smp tree at SS: mean %.1f ps over the unscheduled flops (limit %.0f)" $tree $tree_limit]
    set tree_figure [format ", clk_smp tree %.1f ps" $tree]
    if {$tree > $tree_limit} {
        dict set failures "clk_smp tree" [format "%.1f ps mean" $tree]
    }
}

# Insertion without the derates, for reference only
unset_timing_derate
set nominal_insertion 0.0
foreach item $smp_sinks {
    set pin [lindex $item 1]
    foreach edge {rise fall} {
        if {[dict exists $sink_edges $pin $edge]} {
            set latency [expr {[get_property $pin arrival_max_$edge] - [dict get $sink_edges $pin $edge]}]
            set nominal_insertion [expr {max($nominal_insertion, $latency)}]
        }
    }
}
puts [format "insertion clk_smp without the SDC's derates: %.1f ps (not judged)" $nominal_insertion]

# Mean clk_smp tree without the derates, for reference only
set sum 0.0
set items [dict get $groups [list clk_smp flop]]
foreach item $items {
    set pin [lindex $item 1]
    set latency -1e9
    foreach edge {rise fall} {
        if {[dict exists $sink_edges $pin $edge]} {
            set latency [expr {max($latency, [get_property $pin arrival_max_$edge] - [dict get $sink_edges $pin $edge])}]
        }
    }
    set sum [expr {$sum + $latency}]
}
puts [format "mean clk_smp tree at unscheduled flops without the SDC's derates: %.1f ps (not judged)" \
    [expr {$sum / [llength $items]}]]

set figure [format "insertion %.1f ps%s, skew %s ps, %s" $insertion $tree_figure [join $skews ", "] $offset_figure]
if {[dict size $failures]} {
    dict for {item detail} $failures {
        puts "fault: $item, $detail"
    }
    finish FAIL "$figure; faults: [join [dict keys $failures] {, }]"
}
finish PASS $figure
