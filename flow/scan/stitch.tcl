# Chains are cut from one serpentine walk over the placed flops, so each
# chain covers a band of the core. SDFH has only QN, so every stage inverts
# the shifted data.
set block [ord::get_db_block]
set band_height 10.0
set dbu [$block getDbUnitsPerMicron]

# SYNCHRONISER FIRST STAGES
# A first stage is a flop of a sync_2ff instance that drives another flop of
# the same instance, directly or through one inverter or buffer.
proc flop_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "D"} {
      lappend loads $inst
    } elseif {[regexp {^(INV|BUF)} [[$inst getMaster] getName]]} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        foreach load [flop_loads [$output getNet]] {
          lappend loads $load
        }
      }
    }
  }
  return $loads
}

proc sync_first_stages {block sync_file} {
  set prefixes {}
  set channel [open $sync_file r]
  foreach line [split [read $channel] "\n"] {
    if {[string trim $line] ne ""} {
      lappend prefixes "[string trim $line]."
    }
  }
  close $channel
  set first {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set name [$inst getName]
    foreach prefix $prefixes {
      if {[string first $prefix $name] != 0} {
        continue
      }
      set output [$inst findITerm QN]
      if {[$output getNet] eq "NULL"} {
        continue
      }
      foreach load [flop_loads [$output getNet]] {
        if {[string first $prefix [$load getName]] == 0} {
          dict set first $name 1
        }
      }
    }
  }
  return $first
}

set first_stages [sync_first_stages $block $::env(FLOW_DIR)/synth/sync_instances.txt]
puts "SCAN [dict size $first_stages] synchroniser first stages"

# SERPENTINE ORDER
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    set band [expr {int($y / ($band_height * $dbu))}]
    set key [expr {$band % 2 ? -$x : $x}]
    lappend flops [list $band $key $inst]
  }
}
set flops [lsort -integer -index 1 $flops]
set flops [lsort -integer -index 0 $flops]
set flops [lmap flop $flops {lindex $flop 2}]

# CHAINS
proc output_net {block inst} {
  set output [$inst findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
    $output connect $net
  }
  return $net
}

set count [llength $flops]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $count / $scan_chains}]
  set last [expr {($chain + 1) * $count / $scan_chains - 1}]
  set members [lrange $flops $first $last]

  # A synchroniser first stage must not drive scan_out, so the chain ends on
  # the nearest flop before it that is not one.
  set end [expr {[llength $members] - 1}]
  while {[dict exists $first_stages [[lindex $members $end] getName]]} {
    incr end -1
  }
  if {$end < [llength $members] - 1} {
    set tail [lindex $members $end]
    set members [lreplace $members $end $end]
    lappend members $tail
  }

  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $members {
    [$inst findITerm SI] connect $previous
    set previous [output_net $block $inst]
  }
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tie [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous

  # The RTL ties scan_out low. Drop the tie cell once nothing else uses it.
  if {$tie ne "NULL" && [llength [$tie getBTerms]] == 0} {
    set loads 0
    foreach iterm [$tie getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$tie getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tie
    }
  }
  puts "SCAN chain $chain: [llength $members] flops"
}
