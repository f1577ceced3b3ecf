set from floorplan
source flow/load.tcl

# FIRST PLACEMENT
# Only to give the scan flops places for stitching.
global_placement -density $place_density
source flow/scan_stitch.tcl
write_db $out/stitched.odb
write_def $out/stitched.def

# PORT BUFFERS
# scan_en is held by case analysis in func mode, which buffer_ports skips, so repair_design takes it.
buffer_ports -inputs -outputs

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density -skip_initial_place
estimate_parasitics -placement
repair_design {*}$port_repair_options
write_db $out/global.odb
write_def $out/global.def
write_verilog $out/global.v
