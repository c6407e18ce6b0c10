# Scan links

# Placement stitches the chains and writes the chain file. Repair in every
# later stage treats a scan input or output as any other load, so each stage
# that repairs puts the links back as the chain file lists them.

# Drop the drivers of left nets
# A scan output was tied low in the netlist, and a scan link that repair
# moved leaves its inverters behind. Whatever drove such a net alone goes,
# and then whatever drove that driver's inputs alone.
proc drop_dead_drivers {names} {
  set block [ord::get_db_block]
  while {[llength $names]} {
    set net [$block findNet [lindex $names 0]]
    set names [lrange $names 1 end]
    if {$net eq "NULL" || [llength [$net getBTerms]] || [llength [$net getITerms]] != 1} {
      continue
    }
    set source [lindex [$net getITerms] 0]
    set driver [$source getInst]
    if {![$source isOutputSignal] || [[$driver getMaster] isBlock]} {
      continue
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend names [[$iterm getNet] getName]
        $iterm disconnect
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
}

# Trace a link back through buffers to its source
proc link_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver {}
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq {}} {
      return {}
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return [list pin [$inst getName] [[$driver getMTerm] getName]]
    }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

# Restore the scan links
# Setup repair can leave a scan input or output behind an inverter pair or
# rebuilt logic. Each such link goes back onto the net of the chain element
# ahead of it, as the chain file lists it; buffers may stay in a link.
# Returns the number of links restored.
proc restore_scan_links {level chain_file} {
  set block [ord::get_db_block]
  set restored 0
  set left_nets {}
  set previous {}
  set channel [open $chain_file]
  while {[gets $channel line] >= 0} {
    lassign $line chain name input output
    if {[dict exists $previous $chain]} {
      lassign [dict get $previous $chain] ahead ahead_output
      set source [[[$block findInst $ahead] findITerm $ahead_output] getNet]
      set want [list pin $ahead $ahead_output]
    } else {
      # The port net is kept on its buffer, so the link starts at the
      # buffer's output.
      set source [[$block findBTerm "scan_in\[$chain\]"] getNet]
      foreach candidate [$source getITerms] {
        if {[$candidate isInputSignal] && [regexp {^BUF} [[[$candidate getInst] getMaster] getName]]} {
          set source [[[$candidate getInst] findITerm Y] getNet]
          break
        }
      }
      set want [list port "scan_in\[$chain\]"]
    }
    set iterm [[$block findInst $name] findITerm $input]
    if {[link_source [$iterm getNet]] ne $want} {
      lappend left_nets [[$iterm getNet] getName]
      $iterm disconnect
      $iterm connect $source
      incr restored
    }
    dict set previous $chain [list $name $output]
  }
  close $channel
  dict for {chain last} $previous {
    lassign $last name output
    set port [$block findBTerm "scan_out\[$chain\]"]
    if {[link_source [$port getNet]] ne [list pin $name $output]} {
      # The port net is kept on its buffer, so the buffer's input moves.
      set buffer {}
      foreach candidate [[$port getNet] getITerms] {
        if {[$candidate isOutputSignal] && [regexp {^BUF} [[[$candidate getInst] getMaster] getName]]} {
          set buffer [[$candidate getInst] findITerm A]
        }
      }
      if {$buffer eq {}} {
        error "scan_out\[$chain\] has no port buffer to restore its link on"
      }
      lappend left_nets [[$buffer getNet] getName]
      $buffer disconnect
      $buffer connect [[[$block findInst $name] findITerm $output] getNet]
      incr restored
    }
  }
  drop_dead_drivers $left_nets
  return $restored
}
