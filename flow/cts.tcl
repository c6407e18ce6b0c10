# Clock tree

source $::env(FLOW_DIR)/read_kit.tcl
source $::env(FLOW_DIR)/dead_logic.tcl
source $::env(FLOW_DIR)/scan_links.tcl
read_db $::env(IN_DB)
pad_cells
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

# Take the hardened blocks off the clock net
# A block clocks its registers through a tree of its own, so its pin must
# be reached that much ahead of the registers here. The tree builder's own
# balance against the block's view left the blocks 60 to 90 ps early and
# added five levels to the register tree, so each block gets a branch of
# its own below, timed against the built register tree.
set block_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq $clock_net && $iterm ni $read_pins} {
      lappend block_pins $iterm
    }
  }
}
foreach iterm $block_pins {
  $iterm disconnect
}
puts "$level: [llength $block_pins] block clock pins taken off the tree"

# Split each clock gate by place
# The flops behind one gate can lie far apart, since each bit sits near its
# own logic: on the top's ingress queues a gate's 32 flops spread over
# 150 um of the spine, and the trees behind 256 such gates crowded its
# east-west tracks. A gate whose flops span more than GATE_SPAN keeps the
# nearest part, and a copy on the same enable serves each other part. A part
# is halved only while each half keeps GATE_PART_FLOPS flops, because a copy
# for a few flops adds more enable and test enable wire than it saves.
proc sink_parts {sinks span} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] < 2 * $::env(GATE_PART_FLOPS) || ($dx <= $span && $dy <= $span)} {
    return [list $sinks]
  }
  set axis [expr {$dx >= $dy ? 1 : 2}]
  set sorted [lsort -real -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [sink_parts [lrange $sorted 0 [expr {$half - 1}]] $span] [sink_parts [lrange $sorted $half end] $span]]
}
set span [expr {$::env(GATE_SPAN) * [$block getDbUnitsPerMicron]}]
set split_gates 0
set gate_copies 0
foreach gate [$block getInsts] {
  set gate_master [$gate getMaster]
  if {![string match ICG* [$gate_master getName]]} {
    continue
  }
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        error "$level: no location for [[$iterm getInst] getName]/[[$iterm getMTerm] getName] behind [$gate getName]"
      }
      lappend sinks [list $iterm $x $y]
    }
  }
  set parts [sink_parts $sinks $span]
  if {[llength $parts] == 1} {
    continue
  }
  incr split_gates
  lassign [$gate getLocation] gate_x gate_y
  set nearest 0
  set nearest_distance {}
  for {set k 0} {$k < [llength $parts]} {incr k} {
    set part [lindex $parts $k]
    set sum_x [::tcl::mathop::+ 0 {*}[lmap sink $part {lindex $sink 1}]]
    set sum_y [::tcl::mathop::+ 0 {*}[lmap sink $part {lindex $sink 2}]]
    set x [expr {round($sum_x / double([llength $part]))}]
    set y [expr {round($sum_y / double([llength $part]))}]
    lappend centres [list $x $y]
    set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
    if {$nearest_distance eq "" || $distance < $nearest_distance} {
      set nearest $k
      set nearest_distance $distance
    }
  }
  for {set k 0} {$k < [llength $parts]} {incr k} {
    if {$k == $nearest} {
      continue
    }
    set name "[$gate getName]_part$k"
    set copy [odb::dbInst_create $block $gate_master $name]
    set copy_net [odb::dbNet_create $block "${name}_clk"]
    $copy_net setSigType CLOCK
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    [$copy findITerm GCLK] connect $copy_net
    foreach sink [lindex $parts $k] {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $copy_net
    }
    lassign [lindex $centres $k] x y
    $copy setLocation [expr {$x - [$gate_master getWidth] / 2}] [expr {$y - [$gate_master getHeight] / 2}]
    $copy setPlacementStatus PLACED
    incr gate_copies
  }
  unset centres
}
puts "$level: $split_gates clock gates split by place into $gate_copies more copies"
detailed_placement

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

# Keep the wide clock rule on the main tree
# The tree builder gives the upper nets of every tree its double-spaced
# rule, and each clock gate starts a tree of its own. On the top's ingress
# queues, with a gate for every entry, that rule crowded global routing, so
# the nets behind a gate route at the default spacing.
proc behind_gate {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return 1
    }
    if {![regexp {^(BUF|CKINV|INV|HB)} $master]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  error "clock net [$net getName] passes more than 64 tree cells"
}
set wide 0
set narrowed 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL"} {
    continue
  }
  if {[behind_gate $net]} {
    $net setNonDefaultRule NULL
    incr narrowed
  } else {
    incr wide
  }
}
puts "$level: wide clock rule kept on $wide nets of the main tree, taken off $narrowed nets behind clock gates"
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

