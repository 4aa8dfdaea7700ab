#!/usr/bin/env tclsh
# Timing-recovery loop latency of edenton_trg in Verilator

set root [file normalize [file join [file dirname [info script]] .. ..]]
cd $root

set file_list rtl/files.f
set netlist ""
set patches {}
set case_750 tests/cases/w750p_ch0
set case_100 tests/cases/t1_100
set seconds 1200
set copies ""
set steps 15

proc finish {status message} {
  puts "$status loop_latency: $message"
  exit [expr {$status eq "PASS" ? 0 : 1}]
}

# Runs a command and returns its output. A non-zero exit status fails the check.
proc run {what log args} {
  set failed [catch {exec {*}$args 2>@1} output options]
  if {$log ne ""} {
    set handle [open $log w]
    puts $handle $output
    close $handle
  }
  if {$failed} {
    set code [dict get $options -errorcode]
    puts [join [lrange [split $output "\n"] end-30 end] "\n"]
    if {[lindex $code 0] eq "CHILDKILLED"} {
      finish FAIL "$what was killed by [lindex $code 2]"
    }
    if {[lindex $code 0] ne "CHILDSTATUS"} {
      finish FAIL "$what could not run ($code)"
    }
    if {[lindex $code 2] == 124} {
      finish FAIL "$what timed out"
    }
    finish FAIL "$what exited with status [lindex $code 2]"
  }
  return $output
}

# Arguments
while {[llength $argv] > 0} {
  set argv [lassign $argv option]
  switch -- $option {
    -patch {
      set argv [lassign $argv patch]
      lappend patches $patch
    }
    -case750 {
      set argv [lassign $argv case_750]
    }
    -case100 {
      set argv [lassign $argv case_100]
    }
    -copies {
      set argv [lassign $argv copies]
    }
    -netlist {
      set argv [lassign $argv netlist]
    }
    default {
      if {[string match -* $option]} {
        finish FAIL "usage: loop_latency.tcl ?-case750 DIR? ?-case100 DIR? ?-copies N? ?-netlist FILE? ?-patch FILE ...? ?FILE_LIST?"
      }
      set file_list $option
    }
  }
}

# Copies of the design in one model
# Each copy of the netlist costs Verilator more than a gigabyte and adds to the
# build time, so a netlist model holds the reference and one stepped copy, and
# each step is made in a run of its own.
if {$copies eq ""} {
  set copies [expr {$netlist eq "" ? $steps + 1 : 2}]
}
if {![string is integer -strict $copies] || $copies < 2 || $copies > $steps + 1} {
  finish FAIL "-copies needs a whole number from 2 to [expr {$steps + 1}]"
}

# Tools
foreach tool {verilator timeout make} {
  if {[auto_execok $tool] eq ""} {
    finish FAIL "$tool not found"
  }
}

# Cases
foreach case_dir [list $case_750 $case_100] {
  foreach name {adc.hex setup.hex case.txt} {
    if {![file exists $case_dir/$name]} {
      finish FAIL "$case_dir/$name not found"
    }
  }
}

