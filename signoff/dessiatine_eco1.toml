include = "signoff/dessiatine.limits.toml"
design = "designs/dessiatine_eco1.json"
patience = 4

[files]
synth = "build/eco1/flow/synth/dessiatine.v"
odb = "build/eco1/flow/final/dessiatine_eco1.odb"
gds = "build/eco1/flow/final/dessiatine_eco1.gds"

# MODES

[[mode]]
name = "mode_a"
sdc = ["constraints/mode_a.sdc"]

[[mode]]
name = "mode_b"
sdc = ["constraints/mode_b.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.sv"]

# CROSSINGS

[[crossing]]
scheme = "synchroniser"
from = ["u_capture.u_capture_ctrl.start_toggle", "u_capture.u_capture_ctrl.write_leg_request", "u_capture.u_fb_frontend.activity_toggle", "u_capture.u_fb_frontend.record_done", "u_capture.u_fb_frontend.record_gap", "u_capture.u_fbmem_clock_switch.u_write_sync.q", "u_clock_switch.open_a", "u_clock_switch.open_b", "u_clock_switch.rate_target"]
reason = "control levels and toggles cross through two-stage synchronisers in the receiving clock"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_clock_switch.u_reset_sync_a.u_sync.meta", "u_clock_switch.u_reset_sync_b.u_sync.meta", "u_reset_sync_core.u_sync.meta"]
reason = "rst_n is asserted asynchronously and released through a reset synchroniser in each clock it resets"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_axi_bridge.*", "_081333_", "_081334_"]
reason = "rst_n gates the AXI READY and VALID outputs, and the bridge takes its handshakes from the gated outputs, so a fall starts no beat; _081333_ and _081334_ are two of the bridge's aclk state registers, which the synthesis of release 1.0, which the ECO keeps left without a name when it recoded the bridge's state machine (their D inputs are the bridge's next-state logic, and they are found again by that name in the synthesised netlist); whatever the fall leaves in the bridge's registers is cleared by its synchronised reset within three aclk edges, and a release reaches them only through those outputs, which are held low by that reset"

[[crossing]]
scheme = "reset"
from = ["fb_rst_n"]
to = ["u_capture.u_capture_ctrl.u_feedback_sync.meta", "u_capture.u_fb_frontend.u_reset_sync.u_sync.meta"]
reason = "fb_rst_n is released through a reset synchroniser in fb_clk and reported to core_clk through a synchroniser"

[[crossing]]
scheme = "other"
from = ["u_capture.u_capture_ctrl.write_leg_force_off"]
to = ["u_capture.u_fbmem_clock_switch.u_force_and"]
reason = "the force gate closes at every hand-back, once the write leg's enable is seen low, and at the timeout, when the leg's clock is low or stopped, so it ends that clock without a new rising edge; it opens again at the next capture start only after two fb_clk toggles have been seen with the enable low, so the leg's gate is closed"

[[crossing]]
scheme = "qualified"
from = ["u_capture.u_fb_frontend.mem_we", "u_capture.u_fb_frontend.mem_wdata", "u_capture.u_fb_frontend.mem_ce", "u_capture.u_fb_frontend.mem_addr", "u_capture.u_fb_memory.core_ce", "u_capture.u_fb_memory.core_addr", "u_capture.u_capture_ctrl.fb_select"]
gated_by = ["u_capture.u_fbmem_clock_switch.u_read_sync.q", "u_capture.u_fbmem_clock_switch.u_write_sync.q"]
reason = "the feedback macro ports change sides only while both legs of the macro clock switch are closed, and each leg's gate opens from its own synchroniser"

[[crossing]]
scheme = "other"
from = ["u_capture.u_fb_memory.g_macro[*].u_sram.u_macro.rd_out"]
to = ["u_capture.u_fb_memory.read_word"]
reason = "the core side reads the macros only while it owns them, with the write leg's gate closed, so the read data is launched by the read leg's clock alone"