# Read a block's own clock tree delay
# The view gives the earliest and latest register of the block as tables
# over the slew at its clock pin. Midway between them stands for the block's
# register arrival.
proc block_tree_delay {master pin slew} {
  foreach file $::env(BLOCK_LIBS) {
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {![regexp [format {cell \("?%s"?\)} $master] $text]} {
      continue
    }
    set at [string first "pin(\"$pin\")" $text]
    if {$at < 0} {
      error "no pin $pin of $master in $file"
    }
    set pin_text [string range $text $at end]
    set delays {}
    foreach kind {min max} {
      set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([^"]*)"\)} $kind]
      if {![regexp $pattern $pin_text -> template values]} {
        error "no ${kind}_clock_tree_path for $master/$pin in $file"
      }
      regexp [format {lu_table_template\(%s\) \{[^\}]*index_1\("([^"]*)"\)} $template] $text -> index
      set index [split $index ,]
      set values [split $values ,]
      set delay [lindex $values end]
      for {set k 1} {$k < [llength $index]} {incr k} {
        if {$slew <= [lindex $index $k]} {
          set low [lindex $index [expr {$k - 1}]]
          set share [expr {($slew - $low) / ([lindex $index $k] - $low)}]
          set delay [expr {[lindex $values [expr {$k - 1}]] + $share * ([lindex $values $k] - [lindex $values [expr {$k - 1}]])}]
          break
        }
      }
      lappend delays $delay
    }
    return [expr {([lindex $delays 0] + [lindex $delays 1]) / 2}]
  }
  error "no timing view holds block $master"
}

# Add one clock repeater
proc clock_repeater {block master name input x y} {
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  foreach iterm [$cell getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $input
    }
  }
  [output_pin $cell] connect $net
  $cell setLocation [expr {round($x)}] [expr {round($y)}]
  $cell setPlacementStatus PLACED
  return $net
}

# Time a block clock pin midway between early and late
proc pin_arrival {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}
}

# Branch out to the blocks
# Each block pin gets its own chain of clock repeaters from a root where the
# clock enters the spine, along the spine and then across to the pin. Its
# last repeater stands beside the pin.
if {[llength $block_pins]} {
  set dbu [$block getDbUnitsPerMicron]
  set spacing [expr {round($::env(BLOCK_CLOCK_SPACING) * $dbu)}]
  set port_box [[lindex [$clock_net getBTerms] 0] getBBox]
  set root_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
  set root_y [expr {round([tcl::mathop::+ {*}[lmap iterm $block_pins {lindex [$iterm getAvgXY] 2}]] / double([llength $block_pins]))}]
  set root [clock_repeater $block $::env(CTS_ROOT_BUFFER) block_clock_root $clock_net $root_x $root_y]
  set ends {}
  foreach iterm $block_pins {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set inside [expr {$pin_y > $root_y ? -round(2 * $::env(MACRO_HALO) * $dbu) : round(2 * $::env(MACRO_HALO) * $dbu)}]
    set end_y [expr {$pin_y + $inside}]
    set length [expr {abs($pin_x - $root_x) + abs($end_y - $root_y)}]
    set count [expr {max(1, int(ceil($length / double($spacing))))}]
    set net $root
    set name [[$iterm getInst] getName]_clock
    for {set k 1} {$k <= $count} {incr k} {
      set along [expr {$length * $k / double($count)}]
      set across [expr {abs($pin_x - $root_x)}]
      if {$along <= $across} {
        set x [expr {$root_x + ($pin_x > $root_x ? $along : -$along)}]
        set y $root_y
      } else {
        set x $pin_x
        set y [expr {$root_y + ($end_y > $root_y ? $along - $across : $across - $along)}]
      }
      set net [clock_repeater $block $::env(MACRO_CLOCK_BUFFER) ${name}_$k $net $x $y]
    }
    $iterm connect $net
    dict set ends $iterm [list $name $count $pin_x $end_y]
  }
  detailed_placement
  estimate_parasitics -placement

  # Balance the blocks against the registers
  # A block that comes early gets one more repeater at its pin. Where a block
  # comes late, the register tree's root waits one repeater, so the blocks
  # gain on the registers.
  set register_root [lindex [lmap iterm [$clock_net getITerms] {expr {[[$iterm getInst] getName] ne "block_clock_root" && [$iterm isInputSignal] ? $iterm : [continue]}}] 0]
  set waits 0
  for {set round 0} {$round < $::env(BLOCK_CLOCK_ROUNDS)} {incr round} {
    set registers [mean_clock_arrival core_clk]
    set early {}
    set late 0
    foreach iterm $block_pins {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set inner [block_tree_delay [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName] [get_property $pin slew_max_rise]]
      set gap [expr {$registers - [pin_arrival $iterm] - $inner}]
      if {$gap > $::env(BLOCK_CLOCK_TOLERANCE)} {
        lappend early $iterm
      } elseif {$gap < -$::env(BLOCK_CLOCK_TOLERANCE)} {
        set late 1
      }
    }
    if {$late} {
      set input [$register_root getNet]
      set net [clock_repeater $block $::env(MACRO_CLOCK_BUFFER) register_clock_wait_[incr waits] $input $root_x $root_y]
      $register_root disconnect
      $register_root connect $net
    } elseif {[llength $early]} {
      foreach iterm $early {
        lassign [dict get $ends $iterm] name count pin_x end_y
        dict set ends $iterm [list $name [incr count] $pin_x $end_y]
        set net [clock_repeater $block $::env(MACRO_CLOCK_BUFFER) ${name}_$count [$iterm getNet] $pin_x $end_y]
        $iterm disconnect
        $iterm connect $net
      }
    } else {
      break
    }
    detailed_placement
    estimate_parasitics -placement
  }
  set registers [mean_clock_arrival core_clk]
  foreach iterm $block_pins {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set inner [block_tree_delay [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName] [get_property $pin slew_max_rise]]
    puts [format "%s: %s clock pin at %.0f ps, its registers at %.0f ps against %.0f ps here, %d repeaters" $level \
      [[$iterm getInst] getName] [pin_arrival $iterm] [expr {[pin_arrival $iterm] + $inner}] $registers [lindex [dict get $ends $iterm] 1]]
  }
  puts "$level: register tree root waits $waits repeaters"
}

