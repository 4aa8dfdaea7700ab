# Power breakdown of a sign-off run: macros by pin, standard cells by group and unit

# A Tcl error must end in a FAIL line too, so the script runs itself once
# inside a catch.
if {![info exists inside]} {
    set inside 1
    if {[catch {source [info script]} message]} {
        puts "FAIL power_breakdown: script error: $message"
        exit 1
    }
    exit 0
}

package require json

set root [file normalize [file join [file dirname [info script]] .. ..]]
cd $root
source scripts/layout_picture/units.tcl

set run [expr {[info exists ::env(RUN)] ? $::env(RUN) : "build/signoff/full"}]
set limits_path [expr {[info exists ::env(LIMITS)] ? $::env(LIMITS) : "signoff/edenton_trg.limits.toml"}]
set edits [expr {[info exists ::env(EDIT)] ? $::env(EDIT) : ""}]
set tolerance_percent 0.5
set pin_match_relative 1e-4
set report ""
set lines {}

proc finish {status message} {
    global report lines
    lappend lines "$status power_breakdown: $message"
    if {$report ne ""} {
        set handle [open $report w]
        puts $handle [join $lines "\n"]
        close $handle
    }
    puts "$status power_breakdown: $message"
    exit [expr {$status eq "PASS" ? 0 : 1}]
}

proc say {text} {
    global lines
    lappend lines $text
    puts $text
}

proc slurp {path} {
    if {![file isfile $path] || ![file readable $path]} {
        finish FAIL "$path not found"
    }
    set handle [open $path]
    set text [read $handle]
    close $handle
    return $text
}

proc mw {watts} {
    return [format %.3f [expr {1e3 * $watts}]]
}

proc percent_off {value reference} {
    if {$reference == 0} {
        return [expr {$value == 0 ? 0.0 : 100.0}]
    }
    return [expr {100.0 * abs($value - $reference) / abs($reference)}]
}

# Aligned table
proc table {header rows} {
    set widths {}
    foreach row [list $header {*}$rows] {
        set column 0
        foreach cell $row {
            set length [string length $cell]
            if {$column >= [llength $widths]} {
                lappend widths $length
            } elseif {$length > [lindex $widths $column]} {
                lset widths $column $length
            }
            incr column
        }
    }
    foreach row [list $header {*}$rows] {
        set text ""
        set column 0
        foreach cell $row {
            set width [lindex $widths $column]
            if {$column == 0} {
                append text [format "%-*s" $width $cell]
            } else {
                append text [format "  %*s" $width $cell]
            }
            incr column
        }
        say $text
    }
    say ""
}

# Inputs
set report_text [slurp $run/report.json]
set instances_text [slurp $run/power/instances.tsv]
set activity_text [slurp $run/activity/activity.tcl]
set limits_text [slurp $limits_path]
set library_paths [lsort [glob -nocomplain $run/power/macro*.lib]]
if {![llength $library_paths]} {
    finish FAIL "$run/power holds no macro view (macro*.lib)"
}
foreach path $library_paths {
    set library_text($path) [slurp $path]
}
set database $run/layout/final.odb
if {![file readable $database]} {
    finish FAIL "$database not found"
}

# An edit script of a bad case changes the texts above.
foreach edit $edits {
    if {![file exists $edit]} {
        finish FAIL "edit $edit not found"
    }
    if {[catch {source $edit} message]} {
        finish FAIL "edit $edit: $message"
    }
}

set work build/scripts/power_breakdown
file mkdir $work
set report $work/[file tail $run][expr {[llength $edits] ? "_[file rootname [file tail [lindex $edits end]]]" : ""}].rpt

# Sign-off figures
if {[catch {json::json2dict $report_text} signoff]} {
    finish FAIL "$run/report.json is not JSON: $signoff"
}
if {![dict exists $signoff checks power status] || [dict get $signoff checks power status] ne "pass"} {
    finish FAIL "the power check of $run/report.json did not pass"
}
set figures [dict get $signoff figures]
foreach key {power_mw macro_power_mw clock_power_mw sequential_power_mw combinational_power_mw workload_ns} {
    if {![dict exists $figures $key] || ![string is double -strict [dict get $figures $key]]} {
        finish FAIL "$run/report.json has no figure $key"
    }
    set figure($key) [dict get $figures $key]
}
set clocks {}
dict for {key value} $figures {
    if {[regexp {^period_(.+)_ns$} $key -> clock] && [string is double -strict $value] && $value > 0} {
        lappend clocks [list $clock $value]
    }
}
set clocks [lmap item [lsort -real -index 1 $clocks] {lindex $item 0}]
if {![llength $clocks]} {
    finish FAIL "$run/report.json names no clock period"
}
set window_ns $figure(workload_ns)
set window_text "$window_ns ns"
foreach note [expr {[dict exists $signoff checks power notes] ? [dict get $signoff checks power notes] : {}}] {
    regexp {counted from ([0-9.]+) to ([0-9.]+) ns} $note -> from to
}
if {[info exists from]} {
    set window_text "$from to $to ns ($window_ns ns)"
}

