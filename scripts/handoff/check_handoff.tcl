# Hand-off folder against its manifest

set folder $::env(HANDOFF)
set faults {}

proc finish {status message} {
    puts "$status handoff: $message"
    exit [expr {$status eq "PASS" ? 0 : 1}]
}

if {![file readable $folder/MANIFEST]} {
    finish FAIL "cannot read $folder/MANIFEST"
}
set handle [open $folder/MANIFEST]
set rows [regexp -all -inline -line {^(\S+)\s+(\d+)\s+([0-9a-f]{64})$} [read $handle]]
close $handle
if {![llength $rows]} {
    finish FAIL "MANIFEST lists no file"
}

# Nominal conditions of each corner's Liberty
set nominal {slow {0.63 100} fast {0.77 0}}
# The views share one cell name, so OpenSTA takes each later one for another
# corner of the first and warns of every arc that the modes do not share.
suppress_msg 1111

set files 0
foreach {row name bytes sha} $rows {
    incr files
    set path $folder/$name
    if {![file exists $path]} {
        lappend faults "$name missing"
        continue
    }
    if {[file size $path] == 0} {
        lappend faults "$name empty"
        continue
    }
    if {[file size $path] != $bytes || [lindex [exec sha256sum $path] 0] ne $sha} {
        lappend faults "$name differs from the manifest"
        continue
    }

    if {[regexp {_(slow|fast)\.lib$} $name -> corner]} {
        if {[catch {read_liberty $path} message]} {
            lappend faults "$name does not read: $message"
            continue
        }
        set handle [open $path]
        set text [read $handle]
        close $handle
        lassign [dict get $nominal $corner] voltage temperature
        if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> found_voltage]
                || ![regexp {nom_temperature\s*:\s*([0-9.-]+)} $text -> found_temperature]} {
            lappend faults "$name has no nominal conditions"
        } elseif {$found_voltage != $voltage || $found_temperature != $temperature} {
            lappend faults "$name is at [format %g $found_voltage] V [format %g $found_temperature] C,\
                $corner is $voltage V $temperature C"
        }
    }

    # The hand-off SDCs must stand alone.
    if {[string match *.sdc $name]} {
        set handle [open $path]
        set text [read $handle]
        close $handle
        if {[regexp -line {^\s*source\s} $text]} {
            lappend faults "$name sources another file"
        }
    }
}

if {[llength $faults]} {
    finish FAIL "[llength $faults] of $files files: [join $faults {; }]"
}
finish PASS "$files files"
