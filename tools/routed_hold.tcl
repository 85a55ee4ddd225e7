# Routed hold repair

# The router's own repair works on extracted parasitics, routes what it changed and extracts again,
# round by round, and undoes a round that loses. Limits are left to the flow's own repairs.
repair_routed_timing -skip_design -setup_margin $::env(ROUTED_SETUP_MARGIN) -hold_margin $::env(ROUTED_HOLD_MARGIN) \
    -extract_args [list -ext_model_file $::env(RCX_RULES)]
