source [file dirname [info script]]/common.tcl

# DESIGN
foreach lef $lef_files {
    read_lef $lef
}
read_timing_libraries
read_verilog $flow_dir/1_synth.v
link_design glasseye_ldc
read_constraints

# OUTLINE
# 4,207 sites by 335 rows make a core of 2,019.36 x 1,266.30 um, the outline
# that gives 53% utilization for the netlist frozen at RTL freeze.
initialize_floorplan -site CoreSite -sites 4207 -rows 335 -core_space 10

# The die is made to start at the origin, where the abstract and the GDS
# start. Snapped to the rows, it began at (0.08, 1.34), which left the west
# pins inside the abstract's edge and every track out of step with the
# sites and rows, since tracks count from the die's corner.
set block [ord::get_db_block]
set snapped_die [$block getDieArea]
$block setDieArea [odb::new_Rect 0 0 [$snapped_die xMax] [$snapped_die yMax]]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

set core [$block getCoreArea]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set site_width [[lindex [$block getRows] 0] getSpacing]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core_left [$core xMin]
set core_bottom [$core yMin]
set core_right [$core xMax]
set core_top [$core yMax]
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]

proc microns {value} {
    global dbu
    return [expr {round($value * $dbu)}]
}

proc snap {value step origin direction} {
    set steps [expr {($value - $origin) / double($step)}]
    set steps [expr {$direction eq "up" ? ceil($steps) : floor($steps)}]
    return [expr {$origin + round($steps) * $step}]
}

# KEEP-OUT
# The south-east corner, a fifth of the core width by a quarter of its
# height, holds no cells, signal wires or supply straps. It runs out to the
# die edge so that nothing is routed round its outer side either.
set keepout_left [snap [expr {$core_right - $core_width / 5}] $site_width $core_left down]
set keepout_top [snap [expr {$core_bottom + $core_height / 4}] $row_height $core_bottom up]
set keepout [list $keepout_left [$die yMin] [$die xMax] $keepout_top]

odb::dbBlockage_create $block {*}$keepout
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    odb::dbObstruction_create $block [[$block getTech] findLayer $layer] {*}$keepout
}

foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $keepout_top || [$box xMax] <= $keepout_left} {
        continue
    }
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set sites [expr {($keepout_left - [$box xMin]) / $site_width}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site [$box xMin] [$box yMin] $orient HORIZONTAL $sites $site_width
}

# MACROS
# The ray RAMs stand in the north-west corner turned on their sides, pins
# facing each other across an 80 um channel for the column engine. The banks
# form a 2x2 array against the east edge. Banks 2 and 3 stand upright with
# their pins down and banks 0 and 1 are mirrored with their pins up, so all
# four face one 180 um channel.
proc instances_of {master} {
    global block
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

set ray_rams [instances_of $ray_ram]
set banks [instances_of $bank_ram]
if {[llength $ray_rams] != 2 || [llength $banks] != 4} {
    error "found [llength $ray_rams] ray RAMs and [llength $banks] banks"
}

set ray_master [[lindex $ray_rams 0] getMaster]
set bank_master [[lindex $banks 0] getMaster]
set ray_width [$ray_master getHeight]
set ray_height [$ray_master getWidth]
set bank_width [$bank_master getWidth]
set bank_height [$bank_master getHeight]

set ray_channel [microns 80]
set bank_channel [microns 180]
set bank_gap [microns 40]
set keepout_clearance [microns 40]

set ray_bottom [snap [expr {$core_top - $ray_height}] $row_height $core_bottom down]
set ray_east_left [snap [expr {$core_left + $ray_width + $ray_channel}] $site_width $core_left up]
set bank_east_left [snap [expr {$core_right - $bank_width}] $site_width $core_left down]
set bank_west_left [snap [expr {$bank_east_left - $bank_gap - $bank_width}] $site_width $core_left down]
set bank_low_bottom [snap [expr {$keepout_top + $keepout_clearance}] $row_height $core_bottom up]
set bank_high_bottom [snap [expr {$bank_low_bottom + $bank_height + $bank_channel}] $row_height $core_bottom up]

set macro_places [list \
    [lindex $ray_rams 0] $core_left      $ray_bottom       R90 \
    [lindex $ray_rams 1] $ray_east_left  $ray_bottom       R270 \
    [lindex $banks 0]    $bank_west_left $bank_low_bottom  MX \
    [lindex $banks 1]    $bank_east_left $bank_low_bottom  MX \
    [lindex $banks 2]    $bank_west_left $bank_high_bottom R0 \
    [lindex $banks 3]    $bank_east_left $bank_high_bottom R0]

foreach {macro x y orient} $macro_places {
    $macro setOrient $orient
    $macro setLocation $x $y
    $macro setPlacementStatus FIRM
}

# Each RAM is held to the core, the manufacturing grid, the keep-out and the
# other RAMs before anything is placed round it.
set manufacturing_grid [microns 0.005]
set placed {}
foreach {macro x y orient} $macro_places {
    set box [$macro getBBox]
    set name [$macro getName]
    if {[$box xMin] < $core_left || [$box yMin] < $core_bottom || [$box xMax] > $core_right || [$box yMax] > $core_top} {
        error "macro $name leaves the core"
    }
    if {[$box xMin] % $manufacturing_grid || [$box yMin] % $manufacturing_grid} {
        error "macro $name is off the manufacturing grid"
    }
    if {[$box yMin] < $keepout_top && [$box xMax] > $keepout_left} {
        error "macro $name lies in the keep-out"
    }
    foreach other $placed {
        if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
            error "macro $name overlaps another RAM"
        }
    }
    lappend placed $box
}

