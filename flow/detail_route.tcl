source flow/load_corners.tcl
read_db $build/global_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# decap where a gap takes one and filler in the rest, before the wires, since decap added after routing
# can break spacing to them
filler_placement -prefix DECAP_ [concat $decap_cells $filler_cells]
global_connect

# a route that does not converge stops after the set iterations, or at the router's own time limit
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $build/detail_route.drc.rpt -droute_end_iter $route_iterations \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1 {*}$::env(DETAILED_ROUTE_ARGS)

set violations [detailed_route_num_drvs]
if {$violations} { error "detailed routing left $violations violations, see $build/detail_route.drc.rpt" }
write_db $build/detail_route.odb
