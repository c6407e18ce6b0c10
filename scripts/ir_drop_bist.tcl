# Static drop at the BIST load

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

# Set the activity of the logic
# No simulation of BIST gives activity, so every input toggles at the
# vectorless rate and the logic follows it. The data paths are idle during
# BIST, so this overstates the load of the BIST logic.
set_power_activity -input -activity 0.1 -duty 0.5

# Charge the macros
# A link macro draws at least the specification's estimate, and a hardened
# block what its own BIST run found.
set macro_watts [expr {$::env(MACRO_MW) / 1000.0}]
set block_watts {}
foreach file $::env(BLOCK_POWER) {
  set stream [open $file]
  set line [gets $stream]
  close $stream
  if {![regexp {^(\S+) ([0-9.eE+-]+)$} $line -> name watts]} {
    error "$level: no block power in $file"
  }
  dict set block_watts $name $watts
}
set scene [sta::cmd_scene]
set macro_total 0.0
set macros 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set computed [lindex [sta::instance_power [get_cells [$inst getName]] $scene] 3]
  if {[dict exists $block_watts $master]} {
    set watts [dict get $block_watts $master]
  } else {
    set watts [expr {max($computed, $macro_watts)}]
  }
  set_pdnsim_inst_power -inst [$inst getName] -power $watts
  set macro_total [expr {$macro_total + $watts}]
  incr macros
}
if {[dict size $block_watts] == 0 && $macros != $::env(MACRO_COUNT)} {
  error "$level: $macros macros found, $::env(MACRO_COUNT) expected"
}
set logic_total 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
    set logic_total [expr {$logic_total + [lindex [sta::instance_power [get_cells [$inst getName]] $scene] 3]}]
  }
}
set total [expr {$macro_total + $logic_total}]
puts [format "%s: BIST load %.1f mW, %d macros %.1f mW, logic %.1f mW" $level \
  [expr {1000 * $total}] $macros [expr {1000 * $macro_total}] [expr {1000 * $logic_total}]]
set stream [open $out_dir/$level.power w]
puts $stream "$level $total"
close $stream

# Find the supply voltage
set library [lindex [get_libs *] 0]
set supply [sta::OperatingConditions_voltage [sta::LibertyLibrary_default_operating_conditions $library]]
puts "$level: supply $supply V from [get_name $library]"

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

# Take the level's share of the drop limit
set stream [open $::env(LIMITS)]
set text [read $stream]
close $stream
if {![regexp -line {^ir_drop_pct\s*=\s*([0-9.]+)} $text -> limit]} {
  error "$level: no ir_drop_pct in $::env(LIMITS)"
}

# Analyze each rail
set failed 0
foreach {net volts} [list VDD $supply VSS 0.0] {
  set sources $out_dir/$level.$net.vsrc
  write_sources $net $sources $volts
  set voltages $out_dir/$level.$net.voltage.csv
  file delete $voltages
  analyze_power_grid -net $net -vsrc $sources -voltage_file $voltages -error_file $out_dir/$level.$net.errors

  # Take the worst pin from the voltage file
  set stream [open $voltages]
  gets $stream
  set worst 0.0
  set pins 0
  while {[gets $stream line] >= 0} {
    set voltage [lindex [split $line ,] end]
    set drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
    set worst [expr {max($worst, $drop)}]
    incr pins
  }
  close $stream
  if {!$pins} {
    error "$level: no pin voltages for $net"
  }
  set percent [expr {100 * $worst / $supply}]
  set pass [expr {$percent <= $limit}]
  puts [format "%s: %s drop %.2f mV, %.3f%% of the supply at the BIST load (%.3f%% at 1.25 times), limit %.2f%% at the load, %s" \
    $level $net [expr {1000 * $worst}] $percent [expr {1.25 * $percent}] $limit [expr {$pass ? "ok" : "MISS"}]]
  if {!$pass} {
    incr failed
  }
}

# Report the verdict
if {$failed} {
  puts "$level: BIST load IR drop failed on $failed rails"
  exit 1
}
puts "$level: BIST load IR drop passed"
