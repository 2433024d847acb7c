# Global placement

set build $::env(BUILD_DIR)

read_db $build/3_scan_swap.odb
source [file dirname [info script]]/libraries.tcl
read_sdc $::env(SDC_FUNC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Signal routing on M2 to M7: M1 carries the cell pins and rails, and M8 and M9 belong to the SoC grid.
set_routing_layers -signal M2-M7

# The stock density of 0.6 leaves room for scan_en's tree and for timing repair.
global_placement -timing_driven -routability_driven -density 0.60

estimate_parasitics -placement
report_worst_slack -max
report_tns

# Checkpoint
write_db $build/4_global_place.odb
write_def $build/4_global_place.def
report_design_area