# Macro power stand-in of the limits
# Sign-off adds power.macro_mw to each instance of the macro, on top of its views.
set standin {}
set section ""
foreach line [split $limits_text "\n"] {
    set line [string trim $line]
    if {[regexp {^\[+([^\]]+)\]+$} $line -> section]} {
        continue
    }
    if {$section eq "power" && [regexp {^macro_mw\s*=\s*\{(.*)\}\s*(#.*)?$} $line -> body]} {
        foreach item [split $body ,] {
            if {![regexp {^\s*"?([A-Za-z0-9_]+)"?\s*=\s*([0-9.]+)\s*$} $item -> cell value]} {
                finish FAIL "$limits_path: unparsed macro_mw entry '$item'"
            }
            dict set standin $cell [expr {1e-3 * $value}]
        }
    }
}

# Macro views
proc parse_liberty {text} {
    regsub -all {/\*.*?\*/} $text {} text
    regsub -all {\\\s*\n} $text { } text
    set stack [list [dict create type file name "" attributes {} groups {}]]
    foreach line [split $text "\n"] {
        set line [string trim $line]
        if {$line eq ""} {
            continue
        }
        if {[regexp {^(\w+)\s*\(([^)]*)\)\s*\{$} $line -> type name]} {
            lappend stack [dict create type $type name [string trim $name " \""] attributes {} groups {}]
        } elseif {$line eq "\}"} {
            if {[llength $stack] < 2} {
                error "unbalanced brace"
            }
            set group [lindex $stack end]
            set stack [lrange $stack 0 end-1]
            set parent [lindex $stack end]
            dict lappend parent groups $group
            lset stack end $parent
        } elseif {[regexp {^(\w+)\s*:\s*(.*?)\s*;?$} $line -> key value]
                  || [regexp {^(\w+)\s*\((.*)\)\s*;?$} $line -> key value]} {
            set parent [lindex $stack end]
            dict set parent attributes $key [string trim $value " \""]
            lset stack end $parent
        } else {
            error "unparsed line: $line"
        }
    }
    if {[llength $stack] != 1} {
        error "unbalanced brace at the end"
    }
    return [lindex $stack 0]
}

proc groups_of {group type} {
    return [lsearch -all -inline -index 1 [lmap item [dict get $group groups] {list $item [dict get $item type]}] $type]
}

proc attribute {group key {default ""}} {
    return [expr {[dict exists $group attributes $key] ? [dict get $group attributes $key] : $default}]
}

# One energy a transition: OpenSTA's mean of the rise and fall tables.
# Only tables without a slew dependence are taken, since the slews are not at hand.
proc table_energy {power scale what} {
    set sum 0.0
    foreach kind {rise_power fall_power} {
        set tables [lmap item [groups_of $power $kind] {lindex $item 0}]
        if {[llength $tables] != 1} {
            error "$what has [llength $tables] $kind tables"
        }
        set values [regexp -all -inline {[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?} [attribute [lindex $tables 0] values]]
        if {![llength $values] || [llength [lsort -unique -real $values]] != 1} {
            error "$what: $kind depends on slew or is empty ([attribute [lindex $tables 0] values])"
        }
        set sum [expr {$sum + [lindex $values 0]}]
    }
    return [expr {$scale * $sum / 2.0}]
}

set views {}
foreach path $library_paths {
    if {[catch {parse_liberty $library_text($path)} library]} {
        finish FAIL "$path: $library"
    }
    set library [lindex [groups_of $library library] 0 0]
    if {$library eq ""} {
        finish FAIL "$path holds no library group"
    }
    if {![regexp {^([0-9.]+)\s*,\s*(ff|pf)$} [string tolower [attribute $library capacitive_load_unit]] -> number unit]
        || ![regexp {^([0-9.]+)(mV|V)$} [attribute $library voltage_unit] -> volts volt_unit]
        || ![regexp {^([0-9.]+)(pW|nW|uW|mW|W)$} [attribute $library leakage_power_unit] -> leak leak_unit]} {
        finish FAIL "$path: capacitive_load_unit, voltage_unit or leakage_power_unit not understood"
    }
    set volts [expr {$volts * ($volt_unit eq "mV" ? 1e-3 : 1.0)}]
    set energy_scale [expr {$number * ($unit eq "ff" ? 1e-15 : 1e-12) * $volts * $volts}]
    set leakage_scale [expr {$leak * [dict get {pW 1e-12 nW 1e-9 uW 1e-6 mW 1e-3 W 1.0} $leak_unit]}]
    set types {}
    foreach item [groups_of $library type] {
        set type [lindex $item 0]
        dict set types [dict get $type name] [list [attribute $type bit_from] [attribute $type bit_to]]
    }
    foreach item [groups_of $library cell] {
        set cell [lindex $item 0]
        set cell_name [dict get $cell name]
        set pins {}
        foreach kind {pin bus} {
            foreach pin_item [groups_of $cell $kind] {
                set pin [lindex $pin_item 0]
                set name [dict get $pin name]
                set bits [list $name]
                if {$kind eq "bus"} {
                    set bus_type [attribute $pin bus_type]
                    if {![dict exists $types $bus_type]} {
                        finish FAIL "$path: bus $name has an unknown type $bus_type"
                    }
                    lassign [dict get $types $bus_type] first last
                    set bits {}
                    for {set bit [expr {min($first, $last)}]} {$bit <= max($first, $last)} {incr bit} {
                        lappend bits "$name\[$bit\]"
                    }
                }
                set energies {}
                foreach power_item [groups_of $pin internal_power] {
                    set power [lindex $power_item 0]
                    if {[attribute $power related_pin] ne ""} {
                        finish FAIL "$path: $cell_name/$name has internal power related to a pin, which this script does not model"
                    }
                    if {[catch {table_energy $power $energy_scale "$cell_name/$name"} energy]} {
                        finish FAIL "$path: $energy"
                    }
                    set when [string map {" " "" "(" "" ")" ""} [attribute $power when]]
                    if {$when ne "" && ![regexp {^!?[A-Za-z_][A-Za-z0-9_]*$} $when]} {
                        finish FAIL "$path: $cell_name/$name has a when condition '$when' that this script does not model"
                    }
                    lappend energies [list $when $energy]
                }
                set related ""
                foreach timing_item [groups_of $pin timing] {
                    if {$related eq ""} {
                        set related [attribute [lindex $timing_item 0] related_pin]
                    }
                }
                lappend pins [dict create name $name kind $kind bits $bits direction [attribute $pin direction] \
                    clock [expr {[attribute $pin clock] eq "true"}] energies $energies related $related]
            }
        }
        dict set views $cell_name [dict create path $path pins $pins \
            leakage [expr {$leakage_scale * [attribute $cell cell_leakage_power 0]}]]
    }
}

# Per-instance power of the sign-off run
set lines_in [split [string trimright $instances_text "\n"] "\n"]
if {[lindex $lines_in 0] ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
    finish FAIL "$run/power/instances.tsv line 1: unexpected header"
}
set number 1
set instances {}
foreach line [lrange $lines_in 1 end] {
    incr number
    set fields [split $line "\t"]
    if {[llength $fields] != 6} {
        finish FAIL "$run/power/instances.tsv line $number: unparsed: $line"
    }
    lassign $fields name cell internal switching leakage total
    foreach value [list $internal $switching $leakage $total] {
        if {![string is double -strict $value]} {
            finish FAIL "$run/power/instances.tsv line $number: unparsed: $line"
        }
    }
    if {abs($internal + $switching + $leakage - $total) > 1e-6 * abs($total) + 1e-15} {
        finish FAIL "$run/power/instances.tsv line $number: parts do not add up to the total: $line"
    }
    if {[dict exists $instances $name]} {
        finish FAIL "$run/power/instances.tsv line $number: $name appears twice"
    }
    dict set instances $name [list $cell $internal $switching $leakage $total]
}
unset lines_in

# Activity over the power window
# Each line sets a pin's transition density (per second) and duty. The file
# ends with the loop that annotates them, which is not read.
set trailer [string first "\nforeach \{objects setter\}" $activity_text]
if {$trailer < 0} {
    finish FAIL "$run/activity/activity.tcl: no annotation loop at its end"
}
if {![info complete [string range $activity_text $trailer end]]} {
    finish FAIL "$run/activity/activity.tcl: the annotation loop at its end is cut short"
}
set number 0
foreach line [split [string range $activity_text 0 [expr {$trailer - 1}]] "\n"] {
    incr number
    if {![regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$} $line -> raw density duty]
        || ![string is double -strict $density] || ![string is double -strict $duty]} {
        finish FAIL "$run/activity/activity.tcl line $number: unparsed: $line"
    }
    set activity([subst -nocommands -novariables $raw]) [list $density $duty]
}
unset activity_text

# Macros
set kinds {
    {"coefficient table" u_ch*.u_coef_table.*}
    {"pattern table" u_ch*.u_pattern_table.*}
    {"history bank" u_ch*.u_history.*}
    {"record FIFO" u_ch*.u_record_fifo.*}
}
set access_enables {ce_in wen_in ren_in}
set macros {}
dict for {name row} $instances {
    set cell [lindex $row 0]
    if {![dict exists $views $cell]} {
        continue
    }
    set kind ""
    foreach entry $kinds {
        if {[string match [lindex $entry 1] $name]} {
            set kind [lindex $entry 0]
            break
        }
    }
    if {$kind eq ""} {
        finish FAIL "macro $name ($cell) is of no known kind"
    }
    dict set macros $name $kind
}
if {![dict size $macros]} {
    finish FAIL "no instance of [join [dict keys $views] {, }] in $run/power/instances.tsv"
}

# Per pin: Liberty energy times the pin's density, each `when` entry weighted
# by the duty of its pin.
set sorted_macros [lsort -dictionary [dict keys $macros]]
foreach name $sorted_macros {
    lassign [dict get $instances $name] cell internal switching leakage total
    set view [dict get $views $cell]
    foreach part {clock scalar bus} {
        set part_power($name,$part) 0.0
    }
    set clock_pins($name) {}
    foreach pin [dict get $view pins] {
        foreach bit [dict get $pin bits] {
            if {![info exists activity($name.$bit)]} {
                finish FAIL "no activity for $name.$bit"
            }
        }
        if {[dict get $pin direction] ne "input"} {
            continue
        }
        set power 0.0
        foreach bit [dict get $pin bits] {
            set density [lindex $activity($name.$bit) 0]
            foreach entry [dict get $pin energies] {
                lassign $entry when energy
                set duty 1.0
                if {$when ne ""} {
                    set when_pin [string trimleft $when !]
                    if {![info exists activity($name.$when_pin)]} {
                        finish FAIL "no activity for $name.$when_pin, named in a when condition"
                    }
                    set duty [lindex $activity($name.$when_pin) 1]
                    if {[string index $when 0] eq "!"} {
                        set duty [expr {1.0 - $duty}]
                    }
                }
                set power [expr {$power + $energy * $duty * $density}]
            }
        }
        set pin_power($name,[dict get $pin name]) $power
        if {[dict get $pin clock]} {
            set part clock
            lappend clock_pins($name) [dict get $pin name]
        } elseif {[dict get $pin kind] eq "bus"} {
            set part bus
        } else {
            set part scalar
        }
        set part_power($name,$part) [expr {$part_power($name,$part) + $power}]
    }
    set part_power($name,standin) [expr {[dict exists $standin $cell] ? [dict get $standin $cell] : 0.0}]
    if {[percent_off $leakage [dict get $view leakage]] > 0.1} {
        finish FAIL "$name: leakage [mw $leakage] mW in instances.tsv against [mw [dict get $view leakage]] mW in its view"
    }
}

# Access enables over the window
# we_in only selects a write while ce_in is high, so it is not an access enable.
set enable_rows {}
foreach name $sorted_macros {
    set part_power($name,gated) 0.0
    set view [dict get $views [lindex [dict get $instances $name] 0]]
    foreach pin [dict get $view pins] {
        set enable [dict get $pin name]
        if {$enable ni $access_enables} {
            continue
        }
        set clock_pin [dict get $pin related]
        if {$clock_pin eq "" || $clock_pin ni $clock_pins($name)} {
            finish FAIL "$name.$enable has no related clock pin in its view"
        }
        set cycles [expr {1e-9 * $window_ns * [lindex $activity($name.$clock_pin) 0] / 2.0}]
        set duty [lindex $activity($name.$enable) 1]
        set rises [expr {1e-9 * $window_ns * [lindex $activity($name.$enable) 0] / 2.0}]
        set gated_power [expr {$duty * $pin_power($name,$clock_pin)}]
        set part_power($name,gated) [expr {$part_power($name,gated) + $gated_power}]
        lappend enable_rows [list $name $enable $clock_pin [format %.0f $cycles] [format %.0f [expr {$duty * $cycles}]] \
            [format %.0f $rises] [format %.4f $duty] [mw $pin_power($name,$clock_pin)] [mw $gated_power]]
    }
    if {[llength $clock_pins($name)] != [llength [lsearch -all -exact -index 0 $enable_rows $name]]} {
        finish FAIL "$name has [llength $clock_pins($name)] clock pins but not one access enable for each"
    }
}

# Which input pins sign-off charges
# The bus pins' internal power is told apart by matching each instance's
# internal power with and without it.
set counted_with_bus 0
set counted_without_bus 0
set worst_match 0.0
set worst_macro ""
foreach name $sorted_macros {
    set internal [lindex [dict get $instances $name] 1]
    set without [expr {$part_power($name,clock) + $part_power($name,scalar)}]
    set with [expr {$without + $part_power($name,bus)}]
    set off_without [expr {abs($without - $internal) / $internal}]
    set off_with [expr {abs($with - $internal) / $internal}]
    if {$off_without <= $pin_match_relative} {
        incr counted_without_bus
        set off $off_without
    } elseif {$off_with <= $pin_match_relative} {
        incr counted_with_bus
        set off $off_with
    } else {
        finish FAIL [format "%s: the per-pin sum (%s mW, or %s mW with the bus pins) does not match its internal power %s mW" \
            $name [mw $without] [mw $with] [mw $internal]]
    }
    if {$off >= $worst_match} {
        set worst_match $off
        set worst_macro $name
    }
}
if {$counted_with_bus && $counted_without_bus} {
    finish FAIL "sign-off charges the bus pins of $counted_with_bus macros and not of $counted_without_bus"
}
set bus_counted [expr {$counted_with_bus > 0}]

# Totals against sign-off
set block_total 0.0
set macro_total 0.0
foreach name [dict keys $instances] {
    set block_total [expr {$block_total + [lindex [dict get $instances $name] 4]}]
}
foreach name $sorted_macros {
    set macro_total [expr {$macro_total + [lindex [dict get $instances $name] 4] + $part_power($name,standin)}]
    set block_total [expr {$block_total + $part_power($name,standin)}]
}
set cell_total [expr {$block_total - $macro_total}]
set signoff_cells [expr {$figure(power_mw) - $figure(macro_power_mw)}]

say "power_breakdown: $run, workload window $window_text"
say ""
table {part mW "sign-off mW" "off %"} [list \
    [list total [mw $block_total] [format %.3f $figure(power_mw)] [format %.3f [percent_off [expr {1e3 * $block_total}] $figure(power_mw)]]] \
    [list macros [mw $macro_total] [format %.3f $figure(macro_power_mw)] [format %.3f [percent_off [expr {1e3 * $macro_total}] $figure(macro_power_mw)]]] \
    [list "standard cells" [mw $cell_total] [format %.3f $signoff_cells] [format %.3f [percent_off [expr {1e3 * $cell_total}] $signoff_cells]]]]
foreach {value reference what} [list $block_total $figure(power_mw) "total" $macro_total $figure(macro_power_mw) "macro power" \
                                    $cell_total $signoff_cells "standard-cell power"] {
    set off [percent_off [expr {1e3 * $value}] $reference]
    if {$off > $tolerance_percent} {
        finish FAIL [format "%s %s mW against sign-off's %.3f mW, %.2f%% off (at most %.1f%%)" \
            $what [mw $value] $reference $off $tolerance_percent]
    }
}

# Layout: clock network and units
if {[catch {read_db $database} message]} {
    finish FAIL "cannot read $database: $message"
}
set block [ord::get_db_block]
set register_masters {DFF* SDF* DLL* DHL* ASYNC_DFF*}

proc matches_any {patterns name} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# Clock network: every cell reached from a clock port through cells that are
# neither registers nor macros, clocks taken from the shortest period up.
set clock_of {}
set macro_clock {}
set seen_nets {}
foreach clock $clocks {
    set bterm [$block findBTerm $clock]
    if {$bterm eq "NULL" || [set net [$bterm getNet]] eq "NULL"} {
        finish FAIL "clock $clock has no port or net in $database"
    }
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen_nets [$net getId]]} {
            continue
        }
        dict set seen_nets [$net getId] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set name [string map {\\ {}} [$inst getName]]
            if {[$master isBlock]} {
                dict set macro_clock $name.[[$iterm getMTerm] getName] $clock
                continue
            }
            if {[matches_any $register_masters [$master getName]] || [dict exists $clock_of $name]} {
                continue
            }
            dict set clock_of $name $clock
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
}
foreach name $sorted_macros {
    foreach pin $clock_pins($name) {
        if {![dict exists $macro_clock $name.$pin]} {
            finish FAIL "the clock pin $name.$pin is reached by no clock port"
        }
    }
}

