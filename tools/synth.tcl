# run as: gatesyn tools/synth.tcl, with the inputs in the environment (tools/tools.mk)
set top $::env(DESIGN)
set out $::env(SYNTH_DIR)

set_thread_count $::env(THREADS)
file mkdir $out/liberty_cache
foreach lib $::env(SYNTH_LIBS) {
  read_liberty -cache $out/liberty_cache $lib
}
set_dont_use $::env(DONT_USE_CELLS)

# registers stay as written, so the RTL check and the scan swap find them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# logic is grouped into its modules for the count by unit; the modules named keep their borders,
# so that the layout finds their cells by path
set_keep_hierarchy -all -across
if {[llength $::env(KEEP_MODULES)]} {
  set_keep_hierarchy $::env(KEEP_MODULES)
}

read_rtl -top $top {*}$::env(RTL_FILES)
link_design $top

# nets that the Rev B patch connects to, each of which must be found
if {[file exists $::env(KEEP_NETS)]} {
  foreach line [split [read [open $::env(KEEP_NETS)]] "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "#*" $name]} continue
    set nets [get_nets $name]
    if {![llength $nets]} { error "kept net $name is not in the design" }
    set_dont_touch $nets
  }
}

read_sdc -read_dir /opt/signoff $::env(SDC_FUNC)
synthesize -stages $out/stages

report_results > $out/results.rpt
report_cell_usage > $out/cell_usage.rpt
report_checks -path_count 20 > $out/paths.rpt
write_netlist -flat -paths $out/$top.v
