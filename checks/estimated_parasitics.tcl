foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
read_db $::env(TIMING_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(TIMING_WIRE_RC)

# Before the clock tree, clock arrivals and hold from these estimates mean nothing. They serve to try flat timing
# before the level is routed.
estimate_parasitics -$::env(TIMING_ESTIMATE) -spef_file $::env(TIMING_SPEF)
