# Synthesis of one level

# Read the kit
set_thread_count $env(THREADS)
read_liberty {*}$env(CELL_LIBS)
read_liberty {*}$env(MACRO_LIBS)
if {$env(BLOCK_LIBS) ne ""} {
  read_liberty {*}$env(BLOCK_LIBS)
}
read_lef -tech $env(TECH_LEF)
read_lef -library {*}$env(CELL_LEFS) {*}$env(MACRO_LEFS) {*}$env(BLOCK_LEFS)
set_dont_use $env(DONT_USE)
set_tie_cells -high $env(TIEHI) -low $env(TIELO)

# Keep every register of the source
# Registers that are constant or equal from reset on would otherwise go,
# which the sign-off comparison with the RTL cannot follow.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Read the design
foreach module $env(BLACKBOXES) {
  read_rtl -blackbox $module
}
read_rtl -top $env(TOP) {*}$env(RTL_FILES)
link_design
read_sdc -read_dir $env(SDC_DIR) $env(SDC)

# Keep each reset synchronizer as written
# Merged into the logic that it resets, the scan bypass mux became a gate
# that still passed the raw reset under case analysis, so the raw reset
# seemed to reach every register of the top. The gate that passes the raw
# pin in scan mode keeps its own net, so no other logic absorbs it.
# Synchronizers of one raw pin share that net.
set reset_syncs [get_cells -quiet {u_reset_sync u_*_reset}]
set scan_resets [get_nets -quiet {u_reset_sync.scan_reset_n u_*_reset.scan_reset_n}]
if {![llength $reset_syncs] || ![llength $scan_resets]} {
  error "[llength $reset_syncs] reset synchronizers and [llength $scan_resets] scan reset nets found in $env(TOP)"
}
puts "$env(TOP): [llength $reset_syncs] reset synchronizers on [llength $scan_resets] scan reset nets kept"
set_dont_touch $reset_syncs
set_dont_touch $scan_resets

# Keep the link macros' scan-mode legs
# Folded into the lane selects, a leg's macro-data input sat on a gate that
# neither scan capture nor BIST reaches. Each wrapper's read data keeps a net
# of its own, which the lane selects and the BIST comparator share.
set test_legs [get_nets -quiet u_ram_*.rdata*]
if {[llength $test_legs]} {
  set link_rams [lsort -unique [lmap net $test_legs {lindex [split [get_full_name $net] .] 0}]]
  if {[llength $test_legs] != 64 * [llength $link_rams]} {
    error "[llength $test_legs] read-data nets found on [llength $link_rams] link memory wrappers"
  }
  puts "$env(TOP): [llength $test_legs] read-data nets of the scan-mode legs kept on [llength $link_rams] wrappers"
  set_dont_touch $test_legs
}

# Build and report
synthesize -stages $env(OUT_DIR)/stages
report_results > $env(OUT_DIR)/results.rpt
report_cell_usage -flat > $env(OUT_DIR)/cells.rpt
report_design_area > $env(OUT_DIR)/area.rpt
report_checks -path_count 20 > $env(OUT_DIR)/timing.rpt
write_netlist $env(OUT_DIR)/$env(TOP).v
