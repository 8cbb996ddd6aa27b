source [file dirname [info script]]/common.tcl

read_db $flow_dir/2_floorplan.odb
read_timing_libraries

# SCAN FLOPS
# Every flop becomes the kit's scan flop of the same function and drive.
# This runs before the power grid, since swapping cells under a built grid
# has crashed on this kit.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_twins {
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}
set scan_enable [[$block findBTerm scan_en] getNet]

set replaced 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $scan_twins $master]} {
        continue
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master]] $name]
    foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SCE] connect $scan_enable
    incr replaced
}

# Any flop left without a twin would break a chain.
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match sg13g2_df* [$master getName]]} {
        error "flop [$inst getName] ([$master getName]) has no scan twin"
    }
}
puts "replaced $replaced flops by scan flops"

save_stage 3_scan
