source $::env(PLATFORM_DIR)/setRC.tcl

# CLOCK WIRES
# The clock tree routes on M4 to M6, so its wires are estimated as M5, about a third of the platform's clock value
# in resistance. The platform's figure makes the tree deeper and later than the routed one.
set_wire_rc -clock -layer M5