# HALOS
# No rows within 10 um of a RAM, so its pins stay reachable.
cut_rows -halo_width_x 10 -halo_width_y 10

# CHANNEL MOUTHS
# Global routing overflowed where the RAMs' nets turn out of their channels:
# in the gap between the bank columns and at the south end of the ray
# channel. Soft blockages keep global placement off both, and still let
# repair and legalization put buffers there.
set west_bank_box [[lindex $banks 0] getBBox]
set east_bank_box [[lindex $banks 1] getBBox]
set high_bank_box [[lindex $banks 2] getBBox]
set bank_gap_blockage [odb::dbBlockage_create $block \
    [$west_bank_box xMax] [$west_bank_box yMin] [$east_bank_box xMin] [$high_bank_box yMax]]
$bank_gap_blockage setSoft

set ray_west_box [[lindex $ray_rams 0] getBBox]
set ray_east_box [[lindex $ray_rams 1] getBBox]
set ray_mouth_blockage [odb::dbBlockage_create $block \
    [$ray_west_box xMax] [$ray_west_box yMin] [$ray_east_box xMin] [expr {[$ray_west_box yMin] + [microns 80]}]]
$ray_mouth_blockage setSoft

# PINS
# Every signal pin stands where the pin contract puts it: the depth input on
# the west edge below the ray RAMs, in line with the bank channel, the outputs
# on the east edge at the channel's mouth, and the north groups over the north
# end of the west column.
set pin_length 0.72
set pin_width 0.20
set die_right [ord::dbu_to_microns [$die xMax]]
set die_top [ord::dbu_to_microns [$die yMax]]
set placed_ports {}
foreach row [read_pin_contract] {
    lassign $row interface edge layer position pitch ports
    foreach name $ports {
        set port [get_ports -quiet $name]
        if {[llength $port] != 1} {
            error "the pin contract names $name, which is no port"
        }
        switch $edge {
            west {
                set location [list [expr {$pin_length / 2}] $position]
                set size [list $pin_length $pin_width]
            }
            east {
                set location [list [expr {$die_right - $pin_length / 2}] $position]
                set size [list $pin_length $pin_width]
            }
            north {
                set location [list $position [expr {$die_top - $pin_length / 2}]]
                set size [list $pin_width $pin_length]
            }
            default {
                error "interface $interface has edge $edge"
            }
        }
        place_pin -pin_name [get_full_name $port] -layer $layer -location $location -pin_size $size
        lappend placed_ports [get_full_name $port]
        set position [expr {$position + $pitch}]
    }
}

set signal_ports [lsort [lmap port [concat [all_inputs] [all_outputs]] {get_full_name $port}]]
if {[lsort $placed_ports] ne $signal_ports} {
    error "the pin contract places [llength $placed_ports] ports of [llength $signal_ports]"
}
puts "placed [llength $placed_ports] pins from the pin contract"

save_stage 2_floorplan