# Bring the other clocks to the core clock
# In shift the tester drives every clock in phase, so paths between the
# registers of the core clock and those of the ring or TAP clock are timed
# together there. Each other tree waits at its root, a repeater at a time,
# until its registers' mean arrival is within tolerance of the core
# clock's. The clocks are asynchronous in every other mode.
set core_arrival [mean_clock_arrival core_clk]
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {$name eq "core_clk"} {
    continue
  }
  set source_net [[$block findBTerm [get_full_name [get_property $clock sources]]] getNet]
  set root_loads [lmap iterm [$source_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  lassign [[lindex $root_loads 0] getAvgXY] found root_x root_y
  set waits 0
  while {$core_arrival - [mean_clock_arrival $name] > $::env(CLOCK_ALIGN_TOLERANCE)} {
    if {[incr waits] > 64} {
      error "$name stays more than [expr {$core_arrival - [mean_clock_arrival $name]}] ps ahead of core_clk"
    }
    set net [clock_repeater $block $::env(MACRO_CLOCK_BUFFER) ${name}_wait_$waits [[lindex $root_loads 0] getNet] $root_x $root_y]
    foreach iterm $root_loads {
      $iterm disconnect
      $iterm connect $net
    }
    detailed_placement
    estimate_parasitics -placement
  }
  puts [format "%s: %s registers at %.0f ps against %.0f ps for core_clk, %d repeaters added" $level \
    $name [mean_clock_arrival $name] $core_arrival $waits]
}

# Hang the request registers behind the mean arrival
# The request lane's budget counts from the register nearest the mean
# arrival and leaves the lane about 80 ps in the slice. The derates on the
# launch and capture trees take about 20 ps of that where the two part, so
# the registers behind those inputs wait on a branch of their own, a
# repeater at a time, until they stand PORT_REGISTER_LATE ps after the mean.
# Their hold is met by the 50 ps that the top guarantees on the lane.
set port_inputs_name PORT_REGISTER_INPUTS_$level
if {[info exists ::env($port_inputs_name)] && $::env($port_inputs_name) ne ""} {
  set clock_pins {}
  foreach pin [get_fanout -from [get_ports $::env($port_inputs_name)] -endpoints_only -flat] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst eq "NULL"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" && $iterm ni $clock_pins} {
        lappend clock_pins $iterm
      }
    }
  }
  if {![llength $clock_pins]} {
    error "no registers behind $::env($port_inputs_name)"
  }
  set waits 0
  while 1 {
    set core_arrival [mean_clock_arrival core_clk]
    set arrival [expr {[tcl::mathop::+ {*}[lmap iterm $clock_pins {pin_arrival $iterm}]] / double([llength $clock_pins])}]
    if {$core_arrival + $::env(PORT_REGISTER_LATE) - $arrival <= $::env(CLOCK_ALIGN_TOLERANCE)} {
      break
    }
    if {[incr waits] > 4} {
      error "the request registers stay [expr {$core_arrival + $::env(PORT_REGISTER_LATE) - $arrival}] ps short of their arrival"
    }
    set net [[lindex $clock_pins 0] getNet]
    lassign [[lindex $clock_pins 0] getAvgXY] found x y
    set net [clock_repeater $block $::env(MACRO_CLOCK_BUFFER) request_clock_wait_$waits $net $x $y]
    foreach iterm $clock_pins {
      $iterm disconnect
      $iterm connect $net
    }
    detailed_placement
    estimate_parasitics -placement
  }
  puts [format "%s: %d request registers at %.0f ps against %.0f ps, %d repeaters added" $level \
    [llength $clock_pins] $arrival $core_arrival $waits]
}

# Repair setup and hold
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

# Restore the scan links
# The chain file goes on with the database, to the next stage.
set chain_file [file dirname $::env(IN_DB)]/$level.chains
file copy -force $chain_file $::env(OUT_DIR)/$level.chains
set restored [restore_scan_links $level $chain_file]
puts "$level: $restored scan links restored after setup repair"
# A restored link loses the buffers that setup repair had put on its long
# wire, so slew repair buffers it again; buffers may stand in a link.
if {$restored} {
  repair_design
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -sequence {size vt_swap}
  if {[restore_scan_links $level $chain_file]} {
    error "slew or setup repair moved a scan link again"
  }
}

repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
drop_dead_logic $level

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
