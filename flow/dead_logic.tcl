# Dead logic
# Setup repair can take the last load off a net and leave its driver
# behind, and the router then gives the net no wire, so that extraction
# has nothing for it. Every combinational standard cell whose outputs all
# drive nothing goes, and then whatever that leaves driving nothing, until
# a pass finds none. Kept cells and kept nets stay.

proc drives_nothing {inst} {
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    incr outputs
    set net [$iterm getNet]
    if {$net ne "NULL" && ([$net isDoNotTouch] || [llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
      return 0
    }
  }
  return [expr {$outputs > 0}]
}

proc drop_dead_logic {level} {
  set block [ord::get_db_block]
  set dropped 0
  while 1 {
    set dead {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isSequential] || [$inst isDoNotTouch] || [$master getType] ne "CORE"} {
        continue
      }
      if {[drives_nothing $inst]} {
        lappend dead $inst
      }
    }
    if {![llength $dead]} {
      break
    }
    foreach inst $dead {
      set nets {}
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
          lappend nets [$iterm getNet]
          $iterm disconnect
        }
      }
      puts "$level: dropped [$inst getName] ([[$inst getMaster] getName]), which drove nothing"
      odb::dbInst_destroy $inst
      foreach net $nets {
        if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
          odb::dbNet_destroy $net
        }
      }
      incr dropped
    }
  }
  puts "$level: $dropped cells that drove nothing dropped"
}
