source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/stage_report.tcl

read_db $build/6_stitch.odb
read_corners
set sdc $::env(PROJECT_DIR)/constraints/func.sdc
read_sdc $sdc
# The flow leaves scan_en free, so the scan paths get hold repair with the
# functional clocks. Sign-off holds it in each mode.
unset_case_analysis [get_ports scan_en]

set_dont_use [get_lib_cells $dont_use_cells]
set_dont_touch [get_cells -hierarchical *u_delay_buffer*]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_wire_rc -clock -layer M5
set block [ord::get_db_block]

# Clock root on the midline
# The scan muxes, root gates and the always-on delay stand side by side in
# the two rows that meet at the midline, in the middle of the core, and stay
# fixed while the rest is legalized around them.
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set row_step [expr {round($row_height * $dbu)}]
set site_step [expr {round($site_width * $dbu)}]
set midline [expr {[$core yMin] + round(([$core dy] / 2.0) / $row_step) * $row_step}]
set root_cells {}
foreach inst [$block getInsts] {
    if {[string match u_clock_root.* [$inst getName]]} {
        lappend root_cells $inst
    }
}
set root_cells [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $root_cells]
set half [expr {([llength $root_cells] + 1) / 2}]
foreach {row_y cells} [list [expr {$midline - $row_step}] [lrange $root_cells 0 $half-1] \
        $midline [lrange $root_cells $half end]] {
    set width 0
    foreach inst $cells {
        incr width [[$inst getMaster] getWidth]
    }
    set x [expr {[$core xMin] + (([$core dx] - $width) / 2) / $site_step * $site_step}]
    set orient R0
    foreach row [$block getRows] {
        if {[[$row getBBox] yMin] == $row_y} {
            set orient [$row getOrient]
        }
    }
    foreach inst $cells {
        $inst setOrient $orient
        $inst setLocation $x $row_y
        $inst setPlacementStatus FIRM
        incr x [[$inst getMaster] getWidth]
    }
}

# Root cells at SLVT
# The scan muxes, root gates and the always-on delay lie on every path of
# their trees. The RTL instantiates them at LVT; at SLVT they take about
# 15 ps off the clk_smp tree at SS, a share of the plan's 250 ps. The delay
# moves with the gates, so that the branches still begin together.
foreach inst $root_cells {
    set master [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} faster]} {
        error "cts: root cell [$inst getName] is $master, not an LVT cell"
    }
    set keep [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    replace_cell [$inst getName] $faster
    $inst setDoNotTouch $keep
    puts "cts: [$inst getName] $master to $faster"
}

# Clock port buffers
# Each functional clock crosses to the root on a trunk, which a strong buffer
# at the pin drives, so the port's weak driver sees one input.
foreach port {clk_smp clk_acq hclk} {
    set pin [[$block findBTerm $port] getBBox]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax]) / double($dbu)}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax]) / double($dbu)}]
    insert_buffer -buffer_cell $clock_port_buffer -net [get_nets $port] -buffer_name ${port}_port_buffer \
        -location [list $x $y]
}
detailed_placement -max_displacement {60 60}

# SRAM clock pins off the tree
# The tree builder puts every macro on one macro tree, which skews them far
# from their registers, so their clock pins are disconnected here and hung on
# the register tree afterwards. A macro behind an access gate keeps its gate,
# whose clock input comes off the tree instead.
set macro_clocks {}
set access_gates {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![string match *clk [[$iterm getMTerm] getName]] || $net eq "NULL"} continue
        # An access gate drives its macro's pin alone; a root gate drives
        # a whole branch.
        set gate ""
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]
                    && [llength [$net getITerms]] == 2} {
                set gate [$driver getInst]
            }
        }
        if {$gate eq ""} {
            lappend macro_clocks [list $iterm $net]
            $iterm disconnect
            continue
        }
        set gate_clock [$gate findITerm CLK]
        lappend access_gates [list $gate $iterm [$gate_clock getNet]]
        $gate_clock disconnect
    }
}
puts "cts: [llength $macro_clocks] SRAM clock pins and [llength $access_gates] access gates off the tree"

