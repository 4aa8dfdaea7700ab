source [file dirname [info script]]/settings.tcl

# One mode and one corner a session, since with several corners loaded the
# fast view takes the slow corner's clock-to-output
set mode $::env(MODE)
set corner $::env(CORNER)
set handoff $::env(HANDOFF)
read_db $build/10_final.odb

# Abstract, once
if {$mode eq "func" && $corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $handoff/edenton_trg.lef
}

# Timing view
foreach library [expr {$corner eq "slow" ? $slow_libraries : $fast_libraries}] {
    read_liberty $library
}
source $platform/setRC.tcl

# write_timing_model counts the clock port's driving cell into every arc (in
# run r7's slow view, clock-to-output 14 to 50 ps longer with it), and
# set_drive does not take a driving cell off again in OpenSTA, so the
# hand-off SDC is read with set_driving_cell turned off.
rename set_driving_cell {}
proc set_driving_cell {args} {}
read_sdc $handoff/edenton_trg_${mode}_$corner.sdc
# Every input then sees an ideal driver, so that the level above times its
# own drivers into the ports and nothing is counted twice.
set_drive 0 [all_inputs]
read_spef $build/results/final.spef
write_timing_model -library_name edenton_trg_${mode}_$corner $handoff/edenton_trg_${mode}_$corner.lib