# Instances by name
set odb_names {}
foreach inst [$block getInsts] {
    dict set odb_names [string map {\\ {}} [$inst getName]] $inst
}

# Drivers of the macros' other inputs
foreach name $sorted_macros {
    if {![dict exists $odb_names $name]} {
        finish FAIL "macro $name is not in $database"
    }
    set drivers($name) {}
    foreach iterm [[dict get $odb_names $name] getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![$iterm isInputSignal] || $pin in $clock_pins($name) || [set net [$iterm getNet]] eq "NULL"} {
            continue
        }
        foreach load [$net getITerms] {
            if {[$load isOutputSignal]} {
                dict set drivers($name) [string map {\\ {}} [[$load getInst] getName]] 1
            }
        }
    }
}

proc driver_switching {names} {
    set unique {}
    foreach name $names {
        set unique [dict merge $unique $::drivers($name)]
    }
    set sum 0.0
    foreach driver [dict keys $unique] {
        set sum [expr {$sum + [lindex [dict get $::instances $driver] 2]}]
    }
    return $sum
}

# Standard cells by group
set cell_groups {"clock buffers" inverters "clock gates" "scan muxes" "root delay cell" registers combinational "fill, decap, tap"}
set filler_masters {FILL* DECAP* TAPCELL*}
foreach group $cell_groups {
    foreach part {count internal switching leakage total} {
        set group_power($group,$part) 0
    }
}
dict for {name row} $instances {
    if {[dict exists $macros $name]} {
        continue
    }
    if {![dict exists $odb_names $name]} {
        finish FAIL "$name of instances.tsv is not in $database"
    }
    lassign $row cell internal switching leakage total
    if {[dict exists $clock_of $name]} {
        if {[string match ICG* $cell]} {
            set group "clock gates"
        } elseif {[string match INV* $cell]} {
            set group inverters
        } elseif {[string match u_clock_root.*delay* $name]} {
            set group "root delay cell"
        } elseif {[string match BUF* $cell]} {
            set group "clock buffers"
        } else {
            set group "scan muxes"
        }
    } elseif {[matches_any $register_masters $cell]} {
        set group registers
    } elseif {[matches_any $filler_masters $cell]} {
        set group "fill, decap, tap"
    } else {
        set group combinational
    }
    incr group_power($group,count)
    foreach part {internal switching leakage total} value [list $internal $switching $leakage $total] {
        set group_power($group,$part) [expr {$group_power($group,$part) + $value}]
    }
}
set rows {}
set sums {0 0.0 0.0 0.0 0.0}
foreach group $cell_groups {
    lappend rows [list $group $group_power($group,count) [mw $group_power($group,internal)] \
        [mw $group_power($group,switching)] [mw $group_power($group,leakage)] [mw $group_power($group,total)]]
    set index 0
    foreach part {count internal switching leakage total} {
        lset sums $index [expr {[lindex $sums $index] + $group_power($group,$part)}]
        incr index
    }
}
lappend rows [list "standard cells" [lindex $sums 0] {*}[lmap value [lrange $sums 1 end] {mw $value}]]
say "Standard cells by group (clock network: the first five rows)"
table {group cells "internal mW" "switching mW" "leakage mW" "total mW"} $rows