# Clock tree
# The tree builder rewires the always-on delay buffer's input as a sink of
# the root net, which it refuses on a dont_touch cell, so the mark is lifted
# for the build.
set delay_buffer [get_cells -hierarchical *u_delay_buffer*]
unset_dont_touch $delay_buffer
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_enable -balance_levels -repair_clock_nets -dont_use_dummy_load
set_dont_touch $delay_buffer

# One root buffer on the clk_smp root net
# The tree builder gives the root net of clk_smp two levels of buffers,
# although its sinks, the root gates and the always-on delay, stand within
# 5 um of each other. The second level is removed, so the first drives the
# sinks, which takes about 14 ps off every clk_smp flop at SS. The level adds
# the same delay to every branch, so the balance between the branches stays.
# The mux itself cannot drive the sinks: at SS its slew rises to 80 ps.
set root_buffer [$block findInst clkbuf_0_u_clock_root.clk_smp_root]
if {$root_buffer eq "NULL"} {
    error "cts: no root buffer on u_clock_root.clk_smp_root"
}
set root_net [[$root_buffer findITerm Y] getNet]
set removed 0
foreach iterm [$root_net getITerms] {
    set buffer [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match clkbuf_* [$buffer getName]]} continue
    set branch [[$buffer findITerm Y] getNet]
    foreach sink [$branch getITerms] {
        set inst [$sink getInst]
        if {$inst eq $buffer} continue
        set keep [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $sink disconnect
        $sink connect $root_net
        $inst setDoNotTouch $keep
    }
    puts "cts: [$buffer getName] removed from [$root_net getName]"
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $branch
    incr removed
}
if {$removed == 0} {
    error "cts: no second level on [$root_net getName]"
}
puts "cts: [$root_net getName] drives [llength [$root_net getITerms]] pins"

# Registers on leaf nets only
# The tree builder leaves a few registers on a branch net, which drives
# further clock buffers, so they arrive one or more levels early: in run r6
# a clk_acq synchronizer stage 26 ps ahead of every other clk_acq flop, which
# alone took the clk_acq skew past 80 ps. Each such register moves to the
# leaf net of the nearest register on the same branch.
proc driver_input {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            if {[regexp {^(BUF|INV|CLKBUF)} [[$driver getMaster] getName]]} {
                return [[$driver findITerm A] getNet]
            }
        }
    }
    return "NULL"
}

proc on_branch {net branch} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        if {$net eq $branch} {
            return 1
        }
        set net [driver_input $net]
    }
    return 0
}

set registers {}
foreach inst [$block getInsts] {
    if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        lappend registers $inst
    }
}

# The clock net of the register nearest to (x, y) whose net lies on branch
proc nearest_leaf {registers x y branch} {
    set ranked {}
    foreach inst $registers {
        set box [$inst getBBox]
        lappend ranked [list [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}] $inst]
    }
    foreach candidate [lsort -integer -index 0 $ranked] {
        set net [[[lindex $candidate 1] findITerm CLK] getNet]
        if {[on_branch $net $branch]} {
            return $net
        }
    }
    return ""
}

proc branch_net {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV|CLKBUF|ICG)} [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

set leaf_registers {}
set branch_registers {}
foreach inst $registers {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} continue
    if {[branch_net $net]} {
        lappend branch_registers $inst
    } else {
        lappend leaf_registers $inst
    }
}
foreach inst $branch_registers {
    set iterm [$inst findITerm CLK]
    set branch [$iterm getNet]
    lassign [$inst getLocation] x y
    set leaf [nearest_leaf $leaf_registers $x $y $branch]
    if {$leaf eq ""} {
        error "cts: no leaf net on [$branch getName] for [$inst getName]"
    }
    $iterm disconnect
    $iterm connect $leaf
    puts "cts: [$inst getName] from branch net [$branch getName] to [$leaf getName]"
}
puts "cts: [llength $branch_registers] registers moved from branch nets to leaf nets"

