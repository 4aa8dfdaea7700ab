# Power of the final database at the typical corner from an idle activity dump
# Run by scripts/idle_power/idle_power.tcl, which reads the lines that begin with idle_power.

set platform $::env(FLOW_HOME)/platforms/asap7
set report $::env(REPORT)

# Typical libraries
foreach library [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT,RVT}_TT_nldm_2*.lib*]] {
  read_liberty $library
}

# Database and the macros' own views
read_db $::env(DATABASE)
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict incr macros [$master getName]
  }
}
dict for {name count} $macros {
  read_liberty $platform/lib/NLDM/$name.lib
}

read_spef $::env(SPEF)

# Functional constraints on the built clock tree
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# Pin names for the dump
# The simulation traces nets, but OpenSTA annotates pins, so each net's code
# is declared again for every pin on the net, in a scope named after the
# instance as the database spells it.
set scope [split $::env(SCOPE) /]
set dump [open $::env(VCD)]
set header {}
set scopes {}
set codes {}
while {[gets $dump line] >= 0} {
  if {[regexp {^\s*\$enddefinitions} $line]} {
    break
  }
  if {[regexp {^\s*\$scope module (\S+)} $line -> name]} {
    lappend scopes $name
  } elseif {[regexp {^\s*\$upscope} $line]} {
    if {$scopes eq $scope} {
      set mapped 0
      foreach inst [$block getInsts] {
        set vars {}
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
            continue
          }
          set name [string map {\\ {}} [$net getName]]
          if {[dict exists $codes $name]} {
            lappend vars "\$var wire 1 [dict get $codes $name] [[$iterm getMTerm] getName] \$end"
          }
        }
        if {[llength $vars]} {
          lappend header "\$scope module [$inst getName] \$end" {*}$vars "\$upscope \$end"
          incr mapped [llength $vars]
        }
      }
      puts "idle_power mapped $mapped"
    }
    set scopes [lrange $scopes 0 end-1]
  } elseif {$scopes eq $scope && [regexp {^\s*\$var \S+ 1 (\S+) (\S+) \$end} $line -> code name]} {
    dict set codes $name $code
  }
  lappend header $line
}
set pin_vcd [file rootname $::env(VCD)]_pins.vcd
set handle [open $pin_vcd w]
puts $handle [join $header "\n"]
puts $handle "\$enddefinitions \$end"
fcopy $dump $handle
close $handle
close $dump

# Activity
read_vcd -scope $::env(SCOPE) $pin_vcd
sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
set pins 0
set annotated 0
foreach {all origin count} [regexp -all -inline -line {^(\S+)\s+([0-9]+)$} $annotation] {
  incr pins $count
  if {$origin eq "vcd"} {
    set annotated $count
  }
}
puts "idle_power pins $pins"
puts "idle_power annotated $annotated"
set unannotated [file rootname $::env(VCD)]_unannotated.txt
report_activity_annotation -report_unannotated > $unannotated

# Power by group
set scene [sta::cmd_scene]
report_power >> $report
lassign [sta::design_power $scene] total_internal total_switching total_leakage total
lassign [lrange [sta::design_power $scene] 12 15] clock_internal clock_switching clock_leakage clock
puts "idle_power total_mw [expr {1e3 * $total}]"
puts "idle_power clock_mw [expr {1e3 * $clock}]"

# Power by instance prefix
# Synthesis flattened the design, so many cells carry a bare number, and the
# clock tree and repair name theirs after a net or a step. Names are grouped
# by their first two levels, clock tree cells by the net they drive, and the
# rest by their name with numbers left out.
set macro 0.0
set groups {}
foreach inst [get_cells *] {
  set power [lindex [sta::instance_power $inst $scene] 3]
  if {[dict exists $macros [get_property $inst ref_name]]} {
    set macro [expr {$macro + $power}]
    continue
  }
  set name [string map {\\ {}} [get_full_name $inst]]
  set levels [split $name .]
  if {[regexp {^(clkbuf|delaybuf)_[0-9_]*(?:leaf_[0-9]+_|f_)?(.*)$} $name -> kind net]} {
    set prefix "clock tree of $net"
  } elseif {[llength $levels] > 1} {
    set prefix [join [lrange $levels 0 [expr {min(1, [llength $levels] - 2)}]] .]
  } else {
    set prefix [regsub -all {[0-9]+} $name *]
  }
  dict set groups $prefix [expr {([dict exists $groups $prefix] ? [dict get $groups $prefix] : 0.0) + $power}]
}
puts "idle_power macro_mw [expr {1e3 * $macro}]"

set cells [expr {$total - $macro}]
set handle [open $report a]
puts $handle "\n[expr {$pins - $annotated}] pins get no activity from the dump and take a propagated one, listed in $unannotated"
puts $handle [format "\nclock network %.3f mW, %.1f%% of the standard-cell power" [expr {1e3 * $clock}] [expr {100 * $clock / $cells}]]
puts $handle "\nlargest standard-cell contributors by instance prefix"
set rank 0
foreach {prefix power} [lsort -real -decreasing -stride 2 -index 1 $groups] {
  puts $handle [format "%8.3f mW %5.1f%%  %s" [expr {1e3 * $power}] [expr {100 * $power / $cells}] $prefix]
  if {[incr rank] == 10} {
    break
  }
}
close $handle
