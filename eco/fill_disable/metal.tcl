source [file dirname [info script]]/../../flow/common.tcl

read_db $::env(FD_START)
set block [ord::get_db_block]
set connections [open $flow_dir/reports/metal_connections.tsv w]
puts $connections "action\tinstance\tpin\tnet"
set touched [dict create]
set lost [dict create]

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "no instance $name"
    }
    return $inst
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "[$inst getName] has no pin $pin"
    }
    return [$iterm getNet]
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    lassign [center $a] ax ay
    lassign [center $b] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc loads {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "net [$net getName] has no driving cell"
}

proc require {condition message} {
    if {![uplevel 1 [list expr $condition]]} {
        error "structure not as planned: $message"
    }
}

# Moves one pin to a net, clearing dont_touch on what it rewires. Every
# cut and every connection goes into the list.
proc move_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    $inst setDoNotTouch 0
    if {$old ne "NULL"} {
        $old setDoNotTouch 0
        $iterm disconnect
        puts $::connections "cut\t[$inst getName]\t$pin\t[$old getName]"
        dict set ::touched [$old getName] 1
        dict set ::lost [$old getName] 1
    }
    $net setDoNotTouch 0
    $iterm connect $net
    puts $::connections "make\t[$inst getName]\t$pin\t[$net getName]"
    dict set ::touched [$net getName] 1
}

proc new_net {name} {
    if {[$::block findNet $name] ne "NULL"} {
        error "net $name exists already"
    }
    return [odb::dbNet_create $::block $name]
}

# Of a few nets of one signal, the one with a load nearest to an instance
# and room under the fanout limit of eight.
proc nearest_net {nets inst} {
    set best ""
    foreach net $nets {
        if {[loads $net] >= 8} {
            continue
        }
        foreach iterm [$net getITerms] {
            set gap [distance [$iterm getInst] $inst]
            if {$best eq "" || $gap < $best_gap} {
                set best $net
                set best_gap $gap
            }
        }
    }
    require {$best ne ""} "no net with room near [$inst getName]"
    return $best
}

# SPARES OF THE REGISTER FILE'S GROUP
# Its first flop hangs on a leaf of the register file's own clock gate.
set group spare_01_03
set flop [find_inst ${group}_flop_0]
set mux [find_inst ${group}_mux2_0]
set readback_and [find_inst ${group}_and2_0]
set readback_or [find_inst ${group}_or2_0]
set far_buffer [find_inst ${group}_buf_0]

set clock_pin [[driver [pin_net $flop CLK]] getInst]
while {[[$clock_pin getMaster] getName] ne "sg13g2_slgcp_1"} {
    set clock_pin [[driver [pin_net $clock_pin A]] getInst]
}
require {[$clock_pin getName] eq "u_registers.u_bank_clock_gate.u_cell"} \
    "[$flop getName] is clocked below [$clock_pin getName]"

# THE REGISTER BIT
# The mux holds the bit between writes. Its select is the enable of the
# threshold's own clock gate, the write decode ORed with reset, which serves
# because the flop's asynchronous reset dominates.
set threshold_gate [find_inst u_registers.u_fill_threshold_gate.u_cell]
set write_select [pin_net $threshold_gate GATE]

set request_flop [find_inst {u_ring_node.reg_request_data[15]$_DFF_PP0_}]
set request_nets [list [pin_net $request_flop Q]]
foreach iterm [[pin_net $request_flop Q] getITerms] {
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
        lappend request_nets [pin_net [$iterm getInst] X]
    }
}
set request_data [nearest_net $request_nets $mux]

set reset_nets {}
foreach inst [$block getInsts] {
    if {[string match {u_registers.cfg_fill_threshold*$_DFF_*} [$inst getName]]} {
        lappend reset_nets [pin_net $inst RESET_B]
    }
}
require {[llength $reset_nets] == 15} "the threshold has [llength $reset_nets] flops, not 15"
set reset [nearest_net [lsort -unique $reset_nets] $flop]

set bit [pin_net $flop Q]
set bit_next [new_net fill_disable_next]
move_pin $mux A0 $bit
move_pin $mux A1 $request_data
move_pin $mux S $write_select
move_pin $mux X $bit_next
move_pin $flop D $bit_next
move_pin $flop RESET_B $reset

# READ-BACK
# The answer register's bit 15 takes the read request ANDed with the read
# multiplexer's bit 15. The bit is ORed into the latter under the decode of
# address 0x02 that the threshold's read-back already uses.
set answer_flop [find_inst {u_registers.reg_answer_data[15]$_DFF_PP0_}]
set answer_gate [[driver [pin_net $answer_flop D]] getInst]
require {[[$answer_gate getMaster] getName] eq "sg13g2_nor2b_1"} "answer bit 15 is not driven by a nor2b"
set read_data [pin_net $answer_gate B_N]

