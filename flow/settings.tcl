# Flow settings by stage

set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(BUILD)

# Libraries
# Slow corner, every threshold the netlist or the port driver uses, and the
# macros' typical-only views.
set macro_masters {fakeram_256x64 fakeram7_64x256 fakeregfile_128x64}
set slow_libraries [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT,RVT}_SS_nldm_2*.lib*]]
foreach name $macro_masters {
    lappend slow_libraries $platform/lib/NLDM/$name.lib
}

# Wire estimates
# Against the extraction rules, the platform's M7 capacitance reads 24% low
# (0.147 against 0.193 fF/um, fitted on run r7's routed nets), so M7 takes
# the fitted value. The other layers read within 14% of the fit, on the
# pessimistic side, and stay as they are.
proc set_wire_estimates {} {
    source $::platform/setRC.tcl
    set_layer_rc -layer M7 -resistance 1.25311E-02 -capacitance 1.93E-01
}

proc read_libraries {} {
    foreach library $::slow_libraries {
        read_liberty $library
    }
    set_wire_estimates
}

# Fast corner, for hold repair from the clock tree on. The macros keep their
# typical views, which the SDC derates.
# The kit's second RVT FF view of the SIMPLE cells (250407) lacks arcs of the
# SS view, so only the views dated like the slow ones are read.
set fast_libraries [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT,RVT}_FF_nldm_2{11120,20122,20123}.lib*]]
foreach name $macro_masters {
    lappend fast_libraries $platform/lib/NLDM/$name.lib
}

# Clock gate views
# The kit's ICG views give the CLK to GCLK arcs the condition "ENA + !ENA*SE",
# and OpenSTA drops a conditioned arc once case analysis holds SE at 1, as
# scan_mode does in shift mode. The registers behind every root gate were
# then untimed in shift mode, while sign-off times them (run r4). Every stage
# reads run-time copies of the sequential views without that condition, so
# that shift-mode hold behind the root gates is repaired before routing.
proc icg_view {library} {
    if {![string match *_SEQ_* [file tail $library]]} {
        return $library
    }
    set handle [open $library]
    set text [read $handle]
    close $handle
    set count [regsub -all {(timing_type : combinational_(?:rise|fall);\n)\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\n} \
        $text {\1} text]
    if {$count == 0} {
        error "icg_view: no conditioned clock gate arc in $library"
    }
    set folder $::build/liberty
    file mkdir $folder
    set copy $folder/[file tail $library]
    set temporary $copy.[pid]
    set handle [open $temporary w]
    puts -nonewline $handle $text
    close $handle
    file rename -force $temporary $copy
    return $copy
}

set slow_libraries [lmap library $slow_libraries {icg_view $library}]
set fast_libraries [lmap library $fast_libraries {icg_view $library}]

proc read_corners {} {
    define_corners slow fast
    foreach library $::slow_libraries {
        read_liberty -corner slow $library
    }
    foreach library $::fast_libraries {
        read_liberty -corner fast $library
    }
    set_wire_estimates
}

set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R}

# Scan replace
# Plain flops and their scan twins, by clock edge
set scan_twins {DFFHQN SDFH DFFLQN SDFL}

# Floorplan
set starting_utilization 0.52
set aspect_ratio 1.2
set row_height 0.270
set site_width 0.054
# Core offset from the die edge for the pins, 1.2:1 like the core
set core_margin_y 1.08
set core_margin_x 1.296
# Pin channel on the pin side of each macro, in um
set pin_channel {fakeram_256x64 8.0 fakeram7_64x256 12.0 fakeregfile_128x64 8.0}
# Keep-out on the other three sides of each macro
set macro_halo 1.08
set tap_master TAPCELL_ASAP7_75t_L

# Power grid
set strap_pitch_core 5.4
# The macros draw their current through M4 straps 96 nm wide, so the M5 straps
# over them stand close, so that each one gets a via every 2.16 um.
set strap_pitch_macro_m5 2.16
set strap_pitch_macro_m6 5.4
set upper_strap_pitch 10.8
set supply_pin_layer M9

# Placement
set place_density 0.60
set signal_layers {M2 M7}
set clock_layers {M5 M7}

# Scan stitch
set scan_chains 16
set lockup_cell DLLx1_ASAP7_75t_L
set scan_buffer_cell BUFx2_ASAP7_75t_L

# Clock tree
# SLVT clock buffers, and the root cells at SLVT (flow/cts.tcl), keep the
# nominal clk_smp tree within the plan's 250 ps at SS.
set clock_port_buffer BUFx12f_ASAP7_75t_SL
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
# An SRAM access gate stands at its macro's clock pin (25 fF) with a short
# stub, 30 fF in all. There ICGx8DC at SLVT takes about 30 ps at SS and
# 17 ps at FF, against 47 and 26 ps for ICGx5.
set access_gate_cell ICGx8DC_ASAP7_75t_SL
set setup_margin 10
set hold_margin 10

# Routing
set layer_adjustments {M2 0.5 M3 0.3 M4 0.25 M5 0.25 M6 0.2 M7 0.2}
set detail_route_iterations 30
# Fill needs its own cells for each threshold in the rows.
set fill_cells {}
foreach vt {L SL} {
    foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_cells ${name}_ASAP7_75t_$vt
    }
}
# The platform gives M8 and M9 no resistance, which stops power analysis.
# These are the extraction rules' values in ohm per square.
set upper_layer_resistance {M8 8.4e-3 M9 8.9e-3}
