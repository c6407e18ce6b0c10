# Clock tree

source $::env(FLOW_DIR)/read_kit.tcl
read_db $::env(IN_DB)
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(ROUTING_LAYERS)

# Price clock wires on M5
# The platform prices clock wires at about three times what the M5 trunks
# will have, which would give the tree far more buffers than it needs.
set_wire_rc -clock -layer M5

set level $::env(LEVEL)
set block [ord::get_db_block]
set start [clock seconds]

# Find the macro clock pins
# Read clocks hang on core_clk directly, and write clocks on the output of
# a wrapper inverter.
set clock_net [[$block findBTerm core_clk] getNet]
set read_pins {}
set write_inverters {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set read_pin [$inst findITerm rclk]
  set write_pin [$inst findITerm wclk]
  if {$read_pin eq "NULL" || $write_pin eq "NULL"} {
    continue
  }
  if {[$read_pin getNet] eq $clock_net} {
    lappend read_pins $read_pin
  }
  foreach iterm [[$write_pin getNet] getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getInst] getName] ni [lmap inverter $write_inverters {$inverter getName}]} {
      lappend write_inverters [$iterm getInst]
    }
  }
}
puts "$level: [llength $read_pins] macro read clocks, [llength $write_inverters] write clock inverters"

# Take the macros off the clock net
# The tree builder would put the macros on a tree of their own that runs
# well ahead of the registers. They are hung on the register tree below.
foreach iterm $read_pins {
  $iterm disconnect
}
foreach inverter $write_inverters {
  foreach iterm [$inverter getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
    }
  }
}

# Build the register tree
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER)

# Find the leaf buffers
# With the macros off, a load of a clock net is either a register clock
# pin or the input of a tree cell.
proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
}
set leaves {}
set stages [list [list $clock_net NULL]]
while {[llength $stages]} {
  lassign [lindex $stages 0] net driver
  set stages [lrange $stages 1 end]
  set registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      incr registers
    } else {
      lappend stages [list [[output_pin $inst] getNet] $inst]
    }
  }
  if {$registers && $driver ne "NULL"} {
    lappend leaves $driver
  }
}
puts "$level: [llength $leaves] leaf buffers"

# Find the tree net nearest to a place
# That is the input net of the nearest leaf buffer, so a cell hung there
# works like one more leaf.
proc nearest_leaf_input {leaves x y} {
  set best {}
  set best_distance {}
  foreach leaf $leaves {
    set location [$leaf getLocation]
    set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  foreach iterm [$best getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
}

# Drive one macro clock pin
# Macro clock pins load 25 fF each, as much as 40 flops, and sit at the far
# end of the pin channels, which have no rows. Each pin gets a clock cell
# of its own in the first rows below its macro, fed from the tree net
# nearest to that place.
proc drive_macro_clock {block leaves pin master name cell_kind} {
  set dbu [$block getDbUnitsPerMicron]
  set x [lindex [$pin getAvgXY] 1]
  set y [expr {[[[$pin getInst] getBBox] yMin] - round(2 * $::env(MACRO_HALO) * $dbu)}]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_$cell_kind]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  $pin disconnect
  $pin connect $net
  [output_pin $cell] connect $net
  foreach iterm [$cell getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect [nearest_leaf_input $leaves $x $y]
    }
  }
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
}

# Hang the read clocks on the register tree
foreach pin $read_pins {
  drive_macro_clock $block $leaves $pin $::env(MACRO_CLOCK_BUFFER) "[[$pin getInst] getName]_read_clock" buffer
}

# Invert the write clocks macro by macro
# Synthesis merges the wrapper inverters into one cell, which cannot drive
# every write clock pin across the slice.
set write_pins {}
foreach inverter $write_inverters {
  foreach iterm [[[output_pin $inverter] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend write_pins $iterm
    }
  }
}
foreach pin $write_pins {
  drive_macro_clock $block $leaves $pin $::env(WRITE_CLOCK_INVERTER) "[[$pin getInst] getName]_write_clock" inverter
}
foreach inverter $write_inverters {
  set net [[output_pin $inverter] getNet]
  odb::dbInst_destroy $inverter
  odb::dbNet_destroy $net
}
puts "$level: [llength $read_pins] read clock buffers and [llength $write_pins] write clock inverters on the register tree"
global_connect
detailed_placement

# Time the built tree
# The port budgets count from the mean register arrival, which exists only
# once the tree stands.
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
puts [format "%s: after the tree, worst slack %.0f ps, total negative slack %.0f ps, worst hold slack %.0f ps" $level \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]

# Repair setup and hold
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

# Legalize the repairs
detailed_placement
check_placement -verbose
global_connect

# Report
estimate_parasitics -placement
set latency [mean_clock_arrival core_clk]
report_clock_skew -clock core_clk
report_clock_skew -hold -clock core_clk
report_design_area
puts [format "%s: utilization %.1f%%, mean register clock arrival %.0f ps" $level [expr {100 * [rsz::utilization]}] $latency]
puts [format "%s: worst slack %.0f ps, total negative slack %.0f ps, worst hold slack %.0f ps, total hold negative slack %.0f ps" $level \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min]]
puts "$level: clock tree stage took [expr {[clock seconds] - $start}] s"
report_checks -path_delay max -group_path_count 5 > $::env(OUT_DIR)/timing.rpt
report_checks -path_delay min -group_path_count 5 > $::env(OUT_DIR)/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(OUT_DIR)/electrical.rpt

# Save the tree
write_db $::env(OUT_DIR)/$level.odb
write_def $::env(OUT_DIR)/$level.def
