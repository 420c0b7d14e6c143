source flow/vlrb_top/setup.tcl

open_stage floorplan
read_constraints [flow_env SDC_FUNC]
set_top_layers

# FIRST PLACEMENT AND SCAN CHAINS
# The top's own chains are stitched by location on a wire-length placement.
global_placement -skip_io -density 0.45
source flow/scan_stitch.tcl

# GLOBAL PLACEMENT
# The regions have done their work once the first placement stands. They go
# before timing-driven placement and repair, because new buffers join the group
# of their driver and would be held in its box however far their loads are.
foreach group [[db_block] getGroups] { odb::dbGroup_destroy $group }
foreach region [[db_block] getRegions] { odb::dbRegion_destroy $region }
global_placement -timing_driven -routability_driven -density 0.45 -incremental

# PORT BUFFERS
# Each port gets a buffer of its own, placed next to its pin. The scan enable and
# test mode stand under case analysis, which the command passes over.
buffer_ports
foreach port {scan_en test_mode} {
    insert_buffer -net $port -buffer_cell BUFx4_ASAP7_75t_R -buffer_name ${port}_port_buffer \
        -net_name ${port}_port
}

# REPAIR
estimate_parasitics -placement
repair_design
detailed_placement
repair_timing -setup
detailed_placement
check_placement

estimate_parasitics -placement
report_stage place
save_stage place
