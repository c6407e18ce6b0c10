# Slice scan chains

# Order the flops by band
# Flops are cut into as many bands from west to east as there are chains,
# with equal counts. Each chain climbs the western half of its band and
# comes back down the eastern half, so it starts and ends near the pins.
set flops {}
foreach inst [$block getInsts] {
  if {[string match {SDF*} [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set chains $::env(SCAN_CHAINS)
set flops [lsort -integer -index 1 $flops]
set count [llength $flops]
set chain_file [open $::env(OUT_DIR)/$level.chains w]
set longest_hop 0.0
for {set c 0} {$c < $chains} {incr c} {
  set band [lrange $flops [expr {$c * $count / $chains}] [expr {($c + 1) * $count / $chains - 1}]]
  set half [expr {[llength $band] / 2}]
  set order [concat \
    [lsort -integer -index 2 [lrange $band 0 [expr {$half - 1}]]] \
    [lsort -integer -decreasing -index 2 [lrange $band $half end]]]

  # Feed the first flop
  set input [$block findBTerm "scan_in\[$c\]"]
  set previous [$input getNet]
  set last {}
  foreach entry $order {
    lassign $entry inst x y
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    if {$last ne {}} {
      set hop [expr {(abs($x - [lindex $last 1]) + abs($y - [lindex $last 2])) / double($dbu)}]
      set longest_hop [expr {max($longest_hop, $hop)}]
    }
    puts $chain_file [list $c [$inst getName] SI QN]
    set previous [[$inst findITerm QN] getNet]
    set last $entry
  }

  # Drive the scan output
  set output [$block findBTerm "scan_out\[$c\]"]
  lappend left_nets [[$output getNet] getName]
  $output disconnect
  $output connect $previous
}
close $chain_file
puts [format "%s: %d flops stitched into %d chains, longest hop %.1f um" $level $count $chains $longest_hop]
