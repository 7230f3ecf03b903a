# repair on the extracted routes
# The routed level is extracted, repaired for setup and hold and routed again where cells changed, first under the
# mission constraints, read again for the port budgets of the built tree, then for hold under the shift mode's.
# The tile is placed with scan_en free, so its mission constraints come from MISSION_SDC, which holds scan_en at 0
# as sign-off does; the scan flip-flops' setup then counts the arcs with the scan input off.
set ::clock_tree_built 1
set extraction [list -ext_model_file $::env(RCX_RULES)]

# The timer's term for inputs of a gate that are launched together is turned off, because sign-off's timer has no
# such term. It added up to 23.5 ps to a path of route-13 and never removed more than 0.7 ps.
set_joint_inputs 0

# The port budgets take the register nearest the mean clock arrival as their reference, so the routes are extracted
# before the constraints are read. Read without wires, the reference moved every port path of route-13 by 7.9 ps.
extract_parasitics {*}$extraction -for_timing
set mission_sdc [expr {[info exists ::env(MISSION_SDC)] ? $::env(MISSION_SDC) : $::env(MODE_SDC)}]
read_sdc $mission_sdc

# The repair works on the router's own extraction, which reads some paths of the top up to 16 ps better than
# sign-off's on route-17. The steps after it time sign-off's extraction, and the
# threshold recovery first speeds up the paths that it finds under these aims.
set setup_margin [expr {[info exists ::env(ROUTED_SETUP_MARGIN)] ? $::env(ROUTED_SETUP_MARGIN) : 10}]
set hold_margin 7
set design [list -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)]
repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -extract_args $extraction \
  -design_args $design

# clock gates on sign-off's extraction
set scripts [file join [file dirname [file normalize [info script]]] ../../flow/scripts]
source $scripts/extract_routes.tcl
read_routed_parasitics [extract_routes routed_repair]
source $scripts/clock_gate_setup.tcl

if {[info exists ::env(SHIFT_SDC)]} {
  read_sdc $::env(SHIFT_SDC)
  repair_routed_timing -hold_margin $hold_margin -skip_design -extract_args $extraction
}

read_sdc $::env(MODE_SDC)

# slew on the scan enable's tree
# Both modes hold scan_en constant, so the repairs above see no edges on its nets. They are repaired once more on the
# extracted routes with scan_en free, for slew and load alone.
unset_case_analysis [get_ports scan_en]
repair_routed_timing -rounds 1 -skip_hold -setup_margin -1000 -extract_args $extraction -design_args $design
read_sdc $::env(MODE_SDC)

# threshold-voltage recovery on the repaired routes
source $scripts/vt_recovery.tcl
