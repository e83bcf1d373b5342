# The spliced DEF as the database from which the flow's final report and GDS steps start
foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_DEF)
write_db $::env(ECO_OUT_DB)
