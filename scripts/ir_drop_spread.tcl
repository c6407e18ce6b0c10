# Static drop with the slices fed at their pins

source [file join [file dirname [info script]] ir_drop_load.tcl]

# Read the power map of the hardened block
set stream [open $::env(BLOCK_MAP)]
if {![regexp {^(\S+) ([0-9.]+) ([0-9.]+) ([0-9.]+)$} [gets $stream] -> map_master bin map_width map_height]} {
  error "$level: no power map header in $::env(BLOCK_MAP)"
}
set bins {}
set map_total 0.0
while {[gets $stream line] >= 0} {
  lassign $line x y watts
  lappend bins $x $y $watts
  set map_total [expr {$map_total + $watts}]
}
close $stream
if {$map_total <= 0} {
  error "$level: empty power map in $::env(BLOCK_MAP)"
}
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $map_master} {
    lappend slices $inst
  }
}
if {[llength $slices] != $::env(BLOCK_COUNT)} {
  error "$level: [llength $slices] instances of $map_master, $::env(BLOCK_COUNT) expected"
}
puts "$level: power map of $map_master, [expr {[llength $bins] / 3}] bins of $bin um"

# Take the worst drop of each group of pins from a voltage file
# Pins of the instances in the list feeds count as slice pins, all others
# as the top's own cells. Returns the worst drop and its place per group.
proc worst_drops {file net feeds} {
  global supply
  set stream [open $file]
  gets $stream
  set worst [dict create feed {0.0 none} cell {0.0 none}]
  set pins 0
  while {[gets $stream line] >= 0} {
    set fields [split $line ,]
    set name [lindex $fields 0]
    set voltage [lindex $fields end]
    set drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
    set group [expr {[dict exists $feeds $name] ? "feed" : "cell"}]
    if {$drop > [lindex [dict get $worst $group] 0]} {
      set place [expr {$group eq "feed" ? [dict get $feeds $name] : $name}]
      dict set worst $group [list $drop [format "%s (%.1f, %.1f)" $place [lindex $fields 3] [lindex $fields 4]]]
    }
    incr pins
  }
  close $stream
  if {!$pins} {
    error "$::level: no pin voltages in $file"
  }
  return $worst
}

# Write the feed points of the bumps
foreach {net volts} [list VDD $supply VSS 0.0] {
  write_sources $net $out_dir/$level.$net.vsrc $volts
}

# Analyze with each slice's current at one node
# The solver ties all pin shapes of a slice to one node and draws the
# slice's whole current there, as the sign-off analysis does.
set lumped {}
foreach inst $slices {
  dict set lumped [$inst getName] [$inst getName]
}
foreach net {VDD VSS} {
  set voltages $out_dir/$level.$net.one_node.csv
  file delete $voltages
  analyze_power_grid -net $net -vsrc $out_dir/$level.$net.vsrc -voltage_file $voltages
  set worst [worst_drops $voltages $net $lumped]
  foreach group {feed cell} label {"slice node" "top cells"} {
    lassign [dict get $worst $group] drop place
    puts [format "%s: %s with each slice at one node, %s %.2f mV, %.3f%% at %s" $level $net $label [expr {1000 * $drop}] \
      [expr {100 * $drop / $supply}] $place]
  }
}

# Make the stand-in masters
# Each is a square on the slices' pin layer, smaller than the landing of the
# top's via, so that it adds no metal to the grid.
set layer $::env(STANDIN_LAYER)
set size 0.144
set lef $out_dir/$level.standins.lef
set stream [open $lef w]
puts $stream "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
foreach net {VDD VSS} use {POWER GROUND} {
  puts $stream "MACRO IR_FEED_$net\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE $size BY $size ;"
  puts $stream "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER $layer ;"
  puts $stream "        RECT 0 0 $size $size ;\n    END\n  END $net\nEND IR_FEED_$net\n"
}
puts $stream "END LIBRARY"
close $stream
read_lef $lef

# Find the feed points of each slice
# They are the centers of the top's vias from the slices' pin layer to the
# strap layer above that stand inside the slice.
lassign $::env(VIA_LAYERS) lower upper
set crossings {}
foreach net {VDD VSS} {
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL" || $via eq ""} {
        set via [$box getTechVia]
      }
      if {[[$via getBottomLayer] getName] ne $lower || [[$via getTopLayer] getName] ne $upper} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      foreach inst $slices {
        set frame [$inst getBBox]
        if {$x > [$frame xMin] && $x < [$frame xMax] && $y > [$frame yMin] && $y < [$frame yMax]} {
          dict set crossings [$inst getName] $net "$x $y" 1
        }
      }
    }
  }
}

