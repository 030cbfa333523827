# Timing repair of the router's own on the routed layout: repair on extracted wires, route the changes, extract
# again, and take back a round that made things worse. The route stage calls it by this procedure's name.

proc repair_routed_wires {setup_margin hold_margin rules} {
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -extract_args [list -ext_model_file $rules]
}
