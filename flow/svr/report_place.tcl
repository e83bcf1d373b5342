# DESIGN AT THE SLOW CORNER
foreach lib $::env(REPORT_LIBS) {
  read_liberty $lib
}
read_db $::env(REPORT_DB)
read_sdc $::env(REPORT_SDC)
source $::env(REPORT_RC)
estimate_parasitics -placement

# SETUP BY CLOCK
report_worst_slack -max -digits 1
report_tns -digits 1
foreach clock {clk_core clk_half fec_clk axi_clk} {
  puts "== $clock"
  report_checks -path_delay max -to [get_clocks $clock] -group_path_count 10 -endpoint_path_count 1 \
    -format end -digits 1
  report_checks -path_delay max -to [get_clocks $clock] -fields {fanout cap slew} -digits 1
}

# CHECKS
check_setup -verbose
report_design_area
