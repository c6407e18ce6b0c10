# Top scan chains

# Chain c is one top segment followed by chain c mod 8 of slice c / 8.
# Lockup latches sit where the clock changes inside a segment and on both
# sides of each slice segment.
set chains $::env(SCAN_CHAINS)
set lockup_master [[ord::get_db] findMaster $::env(LOCKUP_CELL)]

# Trace a clock to its port
proc clock_of {iterm} {
  set edge rise
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $edge]
    }
    set source {}
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set source $candidate
      }
    }
    if {$source eq {}} {
      break
    }
    set inst [$source getInst]
    if {[string match {INV*} [[$inst getMaster] getName]]} {
      set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return [list none $edge]
}

# Find the spine between the slice rows
set lower_top -Inf
set upper_bottom Inf
for {set i 0} {$i < 8} {incr i} {
  set box [[$block findInst u_slice$i] getBBox]
  if {$i < 4} {
    set upper_bottom [expr {min($upper_bottom, [$box yMin])}]
  } else {
    set lower_top [expr {max($lower_top, [$box yMax])}]
  }
}
set spine_middle [expr {($lower_top + $upper_bottom) / 2}]

# Order the flops along a loop
# The loop runs west along the lower half of the spine and back east along
# its upper half, snaking through columns, so a segment cut from it is
# compact wherever it starts.
set column [expr {round(10.0 * $dbu)}]
set groups {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match {SDF*} $master]} {
    continue
  }
  set clock [clock_of [$inst findITerm CLK]]
  if {[string match {SDFL*} $master]} {
    set clock [list [lindex $clock 0] [expr {[lindex $clock 1] eq "rise" ? "fall" : "rise"}]]
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set band [expr {$x / $column}]
  if {$y < $spine_middle} {
    set place [list 0 [expr {-$band * 1e9 + ($band % 2 ? $y : -$y)}]]
  } else {
    set place [list 1 [expr {$band * 1e9 + ($band % 2 ? -$y : $y)}]]
  }
  dict lappend groups $clock [list $inst {*}$place $x $y $clock]
}

# Sort each clock group
set clocks [lsort [dict keys $groups]]
set core [lsearch -all -inline -exact -index 0 $clocks core_clk]
set others [lsearch -all -inline -not -exact -index 0 $clocks core_clk]
set clocks [concat $core $others]
foreach clock $clocks {
  dict set groups $clock [lsort -integer -index 1 [lsort -real -index 2 [dict get $groups $clock]]]
  puts "$level: [llength [dict get $groups $clock]] scan flops on $clock"
}

# Find the nearest member
proc nearest {members x y} {
  set best 0
  set distance Inf
  set index 0
  foreach entry $members {
    set d [expr {abs([lindex $entry 3] - $x) + abs([lindex $entry 4] - $y)}]
    if {$d < $distance} {
      set distance $d
      set best $index
    }
    incr index
  }
  return $best
}

# Splice in the other clocks
# Each group goes in beside the core flop nearest its centre, starting at its
# own flop nearest that place, so both junctions are short.
set order [dict get $groups [lindex $clocks 0]]
foreach clock [lrange $clocks 1 end] {
  set members [dict get $groups $clock]
  set x [expr {[tcl::mathop::+ {*}[lmap entry $members {lindex $entry 3}]] / [llength $members]}]
  set y [expr {[tcl::mathop::+ {*}[lmap entry $members {lindex $entry 4}]] / [llength $members]}]
  set at [nearest $order $x $y]
  set turn [nearest $members [lindex $order $at 3] [lindex $order $at 4]]
  set members [concat [lrange $members $turn end] [lrange $members 0 [expr {$turn - 1}]]]
  set order [concat [lrange $order 0 $at] $members [lrange $order [expr {$at + 1}] end]]
}

