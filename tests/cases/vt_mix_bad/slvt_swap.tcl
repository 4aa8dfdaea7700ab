# Every third LVT cell that may be changed, in database order, swapped to its SLVT twin, written
# to a copy of the clock tree database

read_db $::env(BUILD)/7_cts.odb
set block [ord::get_db_block]

set seen 0
set swapped 0
foreach inst [$block getInsts] {
    if {![regsub {_ASAP7_75t_L$} [[$inst getMaster] getName] _ASAP7_75t_SL twin]} continue
    if {[$inst isDoNotTouch] || [[$inst getMaster] getType] ne "CORE" || [incr seen] % 3} continue
    set master [[ord::get_db] findMaster $twin]
    if {$master eq "NULL"} continue
    $inst swapMaster $master
    incr swapped
}
puts "slvt_swap: $swapped cells swapped"

file mkdir $::env(PROJECT_DIR)/build/checks
write_db $::env(PROJECT_DIR)/build/checks/vt_mix_bad.odb
