# Hand-off manifest

lassign $argv folder run
if {$run eq ""} {
    puts stderr "usage: tclsh manifest.tcl FOLDER RUN"
    exit 1
}

# Files and their contents
set modes {
    func {func mode (scan_mode and scan_en held at 0)}
    shift {shift mode (scan_mode and scan_en held at 1, scan_clk only)}
}
set corners {slow {SS, 0.63 V, 100 C} fast {FF, 0.77 V, 0 C}}
set contents [dict create \
    edenton_trg.gds "layout, the final DEF streamed with the kit's cell GDS (the SRAM cells are empty)" \
    edenton_trg.lef "abstract of the final database (write_abstract_lef -bloat_occupied_layers)" \
    edenton_trg.v "scan-inserted netlist of the final database, without fill, tap and decap cells" \
    edenton_trg.spef "parasitics of the final database, for both corners" \
    skew_schedule "scheduled clock offsets with their sinks, values, paths and reasons" \
    integration.rst "integration notes: pins, supplies, clocks, port budgets, resets, scan, open items"]
dict for {mode mode_text} $modes {
    dict for {corner corner_text} $corners {
        dict set contents edenton_trg_${mode}_$corner.lib "timing view, $mode_text, $corner_text"
        dict set contents edenton_trg_${mode}_$corner.sdc "constraints/$mode.sdc resolved at $corner_text"
    }
}

set found [lmap path [glob -nocomplain -directory $folder *] {file tail $path}]
foreach name [lsort $found] {
    if {$name ne "MANIFEST" && ![dict exists $contents $name]} {
        puts stderr "manifest: $name is not a hand-off view"
        exit 1
    }
}

# Source
set commit [exec git rev-parse HEAD]
set tree [expr {[exec git status --porcelain] eq "" ? "clean tree" : "uncommitted changes"}]

set lines [list "Edenton-TRG hand-off views" "" \
    "Run $run, written at commit $commit ($tree) from its final database." "" \
    [format "%-30s %12s  %s" file bytes sha256]]
dict for {name text} $contents {
    set path $folder/$name
    if {![file exists $path] || [file size $path] == 0} {
        puts stderr "manifest: $name is missing or empty"
        exit 1
    }
    set sha [lindex [exec sha256sum $path] 0]
    lappend lines [format "%-30s %12d  %s" $name [file size $path] $sha]
}

lappend lines "" "Contents" ""
dict for {name text} $contents {
    lappend lines [format "%-30s %s" $name $text]
}

lappend lines "" "Notes" "" \
    "The SDCs are constraints/func.sdc and constraints/shift.sdc, each read on the" \
    "final database with its SPEF in a session of its own for each corner, as" \
    "sign-off reads them, and written out by write_sdc. Every port delay in the" \
    "project's SDCs counts from the mean clock arrival at the registers, which a" \
    "helper of the sign-off tool finds while the SDC is read. Here each delay" \
    "names the register it counts from (-reference_pin), so the files need no" \
    "helper. That register is picked at the corner that is loaded and is not the" \
    "same at both, so each mode has an SDC for each corner: time the netlist and" \
    "SPEF with a corner's SDC and that corner's cell libraries. Every timing" \
    "exception keeps its reason as -comment, and each header lists the case" \
    "analysis with its reason." \
    "" \
    "The timing views assume an ideal driver at every input and carry no port" \
    "load and no OCV derate, so the level above adds its own. A view times one" \
    "mode only, and scan_mode and scan_en must hold that mode's values."

set handle [open $folder/MANIFEST w]
puts $handle [join $lines \n]
close $handle
puts "manifest: [dict size $contents] files, run $run, commit [string range $commit 0 6] ($tree)"
