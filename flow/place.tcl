# Placement with timing repair

set build $::env(BUILD_DIR)

read_db $build/5_scan_stitch.odb
source [file dirname [info script]]/libraries.tcl
source $::env(FLOW_HOOKS)
read_sdc $::env(SDC_FUNC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal M2-M7

# Port buffers and electrical repair, in LVT
# The stitch left the scan_in nets unbuffered, and scan_en reaches every scan flop and clock gate; repair_design gives both their trees.
buffer_ports
estimate_parasitics -placement
repair_design
detailed_placement

# Setup repair, first in LVT alone, then with SLVT on the paths that still fail.
# With SLVT free from the start, repair resized the whole design and took 38% SLVT, over the 35% cap.
estimate_parasitics -placement
repair_timing -setup -skip_vt_swap
unset_dont_use *_ASAP7_75t_SL
repair_setup_few_cells
set_dont_use *_ASAP7_75t_SL

# Legalize with logic out of the pin channels
source [file dirname [info script]]/pin_channels.tcl
detailed_placement_outside_channels
check_placement
estimate_parasitics -placement

report_worst_slack -max
report_tns
report_design_area

# Checkpoint
write_db $build/6_place.odb
write_def $build/6_place.def
