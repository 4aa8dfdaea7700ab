# Bad netlist: the regs, front and match root gates of both channels held open
# Sourced by scripts/idle_power/idle_power.tcl -edit, which holds the netlist in
# the variable text.
foreach channel {0 1} {
  foreach gate {regs front match} {
    set name "\\u_clock_root.g_channel\[$channel\].u_${gate}_gate.u_gate "
    set start [string first $name $text]
    if {$start < 0 || [string first $name $text [expr {$start + 1}]] >= 0} {
      error "gate $name is not in the netlist once"
    }
    set end [string first ";" $text $start]
    if {![regexp -indices -start $start {\.ENA\((\\\S+ |[^\s()]+)\)} $text -> span] || [lindex $span 0] > $end} {
      error "gate $name has no ENA connection"
    }
    set text [string replace $text {*}$span "1'b1"]
  }
}
