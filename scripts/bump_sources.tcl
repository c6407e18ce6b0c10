#!/usr/bin/env tclsh
# Bump feed points for sign-off

if {[llength $argv] != 2} {
  puts stderr "usage: tclsh scripts/bump_sources.tcl PLACED.def OUT.toml"
  exit 2
}
lassign $argv def_file out_file

# Take a setting from the environment
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# bump array
# The bumps stand on a square grid over the whole die and alternate VDD
# and VSS along both axes. The pad is taken as half the pitch wide.
set pitch [setting BUMP_PITCH 50.0]
set offset [setting BUMP_OFFSET [expr {$pitch / 2.0}]]
set pad [setting BUMP_PAD [expr {$pitch / 2.0}]]
set layer [setting BUMP_LAYER M9]
set nets {VDD VSS}

# Read the DEF
set stream [open $def_file]
set text [read $stream]
close $stream
puts "bump_sources: reading $def_file"

# Take units and die
if {![regexp {UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;} $text -> units]} {
  error "no UNITS DISTANCE MICRONS in $def_file"
}
if {![regexp {DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)} $text -> x0 y0 x1 y1]} {
  error "no rectangular DIEAREA in $def_file"
}
foreach name {x0 y0 x1 y1} {
  set $name [expr {[set $name] / double($units)}]
}
puts [format "bump_sources: die %.3f x %.3f um" [expr {$x1 - $x0}] [expr {$y1 - $y0}]]

# Collect the straps of each net on the bump layer
# A wire is LAYER WIDTH [+ SHAPE ...] ( x y ) ( x y ), where * repeats the
# coordinate before it. Vias have a single point and are passed over.
# Cut the section out by position, because a lazy pattern over a whole
# placed DEF takes many minutes.
set first [string first "\nSPECIALNETS " $text]
set last [string first "\nEND SPECIALNETS" $text $first]
if {$first < 0 || $last < 0} {
  error "no SPECIALNETS in $def_file"
}
set special [string range $text [string first ";" $text $first]+1 $last]
foreach net $nets {
  set straps($net) {}
}
foreach statement [split $special ";"] {
  if {![regexp {^\s*-\s+(\S+)} $statement -> net] || $net ni $nets} {
    continue
  }
  regsub -all {\+\s+(ROUTED|FIXED|COVER|SHIELD\s+\S+)} $statement " NEW " statement
  foreach wire [split [regsub -all {\s+NEW\s+} $statement "\x01"] "\x01"] {
    if {![regexp {^\s*(\S+)\s+\d+} $wire -> wire_layer] || $wire_layer ne $layer} {
      continue
    }
    set coordinates [regexp -all -inline {\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)} $wire]
    set previous {}
    foreach {match x y} $coordinates {
      set x [expr {$x eq "*" ? [lindex $previous 0] : $x / double($units)}]
      set y [expr {$y eq "*" ? [lindex $previous 1] : $y / double($units)}]
      if {[llength $previous]} {
        lappend straps($net) [list {*}$previous $x $y]
      }
      set previous [list $x $y]
    }
  }
  puts "bump_sources: $net has [llength $straps($net)] straps on $layer"
}

# Place feed points on the straps under each pad
# Each strap of the bump's own net that crosses the pad gets three points
# along its centre line, spread over the part under the pad.
set half [expr {$pad / 2.0}]
set columns [expr {int(floor(($x1 - $x0 - $offset) / $pitch)) + 1}]
set rows [expr {int(floor(($y1 - $y0 - $offset) / $pitch)) + 1}]
foreach net $nets {
  set points($net) {}
  set bumps($net) 0
}
set bare {}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set net [lindex $nets [expr {($column + $row) % 2}]]
    set cx [expr {$x0 + $offset + $column * $pitch}]
    set cy [expr {$y0 + $offset + $row * $pitch}]
    incr bumps($net)
    set found 0
    foreach strap $straps($net) {
      lassign $strap ax ay bx by
      if {$ax == $bx} {
        set across $ax
        set centre $cx
        set low [expr {max(min($ay, $by), $cy - $half)}]
        set high [expr {min(max($ay, $by), $cy + $half)}]
      } else {
        set across $ay
        set centre $cy
        set low [expr {max(min($ax, $bx), $cx - $half)}]
        set high [expr {min(max($ax, $bx), $cx + $half)}]
      }
      if {abs($across - $centre) > $half || $high <= $low} {
        continue
      }
      foreach share {0.25 0.5 0.75} {
        set along [expr {$low + $share * ($high - $low)}]
        if {$ax == $bx} {
          lappend points($net) [list $across $along]
        } else {
          lappend points($net) [list $along $across]
        }
      }
      incr found
    }
    if {!$found} {
      lappend bare [format "%s bump at (%.1f, %.1f)" $net $cx $cy]
    }
  }
}
foreach net $nets {
  puts "bump_sources: $net has $bumps($net) bumps and [llength $points($net)] feed points"
}
foreach line $bare {
  puts "bump_sources: no $layer strap under the $line"
}

# Write the include for the sign-off configuration
file mkdir [file dirname $out_file]
set stream [open $out_file w]
puts $stream "# Bump feed points"
puts $stream "# Written by scripts/bump_sources.tcl from $def_file"
puts $stream ""
puts $stream "\[power\]"
foreach net $nets {
  puts $stream "sources.$net = \["
  foreach point $points($net) {
    puts $stream [format "  \[\"%s\", %.3f, %.3f\]," $layer {*}$point]
  }
  puts $stream "\]"
}
close $stream
puts "bump_sources: wrote $out_file"
if {[llength $bare]} {
  exit 1
}
