source [file join [file dirname [info script]] hub_logic.tcl]
return_logic_to_hub
source [file join [file dirname [info script]] clock_root.tcl]
place_clock_root
source [file join [file dirname [info script]] static_inputs.tcl]
buffer_static_input scan_mode
detailed_placement

# SETUP REPAIR AFTER LEGALIZATION
# Legalization moves cells off the global placement, and a few long nets from the hub's adder trees come out of it
# over the slew limit. One more round of design and setup repair on the legal placement mends them, and the
# changed cells are legalized again.
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT)
return_logic_to_hub
detailed_placement

# SPARE COVER
# Registers that legalization moved out of their spares' reach get clusters of their own, legalized here.
source [file join [file dirname [info script]] ../common/spare_cover.tcl]
if {$::spare_cover_added} {
  detailed_placement
}
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

source [file join [file dirname [info script]] ../common/after_detail_place.tcl]
