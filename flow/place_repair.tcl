# Setup repair after placement

# Repair setup at SS and FF, then legalize the new and resized cells
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
