source [file dirname [info script]]/settings.tcl

read_db $build/2_scan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Core size from the scan netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {($cell_area + $macro_area) / $starting_utilization}]
set core_height [expr {round(sqrt($core_area / $aspect_ratio) / $row_height) * $row_height}]
set core_width [expr {round($aspect_ratio * $core_height / $site_width) * $site_width}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um" \
    $cell_area $macro_area $core_width $core_height]

set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y \
        [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]
source $platform/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_left [$core xMin]
set core_right [$core xMax]
set core_bottom [$core yMin]
set core_top [$core yMax]

# Macros of one channel, by instance name
proc channel_macros {channel pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match "u_ch$channel.*$pattern*" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {![llength $found]} {
        error "floorplan: no macro matches u_ch$channel.*$pattern*"
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Macro rows
# Each channel's macros stand on its outer core edge in data-flow order from
# west to east, pins (west side edge) facing a channel that opens onto the
# logic band. Channel 1 is channel 0 mirrored about the horizontal midline.
set macro_height_max 0
set channel_edges {}
foreach channel {0 1} {
    set row {}
    foreach pattern {coef_table pattern_table history fifo*low fifo*high} {
        lappend row {*}[channel_macros $channel $pattern]
    }

    set used 0
    foreach inst $row {
        set master [$inst getMaster]
        set used [expr {$used + [$master getWidth] + round([dict get $pin_channel [$master getName]] * $dbu)}]
        set macro_height_max [expr {max($macro_height_max, [$master getHeight])}]
    }
    set spare [expr {$core_right - $core_left - $used}]
    if {$spare < 0} {
        error "floorplan: the macro row of channel $channel is [expr {-$spare / double($dbu)}] um wider than the core"
    }
    set site [expr {round($site_width * $dbu)}]
    set extra [expr {($spare / [llength $row]) / $site * $site}]

    set x $core_left
    foreach inst $row {
        set master [$inst getMaster]
        set width [expr {round([dict get $pin_channel [$master getName]] * $dbu) + $extra}]
        set x [expr {$x + $width}]
        if {$inst eq [lindex $row end]} {
            set x [expr {$core_right - [$master getWidth]}]
        }
        if {$channel == 0} {
            set y $core_bottom
            set orient R0
        } else {
            set y [expr {$core_top - [$master getHeight]}]
            set orient MX
        }
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        lappend channel_edges [list $inst [expr {$x - $width}]]
        set x [expr {$x + [$master getWidth]}]
    }
}

# Macros on the M4 tracks
# The rows leave every macro pin between two M4 tracks, where the router finds
# no access (DRT-0255). Each macro moves outward by less than one track pitch,
# so that its pin centres sit on tracks.
set tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]
set track_origin [lindex $tracks 0]
set track_pitch [expr {[lindex $tracks 1] - $track_origin}]
set core_middle [expr {($core_bottom + $core_top) / 2}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set offsets {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set pin [$iterm getBBox]
        dict set offsets [expr {(([$pin yMin] + [$pin yMax]) / 2 - $track_origin) % $track_pitch}] 1
    }
    if {[dict size $offsets] != 1} {
        error "floorplan: [$inst getName] has pins at [dict size $offsets] track offsets"
    }
    set below [lindex [dict keys $offsets] 0]
    if {$below == 0} continue
    set shift [expr {[[$inst getBBox] yMin] < $core_middle ? -$below : $track_pitch - $below}]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y + $shift}]
    $inst setPlacementStatus FIRM
    puts "floorplan: [$inst getName] moved [expr {$shift / double($dbu)}] um onto the M4 tracks"
}

# Keep-outs
# Rows stop a halo short of every macro in y and the widest pin channel in x,
# so no row is left in a channel. A row under a channel's blockage gets
# endcaps that fail the legality check. The blockage keeps the global placer
# out of the channels, so their wires can leave on M3 and M5.
set widest [expr {(round([tcl::mathfunc::max {*}[dict values $pin_channel]] * $dbu) + $extra) / double($dbu)}]
cut_rows -halo_width_x $widest -halo_width_y $macro_halo
foreach edge $channel_edges {
    lassign $edge inst channel_left
    set box [$inst getBBox]
    set halo [expr {round($macro_halo * $dbu)}]
    set blockage [odb::dbBlockage_create $block $channel_left \
        [expr {max($core_bottom, [$box yMin] - $halo)}] [$box xMin] \
        [expr {min($core_top, [$box yMax] + $halo)}]]
    $inst setHalo $halo $halo $halo $halo 0
}

tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master

# I/O pins
# Channel 0 ports use the southern logic band of their edge and channel 1 the
# northern one. Clocks and resets of the side edges sit at the midline, where
# the clock root is.
set micron [expr {1.0 / $dbu}]
set middle [expr {($core_bottom + $core_top) / 2 * $micron}]
set band_bottom [expr {($core_bottom + $macro_height_max) * $micron + $macro_halo}]
set band_top [expr {($core_top - $macro_height_max) * $micron - $macro_halo}]
set south_band "$band_bottom-[expr {$middle - 4}]"
set north_band "[expr {$middle + 4}]-$band_top"
set midline "[expr {$middle - 4}]-[expr {$middle + 4}]"
set quarter [expr {$die_width / 4}]

set_io_pin_constraint -region left:$south_band -pin_names [get_ports {adc0_data[*]}]
set_io_pin_constraint -region left:$north_band -pin_names [get_ports {adc1_data[*]}]
set_io_pin_constraint -region left:$midline -pin_names [get_ports {clk_smp smp_rst_n}]
set_io_pin_constraint -region right:$south_band -pin_names [get_ports {trig0_* rec0_*}]
set_io_pin_constraint -region right:$north_band -pin_names [get_ports {trig1_* rec1_*}]
set_io_pin_constraint -region right:$midline -pin_names [get_ports {clk_acq acq_rst_n}]
set_io_pin_constraint -region top:$quarter-[expr {3 * $quarter}] -pin_names [get_ports {
    hclk hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hmastlock hready
    hwdata[*] hrdata[*] hreadyout hresp}]
set_io_pin_constraint -region top:* -pin_names [get_ports {scan_clk scan_mode scan_en scan_in[*] scan_out[*]}]
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

write_db $build/3_floorplan.odb
