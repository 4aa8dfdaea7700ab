# Power of the final database at the typical corner, from an idle activity dump
# Run by scripts/idle_power/idle_power.tcl, which reads the lines that begin with idle_power.

set platform $::env(FLOW_HOME)/platforms/asap7

# Typical libraries
foreach library [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT,RVT}_TT_nldm_2*.lib*]] {
  read_liberty $library
}

# Database and the macros' own views
read_db $::env(DATABASE)
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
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

# Activity
read_vcd -scope $::env(SCOPE) $::env(VCD)
