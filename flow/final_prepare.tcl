# Final report setup

# Give the supply layers their resistance
# The platform leaves M8 and M9 without one, which stops the power grid
# analysis of the final report (PSM-0021).
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Rename nets that carry an instance's name
# In route-4 the clock tree's delay buffers and their output nets drew their
# names from one counter with one prefix, so 1,253 nets were named like
# another buffer. A Verilog reader refuses such a netlist, and a SPEF reader
# takes the net's nodes for that buffer's pins. The nets that flow/cts.tcl
# makes now take prefixes of their own, and this pass stays as a guard for
# any other tool that names nets and cells alike.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if { [$block findInst $name] eq "NULL" } { continue }
  set suffix 0
  while { [$block findNet "${name}_net$suffix"] ne "NULL" } {
    incr suffix
  }
  if { ![$net rename "${name}_net$suffix"] } {
    error "Final: net $name could not be renamed"
  }
  incr renamed
}
puts "Final: $renamed nets renamed apart from instances of the same name"
