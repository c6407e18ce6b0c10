# Load of the static drop checks

source $::env(FLOW_DIR)/read_kit.tcl
read_def $::env(DEF)

set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Take the kit's wire resistance
# The kit gives M8 and M9 no resistance, which stops the analysis. They get
# the value that sign-off takes, a little above the extraction rules'.
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01

# Time the BIST mode
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)

# Find where the dump of the March C- run stops
# Dumping stops when every slice is done, but the file runs on to the end of
# the simulation with its nets unknown. The rates are taken up to the stop.
set activity $::env(ACTIVITY)
set stream [open $activity]
if {![regexp {\$timescale\s+(\d+)\s*(fs|ps|ns)} [read $stream 4096] -> step unit]} {
  error "$level: no time scale in $activity"
}
seek $stream [expr {max(0, [file size $activity] - 50000000)}]
set tail [read $stream]
close $stream
set stop [string last "\$dumpoff" $tail]
set mark [string last "\n#" $tail $stop]
if {$stop < 0 || $mark < 0 || ![regexp {^\n#(\d+)} [string range $tail $mark $stop] -> end_time]} {
  error "$level: no stop of the dump in $activity"
}
unset tail
set end_ns [expr {$end_time * $step * [dict get {fs 1e-6 ps 1e-3 ns 1.0} $unit]}]

# Read the activity of the run
read_vcd -scope $::env(ACTIVITY_SCOPE) -nets -end_time $end_time $activity
sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
if {![regexp -line {^vcd\s+(\d+)} $annotation -> annotated] || ![regexp -line {^unannotated\s+(\d+)} $annotation -> unannotated]} {
  error "$level: no activity annotation in:\n$annotation"
}
puts [format "%s: activity of %s up to %.1f ns, %d pins annotated, %d not" $level $::env(ACTIVITY_SCOPE) \
  $end_ns $annotated $unannotated]
if {$unannotated > $::env(UNANNOTATED_MAX)} {
  error "$level: $unannotated pins without activity, at most $::env(UNANNOTATED_MAX) allowed"
}

# Read the BIST load of each hardened block
set block_bist {}
foreach file $::env(BLOCK_POWER) {
  set stream [open $file]
  set line [gets $stream]
  close $stream
  if {![regexp {^(\S+) ([0-9.eE+-]+) ([0-9.eE+-]+)$} $line -> name bist load]} {
    error "$level: no block load in $file"
  }
  dict set block_bist $name $bist
}

# Charge every cell at the BIST activity
# A link macro draws at least the specification's estimate, and a hardened
# block what its own run found.
set macro_watts [expr {$::env(MACRO_MW) / 1000.0}]
set scene [sta::cmd_scene]
set bist_watts {}
set macro_total 0.0
set macros 0
set blocks_total 0.0
set blocks 0
set logic_total 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set watts [lindex [sta::instance_power [get_cells [$inst getName]] $scene] 3]
  if {[dict exists $block_bist [$master getName]]} {
    set watts [dict get $block_bist [$master getName]]
    set blocks_total [expr {$blocks_total + $watts}]
    incr blocks
  } elseif {[$master isBlock]} {
    set watts [expr {max($watts, $macro_watts)}]
    set macro_total [expr {$macro_total + $watts}]
    incr macros
  } else {
    set logic_total [expr {$logic_total + $watts}]
  }
  if {$watts > 0} {
    lappend bist_watts $inst $watts
  }
}
if {[dict size $block_bist] == 0 && $macros != $::env(MACRO_COUNT)} {
  error "$level: $macros macros found, $::env(MACRO_COUNT) expected"
}
if {$blocks != $::env(BLOCK_COUNT)} {
  error "$level: $blocks hardened blocks found, $::env(BLOCK_COUNT) expected"
}
set bist_total [expr {$macro_total + $blocks_total + $logic_total}]
puts [format "%s: BIST load %.1f mW: %d macros %.1f mW, %d blocks %.1f mW, logic %.1f mW" $level \
  [expr {1000 * $bist_total}] $macros [expr {1000 * $macro_total}] $blocks [expr {1000 * $blocks_total}] \
  [expr {1000 * $logic_total}]]

# Take the workload's load from the sign-off report
set stream [open $::env(WORKLOAD_REPORT)]
set text [read $stream]
close $stream
if {![regexp {"figures":\s*\{[^\{\}]*?"power_mw":\s*([0-9.eE+-]+)} $text -> workload_mw]} {
  error "$level: no power_mw figure in $::env(WORKLOAD_REPORT)"
}
unset text
set workload_total [expr {$workload_mw / 1000.0}]
puts [format "%s: workload load %.1f mW from %s" $level $workload_mw $::env(WORKLOAD_REPORT)]

# Analyze at the larger load
# A workload above the BIST load scales every cell's BIST power, so the
# current keeps the BIST pattern at the workload's total.
if {$workload_total > $bist_total} {
  set held workload
  set load $workload_total
} else {
  set held BIST
  set load $bist_total
}
set scale [expr {$::env(LOAD_FACTOR) * $load / $bist_total}]
set load [expr {$::env(LOAD_FACTOR) * $load}]
puts [format "%s: analyzed at the %s load, %.1f mW, %.3f times the BIST load" $level $held [expr {1000 * $load}] $scale]
if {$::env(LOAD_FACTOR) != 1} {
  puts "$level: load multiplied by $::env(LOAD_FACTOR) as a bad input"
}
set inst_watts {}
foreach {inst watts} $bist_watts {
  set watts [expr {$scale * $watts}]
  set_pdnsim_inst_power -inst [$inst getName] -power $watts
  dict set inst_watts $inst $watts
}
set stream [open $out_dir/$level.power w]
puts $stream "$level $bist_total $load"
close $stream

# Write the power map of a hardened block
# Each cell's power is spread over the bins that it covers, in the block's
# own coordinates, so that the level above can share the block's current
# among the points where it feeds the block.
if {$::env(MAP_BIN) ne ""} {
  set bin $::env(MAP_BIN)
  set die [$block getDieArea]
  array set map {}
  dict for {inst watts} $inst_watts {
    set box [$inst getBBox]
    set x1 [expr {([$box xMin] - [$die xMin]) / $dbu}]
    set y1 [expr {([$box yMin] - [$die yMin]) / $dbu}]
    set x2 [expr {([$box xMax] - [$die xMin]) / $dbu}]
    set y2 [expr {([$box yMax] - [$die yMin]) / $dbu}]
    set area [expr {($x2 - $x1) * ($y2 - $y1)}]
    for {set column [expr {int($x1 / $bin)}]} {$column * $bin < $x2} {incr column} {
      for {set row [expr {int($y1 / $bin)}]} {$row * $bin < $y2} {incr row} {
        set overlap [expr {(min($x2, ($column + 1) * $bin) - max($x1, $column * $bin)) *
                           (min($y2, ($row + 1) * $bin) - max($y1, $row * $bin))}]
        set key $column,$row
        if {![info exists map($key)]} {
          set map($key) 0.0
        }
        set map($key) [expr {$map($key) + $watts * $overlap / $area}]
      }
    }
  }
  set stream [open $out_dir/$level.power_map w]
  puts $stream [format "%s %.3f %.3f %.3f" $level $bin [expr {[$die dx] / $dbu}] [expr {[$die dy] / $dbu}]]
  foreach key [lsort -dictionary [array names map]] {
    lassign [split $key ,] column row
    puts $stream [format "%.3f %.3f %.6e" [expr {($column + 0.5) * $bin}] [expr {($row + 0.5) * $bin}] $map($key)]
  }
  close $stream
  puts "$level: power map of [array size map] bins of $bin um"
}

# Find the supply voltage
set library [lindex [get_libs *] 0]
set supply [sta::OperatingConditions_voltage [sta::LibertyLibrary_default_operating_conditions $library]]
puts "$level: supply $supply V from [get_name $library]"

# Take the level's share of the drop limit
set stream [open $::env(LIMITS)]
set text [read $stream]
close $stream
if {![regexp -line {^ir_drop_pct\s*=\s*([0-9.]+)} $text -> limit]} {
  error "$level: no ir_drop_pct in $::env(LIMITS)"
}

# Place the sources
# A block is fed where the parent's straps of the next layer up cross its
# supply pins, and the top at the feed points under its bumps.
proc write_sources {net file volts} {
  global level block dbu
  set points {}
  if {$::env(SOURCES) eq "pins"} {
    set pitch $::env(FEED_PITCH)
    set size $::env(FEED_WIDTH)
    foreach bterm [[$block findNet $net] getBTerms] {
      foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
          set x1 [expr {[$box xMin] / $dbu}]
          set y1 [expr {[$box yMin] / $dbu}]
          set x2 [expr {[$box xMax] / $dbu}]
          set y2 [expr {[$box yMax] / $dbu}]
          if {$x2 - $x1 >= $y2 - $y1} {
            for {set x [expr {$x1 + $pitch / 2}]} {$x < $x2} {set x [expr {$x + $pitch}]} {
              lappend points [list $x [expr {($y1 + $y2) / 2}]]
            }
          } else {
            for {set y [expr {$y1 + $pitch / 2}]} {$y < $y2} {set y [expr {$y + $pitch}]} {
              lappend points [list [expr {($x1 + $x2) / 2}] $y]
            }
          }
        }
      }
    }
  } else {
    set size $::env(FEED_WIDTH)
    set stream [open $::env(SOURCES)]
    set text [read $stream]
    close $stream
    if {![regexp "sources\\.$net = \\\[(.*?)\\n\\\]" $text -> list]} {
      error "$level: no sources of $net in $::env(SOURCES)"
    }
    foreach {match x y} [regexp -all -inline {\["\w+", ([0-9.]+), ([0-9.]+)\]} $list] {
      lappend points [list $x $y]
    }
  }
  if {![llength $points]} {
    error "$level: no sources for $net"
  }
  set stream [open $file w]
  foreach point $points {
    puts $stream [format "%.3f, %.3f, %.3f, %.4f" {*}$point $size $volts]
  }
  close $stream
  puts "$level: [llength $points] sources for $net"
}
