# REPAIR ON EXTRACTED WIRES
# Setup, hold and limits are repaired on the routed design, which is extracted and routed again
# after each round. Rounds that lose are undone.
repair_routed_timing -setup_margin $::routed_setup_margin -hold_margin $::hold_margin \
  -extract_args [list -ext_model_file $::rcx_rules]
