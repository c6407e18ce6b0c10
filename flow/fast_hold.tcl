# Fast corner hold

source $::env(FLOW_DIR)/read_kit.tcl
read_db $::env(IN_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(ROUTING_LAYERS)

set level $::env(LEVEL)

# Read the routed parasitics, or estimate a placed slice
set spef [file rootname $::env(IN_DB)].spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# Report
report_clock_skew -hold -clock core_clk
puts [format "%s: fast corner, worst hold slack %.1f ps, total hold negative slack %.1f ps, mean register clock arrival %.0f ps" $level \
  [sta::worst_slack -min] [sta::total_negative_slack -min] [mean_clock_arrival core_clk]]
report_checks -path_delay min -group_path_count 10 > $::env(OUT_DIR)/fast_hold.rpt
