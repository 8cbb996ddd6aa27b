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
# the block's supply pins. Metal5 carries supply only over the banks, since
# straps of it over the core sit in the way of the rails' via stacks, which
# the grid builder then fails to repair. The keep-out's obstructions, on
# TopMetal1 too, keep every strap out of it.
define_pdn_grid -name core -voltage_domains Core -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 75.6 -offset 20
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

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
