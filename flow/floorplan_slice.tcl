# Slice floorplan

source $::env(FLOW_DIR)/read_kit.tcl
read_verilog $::env(NETLIST)
link_design $::env(LEVEL)
read_sdc $::env(SDC)

set level $::env(LEVEL)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.270

# Sum the synthesized area
set cell_area 0.0
set scan_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_width [expr {[$master getWidth] / double($dbu)}]
    set macro_height [expr {[$master getHeight] / double($dbu)}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFF([HL])QNx([123])_(.*)$} [$master getName] -> edge drive vt]} {
    set twin [[ord::get_db] findMaster SDF${edge}x${drive}_$vt]
    set scan_area [expr {$scan_area + [$twin getWidth] * [$twin getHeight] / double($dbu * $dbu) - $area}]
  }
}
set macro_area [expr {[llength $macros] * $macro_width * $macro_height}]
puts [format "%s: synthesized cells %.0f um2, scan swap adds %.0f um2, macros %.0f um2" $level $cell_area $scan_area $macro_area]
if {[llength $macros] != 8} {
  error "expected eight link macros, found [llength $macros]"
}

# Size the core
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL)]
set tap_area [expr {[$tap_master getWidth] * [$tap_master getHeight] / double($dbu * $dbu)}]
set routed_area [expr {($cell_area + $scan_area) * $::env(SLICE_ROUTED_GROWTH)}]
set core_area [expr {($routed_area + $macro_area) / $::env(SLICE_UTILIZATION)}]
set side [expr {sqrt($core_area)}]
set tap_estimate [expr {$side / $row_height * ($side / $::env(TAP_DISTANCE) + 2) * $tap_area}]
set core_area [expr {$core_area + $tap_estimate / $::env(SLICE_UTILIZATION)}]

# Shape the slice for the top
# The top is a 2:1 die of two rows of four slices around the spine, so a
# slice comes out wider than tall by a share of the spine and channels.
set shape [expr {$::env(TOP_ASPECT) / 2.0}]
set margin $::env(CORE_MARGIN)
set spare_height [expr {$::env(TOP_SPINE) + 2 * $::env(TOP_EDGE_MARGIN)}]
set excess [expr {($::env(TOP_ASPECT) * $spare_height - 3 * $::env(TOP_CHANNEL) - 2 * $::env(TOP_MARGIN)) / 4.0 + 2 * $margin * ($shape - 1)}]
set height [expr {(-$excess + sqrt($excess * $excess + 4 * $shape * $core_area)) / (2 * $shape)}]
set width [expr {$core_area / $height}]

# Widen to the macro row
set pair_width [expr {2 * $macro_width + $::env(MACRO_CHANNEL)}]
set row_width [expr {4 * $pair_width + 3 * $::env(MACRO_MIN_GAP)}]
if {$width < $row_width} {
  set width $row_width
  set height [expr {$core_area / $width}]
}

# Snap to sites and rows
set width [expr {ceil($width / $site_width) * $site_width}]
set height [expr {ceil($height / $row_height) * $row_height}]
# A fixed outline, once the top is built around it, overrides the estimate.
if {[info exists ::env(SLICE_CORE_SIZE)] && $::env(SLICE_CORE_SIZE) ne ""} {
  lassign $::env(SLICE_CORE_SIZE) width height
}
set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]
puts [format "%s: slice core %.3f x %.3f um, die %.3f x %.3f um, planned routed utilization %.1f%%" \
  $level $width $height $die_width $die_height [expr {100.0 * ($routed_area + $macro_area + $tap_estimate) / ($width * $height)}]]

# Create the rows
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]] \
  -site $::env(SITE)
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Order the macros west to east
set order {alloc0 alloc1 pkt0 pkt1 pkt2 pkt3 walk0 walk1}
set ordered {}
foreach name $order {
  set found [lsearch -inline -all -regexp [lmap inst $macros {$inst getName}] "u_ram_${name}\[./\]u_macro\$"]
  if {[llength $found] != 1} {
    error "macro u_ram_$name not found"
  }
  lappend ordered [lindex $found 0]
}

# Place the macro pairs
# The west macro of each pair is mirrored, so both pin edges face the
# shared channel and the read data pins sit at the low end, next to the
# logic.
set gap [expr {($width - 4 * $pair_width) / 3.0}]
set macro_y [expr {floor(($margin + $height - $macro_height) / 0.048) * 0.048}]
for {set i 0} {$i < 8} {incr i} {
  set pair [expr {$i / 2}]
  set x [expr {$margin + $pair * ($pair_width + $gap)}]
  if {$i % 2 == 0} {
    set orientation MY
  } else {
    set orientation R0
    set x [expr {$x + $macro_width + $::env(MACRO_CHANNEL)}]
  }
  set x [expr {round($x / $site_width) * $site_width}]
  place_macro -macro_name [lindex $ordered $i] -location [list $x $macro_y] -orientation $orientation -exact
  [$block findInst [lindex $ordered $i]] setPlacementStatus FIRM
}

# Keep pin channels free
# The rows between facing macros are narrower than a tap spacing allows, so
# a hard blockage covers each channel and the rows there are cut away.
for {set pair 0} {$pair < 4} {incr pair} {
  set west [[$block findInst [lindex $ordered [expr {2 * $pair}]]] getBBox]
  set east [[$block findInst [lindex $ordered [expr {2 * $pair + 1}]]] getBBox]
  odb::dbBlockage_create $block [$west xMax] [expr {[$west yMin] - round($::env(MACRO_HALO) * $dbu)}] \
    [$east xMin] [expr {round(($margin + $height) * $dbu)}]
}

# Cut rows and place taps
tapcell -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -distance $::env(TAP_DISTANCE) \
  -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO) \
  -row_min_width $::env(ROW_MIN_WIDTH)

# Group the ports by interface
set groups {
  west   {enq_* alloc_*}
  middle {reg_* bist_* core_clk core_rst_n scan_*}
  east   {deq_* rel_* sched_req_* qstat_*}
}
set placed {}
set counts {}
foreach {side patterns} $groups {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  dict set counts $side [llength $names]
  dict set members $side $names
  set placed [concat $placed $names]
}
foreach port [get_ports *] {
  if {[get_full_name $port] ni $placed} {
    error "port [get_full_name $port] has no side"
  }
}

# Place the ports
set total [llength $placed]
set start $margin
foreach side {west middle east} {
  set span [expr {$width * [dict get $counts $side] / double($total)}]
  set_io_pin_constraint -pin_names [dict get $members $side] \
    -region bottom:[format %.3f $start]-[format %.3f [expr {$start + $span}]]
  puts [format "%s: %-6s pins %3d at x %.1f to %.1f" $level $side [dict get $counts $side] $start [expr {$start + $span}]]
  set start [expr {$start + $span}]
}
place_pins -hor_layers $::env(TOP_PIN_LAYER_H) -ver_layers $::env(SLICE_PIN_LAYER)

# Save the floorplan
write_db $::env(OUT_DIR)/$level.odb
write_def $::env(OUT_DIR)/$level.def
