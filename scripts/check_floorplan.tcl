# Floorplan and scan check

source $::env(FLOW_DIR)/read_kit.tcl
read_def $::env(DEF)

set level $::env(LEVEL)
set state [expr {[info exists ::env(LAYOUT_STATE)] ? $::env(LAYOUT_STATE) : "placed"}]
if {$state ni {placed routed}} {
  error "LAYOUT_STATE is $state, not placed or routed"
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

# Read the listed misses
# A row floorplan:LEVEL:ITEM in the pending list keeps that item's miss from
# failing the check. The miss is still printed, and a row whose item passes
# fails the check, so that no row outlives its miss.
set listed_misses {}
if {[info exists ::env(PENDING)] && [file exists $::env(PENDING)]} {
  set stream [open $::env(PENDING)]
  foreach line [split [read $stream] \n] {
    if {[regexp "^floorplan:$level:(\\S+)" $line -> name]} {
      dict set listed_misses $name 0
    }
  }
  close $stream
}

# Report one item
proc item {name pass figure} {
  global failures level listed_misses
  set key [string map {" " _} $name]
  set listed [dict exists $listed_misses $key]
  if {$pass} {
    set verdict ok
  } elseif {$listed} {
    set verdict "MISS (listed)"
    dict set listed_misses $key 1
  } else {
    set verdict MISS
    incr failures
  }
  puts [format "%s: %-4s %-28s %s" $level $verdict $name $figure]
}

# Find an instance centre
proc centre {inst} {
  global dbu
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]
}

# Trace the driver of a net
# Buffers and the inverter pairs of timing repair are passed through. An odd
# count of inverters marks the link as inverted, which the chain file does
# not list.
proc driver_of {net} {
  set inverted 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [concat [list port [$bterm getName]] [expr {$inverted % 2 ? "inverted" : ""}]]
      }
    }
    set source {}
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set source $candidate
      }
    }
    if {$source eq {}} {
      return {}
    }
    set inst [$source getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|HB|INV)} $master]} {
      return [concat [list pin [$inst getName] [[$source getMTerm] getName]] [expr {$inverted % 2 ? "inverted" : ""}]]
    }
    if {[string match INV* $master]} {
      incr inverted
    }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

# Gather die and instances
set die [$block getDieArea]
set die_width [expr {[$die dx] / $dbu}]
set die_height [expr {[$die dy] / $dbu}]
set rows [$block getRows]
if {![llength $rows]} {
  error "no rows in $::env(DEF)"
}
set margin $::env(CORE_MARGIN)
set core_x1 [expr {[$die xMin] / $dbu + $margin}]
set core_y1 [expr {[$die yMin] / $dbu + $margin}]
set core_x2 [expr {[$die xMax] / $dbu - $margin}]
set core_y2 [expr {[$die yMax] / $dbu - $margin}]
set core_area [expr {($core_x2 - $core_x1) * ($core_y2 - $core_y1)}]
# Fill cells are left out of the cell count and area.
set macros {}
set cells {}
set fillers 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {[$master getType] eq "CORE_SPACER"} {
    incr fillers
  } elseif {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } else {
    lappend cells $inst
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "%s: %s layout, die %.2f x %.2f um, core %.2f x %.2f um, %d cells, %d macros, %d fill cells" $level $state \
  $die_width $die_height [expr {$core_x2 - $core_x1}] [expr {$core_y2 - $core_y1}] [llength $cells] [llength $macros] $fillers]

# Check the macros
foreach inst $macros {
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$die xMin] && [$box yMin] >= [$die yMin] && [$box xMax] <= [$die xMax] && [$box yMax] <= [$die yMax]}]
  set placed [expr {[$inst getPlacementStatus] in {PLACED FIRM LOCKED COVER}}]
  item "macro legal" [expr {$inside && $placed}] "[$inst getName] [$inst getOrient] [$inst getPlacementStatus]"
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      item "macros apart" 0 "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}

