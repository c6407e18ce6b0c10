# Settling of scan_en at the clock gates

# Read the routed level at SS in shift
source $::env(FLOW_DIR)/read_kit.tcl
set ::clock_tree_built 1
read_db $::env(DB)
set level $::env(LEVEL)

# Move one gate's test enable to scan_mode for the bad-input run
# The routed parasitics no longer match that net, so this run times on
# estimates; it needs only to find the gate.
set planted ""
if {[info exists ::env(PLANT_SCAN_MODE)] && $::env(PLANT_SCAN_MODE) eq "1"} {
  set block [ord::get_db_block]
  set names {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend names [$inst getName]
    }
  }
  set planted [lindex [lsort $names] 0]
  set test_enable [[$block findInst $planted] findITerm SE]
  set scan_mode [[$block findBTerm scan_mode] getNet]
  $scan_mode setDoNotTouch 0
  $test_enable disconnect
  $test_enable connect $scan_mode
  puts "$level: planted: test enable of $planted moved to scan_mode"
} else {
  read_spef $::env(SPEF)
}
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

# Find the gates and scan flops
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*" *]
set enables [get_pins -of_objects $gates -filter "name == SE"]
set flops [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*" *] -filter "name == SE"]
puts "$level: [llength $gates] clock gates, [llength $enables] test enable pins, [llength $flops] scan flop enables"
if {![llength $enables]} {
  error "no clock gate test enable to time"
}

# Report the latest arrival and the worst slew at the gates
# The arrival counts from the scan_en pin, so the delay outside the level
# that the mode's budget gives is left out.
set latest 0
set latest_pin ""
set worst_slew 0
set from_enable 0
foreach pin $enables {
  set path [find_timing_paths -from [get_ports scan_en] -through $pin -path_delay max -unconstrained]
  if {![llength $path]} {
    continue
  }
  incr from_enable
  set points [get_property [lindex $path 0] points]
  set arrival [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
  if {$arrival > $latest} {
    set latest $arrival
    set latest_pin [get_full_name $pin]
  }
  set slew [get_property $pin slew_max]
  set worst_slew [expr {max($worst_slew, $slew)}]
}
puts [format "%s: %d of %d gate test enables reached from scan_en" $level $from_enable [llength $enables]]
puts [format "%s: scan_en settles at the gates %.1f ps after its pin, latest at %s" $level $latest $latest_pin]
puts [format "%s: worst slew at a gate test enable %.1f ps" $level $worst_slew]
if {$from_enable != [llength $enables]} {
  error "[expr {[llength $enables] - $from_enable}] gate test enables are not reached from scan_en"
}
report_checks -from [get_ports scan_en] -through $latest_pin -path_delay max -unconstrained -fields {slew cap fanout}

# Report the arrival at the hardened blocks' scan_en pins
# A block's own gates settle that much later again, by the block's own
# figure from this report.
set block_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst findITerm scan_en] ne "NULL"} {
    lappend block_pins [get_pins [$inst getName]/scan_en]
  }
}
if {[llength $block_pins]} {
  set latest_block 0
  foreach pin $block_pins {
    set path [find_timing_paths -from [get_ports scan_en] -through $pin -path_delay max -unconstrained]
    if {![llength $path]} {
      error "[get_full_name $pin] is not reached from scan_en"
    }
    set points [get_property [lindex $path 0] points]
    set arrival [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
    set latest_block [expr {max($latest_block, $arrival)}]
  }
  puts [format "%s: scan_en reaches the %d block pins at most %.1f ps after its pin" $level [llength $block_pins] $latest_block]
}
