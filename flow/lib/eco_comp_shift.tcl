# ECO ON THE ROUTED DATABASE, SHIFT STAGES OF THE DERIVATIVE
# The derivative's ECO script (flow/lib/eco_comp.tcl) with one difference:
# its detailed route starts from no signal wire at all, with the global
# guides kept, and runs as many rounds as the main detailed route.
#
# Why: in the derivative's first run, the shift SS stage's 41 hold buffers
# stood among the AXI cells under the north pins (0.166 um pitch), and the
# incremental route left a pin of s_axi_wdata[1] unconnected (DRT-0206).
# With the port nets kept out of the repair, a scratch run of the same stage
# added 42 buffers behind the port buffers, and the incremental route still
# broke s_axi_wdata[8] and s_axi_bvalid, two port nets that the repair had not
# changed: the router's repair rounds had ripped them up beside the new
# cells. The main detailed route, which routed every net together on almost
# the same placement, ended with 0 violations, so these stages route every
# net again in the same way. Nets whose cells did not change keep their
# global guides.
rename detailed_route eco_detailed_route
proc detailed_route {args} {
  set block [ord::get_db_block]
  set destroyed 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} { continue }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "ECO full route: $destroyed signal wires destroyed"
  set index [lsearch -exact $args -droute_end_iter]
  if {$index >= 0} {
    set args [lreplace $args [expr {$index + 1}] [expr {$index + 1}] 64]
  }
  eco_detailed_route {*}$args
}
source flow/lib/eco_comp.tcl