# Check the layers
set top_layer [dict get {qm_slice M6 ashland_qm M7} $level]
set supply_layer [dict get {qm_slice M6 ashland_qm M9} $level]
set top_level [[[$block getTech] findLayer $top_layer] getRoutingLevel]
set setting [lindex [split $::env(ROUTING_LAYERS) -] end]
item "routing layer setting" [expr {$setting eq $top_layer}] "signal layers $::env(ROUTING_LAYERS), highest allowed $top_layer"
set high_pins {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if {[$bterm getSigType] eq "SIGNAL" && [$layer getRoutingLevel] > $top_level} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
item "pin layers" [expr {![llength $high_pins]}] "[llength $high_pins] signal pins above $top_layer"

# Check the signal wires
# A via counts by its upper layer.
set high_wires 0
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL"} {
    continue
  }
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {![$shape isVia]} {
      set layer [$shape getTechLayer]
    } elseif {[$shape getTechVia] ne "NULL"} {
      set layer [[$shape getTechVia] getTopLayer]
    } else {
      set layer [[$shape getVia] getTopLayer]
    }
    if {[$layer getRoutingLevel] > $top_level} {
      incr high_wires
    }
  }
}
item "signal wire layers" [expr {$high_wires == 0}] "$high_wires signal wire shapes above $top_layer"
if {$state eq "routed"} {
  set unrouted 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] eq "SIGNAL" && [$net getITermCount] + [$net getBTermCount] > 1 && [$net getWire] eq "NULL"} {
      incr unrouted
    }
  }
  item "signal nets routed" [expr {$unrouted == 0}] "$unrouted nets with two or more pins and no wire"
}
set supply_level [[[$block getTech] findLayer $supply_layer] getRoutingLevel]
set highest 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} {
        set highest [expr {max($highest, [[$box getTechLayer] getRoutingLevel])}]
      }
    }
  }
}
item "supply layers" [expr {$highest == $supply_level}] "highest supply layer [[[$block getTech] findRoutingLayer $highest] getName], expected $supply_layer"
set supply_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend supply_pins [[$box getTechLayer] getName]
      }
    }
  }
}
if {$level eq "qm_slice"} {
  set layers [lsort -unique $supply_pins]
  item "supply pins" [expr {$layers eq $supply_layer}] "[llength $supply_pins] shapes on [join $layers {, }]"
}

# Find the side of a pin
proc side_of {bterm} {
  global die
  set box [$bterm getBBox]
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  return inside
}

# Check the pin sides
if {$level eq "qm_slice"} {
  set expected {
    enq_* south alloc_* south reg_* south bist_* south scan_* south core_clk south core_rst_n south
    deq_* south rel_* south sched_req_* south qstat_* south
  }
  set order {{enq_* alloc_*} {reg_* bist_* scan_* core_clk core_rst_n} {deq_* rel_* sched_req_* qstat_*}}
} else {
  set expected {
    enq_* west alloc_* west deq_* east rel_* east sched_req_* east qstat_* east
    ring_* south tap_* south tck south trst_n south scan_* south core_clk south core_rst_n south ring_clk south ring_rst_n south
  }
  set order {}
}
set wrong {}
set unplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  if {![llength [$bterm getBPins]]} {
    incr unplaced
    continue
  }
  set want {}
  foreach {pattern side} $expected {
    if {$want eq {} && [string match $pattern [$bterm getName]]} {
      set want $side
    }
  }
  if {$want ne [side_of $bterm]} {
    lappend wrong "[$bterm getName] on [side_of $bterm], wants [expr {$want eq {} ? {no rule} : $want}]"
  }
}
item "pin sides" [expr {![llength $wrong] && !$unplaced}] "[llength $wrong] on a wrong side, $unplaced unplaced [lrange $wrong 0 3]"

# Check the pin order
set previous_end -Inf
set group_index 0
foreach group $order {
  set low Inf
  set high -Inf
  foreach bterm [$block getBTerms] {
    foreach pattern $group {
      if {[string match $pattern [$bterm getName]]} {
        set box [$bterm getBBox]
        set low [expr {min($low, [$box xMin] / $dbu)}]
        set high [expr {max($high, [$box xMax] / $dbu)}]
      }
    }
  }
  item "pin group $group_index" [expr {$low > $previous_end}] [format "%s from x %.1f to %.1f um" [lindex $group 0] $low $high]
  set previous_end $high
  incr group_index
}
if {$level eq "ashland_qm"} {
  set clock [[$block findBTerm core_clk] getBBox]
  set offset [expr {(([$clock xMin] + [$clock xMax]) / 2 - ([$die xMin] + [$die xMax]) / 2) / $dbu}]
  item "core_clk mid-width" [expr {abs($offset) <= 0.05 * $die_width}] [format "%.1f um from the middle" $offset]
}

# Check the keep-outs
set intruders 0
set halo [expr {round($::env(MACRO_HALO) * $dbu) - 1}]
foreach inst $cells {
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMin] < [$keep xMax] + $halo && [$keep xMin] - $halo < [$box xMax] &&
        [$box yMin] < [$keep yMax] + $halo && [$keep yMin] - $halo < [$box yMax]} {
      incr intruders
    }
  }
  foreach blockage [$block getBlockages] {
    set keep [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMin] < [$keep xMax] && [$keep xMin] < [$box xMax] &&
        [$box yMin] < [$keep yMax] && [$keep yMin] < [$box yMax]} {
      incr intruders
    }
  }
}
item "keep-outs" [expr {$intruders == 0}] "$intruders cells inside a macro halo or blockage"

