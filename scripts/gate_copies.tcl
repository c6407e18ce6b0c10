# Clock gate copies and gated trees

# Read the routed level
source $::env(FLOW_DIR)/read_kit.tcl
read_db $::env(DB)
set level $::env(LEVEL)
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# Follow a gated clock down to the registers
# Tree cells have one output, so every other load of a tree net is a
# register clock pin. A gate further down is measured on its own.
proc tree_below {net} {
  set nets [list $net]
  set cells {}
  set registers {}
  for {set k 0} {$k < [llength $nets]} {incr k} {
    foreach iterm [[lindex $nets $k] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [string match ICG* [$master getName]]} {
        continue
      }
      set outputs {}
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
          lappend outputs $pin
        }
      }
      if {[$master isSequential] || [llength $outputs] != 1} {
        lappend registers $iterm
      } else {
        lappend cells $inst
        lappend nets [[lindex $outputs 0] getNet]
      }
    }
  }
  return [list $nets $cells $registers]
}

# Sum the routed length of a net
# Before routing (ROUTED=0) wires are not measured.
set routed [expr {![info exists ::env(ROUTED)] || $::env(ROUTED) ne "0"}]
if {!$routed} {
  puts "$level: not routed, gated tree wires not measured"
}
proc wire_length {net} {
  if {!$::routed} {
    return 0
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "net [$net getName] has no routed wire"
  }
  return [$wire getLength]
}

# Measure every gate
# A copy is named after its gate with a _part suffix. Its distance is taken
# from its own centre to the mean of its registers' clock pins.
set out [open $::env(OUT) w]
puts $out "gate\tcopy\tregisters\tdistance_um\twire_um\ttree_cells"
set gates 0
set copies 0
set distances {}
set wire_total 0
set tree_instances {}
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  incr gates
  lassign [tree_below [[$gate findITerm GCLK] getNet]] nets cells registers
  if {![llength $registers]} {
    error "[$gate getName] clocks no register"
  }
  set sum_x 0
  set sum_y 0
  foreach iterm $registers {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      error "no location for [[$iterm getInst] getName] behind [$gate getName]"
    }
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set box [$gate getBBox]
  set gate_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set gate_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set distance [expr {(abs($sum_x / [llength $registers] - $gate_x) + abs($sum_y / [llength $registers] - $gate_y)) / $micron}]
  set wire 0
  foreach net $nets {
    set wire [expr {$wire + [wire_length $net]}]
  }
  set wire_total [expr {$wire_total + $wire}]
  set is_copy [string match *_part* [$gate getName]]
  if {$is_copy} {
    incr copies
    lappend distances $distance
  }
  lappend tree_instances [$gate getName] {*}[lmap cell $cells {$cell getName}]
  puts $out [format "%s\t%d\t%d\t%.1f\t%.1f\t%d" [$gate getName] $is_copy [llength $registers] $distance [expr {$wire / $micron}] [llength $cells]]
}
close $out

# Write the instances of the gated trees for the power sum
set list [open $::env(INSTANCES) w]
puts $list [join $tree_instances \n]
close $list

# Report the copies
puts "$level: $gates clock gates, $copies of them copies, gated trees [format %.0f [expr {$wire_total / $micron}]] um of wire in [llength $tree_instances] cells"
if {$copies} {
  set sorted [lsort -real $distances]
  set mean [expr {[tcl::mathop::+ {*}$sorted] / double($copies)}]
  puts [format "%s: copies from the centre of their registers: mean %.1f um, median %.1f um, largest %.1f um" \
    $level $mean [lindex $sorted [expr {$copies / 2}]] [lindex $sorted end]]
}
