# ROUTED CLOCK TREE REPAIR
# The router's own repair of a routed tree: it resizes and moves clock cells,
# reroutes and extracts, and keeps a round only where the skew of its clock
# falls. It is run on the tree alone (no data paths), because the rounds that
# weighed setup slack stopped 40 ps short of the no-timing ones.
repair_clock_tree -max_skew $clock_repair_skew -no_timing -rounds $clock_repair_rounds \
    -extract_args "-ext_model_file $rcx_rules"
