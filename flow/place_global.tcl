source [file dirname [info script]]/common.tcl

read_db $flow_dir/4_pdn.odb
read_timing_libraries
read_constraints

# ROUTING LAYERS
# Signals stay on Metal2 to Metal5 (Metal1 only inside the cells), so that
# TopMetal1 carries the supply and TopMetal2 is left to the chip.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# PORT REGISTERS
# The registers behind the depth pins (P0's skid buffer and input register)
# and in front of the east pins (P5, and the drain's fill stage with its
# output register and skid buffer) are held in regions beside their pins. The placer otherwise
# leaves them hundreds of microns inside, balanced between their pins and
# the logic that they serve. The flops are recreated by scan replacement, so
# the groups are made here.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc pin_span {pattern} {
    global block
    set low {}
    set high {}
    foreach bterm [$block getBTerms] {
        if {![string match $pattern [$bterm getName]]} {
            continue
        }
        set box [$bterm getBBox]
        set low [expr {$low eq "" ? [$box yMin] : min($low, [$box yMin])}]
        set high [expr {$high eq "" ? [$box yMax] : max($high, [$box yMax])}]
    }
    if {$low eq ""} {
        error "no pin matches $pattern"
    }
    return [list $low $high]
}

proc port_region {name x1 y1 x2 y2 patterns} {
    global block dbu
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $x1 $y1 $x2 $y2
    set group [odb::dbGroup_create $region $name]
    set members 0
    foreach pattern $patterns {
        set cells [get_cells $pattern]
        if {![llength $cells]} {
            error "region $name: $pattern matches no cell"
        }
        foreach cell $cells {
            $group addInst [$block findInst [get_full_name $cell]]
            incr members
        }
    }
    puts "region $name: $members cells in [expr {($x2 - $x1) / $dbu}] x [expr {($y2 - $y1) / $dbu}] um"
}

# The west region spans the depth pins and 16 um more each way, 80 um deep.
# The east region spans both output groups, 200 um deep, and leaves the rows
# along the bank edges to the banks' own port registers.
lassign [pin_span depth_*] depth_low depth_high
set margin [expr {16 * $dbu}]
port_region depth_registers [$core xMin] [expr {$depth_low - $margin}] \
    [expr {[$core xMin] + 80 * $dbu}] [expr {$depth_high + $margin}] {
        u_point_path.u_pixel_input.depth_ready*
        u_point_path.u_pixel_input.skid_*
        u_point_path.u_pixel_input.p0_valid*
        u_point_path.u_pixel_input.p0_data*
        u_point_path.u_pixel_input.p0_sof*
        u_point_path.u_pixel_input.p0_eol*
    }

lassign [pin_span point_*] point_low point_high
lassign [pin_span rect_*] rect_low rect_high
port_region output_registers [expr {[$core xMax] - 200 * $dbu}] [expr {min($point_low, $rect_low)}] \
    [$core xMax] [expr {max($point_high, $rect_high)}] {
        u_point_path.u_point_output.*
        u_window.u_fill.*
    }

# GLOBAL PLACEMENT
# The target density lies a little above the plan's utilization, so the
# logic gathers round the RAM pins that it serves. A flow may set another.
if {![info exists placement_density]} {
    set placement_density 0.60
}
global_placement -timing_driven -density $placement_density
global_connect

# CHECKS
# The flow stops on an unconstrained endpoint, other than the scan inputs,
# which stay open until the chains are stitched.
check_constraints {*/SCD}
check_supplies

estimate_parasitics -placement
report_placement_timing place

save_stage 5_place
