# Synthesis with scan flops

set flow_dir [file dirname [file normalize [info script]]]
source $::env(SCRIPTS_DIR)/synth.tcl

# Swap each flop for its scan twin
# ASAP7 has no scan flop with a Q output, so synthesis maps to DFFHQN and the
# swap keeps the inverted output. Until the chains are stitched after
# placement, each SI is tied to its own QN, which adds no cell or net.
set flops [tee -q -s result.string select -list t:DFFHQN*]
puts "Scan swap: [llength $flops] flops"
techmap -map $flow_dir/scan_map.v t:DFFHQN*

# Join every scan enable to scan_en
yosys cd $::env(DESIGN_NAME)
foreach path [tee -q -s result.string select -list t:SDFH*] {
  connect -port [lindex [split $path /] end] SE scan_en
}
yosys cd ..

# Fail on any flop left without scan
set plain_flops [tee -q -s result.string select -list t:DFF* t:DHL* t:DLL* t:ASYNC*]
if { [llength $plain_flops] > 0 } {
  error "Scan swap: [llength $plain_flops] registers have no scan twin, first [lindex $plain_flops 0]"
}

# Write the netlist again
opt_clean -purge

tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

# Drop the source attributes
# They name the checkout's path, which would make every later stage key depend
# on where the project lies. No later stage needs them.
setattr -unset src
setattr -mod -unset src

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
