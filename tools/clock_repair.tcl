# ROUTED CLOCK TREE REPAIR
# The router's own repair of a routed tree: it resizes and moves clock cells,
# reroutes and extracts, and keeps a round only where the skew of its clock
# falls. It is run on the tree alone (no data paths), because the rounds that
# weighed setup slack stopped 40 ps short of the no-timing ones.
# A flow that sets clock_repair_aim has the repair read the tree as sign-off
# does, coupling between wires included, and the aim is taken off after it.
set clock_repair_options {}
if {[info exists clock_repair_aim]} {
    set_signoff_aim
    lappend clock_repair_options -more_rounds
}
repair_clock_tree -max_skew $clock_repair_skew -no_timing -rounds $clock_repair_rounds {*}$clock_repair_options \
    -extract_args "-ext_model_file $rcx_rules"
if {[info exists clock_repair_aim]} {
    set_signoff_aim -off
}