set clock_network 0.0
foreach group [lrange $cell_groups 0 4] {
    set clock_network [expr {$clock_network + $group_power($group,total)}]
}
set comparison [list $clock_network $figure(clock_power_mw) "clock network" \
                    $group_power(registers,total) $figure(sequential_power_mw) "registers" \
                    [expr {$group_power(combinational,total) + $group_power([lindex $cell_groups end],total)}] \
                    $figure(combinational_power_mw) "combinational with fill"]
set rows {}
foreach {value reference what} $comparison {
    lappend rows [list $what [mw $value] [format %.3f $reference] [format %.4f [percent_off [expr {1e3 * $value}] $reference]]]
}
table {group mW "sign-off mW" "off %"} $rows
foreach {value reference what} $comparison {
    set off [percent_off [expr {1e3 * $value}] $reference]
    if {$off > $tolerance_percent} {
        finish FAIL [format "%s %s mW against sign-off's %.3f mW, %.2f%% off (at most %.1f%%)" \
            $what [mw $value] $reference $off $tolerance_percent]
    }
}

# Levels of a unit pattern that name the unit (u_ch*.u_ffe.* names two)
proc pattern_depth {pattern} {
    set levels [split $pattern .]
    return [expr {[lindex $levels end] eq "*" ? [llength $levels] - 1 : [llength $levels]}]
}