# Design files
# A netlist replaces the RTL, and only the macro models after the comment
# line of the file list are read with it.
if {![file exists $file_list]} {
  finish FAIL "file list $file_list not found"
}
set design {}
if {$netlist ne ""} {
  if {![file exists $netlist]} {
    finish FAIL "netlist $netlist not found"
  }
  lappend design $netlist
}
set model_section 0
set handle [open $file_list]
foreach line [split [read $handle] "\n"] {
  set line [string trim $line]
  if {[string match //* $line]} {
    set model_section 1
    continue
  }
  if {$line eq "" || [string match #* $line] || ($netlist ne "" && !$model_section)} {
    continue
  }
  if {![file exists $line]} {
    finish FAIL "design file $line not found"
  }
  lappend design $line
}
close $handle
if {[llength $design] == 0 || ($netlist ne "" && [llength $design] == 1)} {
  finish FAIL "file list $file_list names no [expr {$netlist ne "" ? "macro model" : "file"}]"
}

set work build/scripts/loop_latency
if {$netlist ne ""} {
  set work build/scripts/loop_latency_[file rootname [file tail $netlist]]
}
if {[llength $patches] > 0} {
  append work /[file rootname [file tail [lindex $patches end]]]
}
file delete -force $work
file mkdir $work

# Patched copy
# A patch is applied to a copy of the design under build/, never to the checkout.
if {[llength $patches] > 0} {
  if {[auto_execok patch] eq ""} {
    finish FAIL "patch not found"
  }
  set copied {}
  foreach path $design {
    file mkdir [file join $work design [file dirname $path]]
    file copy $path [file join $work design $path]
    lappend copied [file join $work design $path]
  }
  foreach patch $patches {
    if {![file exists $patch]} {
      finish FAIL "patch $patch not found"
    }
    run "patch $patch" "" patch -p1 --forward --batch -d [file join $work design] -i [file normalize $patch]
  }
  set design $copied
}

# Kit cell models
# A netlist needs the flops' primitives replaced by registers, and RTL uses
# the same models for its clock cells.
set cells $work/kit_cells.v
if {[catch {
  source scripts/kit_models.tcl
  kit_models $cells scripts/loop_latency/loop_latency.tcl -flop_registers
} message]} {
  finish FAIL $message
}

# NCO position and coefficient table access
# RTL keeps the register as one variable, which the bench writes directly. A
# flat netlist keeps one flop per bit, named after the register, so the bench
# forces their outputs for one cycle instead. The coefficient table is the
# memory of the macro model in both.
set design_text ""
foreach path $design {
  set handle [open $path]
  append design_text [read $handle] "\n"
  close $handle
}
set access $work/design_access.svh
set handle [open $access w]
if {[regexp {\mmodule\s+trg_nco\M} $design_text]} {
  puts $handle "// Generated by scripts/loop_latency/loop_latency.tcl for RTL"
  foreach channel {0 1} {
    puts $handle "`define NCO_POSITION_$channel dut.u_ch$channel.u_nco.position"
    puts $handle "`define STEP_POSITION_$channel\(scope, value\) scope.dut.u_ch$channel.u_nco.position = value;"
    puts $handle "`define RELEASE_POSITION_$channel\(scope\)"
    puts $handle "`define COEFFICIENT_TABLE_$channel dut.u_ch$channel.u_coef_table.u_macro.memory"
  }
} else {
  set flops [regexp -all -inline -lineanchor {^\s*(\S+)\s+\\(u_ch([01])\.u_nco\.position\[([0-9]+)\]\S*)\s*\(([^;]*)\);} $design_text]
  array set pin {}
  foreach {all cell name channel bit connections} $flops {
    if {![regexp {^(DFF|SDF)} $cell]} {
      continue
    }
    set pin($channel,$bit) [list $name [expr {[regexp {\.QN\s*\(} $connections] ? "QN" : "Q"}]]
  }
  puts $handle "// Generated by scripts/loop_latency/loop_latency.tcl for a netlist"
  foreach channel {0 1} {
    set reads {}
    set forces {}
    set releases {}
    for {set bit 24} {$bit >= 0} {incr bit -1} {
      if {![info exists pin($channel,$bit)]} {
        finish FAIL "no flop for u_ch$channel.u_nco.position\[$bit\] in the netlist"
      }
      lassign $pin($channel,$bit) name output
      set invert [expr {$output eq "QN" ? "~" : ""}]
      lappend reads "${invert}dut.\\$name .$output"
      lappend forces "force scope.dut.\\$name .$output = ${invert}value\[$bit\];"
      lappend releases "release scope.dut.\\$name .$output;"
    }
    puts $handle "`define NCO_POSITION_$channel \{[join $reads {, }]\}"
    puts $handle "`define STEP_POSITION_$channel\(scope, value\) [join $forces { }]"
    puts $handle "`define RELEASE_POSITION_$channel\(scope\) [join $releases { }]"
    set pattern [format {^\s*fakeram_256x64\s+\\(u_ch%d\.u_coef_table\S*)\s} $channel]
    if {![regexp -line $pattern $design_text -> table]} {
      finish FAIL "no coefficient table macro for u_ch$channel in the netlist"
    }
    puts $handle "`define COEFFICIENT_TABLE_$channel dut.\\$table .memory"
  }
}
close $handle

# Build
# On a netlist, Verilator's DFG pass and optimized C++ would take minutes
# each, while the runs take seconds either way.
set bench scripts/loop_latency/loop_latency_tb.sv
set compile {}
if {$netlist ne ""} {
  set compile {-fno-dfg -CFLAGS -O0}
}
set started [clock seconds]
run "verilator" $work/build.log timeout $seconds verilator --binary --timing -j 4 --threads 1 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -I$work -GCOPIES=$copies --top-module loop_latency_tb -Mdir $work/obj -o loop_latency_tb \
  {*}$compile $bench {*}$design $cells
set built [clock seconds]

# Simulate
# Copy 0 of each run is the reference, and the other copies make the next
# steps in order, so the runs together make every step once.
set injections {}
set errors 0
set runs 0
for {set first 1} {$first <= $steps} {incr first [expr {$copies - 1}]} {
  set output [run "simulation from step $first" $work/sim_$first.log timeout $seconds $work/obj/loop_latency_tb \
    +case0=$case_750 +case1=$case_100 +first_step=$first]
  incr runs
  set ended 0
  foreach line [split $output "\n"] {
    if {$line eq ""} {
      continue
    }
    puts $line
    switch -regexp -matchvar match -- $line {
      {^NOTE } {}
      {^- } {}
      {^INJECTION channel ([01]) step [0-9]+: cycle -?[0-9]+, next symbol after (-?[0-9]+) cycles, ([a-z ]+), latency (-?[0-9]+)$} {
        lappend injections [lrange $match 1 end]
      }
      {^ERROR } {
        incr errors
      }
      {^END$} {
        set ended 1
      }
      default {
        finish FAIL "unexpected line from the simulation: $line"
      }
    }
  }
  if {!$ended} {
    finish FAIL "the simulation from step $first gave no result"
  }
}
set simulated [clock seconds]
if {[llength $injections] != 2 * $runs * ($copies - 1)} {
  finish FAIL "[llength $injections] step results from $runs runs, [expr {2 * $runs * ($copies - 1)}] wanted"
}

# Summary
# Data can only delay the response, for example a zero decision next to the
# stepped symbol. So each class of step, by the cycles to the next symbol, is
# judged by its quickest response, and the latency is the slowest of those
# classes.
set names {"750 MBd, MAIN_TAP 1" "100BASE-T1, MAIN_TAP 0"}
foreach channel {0 1} {
  set quickest [dict create]
  foreach item $injections {
    lassign $item step_channel gap outcome latency
    if {$step_channel == $channel && $latency > 0
        && (![dict exists $quickest $gap] || $latency < [dict get $quickest $gap])} {
      dict set quickest $gap $latency
    }
  }
  foreach item $injections {
    lassign $item step_channel gap outcome latency
    if {$step_channel == $channel && $gap > 0 && ![dict exists $quickest $gap]} {
      puts "ERROR channel $channel: no loop response for symbols followed by a gap of $gap cycles"
      incr errors
    }
  }
  set figure($channel) -1
  foreach gap [lsort -integer [dict keys $quickest]] {
    set latency [dict get $quickest $gap]
    puts "NOTE channel $channel ([lindex $names $channel]): next symbol after $gap cycles, latency $latency"
    set figure($channel) [expr {max($figure($channel), $latency)}]
  }
  if {$figure($channel) < 0} {
    puts "ERROR channel $channel: no step gave a loop response"
    incr errors
  }
}
puts "NOTE [expr {[llength $injections] / 2}] steps a channel in $runs runs of $copies copies, build [expr {$built - $started}] s, simulation [expr {$simulated - $built}] s"
puts "FIGURE loop_latency_cycles_100base_t1 $figure(1)"
puts "FIGURE loop_latency_cycles $figure(0)"

if {$errors == 0 && $figure(0) > 0 && $figure(0) <= 14} {
  finish PASS "loop_latency_cycles $figure(0), limit 14"
}
finish FAIL "loop_latency_cycles $figure(0), limit 14"
