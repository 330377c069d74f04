source flow/load.tcl
read_db $build/pdn.odb
read_sdc $::env(SDC_FUNC)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

global_placement -timing_driven -routability_driven -density $place_density
source flow/spares.tcl
source flow/scan_stitch.tcl

# a buffer at every port that switches, so that no port drives or loads logic straight
buffer_ports -inputs -outputs
global_placement -incremental -timing_driven -routability_driven -density $place_density

global_connect

estimate_parasitics -placement
set stage global_place
source flow/report.tcl
write_db $build/global_place.odb
write_def $build/global_place.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L} $build/global_place.v
