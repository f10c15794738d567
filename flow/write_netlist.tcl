# Verilog netlist of a database
# Environment: TMU_ODB the database, TMU_NETLIST the netlist to write
if { ![file exists $::env(TMU_ODB)] } {
  error "Netlist: no file $::env(TMU_ODB)"
}
read_db $::env(TMU_ODB)
write_verilog $::env(TMU_NETLIST)
puts "Netlist: wrote [file tail $::env(TMU_NETLIST)] from [file tail $::env(TMU_ODB)]"