# Share each slice's current among its feed points
# Each bin of the power map goes to the nearest feed point of each net. The
# points stand on a grid of strap columns and pin rows, so the nearest one
# is the nearest column and row where that point exists.
proc nearest {values value} {
  set index [lsearch -real -sorted -bisect $values $value]
  set best [lindex $values [expr {max($index, 0)}]]
  if {$index + 1 < [llength $values] && ($index < 0 || abs([lindex $values $index+1] - $value) < abs($best - $value))} {
    set best [lindex $values $index+1]
  }
  return $best
}
set feeds {}
set unfed {}
set feed_count 0
set feed_list [open $out_dir/$level.feeds.csv w]
puts $feed_list "Instance,Slice,Net,X location,Y location,Power"
foreach inst $slices {
  set name [$inst getName]
  set frame [$inst getBBox]
  set orient [$inst getOrient]
  set watts [dict get $inst_watts $inst]
  foreach net {VDD VSS} {
    if {![dict exists $crossings $name $net]} {
      error "$level: no $lower to $upper vias of $net over $name"
    }
    set points [dict keys [dict get $crossings $name $net]]
    set columns {}
    set rows {}
    set index 0
    foreach point $points {
      lassign $point cx cy
      lappend columns [expr {$cx / $dbu}]
      lappend rows [expr {$cy / $dbu}]
      set point_index([expr {$cx / $dbu}],[expr {$cy / $dbu}]) $index
      incr index
    }
    set columns [lsort -real -unique $columns]
    set rows [lsort -real -unique $rows]
    set shares [lrepeat [llength $points] 0.0]
    foreach {x y bin_watts} $bins {
      switch $orient {
        R0 { set px [expr {[$frame xMin] / $dbu + $x}]; set py [expr {[$frame yMin] / $dbu + $y}] }
        MX { set px [expr {[$frame xMin] / $dbu + $x}]; set py [expr {[$frame yMax] / $dbu - $y}] }
        MY { set px [expr {[$frame xMax] / $dbu - $x}]; set py [expr {[$frame yMin] / $dbu + $y}] }
        R180 { set px [expr {[$frame xMax] / $dbu - $x}]; set py [expr {[$frame yMax] / $dbu - $y}] }
        default { error "$level: $name is placed $orient, which the power map does not follow" }
      }
      set key [nearest $columns $px],[nearest $rows $py]
      if {[info exists point_index($key)]} {
        set closest $point_index($key)
      } else {
        set distance Inf
        set index 0
        foreach point $points {
          lassign $point cx cy
          set d [expr {hypot($cx / $dbu - $px, $cy / $dbu - $py)}]
          if {$d < $distance} {
            set distance $d
            set closest $index
          }
          incr index
        }
      }
      lset shares $closest [expr {[lindex $shares $closest] + $bin_watts}]
    }
    array unset point_index

    # Place the stand-ins
    set master [[ord::get_db] findMaster IR_FEED_$net]
    set index 0
    foreach point $points share $shares {
      lassign $point cx cy
      set feed [odb::dbInst_create $block $master ir_feed_${name}_${net}_$index]
      $feed setOrigin [expr {$cx - round($size * $dbu / 2)}] [expr {$cy - round($size * $dbu / 2)}]
      $feed setPlacementStatus FIRM
      [$feed findITerm $net] connect [$block findNet $net]
      set_pdnsim_inst_power -inst [$feed getName] -power [expr {$watts * $share / $map_total}]
      dict set feeds [$feed getName] $name
      puts $feed_list [format "%s,%s,%s,%.4f,%.4f,%.6e" [$feed getName] $name $net [expr {$cx / $dbu}] [expr {$cy / $dbu}] \
        [expr {$watts * $share / $map_total}]]
      incr index
      incr feed_count
    }
    [$inst findITerm $net] disconnect
    lappend unfed [list $inst $net]
  }
  set_pdnsim_inst_power -inst $name -power 0.0
  puts [format "%s: %s fed at %d VDD and %d VSS points" $level $name [dict size [dict get $crossings $name VDD]] \
    [dict size [dict get $crossings $name VSS]]]
}
close $feed_list
puts "$level: $feed_count stand-ins in place of [llength $slices] slices"

# Analyze with the slices fed at their pins
set failed 0
foreach net {VDD VSS} {
  set voltages $out_dir/$level.$net.voltage.csv
  file delete $voltages
  analyze_power_grid -net $net -vsrc $out_dir/$level.$net.vsrc -voltage_file $voltages \
    -error_file $out_dir/$level.$net.errors
  set worst [worst_drops $voltages $net $feeds]
  foreach group {feed cell} label {"slice pins" "top cells"} {
    lassign [dict get $worst $group] drop place
    set percent [expr {100 * $drop / $supply}]
    set pass [expr {$percent <= $limit}]
    puts [format "%s: %s fed at the pins, %s %.2f mV, %.3f%% at the %s load (%.3f%% at 1.25 times), limit %.2f%%, %s, worst at %s" \
      $level $net $label [expr {1000 * $drop}] $percent $held [expr {1.25 * $percent}] $limit \
      [expr {$pass ? "ok" : "MISS"}] $place]
    if {!$pass} {
      incr failed
    }
  }
}

# Give the slices their supply pins back
foreach pair $unfed {
  lassign $pair inst net
  [$inst findITerm $net] connect [$block findNet $net]
}

# Report the verdict
if {$failed} {
  puts "$level: static drop with the slices fed at their pins failed on $failed of 4 figures"
  exit 1
}
puts "$level: static drop with the slices fed at their pins passed"
