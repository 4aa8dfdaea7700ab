#!/usr/bin/env tclsh
# Four-state reset simulation of edenton_trg in Icarus Verilog

set root [file normalize [file join [file dirname [info script]] .. ..]]
cd $root

set file_list rtl/files.f
set patches {}
set defines {}
set seconds 600

proc finish {status message} {
  puts "$status four_state_reset: $message"
  exit [expr {$status eq "PASS" ? 0 : 1}]
}

# Runs a command and returns its output. A non-zero exit status fails the check.
proc run {what args} {
  if {[catch {exec {*}$args 2>@1} output options]} {
    set code [dict get $options -errorcode]
    if {[lindex $code 0] ne "CHILDSTATUS"} {
      puts $output
      finish FAIL "$what could not run ($code)"
    }
    puts $output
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
    -gate_enables {
      lappend defines -DGATE_ENABLES
    }
    default {
      if {[string match -* $option]} {
        finish FAIL "usage: four_state_reset.tcl ?-gate_enables? ?-patch FILE ...? ?FILE_LIST?"
      }
      set file_list $option
    }
  }
}

# Tools
foreach tool {iverilog vvp timeout} {
  if {[auto_execok $tool] eq ""} {
    finish FAIL "$tool not found"
  }
}

# Design files
if {![file exists $file_list]} {
  finish FAIL "file list $file_list not found"
}
set design {}
set handle [open $file_list]
foreach line [split [read $handle] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string match //* $line] || [string match #* $line]} {
    continue
  }
  if {![file exists $line]} {
    finish FAIL "design file $line not found"
  }
  lappend design $line
}
close $handle
if {[llength $design] == 0} {
  finish FAIL "file list $file_list names no file"
}

set work build/scripts/four_state_reset
if {[llength $patches] > 0} {
  set work build/scripts/four_state_reset/[file rootname [file tail [lindex $patches end]]]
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
    run "patch $patch" patch -p1 --forward --batch -d [file join $work design] -i [file normalize $patch]
  }
  set design $copied
}

# Kit cell models
set cells $work/kit_cells.v
if {[catch {
  source scripts/kit_models.tcl
  kit_models $cells scripts/four_state_reset/four_state_reset.tcl
} message]} {
  finish FAIL $message
}

# Compile
# Icarus warns about sensitivity to constant part selects, which only widens
# an always_comb's sensitivity, and about ifnone paths in the kit's specify
# blocks, which carry no delay here. Every other complaint fails the check.
set bench scripts/four_state_reset/four_state_reset_tb.sv
set output [run "iverilog" timeout $seconds iverilog -g2012 {*}$defines -o $work/sim.vvp -s four_state_reset_tb $bench {*}$design $cells]
foreach line [split $output "\n"] {
  if {[regexp {sorry: constant selects in always_\* processes} $line]
      || [regexp {sorry: ifnone with an edge-sensitive path} $line]} {
    continue
  }
  if {[regexp -nocase {error|sorry} $line]} {
    puts $output
    finish FAIL "iverilog: $line"
  }
}

# Simulate
set output [run "vvp" timeout $seconds vvp -n $work/sim.vvp]
set handle [open $work/sim.log w]
puts $handle $output
close $handle

# Result
set result ""
set figure ""
foreach line [split $output "\n"] {
  if {$line eq ""} {
    continue
  }
  puts $line
  switch -regexp -matchvar match -- $line {
    {^(NOTE|UNKNOWN) } {}
    {^FIGURE four_state_unknown_samples ([0-9]+)$} {
      set figure [lindex $match 1]
    }
    {^(PASS|FAIL) four_state_reset: } {
      set result [lindex $match 1]
    }
    default {
      finish FAIL "unexpected line from the simulation: $line"
    }
  }
}

if {$figure eq "" || $result eq ""} {
  finish FAIL "the simulation gave no result"
}
if {$result eq "PASS" && $figure == 0} {
  finish PASS "unknown samples $figure"
}
finish FAIL "unknown samples $figure"
