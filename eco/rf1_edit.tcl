# Metal-only change for design review RF1 on the released database
# In each channel a spare cell gates the precursor tap's step with the carry
# out of the tap's low six bits, so that the tap stays inside the aligned
# block of 64 values that holds its written value.
source $::env(PROJECT_DIR)/flow/settings.tcl

set eco $build
read_db $::env(ECO_START)
set block [ord::get_db_block]

# The change by channel
# step: the net that allows tap 0 to step, fed by PRE_ADAPT and MAIN_TAP.
# carry: bit 6's carry term, high when the step would leave bits 5:0 (raising
# at 111111, lowering at 000000). Synthesis formed the two channels apart,
# so their polarities differ: channel 0's step net is low to step and its
# carry net is high at the edge, channel 1's step net is high to step and its
# carry net is low at the edge. The spare cell gives the step net a new term.
#   channel 0: AO22 as OR2, step_n | carry
#   channel 1: OA21 as AND2, step & carry_n
set changes {
    0 {step _059062_ step_driver {_118176_ OR3x1_ASAP7_75t_L}
       carry _059101_ carry_driver {_118221_ AO21x1_ASAP7_75t_L}
       spare {spare_ch0_1_8 AO22x1_ASAP7_75t_L} pins {A1 step A2 step B1 carry B2 carry}}
    1 {step _063149_ step_driver {_123166_ NOR2x1_ASAP7_75t_L}
       carry _063186_ carry_driver {_123209_ AOI21x1_ASAP7_75t_L}
       spare {spare_ch1_1_9 OA21x2_ASAP7_75t_L} pins {A1 step A2 step B carry}}
}

proc fail {message} {
    error "rf1_edit: $message"
}

proc find_inst {name master} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        fail "no instance $name"
    }
    if {[[$inst getMaster] getName] ne $master} {
        fail "$name is [[$inst getMaster] getName], not $master"
    }
    return $inst
}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        fail "no net $name"
    }
    return $net
}

# Source registers of a cell's inputs, through buffers and inverters
proc source_flops {inst {depth 3}} {
    set flops {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach other [[$iterm getNet] getITerms] {
            if {![$other isOutputSignal]} {
                continue
            }
            set driver [$other getInst]
            set master [[$driver getMaster] getName]
            if {[string match SDFH* $master]} {
                lappend flops [string map {\\ {}} [$driver getName]]
            } elseif {$depth > 0 && [regexp {^(BUF|HB|INV)} $master]} {
                lappend flops {*}[source_flops $driver [expr {$depth - 1}]]
            }
        }
    }
    return $flops
}

proc require_flop {inst pattern} {
    foreach flop [source_flops $inst] {
        if {[string match $pattern $flop]} {
            return
        }
    }
    fail "[$inst getName] is not fed by $pattern"
}

set tie_master TIELOx1_ASAP7_75t_L
set changed_nets {}
dict for {channel change} $changes {
    set prefix u_ch$channel
    set step [find_net [dict get $change step]]
    set carry [find_net [dict get $change carry]]

    # Checks on the released cells
    set step_driver [find_inst {*}[dict get $change step_driver]]
    require_flop $step_driver "$prefix.u_regs.pre_adapt*"
    require_flop $step_driver "$prefix.u_regs.main_tap*"
    if {[[$step_driver findITerm Y] getNet] ne $step} {
        fail "[$step_driver getName] does not drive [$step getName]"
    }
    set carry_driver [find_inst {*}[dict get $change carry_driver]]
    if {[[$carry_driver findITerm Y] getNet] ne $carry} {
        fail "[$carry_driver getName] does not drive [$carry getName]"
    }
    set bits {}
    foreach flop [source_flops $carry_driver 2] {
        if {[regexp "^$prefix\\.u_ffe\\.weight\\\[0\\\]\\\[(\\d+)\\\]" $flop -> bit]} {
            lappend bits $bit
        }
    }
    if {[lsort -integer -unique $bits] ne {5}} {
        fail "[$carry_driver getName] reads tap 0 bits [lsort -integer -unique $bits] directly, not bit 5"
    }
    lassign [dict get $change spare] spare_name spare_master
    set spare [find_inst $spare_name $spare_master]
    set tie_net ""
    foreach iterm [$spare getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            fail "$spare_name drives [[$iterm getNet] getName]"
        }
        if {[$iterm isInputSignal]} {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![string match spare_*_low [$net getName]]} {
                fail "$spare_name/[[$iterm getMTerm] getName] is not on a spare tie net"
            }
            set tie_net $net
        }
    }

    # Connections
    # The step net's loads move to the spare's output, and the spare reads
    # the step and carry nets.
    set new_net [odb::dbNet_create $block eco_rf1_ch${channel}_step]
    foreach iterm [$step getITerms] {
        if {[$iterm isInputSignal]} {
            set load [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            $iterm disconnect
            [$load findITerm $pin] connect $new_net
            puts "rf1_edit: [$load getName]/$pin from [$step getName] to [$new_net getName]"
        }
    }
    # A spare and its tie net are placed with dont_touch, which also bars
    # the new connections
    $spare setDoNotTouch 0
    $tie_net setDoNotTouch 0
    dict for {pin role} [dict get $change pins] {
        set iterm [$spare findITerm $pin]
        $iterm disconnect
        $iterm connect [set $role]
        puts "rf1_edit: $spare_name/$pin to [[set $role] getName]"
    }
    [$spare findITerm Y] connect $new_net
    $tie_net setDoNotTouch 1
    puts "rf1_edit: $spare_name/Y drives [$new_net getName]"

    lappend changed_nets [$step getName] [$carry getName] [$new_net getName] [$tie_net getName]
}

# Wires of the changed nets
# Each changed net loses its wires and is routed again whole, since a pin
# that moved to another net would otherwise keep a wire of the old one.
foreach name $changed_nets {
    set net [find_net $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    $net setWireOrdered 0
}
file mkdir $eco
set handle [open $eco/rf1_nets.txt w]
puts $handle [join $changed_nets \n]
close $handle
write_db $eco/rf1_edit.odb
write_def $eco/rf1_edit.def
puts "rf1_edit: [llength $changed_nets] nets to route: $changed_nets"