[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out"]
reason = "scan_out carries chain data only in shift, where scan_clk clocks every register; in the functional modes scan_en is held low"

# FROZEN OUTLINE
# The ECO keeps release 1.0's outline: core 246.672 x 164.430 um and a 2.16 um margin.

[[goal]]
figure = "core_width_um"
min = 246.671
max = 246.673

[[goal]]
figure = "core_height_um"
min = 164.429
max = 164.431

[[goal]]
figure = "die_width_um"
min = 250.991
max = 250.993

[[goal]]
figure = "die_height_um"
min = 168.749
max = 168.751

# FROZEN LAYOUT
# The ECO starts from release 1.0's last routed database before fill, which make rebuilds from release
# 1.0's unchanged inputs. Placement holds every start cell and every clock-tree buffer in its master and
# place. The clock tree itself is not held, because the six new registers are new sinks of existing
# leaves; the insertion and skew reports cover it. No start cell is removed or replaced.

[frozen]
start = "build/flow/8_8_eco_hold_last.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "functional ECO on release 1.0's routed layout: the clip monitor adds cells and nets and moves none"

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"                   # 6 registers, 95 delta cells, up to 49 repair, scan and hold buffers
max = 150

[[goal]]
figure = "nets_rerouted"                 # about 1,220 nets that the ECO stage routes again, and 80 for later stages
max = 1300

# SCAN

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
reason = "scan flops are swapped in and stitched after placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lock-up latches join the scan chains where they pass from one clock tree to another"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awprot", "s_axi_arprot"]
reason = "addresses are word aligned, so bits 1 and 0 are ignored, and the protection attributes are ignored, as the interface document states"

# HAND-OFF VIEWS
# make handoff writes them from the final layout, and make handoff-update copies them here. The ECO keeps
# release 1.0's design name, so its views stand in handoff/eco1 under that name.

[[rebuilt]]
committed = "handoff/eco1/dessiatine.lef"
built = "build/eco1/handoff/dessiatine.lef"

[[rebuilt]]
committed = "handoff/eco1/dessiatine_pins.tsv"
built = "build/eco1/handoff/dessiatine_pins.tsv"

[[rebuilt]]
committed = "handoff/eco1/lib/*.lib"
built = "build/eco1/handoff/lib/*.lib"

[power]
# Written by signoff/power_sources.py.
mode = "mode_a"
sources.VDD = [["M9", 9.16, 12.96], ["M9", 19.96, 12.96], ["M9", 30.76, 12.96], ["M9", 41.56, 12.96], ["M9", 52.36, 12.96], ["M9", 63.16, 12.96], ["M9", 73.96, 12.96], ["M9", 84.76, 12.96], ["M9", 95.56, 12.96], ["M9", 106.36, 12.96], ["M9", 117.16, 12.96], ["M9", 127.96, 12.96], ["M9", 138.76, 12.96], ["M9", 149.56, 12.96], ["M9", 160.36, 12.96], ["M9", 171.16, 12.96], ["M9", 181.96, 12.96], ["M9", 192.76, 12.96], ["M9", 203.56, 12.96], ["M9", 214.36, 12.96], ["M9", 225.16, 12.96], ["M9", 235.96, 12.96], ["M9", 246.76, 12.96], ["M9", 9.16, 56.16], ["M9", 19.96, 56.16], ["M9", 30.76, 56.16], ["M9", 41.56, 56.16], ["M9", 52.36, 56.16], ["M9", 63.16, 56.16], ["M9", 73.96, 56.16], ["M9", 84.76, 56.16], ["M9", 95.56, 56.16], ["M9", 106.36, 56.16], ["M9", 117.16, 56.16], ["M9", 127.96, 56.16], ["M9", 138.76, 56.16], ["M9", 149.56, 56.16], ["M9", 160.36, 56.16], ["M9", 171.16, 56.16], ["M9", 181.96, 56.16], ["M9", 192.76, 56.16], ["M9", 203.56, 56.16], ["M9", 214.36, 56.16], ["M9", 225.16, 56.16], ["M9", 235.96, 56.16], ["M9", 246.76, 56.16], ["M9", 9.16, 99.36], ["M9", 19.96, 99.36], ["M9", 30.76, 99.36], ["M9", 41.56, 99.36], ["M9", 52.36, 99.36], ["M9", 63.16, 99.36], ["M9", 73.96, 99.36], ["M9", 84.76, 99.36], ["M9", 95.56, 99.36], ["M9", 106.36, 99.36], ["M9", 117.16, 99.36], ["M9", 127.96, 99.36], ["M9", 138.76, 99.36], ["M9", 149.56, 99.36], ["M9", 160.36, 99.36], ["M9", 171.16, 99.36], ["M9", 181.96, 99.36], ["M9", 192.76, 99.36], ["M9", 203.56, 99.36], ["M9", 214.36, 99.36], ["M9", 225.16, 99.36], ["M9", 235.96, 99.36], ["M9", 246.76, 99.36], ["M9", 9.16, 142.56], ["M9", 19.96, 142.56], ["M9", 30.76, 142.56], ["M9", 41.56, 142.56], ["M9", 52.36, 142.56], ["M9", 63.16, 142.56], ["M9", 73.96, 142.56], ["M9", 84.76, 142.56], ["M9", 95.56, 142.56], ["M9", 106.36, 142.56], ["M9", 117.16, 142.56], ["M9", 127.96, 142.56], ["M9", 138.76, 142.56], ["M9", 149.56, 142.56], ["M9", 160.36, 142.56], ["M9", 171.16, 142.56], ["M9", 181.96, 142.56], ["M9", 192.76, 142.56], ["M9", 203.56, 142.56], ["M9", 214.36, 142.56], ["M9", 225.16, 142.56], ["M9", 235.96, 142.56], ["M9", 246.76, 142.56]]
sources.VSS = [["M9", 6.16, 34.56], ["M9", 16.96, 34.56], ["M9", 27.76, 34.56], ["M9", 38.56, 34.56], ["M9", 49.36, 34.56], ["M9", 60.16, 34.56], ["M9", 70.96, 34.56], ["M9", 81.76, 34.56], ["M9", 92.56, 34.56], ["M9", 103.36, 34.56], ["M9", 114.16, 34.56], ["M9", 124.96, 34.56], ["M9", 135.76, 34.56], ["M9", 146.56, 34.56], ["M9", 157.36, 34.56], ["M9", 168.16, 34.56], ["M9", 178.96, 34.56], ["M9", 189.76, 34.56], ["M9", 200.56, 34.56], ["M9", 211.36, 34.56], ["M9", 222.16, 34.56], ["M9", 232.96, 34.56], ["M9", 243.76, 34.56], ["M9", 6.16, 77.76], ["M9", 16.96, 77.76], ["M9", 27.76, 77.76], ["M9", 38.56, 77.76], ["M9", 49.36, 77.76], ["M9", 60.16, 77.76], ["M9", 70.96, 77.76], ["M9", 81.76, 77.76], ["M9", 92.56, 77.76], ["M9", 103.36, 77.76], ["M9", 114.16, 77.76], ["M9", 124.96, 77.76], ["M9", 135.76, 77.76], ["M9", 146.56, 77.76], ["M9", 157.36, 77.76], ["M9", 168.16, 77.76], ["M9", 178.96, 77.76], ["M9", 189.76, 77.76], ["M9", 200.56, 77.76], ["M9", 211.36, 77.76], ["M9", 222.16, 77.76], ["M9", 232.96, 77.76], ["M9", 243.76, 77.76], ["M9", 6.16, 120.96], ["M9", 16.96, 120.96], ["M9", 27.76, 120.96], ["M9", 38.56, 120.96], ["M9", 49.36, 120.96], ["M9", 60.16, 120.96], ["M9", 70.96, 120.96], ["M9", 81.76, 120.96], ["M9", 92.56, 120.96], ["M9", 103.36, 120.96], ["M9", 114.16, 120.96], ["M9", 124.96, 120.96], ["M9", 135.76, 120.96], ["M9", 146.56, 120.96], ["M9", 157.36, 120.96], ["M9", 168.16, 120.96], ["M9", 178.96, 120.96], ["M9", 189.76, 120.96], ["M9", 200.56, 120.96], ["M9", 211.36, 120.96], ["M9", 222.16, 120.96], ["M9", 232.96, 120.96], ["M9", 243.76, 120.96], ["M9", 6.16, 164.16], ["M9", 16.96, 164.16], ["M9", 27.76, 164.16], ["M9", 38.56, 164.16], ["M9", 49.36, 164.16], ["M9", 60.16, 164.16], ["M9", 70.96, 164.16], ["M9", 81.76, 164.16], ["M9", 92.56, 164.16], ["M9", 103.36, 164.16], ["M9", 114.16, 164.16], ["M9", 124.96, 164.16], ["M9", 135.76, 164.16], ["M9", 146.56, 164.16], ["M9", 157.36, 164.16], ["M9", 168.16, 164.16], ["M9", 178.96, 164.16], ["M9", 189.76, 164.16], ["M9", 200.56, 164.16], ["M9", 211.36, 164.16], ["M9", 222.16, 164.16], ["M9", 232.96, 164.16], ["M9", 243.76, 164.16]]
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeram7_128x64 = 1.5
macro_mw.fakeram7_64x28 = 1.2
macro_mw.fakeram_256x128 = 1.0
macro_mw.fakeram7_256x32 = 0.5

# MUTANTS AND COVERAGE
# Mutants are drawn from the four modules that the ECO patches. Every other module is release 1.0's own file, and a
# kept module keeps the modules inside it, which therefore have no entry here.

[[mutants.keep]]
module = "axi_bridge"
reason = "unchanged from release 1.0, whose own mutants check covers it"

[[mutants.keep]]
module = "branch_gen"
reason = "unchanged from release 1.0, whose own mutants check covers it"

[[mutants.keep]]
module = "capture_unit"
reason = "unchanged from release 1.0, whose own mutants check covers it"

[[mutants.keep]]
module = "clock_divider"
reason = "unchanged from release 1.0, whose own mutants check covers it"

[[mutants.keep]]
module = "clock_mux"
reason = "unchanged from release 1.0, whose own mutants check covers it"

[[mutants.keep]]
module = "clock_switch"
reason = "unchanged from release 1.0, whose own mutants check covers it"

[[mutants.keep]]
module = "coef_loader"
reason = "unchanged from release 1.0, whose own mutants check covers it"

[[mutants.keep]]
module = "env_power"
reason = "unchanged from release 1.0, whose own mutants check covers it"

[[mutants.keep]]
module = "outphase_interp"
reason = "unchanged from release 1.0, whose own mutants check covers it"

[[mutants.keep]]
module = "outphase_table"
reason = "unchanged from release 1.0, whose own mutants check covers it"

[[mutants.keep]]
module = "predistorter"
reason = "unchanged from release 1.0, whose own mutants check covers it"

[[mutants.keep]]
module = "reset_sync"
reason = "unchanged from release 1.0, whose own mutants check covers it"

[[mutants.keep]]
module = "sample_in"
reason = "unchanged from release 1.0, whose own mutants check covers it"
