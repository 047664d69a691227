# Database and netlist of a layout kept only as a DEF

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(INTEGRATION_FROM_DEF)

write_db $::env(INTEGRATION_DB)
write_verilog $::env(INTEGRATION_NETLIST)
