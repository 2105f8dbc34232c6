# Repair on the extracted routed design, sourced by flow/route_repair.tcl
# The router's own loop repairs slew, load, setup and hold on extracted wires, routes the changed nets again and
# keeps a round only if it gains.
set_extraction_rules_file $extraction_rules
repair_routed_timing -rounds 3 -setup_margin $repair_setup_margin -hold_margin $repair_hold_margin \
    -design_args [list -slew_margin $routed_slew_margin -cap_margin $routed_cap_margin] \
    -extract_args [list -ext_model_file $extraction_rules]
