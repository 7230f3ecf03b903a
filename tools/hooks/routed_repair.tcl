# repair on the extracted routes
# The routed top is extracted, repaired for setup and hold and routed again where cells changed, first under the
# mission constraints, read again for the port budgets of the built tree, then for hold under the shift mode's.
set ::clock_tree_built 1
set extraction [list -ext_model_file $::env(RCX_RULES)]
read_sdc $::env(MODE_SDC)
set design [list -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)]
repair_routed_timing -hold_margin 5 -extract_args $extraction -design_args $design

read_sdc $::env(SHIFT_SDC)
repair_routed_timing -hold_margin 5 -skip_design -extract_args $extraction

read_sdc $::env(MODE_SDC)
