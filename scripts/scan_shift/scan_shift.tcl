#!/usr/bin/env tclsh
# Scan shift through every chain of an edenton_trg netlist in Verilator

# A Tcl error, too, must end in a FAIL line, so the script runs itself once
# inside a catch.
if {![info exists inside]} {
  set inside 1
  if {[catch {source [info script]} message]} {
    puts "FAIL scan_shift: script error: $message"
    exit 1
  }
  exit 0
}

set root [file normalize [file join [file dirname [info script]] .. ..]]
cd $root

set report build/flow/reports/6_scan_chains.rpt
set edits {}
set netlist ""
set seconds 1800
set chains 16

proc finish {status message} {
  puts "$status scan_shift: $message"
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
      if {[string match -* $option] || $netlist ne ""} {
        finish FAIL "usage: scan_shift.tcl ?-report FILE? ?-edit FILE ...? NETLIST"
      }
      set netlist $option
    }
  }
}
if {$netlist eq ""} {
  finish FAIL "usage: scan_shift.tcl ?-report FILE? ?-edit FILE ...? NETLIST"
}

# Tools
foreach tool {verilator timeout} {
  if {[auto_execok $tool] eq ""} {
    finish FAIL "$tool not found"
  }
}

# Stitch report
# Names in the report escape brackets, as the database does.
proc plain_name {name} {
  string map {"\\\[" "\[" "\\\]" "\]"} $name
}
if {![file exists $report]} {
  finish FAIL "stitch report $report not found"
}
set handle [open $report]
set lines [split [string trimright [read $handle] "\n"] "\n"]
close $handle
set expected [dict create]
set reported_lockups ""
foreach line $lines {
  if {[regexp {^chain domain +flops +lockups +first +last$} $line]} {
    continue
  }
  if {[regexp {^ *([0-9]+) +(\S+) +([0-9]+) +([0-9]+) +(\S+) +(\S+)$} $line -> chain domain length lockups first last]} {
    dict set expected $chain [list $domain $length $lockups [plain_name $first] [plain_name $last]]
    continue
  }
  if {[regexp {^lockup latches ([0-9]+)$} $line -> reported_lockups]} {
    continue
  }
  finish FAIL "unparsed line in $report: $line"
}
for {set chain 0} {$chain < $chains} {incr chain} {
  if {![dict exists $expected $chain]} {
    finish FAIL "$report has no chain $chain"
  }
}
if {[dict size $expected] != $chains || $reported_lockups eq ""} {
  finish FAIL "$report lists [dict size $expected] chains, $chains wanted, or no lockup total"
}

# Work folder
if {![file exists $netlist]} {
  finish FAIL "netlist $netlist not found"
}
set work build/scan_shift/[file rootname [file tail $netlist]]
if {[llength $edits] > 0} {
  append work _[file rootname [file tail [lindex $edits end]]]
}
file delete -force $work
file mkdir $work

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
set original $text

# Parse
# Statements end at a semicolon. An escaped name ends at white space, so one
# holding a semicolon would break a statement, and the parse would then fail.
proc net_name {token} {
  set token [string trim $token]
  if {[string index $token 0] eq "\\"} {
    return [string range $token 1 end]
  }
  return $token
}