# Check the slice macros
if {$level eq "qm_slice"} {
  set names {alloc0 alloc1 pkt0 pkt1 pkt2 pkt3 walk0 walk1}
  set by_x [lsort -real -index 1 [lmap inst $macros {list $inst [lindex [centre $inst] 0]}]]
  set seen [lmap entry $by_x {regsub {^u_ram_(\w+)[./]u_macro$} [[lindex $entry 0] getName] {\1}}]
  item "macro order" [expr {$seen eq $names}] "west to east: $seen"
  set blockages [lmap blockage [$block getBlockages] {$blockage getBBox}]
  for {set i 0} {$i < [llength $by_x]} {incr i} {
    set inst [lindex $by_x $i 0]
    set want [expr {$i % 2 ? "R0" : "MY"}]
    set top [expr {[[$inst getBBox] yMax] / $dbu}]
    item "macro [lindex $names $i]" [expr {[$inst getOrient] eq $want && abs($top - $core_y2) < 0.05}] \
      [format "%s, top %.3f um against core %.3f um" [$inst getOrient] $top $core_y2]
  }
  for {set pair 0} {$pair < [llength $by_x] / 2} {incr pair} {
    set west [[lindex $by_x [expr {2 * $pair}] 0] getBBox]
    set east [[lindex $by_x [expr {2 * $pair + 1}] 0] getBBox]
    set channel [expr {([$east xMin] - [$west xMax]) / $dbu}]
    set covered 0
    foreach keep $blockages {
      if {[$keep xMin] <= [$west xMax] && [$keep xMax] >= [$east xMin] && [$keep yMax] >= [$west yMax]} {
        set covered 1
      }
    }
    item "pin channel $pair" [expr {abs($channel - $::env(MACRO_CHANNEL)) < 0.06 && $covered}] \
      [format "%.2f um, keep-out %s" $channel [expr {$covered ? "present" : "missing"}]]
  }

  # Check the utilization
  # Before routing the clock tree and hold buffers are still to come, so the
  # placed figure must lie between the target shrunk by that growth and the
  # target itself. The routed figure must round to the target's whole
  # percent, the precision at which the target is given.
  set utilization [expr {($cell_area + $macro_area) / $core_area}]
  set target $::env(SLICE_UTILIZATION)
  if {$state eq "placed"} {
    set floor [expr {$target / $::env(SLICE_ROUTED_GROWTH)}]
    set ceiling $target
  } else {
    set floor [expr {$target - 0.005}]
    set ceiling [expr {$target + 0.005}]
  }
  item "utilization" [expr {$utilization <= $ceiling && $utilization >= $floor}] \
    [format "%.1f%% %s, between %.1f%% and %.1f%%" [expr {100 * $utilization}] $state [expr {100 * $floor}] [expr {100 * $ceiling}]]
}

# Check the SLVT share
# Every standard cell counts, taps included and fill left out. Each level
# is held to the limit on its own cells, so the block as a whole keeps it.
set slvt 0
foreach inst $cells {
  if {[string match {*_SL} [[$inst getMaster] getName]]} {
    incr slvt
  }
}
set slvt_limit 0.32
set share [expr {[llength $cells] ? double($slvt) / [llength $cells] : 1.0}]
item "SLVT share" [expr {[llength $cells] && $share <= $slvt_limit}] \
  [format "%.1f%% (%d of %d cells), limit %.0f%%" [expr {100 * $share}] $slvt [llength $cells] [expr {100 * $slvt_limit}]]

# Check the top's slices
if {$level eq "ashland_qm"} {
  set slices {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "qm_slice"} {
      lappend slices $inst
    }
  }
  item "slices" [expr {[llength $slices] == 8}] "[llength $slices] placed"
  item "die shape" [expr {abs($die_width / $die_height - $::env(TOP_ASPECT)) < 0.01}] [format "%.3f to 1" [expr {$die_width / $die_height}]]
  set widest 0.0
  foreach row {{0 1 2 3} {4 5 6 7}} {
    set members [lsort -real -index 1 [lmap i $row {
      set inst [$block findInst u_slice$i]
      list $inst [lindex [centre $inst] 0]
    }]]
    for {set k 0} {$k < 3} {incr k} {
      set west [[lindex $members $k 0] getBBox]
      set east [[lindex $members [expr {$k + 1}] 0] getBBox]
      set widest [expr {max($widest, ([$east xMin] - [$west xMax]) / $dbu)}]
    }
  }
  item "channel width" [expr {$widest <= 12.0}] [format "widest %.2f um, limit 12 um" $widest]
  set spine_bottom [[[$block findInst u_slice4] getBBox] yMax]
  set spine_top [[[$block findInst u_slice0] getBBox] yMin]
  set outside 0
  foreach inst $cells {
    set box [$inst getBBox]
    if {[$box yMin] < $spine_bottom || [$box yMax] > $spine_top} {
      incr outside
    }
  }
  item "top logic in the spine" [expr {$outside == 0}] [format "%d cells outside, spine %.1f um tall" \
    $outside [expr {($spine_top - $spine_bottom) / $dbu}]]
  foreach i {0 1 2 3 4 5 6 7} {
    set inst [$block findInst u_slice$i]
    set want [expr {$i < 4 ? "R0" : "MX"}]
    item "u_slice$i orientation" [expr {[$inst getOrient] eq $want}] "[$inst getOrient], row [expr {$i < 4 ? "upper" : "lower"}]"
  }
}

