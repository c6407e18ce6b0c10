# Scan flop swap

source $::env(FLOW_DIR)/read_kit.tcl
read_db $::env(IN_DB)

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Swap flops for scan twins
# The new cell keeps the old name, so that constraints and the equivalence
# check still find it. Its scan input loops back from its own output until
# the chains are stitched after placement.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^DFF([HL])QNx([123])_(.*)$} [[$inst getMaster] getName] -> edge drive vt]} {
    continue
  }
  set excluded 0
  foreach pattern $::env(SCAN_EXCLUDE) {
    if {[string match $pattern $name]} {
      set excluded 1
    }
  }
  if {$excluded} {
    incr kept
    continue
  }
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster SDF${edge}x${drive}_$vt] $name]
  dict for {pin net} $nets {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SE] connect $scan_enable
  [$twin findITerm SI] connect [dict get $nets QN]
  incr swapped
}
global_connect
puts "$::env(LEVEL): $swapped flops swapped for scan flops, $kept left out by name"

# List unscanned flops
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $master]} {
    puts "$::env(LEVEL): not scanned: [$inst getName] ($master)"
  }
}

# Save the scan netlist
write_db $::env(OUT_DIR)/$::env(LEVEL).odb