# Link one chain element
proc link {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# Add a lockup latch
proc lockup {name data clock x y} {
  global block lockup_master dbu
  set latch [odb::dbInst_create $block $lockup_master $name]
  [$latch findITerm D] connect $data
  [$latch findITerm CLK] connect $clock
  set output [odb::dbNet_create $block ${name}_q]
  [$latch findITerm Q] connect $output
  $latch setLocation [expr {round($x)}] [expr {round($y)}]
  $latch setPlacementStatus PLACED
  return $latch
}

# Stitch each chain
set count [llength $order]
set chain_file [open $::env(OUT_DIR)/$level.chains w]
set lockups 0
set longest_hop 0.0
for {set c 0} {$c < $chains} {incr c} {
  set segment [lrange $order [expr {$c * $count / $chains}] [expr {($c + 1) * $count / $chains - 1}]]

  # Keep synchronizers off segment ends
  set last_name [[lindex $segment end 0] getName]
  if {[string match {*first_stage*} $last_name] && [llength $segment] > 1} {
    set segment [concat [lrange $segment 0 end-2] [list [lindex $segment end] [lindex $segment end-1]]]
  }

  set port_net [[$block findBTerm "scan_in\[$c\]"] getNet]
  set slice [$block findInst u_slice[expr {$c / 8}]]
  set slice_input [$slice findITerm "scan_in\[[expr {$c % 8}]\]"]
  set slice_output [$slice findITerm "scan_out\[[expr {$c % 8}]\]"]
  $slice_input disconnect
  set previous $port_net
  set previous_clock {}
  set previous_entry {}
  foreach entry $segment {
    lassign $entry inst region key x y clock
    if {$previous_clock ne {} && $clock ne $previous_clock} {
      set clock_net [[[lindex $previous_entry 0] findITerm CLK] getNet]
      set latch [lockup scan_lockup_${c}_[incr lockups] $previous $clock_net [lindex $previous_entry 3] [lindex $previous_entry 4]]
      puts $chain_file [list $c [$latch getName] D Q]
      set previous [[$latch findITerm Q] getNet]
    }
    link [$inst findITerm SI] $previous
    puts $chain_file [list $c [$inst getName] SI QN]
    if {$previous_entry ne {}} {
      set hop [expr {(abs($x - [lindex $previous_entry 3]) + abs($y - [lindex $previous_entry 4])) / double($dbu)}]
      set longest_hop [expr {max($longest_hop, $hop)}]
    }
    set previous [[$inst findITerm QN] getNet]
    set previous_clock $clock
    set previous_entry $entry
  }

  # Cross into the slice behind a lockup
  set clock_net [[[lindex $previous_entry 0] findITerm CLK] getNet]
  set pin [$slice_input getBBox]
  set latch [lockup scan_lockup_${c}_[incr lockups] $previous $clock_net [$pin xMin] [$pin yMin]]
  puts $chain_file [list $c [$latch getName] D Q]
  $slice_input connect [[$latch findITerm Q] getNet]
  puts $chain_file [list $c [$slice getName] "scan_in\[[expr {$c % 8}]\]" "scan_out\[[expr {$c % 8}]\]"]

  # Leave the slice behind a lockup on the core clock
  set output [$block findBTerm "scan_out\[$c\]"]
  set slice_net [$slice_output getNet]
  set pin [$slice_output getBBox]
  set latch [lockup scan_lockup_${c}_[incr lockups] $slice_net [[$block findBTerm core_clk] getNet] [$pin xMin] [$pin yMin]]
  puts $chain_file [list $c [$latch getName] D Q]
  lappend left_nets [[$output getNet] getName]
  $output disconnect
  $slice_net rename [$latch getName]_d
  set port_net [[$latch findITerm Q] getNet]
  $port_net rename [$output getName]
  $output connect $port_net
}
close $chain_file
puts [format "%s: %d flops in %d top segments, %d lockup latches, longest hop %.1f um" \
  $level $count $chains $lockups $longest_hop]
