set from floorplan
source flow/load.tcl

# FIRST PLACEMENT
# Only to give the scan flops places for stitching.
global_placement -density $place_density
source flow/scan_stitch.tcl
write_db $out/stitched.odb
write_def $out/stitched.def

# PORT BUFFERS
# buffer_ports skips inputs under case analysis, so scan_en is freed for it. Its tree is then built
# behind the buffer by repair_design.
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs
set_case_analysis 0 [get_ports scan_en]

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density -skip_initial_place
estimate_parasitics -placement
repair_design {*}$port_repair_options
write_db $out/global.odb
write_def $out/global.def
write_verilog $out/global.v