# SRAM clock pins on the register tree
# Each macro takes the leaf net of the nearest register on its own root
# branch, or a net further up for an early offset in the skew schedule.
set schedule {}
set file [open $::env(PROJECT_DIR)/flow/skew_schedule]
foreach line [split [read $file] \n] {
    if {[regexp {^\s*(#|$)} $line]} continue
    lappend schedule [lrange $line 0 1]
}
close $file

# The buffer that drives a net, if a plain buffer does
proc net_buffer {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [regexp {^(BUF|CLKBUF)} [[[$iterm getInst] getMaster] getName]]} {
            return [$iterm getInst]
        }
    }
    return ""
}

set early {}
foreach item $macro_clocks {
    lassign $item iterm branch
    set pin [$iterm getBBox]
    set leaf [nearest_leaf $registers [$pin xMin] [$pin yMin] $branch]
    if {$leaf eq ""} {
        error "cts: no register on [$branch getName] for [[$iterm getInst] getName]"
    }
    set name [[$iterm getInst] getName]
    set target $leaf
    foreach entry $schedule {
        lassign $entry pattern levels
        if {![string match $pattern $name]} continue
        for {set level 0} {$level < $levels && $target ne $branch} {incr level} {
            set target [driver_input $target]
        }
        break
    }
    if {$target ne $leaf && [net_buffer $target] ne ""} {
        dict lappend early [$target getName] $iterm
        continue
    }
    $iterm connect $target
    puts "cts: $name/[[$iterm getMTerm] getName] on [$target getName]"
}

# Early macros on a twin of the branch buffer
# A macro hung directly on a branch net, which also drives leaf buffers,
# adds its pin and a long wire to a net that the tree builder balanced
# without them, and every leaf buffer on that net comes late: in run r11 the
# record FIFO macros' clock pins took the leaf buffers beside them 50 to 90
# ps past the other leaves of clk_acq and clk_smp, which broke the skew
# limit. So each such branch net keeps its loads, and its macros get a twin
# of the buffer that drives it: the same cell, beside it and on the same
# input net, driving only the macros. The macros then arrive with the
# branch net's leaf buffers, as the schedule plans.
set twins 0
dict for {net_name iterms} $early {
    set net [$block findNet $net_name]
    set driver [net_buffer $net]
    set input [[$driver findITerm A] getNet]
    set pins {}
    foreach iterm $iterms {
        $iterm connect $input
        lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
    lassign [$driver getLocation] x y
    insert_buffer -buffer_cell [[$driver getMaster] getName] -load_pins $pins \
        -buffer_name clkbuf_macro_$twins -net_name clknet_macro_$twins \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    # insert_buffer appends a number to the names that it is given
    set twin_net [[lindex $iterms 0] getNet]
    [net_buffer $twin_net] rename clkbuf_macro_$twins
    $twin_net rename clknet_macro_$twins
    foreach iterm $iterms {
        puts "cts: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [[$iterm getNet] getName],\
            twin of [$driver getName] on [$input getName]"
    }
    incr twins
}
puts "cts: $twins twin buffers for early macros"

# Access gates behind twin buffers
# Each gated SRAM clock pin is planned at the arrival of its scheduled net,
# as for an ungated macro, so it gets a twin of the buffer that drives that
# net, and the twin drives the macro's access gate, which stands at the
# macro's clock pin. The branch nets then carry one buffer input for each
# gate, as in release 1.3; a gate's own clock pin is seven times heavier.
# The gate at SLVT (flow/settings.tcl) adds its delay to the twin's, so
# where that leaves the pin nearer the arrival one level further up than the
# planned one, the twin moves up that level, unless that puts it on a root
# net. Late macros lose hold at their inputs at the fast corner, where the
# history and FIFO macros had 10 ps to spare in release 1.3.
proc place_beside {inst driver} {
    lassign [$driver getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

proc pin_arrival {iterm} {
    return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

# Rehang a twin on the input of driver, as the same cell beside it
proc hang_twin {twin driver} {
    set keep [$twin isDoNotTouch]
    $twin setDoNotTouch 0
    replace_cell [$twin getName] [[$driver getMaster] getName]
    $twin setDoNotTouch $keep
    [$twin findITerm A] disconnect
    [$twin findITerm A] connect [[$driver findITerm A] getNet]
    place_beside $twin $driver
}

set gate_plans {}
set gate_count 0
foreach item $access_gates {
    lassign $item gate iterm branch
    set name [[$iterm getInst] getName]
    set pin [$iterm getBBox]
    set leaf [nearest_leaf $registers [$pin xMin] [$pin yMin] $branch]
    if {$leaf eq ""} {
        error "cts: no register on [$branch getName] for [$gate getName]"
    }
    set target $leaf
    foreach entry $schedule {
        lassign $entry pattern levels
        if {![string match $pattern $name]} continue
        for {set level 0} {$level < $levels && $target ne $branch} {incr level} {
            set target [driver_input $target]
        }
        break
    }
    set driver [net_buffer $target]
    if {$driver eq ""} {
        error "cts: no buffer drives [$target getName], the scheduled net of [$gate getName]"
    }

    set keep [$gate isDoNotTouch]
    $gate setDoNotTouch 0
    replace_cell [$gate getName] $access_gate_cell
    $gate setDoNotTouch $keep
    $gate setLocation [$pin xMin] [$pin yMin]
    $gate setPlacementStatus PLACED

    set clock_pin [$gate findITerm CLK]
    $clock_pin connect [[$driver findITerm A] getNet]
    lassign [$driver getLocation] x y
    insert_buffer -buffer_cell [[$driver getMaster] getName] -load_pins [get_pins [$gate getName]/CLK] \
        -buffer_name clkbuf_gate_$gate_count -net_name clknet_gate_$gate_count \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    # insert_buffer appends a number to the names that it is given
    set twin_net [$clock_pin getNet]
    set twin [net_buffer $twin_net]
    $twin rename clkbuf_gate_$gate_count
    $twin_net rename clknet_gate_$gate_count
    lappend gate_plans [list $gate $iterm $driver $twin]
    incr gate_count
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set moved_up 0
foreach plan $gate_plans {
    lassign $plan gate iterm driver twin
    set planned [pin_arrival [$driver findITerm Y]]
    set arrival [pin_arrival $iterm]
    # A twin stays off a root net, which the scan mux or a root gate drives:
    # four twins of the clk_acq root buffer on the mux's net made every
    # clk_acq register 30 ps later in a trial.
    set upper [net_buffer [[$driver findITerm A] getNet]]
    set level "twin of [$driver getName]"
    if {$upper ne "" && [net_buffer [[$upper findITerm A] getNet]] ne ""} {
        set step [expr {[pin_arrival [$upper findITerm Y]] - [pin_arrival [$upper findITerm A]]}]
        if {$arrival - $planned > $step / 2.0} {
            hang_twin $twin $upper
            estimate_parasitics -placement
            set level [format "twin of %s, one level up (%+.1f ps one level down)" [$upper getName] \
                [expr {$arrival - $planned}]]
            set arrival [pin_arrival $iterm]
            incr moved_up
        }
    }
    puts [format "cts: %s behind %s, %s, SRAM pin %+.1f ps from its scheduled net" [$gate getName] \
        [$twin getName] $level [expr {$arrival - $planned}]]
}
puts "cts: [llength $gate_plans] access gates hung, $moved_up twins one level up"

# Port budgets follow the tree
# The SDC is read again with the tree built, so the port delays count from
# the registers' mean clock arrival.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

file mkdir $build/reports
report_clock_latency -scenes slow > $build/reports/7_cts_latency.rpt
report_clock_skew -setup -scenes slow >> $build/reports/7_cts_latency.rpt
report_clock_skew -hold -scenes fast >> $build/reports/7_cts_latency.rpt
report_stage 7_cts_before_repair {slow fast}

# Timing repair
# Setup at the slow corner, hold at the fast one, both with margin.
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

detailed_placement -max_displacement {60 60}
check_placement -verbose

estimate_parasitics -placement
report_clock_latency -scenes slow >> $build/reports/7_cts_latency.rpt
report_stage 7_cts {slow fast}
report_insertion 7_cts
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {slew cap fanout} \
    > $build/reports/7_cts_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 3 >> $build/reports/7_cts_paths.rpt

write_db $build/7_cts.odb