set text [regsub -all {/\*.*?\*/} $text ""]
set text [regsub -all -line {//.*$} $text ""]
set modules 0
set cells [dict create]
array set cell_of {}
array set pins_of {}
array set net_pins {}
array set ports {}
set statement_count 0
foreach statement [split $text ";"] {
  set statement [string trim $statement]
  if {$statement eq ""} {
    continue
  }
  incr statement_count
  # endmodule has no semicolon, so it heads the next statement
  while {[regexp {^endmodule\s*(.*)$} $statement -> statement]} {}
  if {$statement eq ""} {
    continue
  }
  if {[regexp {^module\s+(\S+)\s*\(} $statement -> module]} {
    if {$module ne "edenton_trg" || [incr modules] > 1} {
      finish FAIL "netlist holds module $module; one flat edenton_trg wanted"
    }
    continue
  }
  if {[regexp {^(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)$} $statement -> direction high low name]} {
    set name [net_name $name]
    if {$high eq ""} {
      set ports($name) $direction
    } else {
      for {set bit $low} {$bit <= $high} {incr bit} {
        set ports($name\[$bit\]) $direction
      }
    }
    continue
  }
  if {[regexp {^wire\s+(?:\[\d+:\d+\]\s+)?\S+$} $statement]} {
    continue
  }
  if {[regexp {^assign\s+(\\\S+\s|[^\s=]+)\s*=\s*(\\\S+\s|[^\s=]+)$} $statement -> left right]} {
    set name assign_[incr assign_count]
    set cell_of($name) assign
    set pins_of($name) [list Y [net_name $left] A [net_name $right]]
    lappend net_pins([net_name $right]) [list $name A]
    continue
  }
  if {[regexp {^([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)$} $statement -> cell name connections]} {
    set name [net_name $name]
    if {[info exists cell_of($name)]} {
      finish FAIL "instance $name appears twice in the netlist"
    }
    set cell_of($name) $cell
    dict incr cells $cell
    set pins {}
    set rest [string trim $connections]
    while {$rest ne ""} {
      if {![regexp {^\.([A-Za-z0-9_]+)\s*\(\s*(\\\S+\s|\{[^\}]*\}|[^\s(){}]*)\s*\)\s*(?:,\s*)?(.*)$} $rest -> pin net rest]} {
        finish FAIL "unparsed connection of $name: [string range $rest 0 80]"
      }
      if {[string index $net 0] eq "\{"} {
        # Bus pin: bits from the most significant down
        set bits [split [string trim $net "{} \n"] ","]
        set bit [llength $bits]
        foreach item $bits {
          incr bit -1
          set item [net_name $item]
          lappend pins $pin\[$bit\] $item
          lappend net_pins($item) [list $name $pin\[$bit\]]
        }
      } elseif {$net ne ""} {
        set net [net_name $net]
        lappend pins $pin $net
        lappend net_pins($net) [list $name $pin]
      }
      set rest [string trim $rest]
    }
    set pins_of($name) $pins
    continue
  }
  finish FAIL "unparsed statement in $netlist: [string range $statement 0 120]"
}
if {$modules != 1} {
  finish FAIL "no module edenton_trg in $netlist"
}
foreach port {scan_clk scan_en scan_mode smp_rst_n acq_rst_n hresetn} {
  if {![info exists ports($port)] || $ports($port) ne "input"} {
    finish FAIL "netlist has no input $port"
  }
}
for {set chain 0} {$chain < $chains} {incr chain} {
  if {![info exists ports(scan_in\[$chain\])] || ![info exists ports(scan_out\[$chain\])]} {
    finish FAIL "netlist has no scan_in\[$chain\] or scan_out\[$chain\]"
  }
}

# Names both of an instance and of a net
# Verilog keeps the two in one name space, so Verilator refuses such a netlist.
# The instance is renamed in the simulated copy, which changes no connection.
set clashes {}
foreach name [array names cell_of] {
  if {[info exists net_pins($name)] || [info exists ports($name)]} {
    lappend clashes $name
  }
}
foreach name [lsort $clashes] {
  if {![regexp {^[A-Za-z_][A-Za-z0-9_]*$} $name]} {
    finish FAIL "instance $name shares its name with a net"
  }
  set count [regsub -line "^(\\s*$cell_of($name)\\s+)$name\\M" $original "\\1${name}_cell" original]
  if {$count != 1} {
    finish FAIL "instance $name, also a net name, found $count times"
  }
  puts "NOTE instance $name shares its name with a net; renamed ${name}_cell for Verilator"
}
set simulated $work/netlist.v
set handle [open $simulated w]
puts -nonewline $handle $original
close $handle
unset original

# Chain trace
# From a net, the path goes on through buffers, inverters, lockup latches and
# assignments to the next flop's SI, or to a scan_out port. Any other cell
# ends it.
proc kind {cell} {
  switch -regexp -- $cell {
    {^assign$} -
    {^BUF} -
    {^HB[0-9]} {return buffer}
    {^INV} {return inverter}
    {^D[HL]L} {return latch}
    {^SDF} {return flop}
  }
  return other
}
proc pin_net {inst pin} {
  if {![dict exists $::pins_of($inst) $pin]} {
    return ""
  }
  dict get $::pins_of($inst) $pin
}

# Ends reached from a net: {flop instance or port, inverters, latches, buffers}
proc reach {net} {
  set ends {}
  set queue [list [list $net 0 0 0]]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net inverters latches buffers
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    if {[regexp {^scan_out\[[0-9]+\]$} $net] && [info exists ::ports($net)]} {
      lappend ends [list $net $inverters $latches $buffers]
    }
    if {![info exists ::net_pins($net)]} {
      continue
    }
    foreach sink $::net_pins($net) {
      lassign $sink inst pin
      set cell $::cell_of($inst)
      switch -- [kind $cell]/$pin {
        buffer/A {
          lappend queue [list [pin_net $inst Y] $inverters $latches [expr {$buffers + 1}]]
        }
        inverter/A {
          lappend queue [list [pin_net $inst Y] [expr {$inverters + 1}] $latches $buffers]
        }
        latch/D {
          lappend queue [list [pin_net $inst Q] $inverters [expr {$latches + 1}] $buffers]
        }
        flop/SI {
          lappend ends [list $inst $inverters $latches $buffers]
        }
      }
    }
  }
  return $ends
}

set traced [dict create]
set in_chain [dict create]
for {set chain 0} {$chain < $chains} {incr chain} {
  set flops {}
  set inverters 0
  set latches 0
  set buffers 0
  set problem ""
  set net scan_in\[$chain\]
  while {1} {
    set ends [reach $net]
    if {[llength $ends] == 0} {
      set problem "the path after [expr {[llength $flops] ? "flop [lindex $flops end]" : "scan_in\[$chain\]"}] reaches no scan input or scan_out"
      break
    }
    if {[llength $ends] > 1} {
      set problem "the path after [expr {[llength $flops] ? "flop [lindex $flops end]" : "scan_in\[$chain\]"}] forks to [join [lmap end $ends {lindex $end 0}] {, }]"
      break
    }
    lassign [lindex $ends 0] end more_inverters more_latches more_buffers
    incr inverters $more_inverters
    incr latches $more_latches
    incr buffers $more_buffers
    if {[string match scan_out* $end]} {
      if {$end ne "scan_out\[$chain\]"} {
        set problem "the chain ends at $end"
      }
      break
    }
    if {[dict exists $in_chain $end]} {
      set problem "flop $end is reached a second time"
      break
    }
    dict set in_chain $end $chain
    lappend flops $end
    set net [pin_net $end QN]
    if {$net eq ""} {
      set problem "flop $end has no QN net"
      break
    }
  }
  # Each flop's QN inverts once, and so does each inverter on the path.
  set inverted [expr {([llength $flops] + $inverters) % 2}]
  dict set traced $chain [list $flops $inverters $latches $buffers $inverted $problem]
}

# Flops outside every chain
set loose {}
foreach name [array names cell_of] {
  if {[kind $cell_of($name)] eq "flop" && ![dict exists $in_chain $name]} {
    lappend loose $name
  }
}

# Cell models
set models $work/kit_cells.v
if {[catch {
  source scripts/kit_models.tcl
  kit_models $models scripts/scan_shift/scan_shift.tcl -netlist -flop_delay 0.01
} names]} {
  finish FAIL $names
}
set modeled [dict create]
foreach name $names {
  dict set modeled $name 1
}
set macro_models [lsort [glob -nocomplain rtl/models/*.sv]]
foreach path $macro_models {
  set handle [open $path]
  foreach {all name} [regexp -all -inline -line {^\s*module\s+([A-Za-z0-9_]+)} [read $handle]] {
    dict set modeled $name 1
  }
  close $handle
}
dict for {cell count} $cells {
  if {![dict exists $modeled $cell]} {
    finish FAIL "no model for cell $cell ($count instances)"
  }
}

# DUT connections
set clocks {clk_smp clk_acq hclk}
set high {scan_mode scan_en smp_rst_n acq_rst_n hresetn}
set connections {}
set widths [dict create]
set directions [dict create]
foreach name [lsort [array names ports]] {
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
    dict set widths $base [expr {max($bit + 1, [expr {[dict exists $widths $base] ? [dict get $widths $base] : 0}])}]
    dict set directions $base $ports($name)
  } else {
    dict set widths $name 0
    dict set directions $name $ports($name)
  }
}
dict for {name width} $widths {
  set direction [dict get $directions $name]
  if {$name in {scan_clk scan_in scan_out}} {
    lappend connections "    .$name\($name\)"
  } elseif {$direction eq "input"} {
    set value [expr {$name in $high ? "1'b1" : "'0"}]
    lappend connections "    .$name\($value\)"
  } else {
    lappend connections "    .$name\(\)"
  }
}
set handle [open $work/dut.svh w]
puts $handle "// Generated by scripts/scan_shift/scan_shift.tcl"
puts $handle "  edenton_trg dut (\n[join $connections ",\n"]\n  );"
close $handle

# Pattern
# Each chain gets its own pseudo-random bits, a hash of chain and cycle, so no
# chain's sequence is a shifted copy of another's.
set longest 0
dict for {chain item} $expected {
  set longest [expr {max($longest, [lindex $item 1])}]
}
dict for {chain item} $traced {
  set longest [expr {max($longest, [llength [lindex $item 0]])}]
}
set cycles [expr {2 * $longest + 64}]
proc pattern_bit {chain cycle} {
  set mask 0xFFFFFFFFFFFFFFFF
  set x [expr {(($chain << 20) + $cycle + 1) * 0x9E3779B97F4A7C15 & $mask}]
  set x [expr {(($x ^ ($x >> 30)) * 0xBF58476D1CE4E5B9) & $mask}]
  set x [expr {(($x ^ ($x >> 27)) * 0x94D049BB133111EB) & $mask}]
  expr {(($x ^ ($x >> 31)) >> 17) & 1}
}
set sent [dict create]
for {set chain 0} {$chain < $chains} {incr chain} {
  set bits ""
  for {set cycle 0} {$cycle < $cycles} {incr cycle} {
    append bits [pattern_bit $chain $cycle]
  }
  dict set sent $chain $bits
}
set handle [open $work/pattern.mem w]
for {set cycle 0} {$cycle < $cycles} {incr cycle} {
  set word ""
  for {set chain [expr {$chains - 1}]} {$chain >= 0} {incr chain -1} {
    append word [string index [dict get $sent $chain] $cycle]
  }
  puts $handle $word
}
close $handle

# Build and simulate
# Unoptimized C++ builds in about a third of the time and runs a few seconds
# slower.
set started [clock seconds]
set bench scripts/scan_shift/scan_shift_tb.sv
run "verilator" $work/build.log timeout $seconds verilator --binary --timing -j 3 --threads 1 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -I$work -GCYCLES=$cycles --top-module scan_shift_tb \
  -Mdir $work/obj -o scan_shift_tb -CFLAGS -O0 $bench $simulated $models {*}$macro_models
set built [clock seconds]
file delete $work/captured.mem
set output [run "simulation" $work/sim.log timeout $seconds $work/obj/scan_shift_tb \
  +pattern=$work/pattern.mem +captured=$work/captured.mem]
set simulated_at [clock seconds]
set done 0
foreach line [split $output "\n"] {
  switch -regexp -- $line {
    {^$} {}
    {^- } {}
    {^DONE [0-9]+ cycles$} {
      set done 1
    }
    default {
      finish FAIL "unexpected line from the simulation: $line"
    }
  }
}
if {!$done || ![file exists $work/captured.mem]} {
  finish FAIL "the simulation gave no result"
}
set handle [open $work/captured.mem]
set words {}
foreach line [split [read $handle] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string match //* $line]} {
    continue
  }
  if {![regexp {^[01]{16}$} $line]} {
    finish FAIL "unparsed captured word: $line"
  }
  lappend words $line
}
close $handle
if {[llength $words] != $cycles} {
  finish FAIL "[llength $words] captured words, $cycles wanted"
}
set received [dict create]
for {set chain 0} {$chain < $chains} {incr chain} {
  set column [expr {$chains - 1 - $chain}]
  dict set received $chain [join [lmap word $words {string index $word $column}] ""]
}

# Delay and polarity
# received[j] is scan_out before the rising edge j, sent[j] is scan_in at
# that edge. A chain of n flops gives received[j] = sent[j - n], inverted or
# not. At least 64 compared bits are needed.
proc invert {bits} {
  string map {0 1 1 0} $bits
}
proc match {received sent cycles} {
  set found {}
  set inverse [invert $sent]
  for {set delay 1} {$delay <= $cycles - 64} {incr delay} {
    set tail [string range $received $delay end]
    set head_end [expr {$cycles - 1 - $delay}]
    if {$tail eq [string range $sent 0 $head_end]} {
      lappend found [list $delay 0]
    } elseif {$tail eq [string range $inverse 0 $head_end]} {
      lappend found [list $delay 1]
    }
  }
  return $found
}

# Results
puts "chain  domain    report  traced  lockups  inverters  polarity      measured  result"
set failures {}
set flop_total 0
for {set chain 0} {$chain < $chains} {incr chain} {
  lassign [dict get $expected $chain] domain length lockups first last
  lassign [dict get $traced $chain] flops inverters latches buffers inverted problem
  set count [llength $flops]
  incr flop_total $count
  set received_bits [dict get $received $chain]
  set found [match $received_bits [dict get $sent $chain] $cycles]
  set reasons {}
  if {$problem ne ""} {
    lappend reasons "trace: $problem"
  } else {
    if {$count != $length} {
      lappend reasons "traced $count flops, report $length"
    }
    if {$latches != $lockups} {
      lappend reasons "traced $latches lockups, report $lockups"
    }
    if {[lindex $flops 0] ne $first || [lindex $flops end] ne $last} {
      lappend reasons "traced first and last flop [lindex $flops 0], [lindex $flops end]; report $first, $last"
    }
  }
  if {[llength $found] == 0} {
    set measured "-"
    set state "pattern lost"
    if {[string map {0 {}} [string range $received_bits $longest end]] eq ""} {
      append state ", scan_out stuck at 0"
    } elseif {[string map {1 {}} [string range $received_bits $longest end]] eq ""} {
      append state ", scan_out stuck at 1"
    }
    for {set other 0} {$other < $chains} {incr other} {
      if {$other == $chain} {
        continue
      }
      foreach item [match $received_bits [dict get $sent $other] $cycles] {
        append state ", carries chain $other's pattern at [lindex $item 0] cycles"
      }
    }
    lappend reasons $state
  } elseif {[llength $found] > 1} {
    set measured "-"
    lappend reasons "pattern matches at [llength $found] delays"
  } else {
    lassign [lindex $found 0] measured measured_inverted
    if {$measured != $length} {
      lappend reasons "measured $measured cycles, report $length"
    }
    if {$problem eq "" && $measured != $count} {
      lappend reasons "measured $measured cycles, traced $count"
    }
    if {$problem eq "" && $measured_inverted != $inverted} {
      lappend reasons "measured [expr {$measured_inverted ? "inverted" : "true"}] output, trace expects [expr {$inverted ? "inverted" : "true"}]"
    }
  }
  set polarity [expr {$problem eq "" ? ($inverted ? "inverted" : "true") : "-"}]
  set result [expr {[llength $reasons] ? "FAIL [join $reasons {; }]" : "pattern intact"}]
  puts [format "%5d  %-8s  %6d  %6s  %7s  %9s  %-12s  %8s  %s" $chain $domain $length \
    [expr {$problem eq "" ? $count : "-"}] $latches $inverters $polarity $measured $result]
  if {[llength $reasons]} {
    lappend failures $chain
  }
}
puts "polarity: scan_out against scan_in delayed by the chain length; one inversion per flop (QN to SI) and per inverter on the path"
puts "scan flops [tcl::mathop::+ {*}[lmap {cell count} $cells {expr {[kind $cell] eq "flop" ? $count : 0}}]], in chains $flop_total, outside every chain [llength $loose]"
puts "build [expr {$built - $started}] s, simulation [expr {$simulated_at - $built}] s, $cycles cycles at 10 ns"
set total_lockups [tcl::mathop::+ {*}[lmap {chain item} $traced {lindex $item 2}]]
if {$total_lockups != $reported_lockups} {
  lappend failures lockups
  puts "traced $total_lockups lockup latches, report $reported_lockups"
}
if {[llength $loose] > 0} {
  puts "flops outside every chain: [join [lrange [lsort $loose] 0 9] {, }][expr {[llength $loose] > 10 ? " ..." : ""}]"
  finish FAIL "[llength $loose] scan flops outside every chain"
}
if {[llength $failures] > 0} {
  finish FAIL "[llength [lsearch -all -inline -not $failures lockups]] of $chains chains fail ([join $failures {, }]), $flop_total flops traced"
}
finish PASS "$chains chains, $flop_total flops"
