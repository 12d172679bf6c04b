# REPAIR ON EXTRACTED WIRES
# Setup, hold and limits are repaired on the routed design, which is extracted and routed again
# after each round, with the kit's slow-corner rules that sign-off reads the slow corner with (the
# platform's nominal rules gave a worst setup slack 0.18 ns above sign-off's, so-cv1). Rounds
# that lose are undone. Slew and capacitance are repaired with a margin,
# since sign-off's extraction read slews up to 16% above the router's (so-pr4a).
repair_routed_timing -setup_margin $::routed_setup_margin -hold_margin $::hold_margin \
  -extract_args [list -ext_model_file $::rcx_rules_slow] \
  -design_args [list -slew_margin $::routed_slew_margin -cap_margin $::cap_margin]
