#!/usr/bin/env tclsh
# Idle standard-cell power of the final edenton_trg layout against full load

# A Tcl error, too, must end in a FAIL line, so the script runs itself once
# inside a catch.
if {![info exists inside]} {
  set inside 1
  if {[catch {source [info script]} message]} {
    puts "FAIL idle_power: script error: $message"
    exit 1
  }
  exit 0
}

set root [file normalize [file join [file dirname [info script]] .. ..]]
cd $root

set netlist build/flow/results/final.v
set database build/flow/results/final.odb
set run build/signoff/full
set edits {}
set report ""
set seconds 1200
set limit_percent 15.0
set least_annotated_percent 95.0
set settle_cycles 500
set window_cycles 2000

proc finish {status message} {
  global report
  if {$report ne "" && [file exists $report]} {
    set handle [open $report a]
    puts $handle "$status idle_power: $message"
    close $handle
  }
  puts "$status idle_power: $message"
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
set usage "usage: idle_power.tcl ?-report FILE? ?-edit FILE ...? ?SIGNOFF_RUN?"
while {[llength $argv] > 0} {
  set argv [lassign $argv option]
  switch -- $option {
    -edit {
      set argv [lassign $argv edit]
      lappend edits $edit
    }
    -report {
      set argv [lassign $argv report]
    }
    default {
      if {[string match -* $option]} {
        finish FAIL $usage
      }
      set run $option
    }
  }
}

# Tools
foreach tool {verilator openroad timeout sha256sum} {
  if {[auto_execok $tool] eq ""} {
    finish FAIL "$tool not found"
  }
}
package require json

# Layout
foreach path [list $netlist $database] {
  if {![file exists $path]} {
    finish FAIL "$path not found"
  }
}

# Full load
# The sign-off run's power figures include the macros, which are taken out.
set json_path $run/report.json
if {![file exists $json_path]} {
  finish FAIL "sign-off report $json_path not found"
}
set handle [open $json_path]
set signoff [json::json2dict [read $handle]]
close $handle
if {![dict exists $signoff checks power status] || [dict get $signoff checks power status] ne "pass"} {
  finish FAIL "the power check of $json_path did not pass, so its full-load figure is not usable"
}
foreach key {power_mw macro_power_mw} {
  if {![dict exists $signoff figures $key] || ![string is double -strict [dict get $signoff figures $key]]} {
    finish FAIL "$json_path has no figure $key"
  }
}
set full_mw [expr {[dict get $signoff figures power_mw] - [dict get $signoff figures macro_power_mw]}]
if {$full_mw <= 0} {
  finish FAIL "full-load standard-cell power of $full_mw mW from $json_path"
}

# The run must have judged this very database, and its typical parasitics
# are then the ones for this layout.
if {![dict exists $signoff inputs $database]} {
  finish FAIL "$json_path records no hash of $database"
}
set hash [lindex [run "sha256sum" "" sha256sum $database] 0]
if {$hash ne [dict get $signoff inputs $database]} {
  finish FAIL "$database has changed since the sign-off run $run"
}
set spef $run/parasitics/TT.spef
if {![file exists $spef]} {
  finish FAIL "typical parasitics $spef not found"
}

# Clock periods of the functional mode, in ps
set handle [open constraints/func.sdc]
set sdc [read $handle]
close $handle
foreach clock {clk_smp clk_acq hclk} {
  if {![regexp -line "^create_clock -name $clock -period (\[0-9\]+) " $sdc -> period($clock)]} {
    finish FAIL "constraints/func.sdc has no integer period for $clock"
  }
}

# Work folder
set work build/scripts/idle_power/[file rootname [file tail $netlist]]
if {[llength $edits] > 0} {
  append work _[file rootname [file tail [lindex $edits end]]]
}
file delete -force $work
file mkdir $work
if {$report eq ""} {
  set report $work/idle_power.rpt
}
set handle [open $report w]
puts $handle "idle_power: [file tail $netlist] and [file tail $database] against $run"
close $handle

# Netlist, and the edits of a bad case
# An edit script changes the variable text; the edited copy goes under build/.
set handle [open $netlist]
set text [read $handle]
close $handle
foreach edit $edits {
  if {![file exists $edit]} {
    finish FAIL "edit $edit not found"
  }
  if {[catch {source $edit} message]} {
    finish FAIL "edit $edit: $message"
  }
}
set simulated $work/netlist.v
set handle [open $simulated w]
puts -nonewline $handle $text
close $handle
unset text

# SRAM models, after the comment line of the file list
set macro_models {}
set after_comment 0
set handle [open rtl/files.f]
foreach line [split [read $handle] "\n"] {
  set line [string trim $line]
  if {[string match //* $line]} {
    set after_comment 1
  } elseif {$after_comment && $line ne ""} {
    lappend macro_models $line
  }
}
close $handle
if {[llength $macro_models] == 0} {
  finish FAIL "rtl/files.f lists no SRAM model after its comment line"
}

# Cell models
# The kit ships its behavioural models for RVT only. The cells' functions do
# not depend on the threshold, so we rename a copy for LVT and SLVT; the
# primitives they share are written once. Every flop output gets a 10 ps
# delay: with zero-delay clock buffers, a flop behind a deeper branch of the
# tree would otherwise take its neighbour's new value in the same edge.
set flow_home [expr {[info exists env(FLOW_HOME)] ? $env(FLOW_HOME) : "/opt/orfs/flow"}]
set kit_models [lsort [glob -nocomplain $flow_home/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v]]
if {[llength $kit_models] == 0} {
  finish FAIL "no ASAP7 cell models under $flow_home"
}
lappend kit_models $flow_home/platforms/asap7/verilog/stdcell/empty.v
set kit_lines {}
foreach path $kit_models {
  set handle [open $path]
  lappend kit_lines {*}[split [read $handle] "\n"]
  close $handle
}
set models $work/kit_cells.v
set handle [open $models w]
puts $handle "// Generated by scripts/idle_power/idle_power.tcl from the ASAP7 kit's RVT models"
foreach vt {R L SL} {
  set module ""
  set in_primitive 0
  foreach line $kit_lines {
    if {[regexp {^\s*primitive\M} $line]} {
      set in_primitive 1
    }
    if {$in_primitive} {
      if {$vt eq "R"} {
        puts $handle $line
      }
      if {[regexp {^\s*endprimitive\M} $line]} {
        set in_primitive 0
      }
      continue
    }
    set line [regsub -all {_ASAP7_75t_R\M} $line "_ASAP7_75t_$vt"]
    regexp {^\s*module\s+([A-Za-z0-9_]+)} $line -> module
    if {[regexp {^(DFF|SDF)} $module]} {
      set line [regsub {^(\s*)buf \((QN?),} $line {\1buf #(0.01) (\2,}]
    }
    puts $handle $line
  }
}
close $handle

# Idle simulation
# Only the netlist's own nets are traced. A trace of every cell model's ports
# and insides took half again as long to build and three times as long to
# run. Synthesis names most nets _N_, hence the underscore option.
set config $work/trace.vlt
set handle [open $config w]
puts $handle "`verilator_config"
foreach path [list $models {*}$macro_models] {
  puts $handle "tracing_off -file \"$path\""
}
close $handle

# The dump holds the window alone, so its activity is the idle activity.
set started [clock seconds]
set bench scripts/idle_power/idle_power_tb.sv
run "verilator" $work/build.log timeout $seconds verilator --binary --timing --trace --trace-underscore -j 4 --threads 1 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --top-module idle_power_tb $config \
  -GSMP_PERIOD_PS=$period(clk_smp) -GACQ_PERIOD_PS=$period(clk_acq) -GHCLK_PERIOD_PS=$period(hclk) \
  -GSETTLE=$settle_cycles -GWINDOW=$window_cycles \
  -Mdir $work/obj -o idle_power_tb -CFLAGS -O0 $bench $simulated $models {*}$macro_models
set built [clock seconds]
set vcd $work/idle.vcd
set output [run "simulation" $work/sim.log timeout $seconds $work/obj/idle_power_tb +dump=$vcd]
set simulated_at [clock seconds]
if {![regexp -line {^DONE ([0-9]+) cycles dumped} $output -> dumped] || $dumped != $window_cycles || ![file exists $vcd]} {
  finish FAIL "the simulation gave no dump of $window_cycles cycles"
}

# Power
set output [run "openroad" $work/power.log env DATABASE=$database SPEF=$spef VCD=$vcd SCOPE=idle_power_tb/dut \
  REPORT=$report FLOW_HOME=$flow_home timeout $seconds \
  openroad -no_init -no_splash -exit -threads 4 scripts/idle_power/power.tcl]
set measured_at [clock seconds]
foreach key {pins annotated total_mw macro_mw clock_mw} {
  if {![regexp -line "^idle_power $key (\\S+)\$" $output -> figure($key)] || ![string is double -strict $figure($key)]} {
    finish FAIL "no figure $key from OpenROAD (see $work/power.log)"
  }
}

# Results
set annotated_percent [expr {100.0 * $figure(annotated) / $figure(pins)}]
set idle_mw [expr {$figure(total_mw) - $figure(macro_mw)}]
set percent [expr {100.0 * $idle_mw / $full_mw}]
set lines [list \
  [format "annotated pins: %d of %d, %.2f%% (at least %.0f%%)" $figure(annotated) $figure(pins) $annotated_percent $least_annotated_percent] \
  [format "idle: total %.3f mW, macros %.3f mW, standard cells %.3f mW, of which clock network %.3f mW (%.1f%%)" \
    $figure(total_mw) $figure(macro_mw) $idle_mw $figure(clock_mw) [expr {100.0 * $figure(clock_mw) / $idle_mw}]] \
  [format "full load (%s): total %.3f mW, macros %.3f mW, standard cells %.3f mW" $run \
    [dict get $signoff figures power_mw] [dict get $signoff figures macro_power_mw] $full_mw] \
  "build [expr {$built - $started}] s, simulation [expr {$simulated_at - $built}] s, power [expr {$measured_at - $simulated_at}] s"]
set handle [open $report a]
puts $handle [join $lines "\n"]
close $handle
puts [join $lines "\n"]
puts "report: $report"
if {$annotated_percent < $least_annotated_percent} {
  finish FAIL [format "only %.2f%% of %d pins annotated from the idle dump" $annotated_percent $figure(pins)]
}
set figure_text [format "idle %.3f mW of full load %.3f mW, %.2f%%, limit %.0f%%" $idle_mw $full_mw $percent $limit_percent]
if {$percent > $limit_percent} {
  finish FAIL $figure_text
}
finish PASS $figure_text
