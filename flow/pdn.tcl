source [file dirname [info script]]/common.tcl

read_db $flow_dir/3_scan.odb

# SUPPLY NETS
# One VDD and one VSS. The RAMs' array supply joins VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*u_macro} -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern {.*u_macro} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern {.*u_macro} -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# CORE GRID
# Rails on Metal1 rise to TopMetal1 straps running north-south, which carry
# the block's supply pins. Each via stack is two cuts wide, which carries a
# rail's few microamps and blocks two vertical tracks on Metal2 and Metal4
# where the strap's full width would block nine.
define_pdn_grid -name core -voltage_domains Core -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 75.6 -offset 20
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2

# METAL5 MESH
# Metal5 straps run east-west over the whole core, each centred on a rail of
# its own net, so that the rails' via stacks pass through them, and join the
# TopMetal1 straps at every crossing. They stand in a grid of their own
# because the grid builder repairs a rail towards the next layer up in its
# grid, and a Metal5 strap runs along the rails, never across them.
# A strap is as narrow as one row of TopMetal1 vias allows and blocks three
# Metal5 tracks. One strap of each net every eight rows so takes 6 of the 72
# tracks, which the bank channel, where Metal5 carries the wires east-west,
# can spare.
set row_height 3.78
set mesh_width 0.62
set mesh_pitch [expr {8 * $row_height}]
set mesh_spacing [expr {3 * $row_height - $mesh_width}]
define_pdn_grid -name mesh -voltage_domains Core -starts_with POWER
add_pdn_stripe -grid mesh -layer Metal5 -width $mesh_width -pitch $mesh_pitch \
    -offset $row_height -spacing $mesh_spacing
add_pdn_connect -grid mesh -layers {Metal5 TopMetal1}

# RAM GRIDS
# The banks' supply pins run north-south on Metal4, so Metal5 straps cross
# them and reach the TopMetal1 straps above. The ray RAMs stand turned and
# their pins run east-west, so the TopMetal1 straps cross them directly.
define_pdn_grid -name banks -macro -cells $bank_ram -grid_over_boundary
add_pdn_stripe -grid banks -layer Metal5 -width 2.2 -pitch 20.16 -offset 5
add_pdn_connect -grid banks -layers {Metal4 Metal5}
add_pdn_connect -grid banks -layers {Metal5 TopMetal1}

define_pdn_grid -name ray -macro -cells $ray_ram -grid_over_boundary
add_pdn_connect -grid ray -layers {Metal4 TopMetal1}

pdngen

# CHECKS
# Every supply pin is on its net, and each net is one piece.
check_supplies
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage 4_pdn
