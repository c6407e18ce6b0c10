# Top floorplan

source $::env(FLOW_DIR)/read_kit.tcl
read_verilog $::env(NETLIST)
link_design $::env(LEVEL)
read_sdc $::env(SDC)

set level $::env(LEVEL)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.270

# Find the slices
set slices {}
for {set i 0} {$i < 8} {incr i} {
  set inst [$block findInst u_slice$i]
  if {$inst eq "NULL"} {
    error "slice u_slice$i not found"
  }
  lappend slices $inst
}
set slice_master [[lindex $slices 0] getMaster]
set slice_width [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]

# Size the die
# The die is 2:1, so the spine is what its height leaves between the rows.
# The slice rows stand one halo inside the north and south edges. Nothing
# enters on the north edge, and the slow south pins reach the spine up the
# channels or on M7 over the lower row, so height there would only be taken
# from the spine, whose east-west tracks carry the top's traffic.
set channel $::env(TOP_CHANNEL)
set margin $::env(TOP_MARGIN)
set edge_margin $::env(TOP_EDGE_MARGIN)
set die_width [expr {4 * $slice_width + 3 * $channel + 2 * $margin}]
set die_width [expr {ceil($die_width / $site_width / 2) * 2 * $site_width}]
set die_height [expr {$die_width / $::env(TOP_ASPECT)}]
set spine [expr {$die_height - 2 * $slice_height - 2 * $edge_margin}]
puts [format "%s: die %.3f x %.3f um, slices %.3f x %.3f um, spine %.1f um" $level \
  $die_width $die_height $slice_width $slice_height $spine]
if {$spine < $::env(TOP_SPINE_MIN)} {
  error [format "spine of %.1f um is below %.1f um" $spine $::env(TOP_SPINE_MIN)]
}

# Sum the top's own cells
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
set spine_area [expr {($die_width - 2 * $::env(CORE_MARGIN)) * ($spine - 2 * $::env(TOP_SLICE_HALO))}]
puts [format "%s: top cells %.0f um2 in %.0f um2 of spine, %.1f%% before scan and repair" $level \
  $cell_area $spine_area [expr {100 * $cell_area / $spine_area}]]

# Create the rows
set core_margin $::env(CORE_MARGIN)
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
  -site $::env(SITE)
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Place the slices
# Both rows sit on the M4 track grid, and every column on a common multiple
# of the site and the M5 pitch, so every copy's pins stay on track.
set lower_y [expr {ceil($edge_margin / 0.048) * 0.048}]
set upper_y [expr {floor(($die_height - $edge_margin - $slice_height) / 0.048) * 0.048}]
set column_step 0.432
for {set i 0} {$i < 8} {incr i} {
  set column [expr {$i % 4}]
  set x [expr {round(($margin + $column * ($slice_width + $channel)) / $column_step) * $column_step}]
  if {$i < 4} {
    place_macro -macro_name u_slice$i -location [list $x $upper_y] -orientation R0 -exact
  } else {
    place_macro -macro_name u_slice$i -location [list $x $lower_y] -orientation MX -exact
  }
  [lindex $slices $i] setPlacementStatus FIRM
}

# Keep the top logic in the spine
# The margins beside the slice rows only carry pins, wires and the grid.
# Cells there would be cut off from the spine by a whole slice row, and the
# clock and reset climb the centre channel instead.
set spine_bottom [expr {round(($lower_y + $slice_height + $::env(TOP_SLICE_HALO)) * $dbu)}]
set spine_top [expr {round(($upper_y - $::env(TOP_SLICE_HALO)) * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $spine_bottom || [$box yMax] > $spine_top} {
    odb::dbRow_destroy $row
  }
}

# Cut rows and place taps
tapcell -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -distance $::env(TAP_DISTANCE) \
  -halo_width_x $::env(TOP_SLICE_HALO) -halo_width_y $::env(TOP_SLICE_HALO) \
  -row_min_width $::env(ROW_MIN_WIDTH)

# Place the clock and reset pins
# The core reset reaches all eight slices, and its path through the end
# slices to their dequeue valids is timed, so it enters beside the clock at
# mid-width, as near as it can be to both ends.
place_pin -pin_name core_clk -layer $::env(TOP_PIN_LAYER_V) -location [list [expr {$die_width / 2}] 0] \
  -force_to_die_boundary
place_pin -pin_name core_rst_n -layer $::env(TOP_PIN_LAYER_V) -location [list [expr {$die_width / 2 - 1.0}] 0] \
  -force_to_die_boundary

# Find the slice lane of each port
# Every lane bus holds its slices' fields in order, so a bit's lane is its
# index over the bus width per slice. Slices 0 to 3 form the upper row.
proc lane_of {name} {
  if {![regexp {^(.*)\[(\d+)\]$} $name -> bus index]} {
    return 0
  }
  set width [llength [get_ports "$bus\[*\]"]]
  return [expr {$index / max(1, $width / 8)}]
}

# Order the east ports from the spine outward
# The scheduler requests are unregistered in the top and the dequeue lanes
# come straight from slice registers, so they take the band at spine height.
# Release and status ports end at top registers and stand above and below
# it, each beside its own slice row.
set band {}
set upper {}
set lower {}
foreach port [get_ports {sched_req_valid* sched_req_port* sched_req_class* deq_*}] {
  lappend band [get_full_name $port]
}
foreach port [get_ports {rel_* qstat_* sched_req_ready*}] {
  set name [get_full_name $port]
  if {[lane_of $name] < 4} {
    lappend upper $name
  } else {
    lappend lower $name
  }
}

# Place the ports by edge
# Edge pins sit two M4 tracks apart, the least spacing of the pin placer.
set spine_middle [expr {$lower_y + $slice_height + $spine / 2}]
set pitch [expr {2 * 0.048}]
proc pin_region {edge names middle pitch side} {
  set span [expr {[llength $names] * $pitch}]
  switch $side {
    centre { set low [expr {$middle - $span / 2}] }
    above  { set low $middle }
    below  { set low [expr {$middle - $span}] }
  }
  set region $edge:[format %.3f $low]-[format %.3f [expr {$low + $span}]]
  set_io_pin_constraint -pin_names $names -region $region
  puts [format "%s: %-6s pins %4d in %s" $::env(LEVEL) $edge [llength $names] $region]
}

# west edge
set names {}
foreach port [get_ports {enq_* alloc_*}] {
  lappend names [get_full_name $port]
}
pin_region left $names $spine_middle $pitch centre

# east edge
set band_span [expr {[llength $band] * $pitch}]
pin_region right $band $spine_middle $pitch centre
pin_region right $upper [expr {$spine_middle + $band_span / 2}] $pitch above
pin_region right $lower [expr {$spine_middle - $band_span / 2}] $pitch below

# south edge
set names {}
foreach port [get_ports {ring_* tap_* tck trst_n scan_* ring_clk ring_rst_n}] {
  lappend names [get_full_name $port]
}
set_io_pin_constraint -pin_names $names -region bottom:*
puts [format "%s: %-6s pins %4d in bottom:*" $level bottom [llength $names]]
place_pins -hor_layers $::env(TOP_PIN_LAYER_H) -ver_layers $::env(TOP_PIN_LAYER_V) -corner_avoidance $margin

# Save the floorplan
write_db $::env(OUT_DIR)/$level.odb
write_def $::env(OUT_DIR)/$level.def