# Check the scan chains
# Flops count by their scan input SI, and each slice segment by the slice's
# own chain file. Hops are taken from flop to flop, across lockup latches,
# and not across a slice boundary.

# Read a chain file
proc read_chains {file} {
  set chains {}
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[llength $line] == 4} {
      dict lappend chains [lindex $line 0] [lrange $line 1 end]
    }
  }
  close $channel
  return $chains
}
if {![file exists $::env(CHAINS)]} {
  item "chains" 0 "no chain file $::env(CHAINS)"
} else {
  set chains [read_chains $::env(CHAINS)]
  set block_chains {}
  if {[info exists ::env(BLOCK_CHAINS)] && $::env(BLOCK_CHAINS) ne ""} {
    set block_chains [read_chains $::env(BLOCK_CHAINS)]
  }
  item "chain count" [expr {[dict size $chains] == $::env(SCAN_CHAINS)}] "[dict size $chains] of $::env(SCAN_CHAINS)"
  set lengths {}
  set broken {}
  set longest_hop 0.0
  set worst_hop {}
  set listed {}
  dict for {chain elements} $chains {
    set length 0
    set expected [list port "scan_in\[$chain\]"]
    set last {}
    foreach element $elements {
      lassign $element name input output
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        lappend broken "$chain: $name missing"
        continue
      }
      set found [driver_of [[$inst findITerm $input] getNet]]
      if {$found ne $expected} {
        lappend broken "$chain: $name/$input from $found"
      }
      set expected [list pin $name $output]
      if {[[$inst getMaster] isBlock]} {
        set segment [lindex [split $input {[]}] 1]
        if {[dict exists $block_chains $segment]} {
          incr length [llength [dict get $block_chains $segment]]
        } else {
          lappend broken "$chain: no chain $segment in the block's chain file"
        }
        set last {}
      } elseif {$input eq "SI"} {
        incr length
        lappend listed $name
        if {$last ne {}} {
          lassign [centre $last] x1 y1
          lassign [centre $inst] x2 y2
          set hop [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
          if {$hop > $longest_hop} {
            set longest_hop $hop
            set worst_hop "[$last getName] to $name"
          }
        }
        set last $inst
      }
    }

    # End on the scan output
    set port [$block findBTerm "scan_out\[$chain\]"]
    set found {}
    if {$port ne "NULL"} {
      set found [driver_of [$port getNet]]
    }
    if {$found ne $expected} {
      lappend broken "$chain: scan_out from $found"
    }
    lappend lengths $length
  }
  set mean [expr {[tcl::mathop::+ {*}$lengths] / double([llength $lengths])}]
  set low [tcl::mathfunc::min {*}$lengths]
  set high [tcl::mathfunc::max {*}$lengths]
  set spread [expr {max($high - $mean, $mean - $low) / $mean}]
  item "chain lengths" [expr {$spread <= 0.05}] [format "%d to %d flops, %.1f%% from the mean of %.1f" $low $high [expr {100 * $spread}] $mean]
  item "chain links" [expr {![llength $broken]}] "[llength $broken] links not as listed [lrange $broken 0 2]"
  item "chain hops" [expr {$longest_hop <= $::env(SCAN_MAX_HOP)}] [format "longest %.1f um (%s), limit %.0f um" $longest_hop $worst_hop $::env(SCAN_MAX_HOP)]
  set scan_flops 0
  foreach inst $cells {
    if {[string match {SDF*} [[$inst getMaster] getName]]} {
      incr scan_flops
    }
  }
  item "flops in chains" [expr {[llength [lsort -unique $listed]] == $scan_flops && [llength $listed] == $scan_flops}] \
    "[llength $listed] listed of $scan_flops scan flops"
}

# Report the verdict
dict for {name missed} $listed_misses {
  if {!$missed} {
    puts "$level: pending row floorplan:$level:$name has no miss"
    incr failures
  }
}
if {$failures} {
  puts "$level: floorplan check failed, $failures items missed"
  exit 1
}
puts "$level: floorplan check passed, [llength [dict keys $listed_misses]] listed misses"
