source flow/lib/open.tcl
load_design $::env(INPUT)

source flow/$design/pdn.tcl
pdngen

# SUPPLY CHECKS
set failures 0
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "PDN check of $net failed: $message"
    incr failures
  }
}

# Every macro needs a via from its own M4 supply bars on each net.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set macro_box [$inst getBBox]
  foreach net_name {VDD VSS} {
    set vias 0
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] || [$wire xMin] < [$macro_box xMin] || [$wire xMax] > [$macro_box xMax] ||
            [$wire yMin] < [$macro_box yMin] || [$wire yMax] > [$macro_box yMax]} {
          continue
        }
        set via [$wire getTechVia]
        if {$via eq "NULL"} {
          set via [$wire getBlockVia]
        }
        if {[[$via getBottomLayer] getName] eq "M4"} {
          incr vias
        }
      }
    }
    if {$vias == 0} {
      puts "PDN macro [$inst getName] has no via onto its $net_name pins"
      incr failures
    }
  }
}
if {$failures > 0} {
  error "power grid: $failures failures"
}

write_db $::env(OUTPUT)