set threshold_read ""
foreach iterm [[pin_net [find_inst {u_registers.cfg_fill_threshold[14]$_DFF_PP0_}] Q] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_a21oi_1" && [[$iterm getMTerm] getName] eq "A2"} {
        set threshold_read [$iterm getInst]
    }
}
require {$threshold_read ne ""} "no read multiplexer gate on the threshold's bit 14"
set address_select [pin_net $threshold_read A1]
set decoder [[driver $address_select] getInst]
set write_enable [[driver $write_select] getInst]
require {[[$decoder getMaster] getName] eq "sg13g2_inv_1"} "the read select is not an inverter's output"
require {[[$write_enable getMaster] getName] eq "sg13g2_o21ai_1"} "the threshold's gate enable is not an o21ai"
require {[pin_net $decoder A] eq [pin_net $write_enable A2]} \
    "the read select is not the inverse of the threshold's write address decode"

set readback [new_net fill_disable_read]
set read_data_new [new_net fill_disable_read_data]
move_pin $readback_and A $bit
move_pin $readback_and B $address_select
move_pin $readback_and X $readback
move_pin $readback_or A $read_data
move_pin $readback_or B $readback
move_pin $readback_or X $read_data_new
move_pin $answer_gate B_N $read_data_new

# FILL TERM
# The left neighbour's valid bit is read only by the fill condition. Its
# functional loads move behind an AND with the inverse of the bit; the next
# flop's scan input stays on the register's output.
set left_flop [find_inst {u_window.u_fill.left_value[15]$_DFF_PP0_}]
set left_valid [pin_net $left_flop Q]
set fill_loads {}
foreach iterm [$left_valid getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SCD"} {
        lappend fill_loads $iterm
    }
}
require {[llength $fill_loads] > 0} "the left valid bit has no functional load"

# The group nearest to the loads takes the AND.
set fill_and ""
foreach inst [$block getInsts] {
    if {[string match spare_*_and2_0 [$inst getName]] && [$inst getName] ne [$readback_and getName]} {
        set gap [distance $inst [[lindex $fill_loads 0] getInst]]
        if {$fill_and eq "" || $gap < $fill_gap} {
            set fill_and $inst
            set fill_gap $gap
        }
    }
}
puts [format "fill term in %s, %.1f um from %s" [$fill_and getName] [expr {$fill_gap / 1000.0}] \
    [[[lindex $fill_loads 0] getInst] getName]]

set enable_near [new_net fill_enable]
set enable_far [new_net fill_enable_far]
set left_gated [new_net fill_left_valid]
move_pin $far_buffer A $enable_near
set flop_inverse [$flop findITerm Q_N]
$flop_inverse connect $enable_near
puts $connections "make\t[$flop getName]\tQ_N\t[$enable_near getName]"
move_pin $far_buffer X $enable_far
move_pin $fill_and A $left_valid
move_pin $fill_and B $enable_far
move_pin $fill_and X $left_gated
foreach iterm $fill_loads {
    move_pin [$iterm getInst] [[$iterm getMTerm] getName] $left_gated
}

# WIRES OF THE CHANGED NETS
# Old nets keep their wires. The router adds the branches to new pins and
# takes back what still reaches a pin that the net lost, so that the rest
# of each old route, and the coupling that the views were made with, stay.
set listing [open $flow_dir/reports/metal_nets.tsv w]
puts $listing "# net\tpins\tloads\twire"
foreach name [lsort [dict keys $touched]] {
    set net [$block findNet $name]
    set wire [expr {[$net getWire] eq "NULL" ? "new" : [dict exists $lost $name] ? "lost a pin" : "gained pins"}]
    puts $listing "$name\t[llength [$net getITerms]]\t[loads $net]\t$wire"
    if {[loads $net] > 8} {
        error "net $name has [loads $net] loads, over the fanout limit of eight"
    }
}
close $listing
close $connections

# The rewired spares and their nets are held again.
foreach inst [list $flop $mux $readback_and $readback_or $far_buffer $fill_and] {
    $inst setDoNotTouch 1
}
foreach name [dict keys $touched] {
    if {[string match spare_* $name] || [string match fill_* $name]} {
        [$block findNet $name] setDoNotTouch 1
    }
}
puts "metal change: [dict size $touched] nets rewired"
save_stage eco_1_metal