# Standard cells by unit
# As in the layout picture, registers and macros keep their unit's name, and
# each pass gives an unnamed cell the unit of the first load on its outputs
# that has one, until no cell changes.
set unit_of {}
set unknown {}
foreach name [lsort [dict keys $odb_names]] {
    set inst [dict get $odb_names $name]
    if {[dict exists $clock_of $name]} {
        dict set unit_of $name clock
        continue
    }
    set unit ""
    foreach entry $unit_groups {
        lassign $entry index text patterns
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set depth [pattern_depth $pattern]
                set unit [join [lrange [split $name .] 0 [expr {$depth - 1}]] .]
                break
            }
        }
        if {$unit ne ""} {
            break
        }
    }
    if {$unit ne ""} {
        dict set unit_of $name $unit
    } elseif {[[$inst getMaster] getType] eq "CORE" && ![[$inst getMaster] isFiller]} {
        lappend unknown $inst
    }
}
for {set pass 0} {$pass < 256 && [llength $unknown]} {incr pass} {
    set left {}
    set found {}
    foreach inst $unknown {
        set unit ""
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} {
                continue
            }
            foreach load [$net getITerms] {
                set other [string map {\\ {}} [[$load getInst] getName]]
                if {[dict exists $unit_of $other] && [dict get $unit_of $other] ne "clock"} {
                    set unit [dict get $unit_of $other]
                    break
                }
            }
            if {$unit ne ""} {
                break
            }
        }
        if {$unit eq ""} {
            lappend left $inst
        } else {
            lappend found [string map {\\ {}} [$inst getName]] $unit
        }
    }
    if {![llength $found]} {
        break
    }
    foreach {name unit} $found {
        dict set unit_of $name $unit
    }
    set unknown $left
}

