# ENAMEL-TMU: the specification's targets for the flat block
kind = "block"
kit = "asap7"

# planned size is about 50,000 cells; this is the ceiling
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeram7_64x28 = 1.0
macro_mw.fakeregfile_128x64 = 1.0

# core clock, 900 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.035]

# scan shift, 100 MHz on the same port
[[timing.clock]]
name = "clk"
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# north edge: headers from the receive packet parser
[[timing.port]]
name = ["hdr_*"]
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

# south edge: commands, completions, reset
[[timing.port]]
name = ["cmd_*", "cpl_*", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

# west edge: register port
[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 0.610]
output_ns = [0.0, 0.610]

# east edge: scan ports in functional mode
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["scan_shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# drivers and loads of the neighbours, every port and mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# sustained workload: one match every 5 cycles or better
[[goal]]
figure = "bench_cycles_per_match"
max = 5.0

# every list hop, to every bank, within 8 cycles
[[goal]]
figure = "bench_max_hop_cycles"
max = 8

# outline frozen at RTL freeze: 339.66 x 84.288 um, from 50% starting utilization
[[goal]]
figure = "die_area_um2"
min = 28629.0
max = 28630.0
