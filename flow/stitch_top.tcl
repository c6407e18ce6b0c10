# Top scan chains

# Chain c is one top segment followed by chain c mod 8 of slice c / 8.
# Lockup latches sit where the clock changes inside a segment and on both
# sides of each slice segment.
set chains $::env(SCAN_CHAINS)
set lockup_master [[ord::get_db] findMaster $::env(LOCKUP_CELL)]

# A flop that captures on the falling edge takes its lockup latch open in
# the high phase. A latch open in the low phase would open at the very edge
# at which that flop captures, and the two would race.
set lockup_high_master [[ord::get_db] findMaster $::env(LOCKUP_CELL_HIGH)]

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
# compact wherever it starts. The snake of each half is phased from its
# westmost occupied column, so the loop turns near the middle of the spine.
set column [expr {round(10.0 * $dbu)}]
set flops {}
set first_band [dict create 0 Inf 1 Inf]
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
  set half [expr {$y < $spine_middle ? 0 : 1}]
  dict set first_band $half [expr {min([dict get $first_band $half], $band)}]
  lappend flops [list $inst $clock $x $y $band $half]
}
set groups {}
foreach flop $flops {
  lassign $flop inst clock x y band half
  set phase [expr {($band - [dict get $first_band $half]) % 2}]
  if {$half == 0} {
    set place [list 0 [expr {-$band * 1e9 + ($phase ? -$y : $y)}]]
  } else {
    set place [list 1 [expr {$band * 1e9 + ($phase ? -$y : $y)}]]
  }
  dict lappend groups $clock [list $inst {*}$place $x $y $clock]
}

# Sort each clock group
set clocks [lsort [dict keys $groups]]
set core [lsearch -all -inline -exact -index 0 $clocks core_clk]
set others [lsearch -all -inline -not -exact -index 0 $clocks core_clk]
set clocks [concat $core $others]
set core_clock [lindex $clocks 0]
foreach clock $clocks {
  dict set groups $clock [lsort -integer -index 1 [lsort -real -index 2 [dict get $groups $clock]]]
  puts "$level: [llength [dict get $groups $clock]] scan flops on $clock"
}

# Measure the hop between two members
proc hop {a b} {
  expr {abs([lindex $a 3] - [lindex $b 3]) + abs([lindex $a 4] - [lindex $b 4])}
}

# Order a small group as a closed tour
# The groups of the other clocks sit in a few places of the spine, where
# the loop's turn between its halves could make a long hop. A greedy tour,
# closed back to its start, leaves a few long jumps back to stragglers,
# which reversing the stretch between two crossing hops removes.
proc closed_tour {members} {
  set members [lsort -real -index 3 $members]
  set order [list [lindex $members 0]]
  set members [lrange $members 1 end]
  while {[llength $members]} {
    set last [lindex $order end]
    set best 0
    set best_hop Inf
    set index 0
    foreach entry $members {
      set d [hop $last $entry]
      if {$d < $best_hop} {
        set best_hop $d
        set best $index
      }
      incr index
    }
    lappend order [lindex $members $best]
    set members [lreplace $members $best $best]
  }
  set count [llength $order]
  set improved 1
  while {$improved} {
    set improved 0
    for {set i 0} {$i < $count - 2} {incr i} {
      for {set j [expr {$i + 2}]} {$j < $count} {incr j} {
        set a [lindex $order $i]
        set b [lindex $order [expr {$i + 1}]]
        set c [lindex $order $j]
        set d [lindex $order [expr {($j + 1) % $count}]]
        if {$i == 0 && $j == $count - 1} {
          continue
        }
        if {[hop $a $c] + [hop $b $d] < [hop $a $b] + [hop $c $d] - 1} {
          set order [concat [lrange $order 0 $i] [lreverse [lrange $order [expr {$i + 1}] $j]] [lrange $order [expr {$j + 1}] end]]
          set improved 1
        }
      }
    }
  }
  return $order
}

