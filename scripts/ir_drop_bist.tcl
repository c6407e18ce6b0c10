# Static drop at the larger load

source [file join [file dirname [info script]] ir_drop_load.tcl]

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
  set where {}
  set pins 0
  while {[gets $stream line] >= 0} {
    set fields [split $line ,]
    set voltage [lindex $fields end]
    set drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
    if {$drop > $worst} {
      set worst $drop
      set where [format "%s (%.1f, %.1f)" [lindex $fields 0] [lindex $fields 3] [lindex $fields 4]]
    }
    incr pins
  }
  close $stream
  if {!$pins} {
    error "$level: no pin voltages for $net"
  }
  set percent [expr {100 * $worst / $supply}]
  set pass [expr {$percent <= $limit}]
  puts [format "%s: %s drop %.2f mV, %.3f%% of the supply at the %s load (%.3f%% at 1.25 times), limit %.2f%%, %s, worst at %s" \
    $level $net [expr {1000 * $worst}] $percent $held [expr {1.25 * $percent}] $limit [expr {$pass ? "ok" : "MISS"}] $where]
  if {!$pass} {
    incr failed
  }
}

# Report the verdict
if {$failed} {
  puts "$level: static drop at the $held load failed on $failed rails"
  exit 1
}
puts "$level: static drop at the $held load passed"