set unit_power {}
dict for {name row} $instances {
    if {[dict exists $macros $name]} {
        continue
    }
    set unit [expr {[dict exists $unit_of $name] ? [dict get $unit_of $name] : "none"}]
    dict set unit_power $unit [expr {([dict exists $unit_power $unit] ? [dict get $unit_power $unit] : 0.0) + [lindex $row 4]}]
}
set rows {}
set listed {}
foreach entry $unit_groups {
    lassign $entry index text patterns
    foreach pattern $patterns {
        set depth [pattern_depth $pattern]
        set prefix [join [lrange [split $pattern .] 0 [expr {$depth - 1}]] .]
        set found {}
        foreach unit [dict keys $unit_power] {
            if {[string match $prefix $unit]} {
                lappend found [lindex [split $unit .] end]
            }
        }
        set found [lsort -unique $found]
        foreach part $found {
            if {[lsearch -exact $listed $part] >= 0} {
                continue
            }
            lappend listed $part
            set row [list $part $text]
            set sum 0.0
            foreach scope {u_ch0 u_ch1 top} {
                set unit [expr {$scope eq "top" ? $part : "$scope.$part"}]
                set value [expr {[dict exists $unit_power $unit] ? [dict get $unit_power $unit] : 0.0}]
                if {$value > 0} {
                    lappend row [mw $value]
                } else {
                    lappend row -
                }
                set sum [expr {$sum + $value}]
            }
            lappend rows [list {*}$row [mw $sum]]
        }
    }
}
foreach {unit text} {clock "clock network" none "no unit (drives no register)"} {
    set value [expr {[dict exists $unit_power $unit] ? [dict get $unit_power $unit] : 0.0}]
    lappend rows [list $unit $text - - [mw $value] [mw $value]]
}
set sum 0.0
foreach value [dict values $unit_power] {
    set sum [expr {$sum + $value}]
}
lappend rows [list "standard cells" "" "" "" "" [mw $sum]]
say "Standard cells by unit"
table {unit group "u_ch0 mW" "u_ch1 mW" "top mW" "total mW"} $rows

