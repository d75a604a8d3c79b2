source flow/lib/asap7.tcl

# The abstract must read back on the technology alone.
read_lef $tech_lef
read_lef $::env(LEF)

set master [[ord::get_db] findMaster $::env(BLOCK)]
if {$master eq "NULL"} {
  error "$::env(LEF) has no macro $::env(BLOCK)"
}

set stream [open $::env(OUTPUT) w]
puts $stream "size_um\t[ord::dbu_to_microns [$master getWidth]] x [ord::dbu_to_microns [$master getHeight]]"
set signals 0
set supplies {}
foreach term [$master getMTerms] {
  if {[$term getSigType] ni {POWER GROUND}} {
    incr signals
    continue
  }
  set layers {}
  foreach pin [$term getMPins] {
    foreach box [$pin getGeometry] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  set layers [lsort -unique $layers]
  puts $stream "[$term getName]\t[$term getSigType]\t$layers"
  if {"M8" in $layers && "M9" in $layers} {
    lappend supplies [$term getName]
  }
}
puts $stream "signal_pins\t$signals"
close $stream

if {[lsort $supplies] ne {VDD VSS}} {
  error "VDD and VSS must both have pins on M8 and M9, found: $supplies"
}
