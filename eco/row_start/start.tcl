source flow/common.tcl

read_db $::env(RS_START)

set block [ord::get_db_block]

# EARLIER ECO FLAGS
# The 1.2 database still carries the near-range ECO's flags on its cells and
# nets. They are taken off here, so that the 1.2 steps that follow treat
# every cell of 1.2 as old, lock it and report only the cells of this ECO.
set cleared 0
foreach object [concat [$block getInsts] [$block getNets]] {
    foreach flag {eco_new eco_register eco_clock_buffer eco_repair eco_touched} {
        set property [odb::dbBoolProperty_find $object $flag]
        if {$property ne "NULL"} {
            odb::dbProperty_destroy $property
            incr cleared
        }
    }
}
puts "ECO start: $cleared flags of the earlier ECO cleared"
save_stage eco_0_start

# The change is found against the layout's own netlist, whose gate and net
# names the cone step meets in the database.
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $flow_dir/eco_0_start.v