# Macros by instance
set rows {}
foreach name $sorted_macros {
    lassign [dict get $instances $name] cell internal switching leakage total
    set clocks_text [join [lmap pin $clock_pins($name) {format "%s %s" $pin [dict get $macro_clock $name.$pin]}] ", "]
    lappend rows [list $name [dict get $macros $name] $clocks_text [mw $part_power($name,clock)] [mw $part_power($name,scalar)] \
        [mw $part_power($name,bus)] [mw $switching] [mw $leakage] [mw $part_power($name,standin)] \
        [mw [expr {$total + $part_power($name,standin)}]] [mw [driver_switching [list $name]]]]
}
say "Macros by instance: clock pins, enables (ce_in, we_in, wen_in, ren_in), address and data pins, read data nets, leakage and the limits' macro_mw"
table {instance kind "clock pins" "clock mW" "enables mW" "address, data mW" "read nets mW" "leakage mW" "macro_mw" "total mW" "input drivers mW"} $rows
say "The last column is the switching power of the standard cells that drive the macro's other inputs, with all their loads. It is part of the standard-cell power."
say [format "The per-pin sum of Liberty internal power times density matches each macro's internal power in instances.tsv %s the address and data pins, within %.1e (largest at %s)." \
    [expr {$bus_counted ? "with" : "without"}] $worst_match $worst_macro]