# Open a closed tour at its shortest hops
# A tour opened at a short hop has its two ends close together, so both
# junctions into the core loop can be short. The few shortest hops are the
# candidates, each tour read forward and reversed.
proc open_tours {tour {cuts 8}} {
  set count [llength $tour]
  if {$count < 2} {
    return [list $tour]
  }
  set hops {}
  for {set i 0} {$i < $count} {incr i} {
    lappend hops [list $i [hop [lindex $tour $i] [lindex $tour [expr {($i + 1) % $count}]]]]
  }
  set paths {}
  foreach cut [lrange [lsort -real -index 1 $hops] 0 [expr {$cuts - 1}]] {
    set at [expr {[lindex $cut 0] + 1}]
    set path [concat [lrange $tour $at end] [lrange $tour 0 [expr {$at - 1}]]]
    lappend paths $path [lreverse $path]
  }
  return $paths
}

# Splice in the other clocks
# Each group goes in between the two neighbouring core flops where the
# longer of its two junctions is shortest, and then where it adds the least
# wire. A lockup latch stands at each junction, and no synchronizer's first
# stage may feed one, so neither side of a junction is a first stage.
set order [dict get $groups [lindex $clocks 0]]
foreach clock [lrange $clocks 1 end] {
  set candidates {}
  foreach path [open_tours [closed_tour [dict get $groups $clock]]] {
    if {![string match {*first_stage*} [[lindex $path end 0] getName]]} {
      lappend candidates $path
    }
  }
  set best {}
  set best_cost [list Inf Inf]
  for {set at 0} {$at < [llength $order] - 1} {incr at} {
    set here [lindex $order $at]
    set next [lindex $order [expr {$at + 1}]]
    if {[string match {*first_stage*} [[lindex $here 0] getName]]} {
      continue
    }
    set base [hop $here $next]
    foreach candidate $candidates {
      set into [hop $here [lindex $candidate 0]]
      set out [hop [lindex $candidate end] $next]
      set cost [list [expr {max($into, $out)}] [expr {$into + $out - $base}]]
      if {[lindex $cost 0] < [lindex $best_cost 0] ||
          ([lindex $cost 0] == [lindex $best_cost 0] && [lindex $cost 1] < [lindex $best_cost 1])} {
        set best_cost $cost
        set best [list $at $candidate]
      }
    }
  }
  if {$best eq {}} {
    error "no place in the core loop for the scan flops on $clock"
  }
  lassign $best at members
  set order [concat [lrange $order 0 $at] $members [lrange $order [expr {$at + 1}] end]]
}

# Link one chain element
proc link {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# Add a lockup latch
proc lockup {name data clock x y {master {}}} {
  global block lockup_master dbu
  if {$master eq {}} {
    set master $lockup_master
  }
  set latch [odb::dbInst_create $block $master $name]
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

  # End each segment on a core clock flop
  # A segment that ends inside a group of another clock would hand its
  # slice a scan input from that clock. The core flop whose move to the end
  # makes the shortest longest hop goes there. Neither it nor the flops
  # that close up behind it may be a first stage.
  if {[lindex $segment end 5] ne $core_clock} {
    set best {}
    set best_hop Inf
    for {set k 1} {$k < [llength $segment] - 1} {incr k} {
      set entry [lindex $segment $k]
      set before [lindex $segment [expr {$k - 1}]]
      set after [lindex $segment [expr {$k + 1}]]
      if {[lindex $entry 5] ne $core_clock || [string match {*first_stage*} [[lindex $entry 0] getName]]
          || [string match {*first_stage*} [[lindex $before 0] getName]]} {
        continue
      }
      set worst [expr {max([hop [lindex $segment end] $entry], [hop $before $after])}]
      if {$worst < $best_hop} {
        set best_hop $worst
        set best $k
      }
    }
    if {$best eq {}} {
      error "segment $c holds no core clock flop to end on"
    }
    set segment [concat [lreplace $segment $best $best] [list [lindex $segment $best]]]
  }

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
      set master {}
      if {[string match SDFL* [[$inst getMaster] getName]]} {
        set master $lockup_high_master
      }
      set latch [lockup scan_lockup_${c}_[incr lockups] $previous $clock_net [lindex $previous_entry 3] [lindex $previous_entry 4] $master]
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
