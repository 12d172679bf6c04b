# NETLIST OF A LAYOUT
# The layout stages write databases and DEF only, so the checks that simulate read the netlist back
# from the DEF.
foreach lef $::env(CHECK_LEF) {
    read_lef $lef
}
read_def $::env(CHECK_DEF)
write_verilog $::env(CHECK_NETLIST)