if {!$bus_counted} {
    set bus_sum 0.0
    foreach name $sorted_macros {
        set bus_sum [expr {$bus_sum + $part_power($name,bus)}]
    }
    say "Sign-off charges no internal power to the bus pins. Their views give [mw $bus_sum] mW in all, which is not in its figure."
}
say ""

# Macros by kind
proc kind_row {label members} {
    global instances part_power
    set sums {}
    foreach part {clock gated scalar bus switching leakage standin total} {
        dict set sums $part 0.0
    }
    foreach name $members {
        lassign [dict get $instances $name] cell internal switching leakage total
        foreach part {clock gated scalar bus standin} {
            dict set sums $part [expr {[dict get $sums $part] + $part_power($name,$part)}]
        }
        dict set sums switching [expr {[dict get $sums switching] + $switching}]
        dict set sums leakage [expr {[dict get $sums leakage] + $leakage}]
        dict set sums total [expr {[dict get $sums total] + $total + $part_power($name,standin)}]
    }
    return [list $label [llength $members] {*}[lmap part {clock gated scalar bus switching leakage standin total} {mw [dict get $sums $part]}] \
        [mw [driver_switching $members]]]
}

set rows {}
foreach entry $kinds {
    set kind [lindex $entry 0]
    set members {}
    foreach name $sorted_macros {
        if {[dict get $macros $name] eq $kind} {
            lappend members $name
        }
    }
    if {[llength $members]} {
        lappend rows [kind_row $kind $members]
    }
}
lappend rows [kind_row all $sorted_macros]
say "Macros by kind (clock at enable duty: each clock pin's power times the duty of its access enable)"
table {kind count "clock mW" "clock at enable duty mW" "enables mW" "address, data mW" "read nets mW" "leakage mW" "macro_mw" "total mW" "input drivers mW"} $rows

set rows {}
foreach clock $clocks {
    set count 0
    set sum 0.0
    foreach name $sorted_macros {
        foreach pin $clock_pins($name) {
            if {[dict get $macro_clock $name.$pin] eq $clock} {
                incr count
                set sum [expr {$sum + $pin_power($name,$pin)}]
            }
        }
    }
    if {$count} {
        lappend rows [list $clock $count [mw $sum]]
    }
}
say "Macro clock pins by clock"
table {clock pins mW} $rows

# Enables
say "Macro enables over the window of $window_ns ns: cycles high = duty x clock cycles in the window"
table {instance enable "clock pin" "window cycles" "cycles high" "rising edges" duty "clock pin mW" "clock pin at enable duty mW"} $enable_rows

finish PASS [format "%s mW (sign-off %.3f mW), macros %s mW, standard cells %s mW, within %.3f%%" \
    [mw $block_total] $figure(power_mw) [mw $macro_total] [mw $cell_total] [percent_off [expr {1e3 * $block_total}] $figure(power_mw)]]
