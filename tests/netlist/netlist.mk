# NETLIST SIMULATIONS
# Before the final netlist exists, make netlist-from-db writes one from an earlier database
# (NETLIST_DB), to be checked with NETLIST=build/netlist/db/dessiatine.v.
NETLIST ?= build/flow/final/$(BLOCK).v
NETLIST_DB ?= $(FLOW_DIR)/5_place.odb
NETLIST_DIR ?= build/netlist
NETLIST_JOBS ?= 3

SCAN_DIR ?= $(NETLIST_DIR)/scan
SWITCH_DIR ?= $(NETLIST_DIR)/switch
RESET_DIR ?= $(NETLIST_DIR)/reset
FAULT_DIR ?= $(NETLIST_DIR)/fault

STDCELL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_CELLS := $(addprefix $(STDCELL_DIR)/asap7sc7p5t_,AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v \
  OA_RVT_TT_201020.v SIMPLE_RVT_TT_201020.v) $(STDCELL_DIR)/empty.v
CELL_MODELS := $(foreach vt,R L SL,$(NETLIST_DIR)/cells/cells_$(vt).v)
MACRO_MODELS := $(sort $(wildcard models/*.sv))
DESIGN_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('$(or $(DESIGN_FILE),design.json)'))['files']))")

# LEVELS
# The derivative runs copies of the release 1.0 benches, patched under its own build folder with its top
# module and, in the switch bench, its latency and the law case with both tables loaded. Its copy of the
# switch runner is unchanged, since the release 1.0 runner reads SDF messages from Icarus runs only.
ifeq ($(BLOCK),dessiatine_comp)
BENCH_DIR := $(NETLIST_DIR)/benches
SCAN_TB := $(BENCH_DIR)/scan_tb.sv
SWITCH_TB := $(BENCH_DIR)/switch_tb.sv
RESET_TB := $(BENCH_DIR)/reset_tb.sv
SWITCH_RUNS := $(BENCH_DIR)/switch_runs.sh

# A patch that no longer applies fails here and leaves no copy behind.
define patched_copy
	mkdir -p $(@D)
	rm -f $@
	patch --quiet --fuzz=0 --reject-file=- --output=- $< $(word 2,$^) > $@.new
	chmod --reference=$< $@.new
	mv $@.new $@
endef

$(BENCH_DIR)/%.sv: tests/netlist/%.sv tests/netlist/comp/%.patch
	$(patched_copy)

$(BENCH_DIR)/%.sh: tests/netlist/%.sh tests/netlist/comp/%.patch
	$(patched_copy)
else
SCAN_TB := tests/netlist/scan_tb.sv
SWITCH_TB := tests/netlist/switch_tb.sv
RESET_TB := tests/netlist/reset_tb.sv
SWITCH_RUNS := tests/netlist/switch_runs.sh
endif

.PHONY: netlist-sims netlist-sims-fail netlist-from-db scan-sim switch-sim four-state-sim \
  four-state-sim-netlist scan-sim-fail switch-sim-fail four-state-sim-fail switch-sdf-files \
  switch-sdf-corner switch-sdf-sim switch-sdf-sim-fail

netlist-sims: scan-sim switch-sim switch-sdf-sim four-state-sim four-state-sim-netlist
netlist-sims-fail: scan-sim-fail switch-sim-fail switch-sdf-sim-fail four-state-sim-fail

# CELL MODELS
# The kit has Verilog for RVT only, so each flavour is a renamed copy. Our own sequential models
# replace the kit's, whose primitives let a flop see its neighbour's new value in Verilator.
$(NETLIST_DIR)/cells/cells_%.v: $(KIT_CELLS) tests/netlist/sequential_cells.v
	mkdir -p $(@D)
	cat $^ | sed -E 's/(_ASAP7_75t_)R\b/\1$*/g' > $@

# NETLIST FROM A DATABASE
netlist-from-db:
	mkdir -p $(NETLIST_DIR)/db
	BLOCK=$(BLOCK) INPUT=$(NETLIST_DB) OUTPUT=$(NETLIST_DIR)/db/$(BLOCK).v \
	  openroad -no_init -no_splash -exit -threads 1 tests/netlist/write_netlist.tcl

# SCAN SHIFT
scan-sim: $(NETLIST) $(CELL_MODELS) $(SCAN_TB)
	mkdir -p $(SCAN_DIR)
	python3 tests/netlist/scan_chains.py $(NETLIST) $(SCAN_DIR)
	iverilog -g2012 -o $(SCAN_DIR)/scan.vvp -s scan_tb $(SCAN_TB) $(NETLIST) \
	  $(CELL_MODELS) $(MACRO_MODELS) > $(SCAN_DIR)/compile.log 2>&1 || { tail -n 20 $(SCAN_DIR)/compile.log; exit 1; }
	vvp -n $(SCAN_DIR)/scan.vvp +chains=$(SCAN_DIR)/chains.txt > $(SCAN_DIR)/scan.log 2>&1 \
	  || { tail -n 30 $(SCAN_DIR)/scan.log; exit 1; }
	grep '^SCAN' $(SCAN_DIR)/scan.log

# CLOCK SWITCH
# At -O0 the C++ of the whole netlist compiles in about 2 minutes instead of 20, and a run still
# takes under a second.
SWITCH_SIM := $(SWITCH_DIR)/obj/switch_sim

$(SWITCH_SIM): $(NETLIST) $(SWITCH_TB) $(CELL_MODELS) $(MACRO_MODELS)
	mkdir -p $(SWITCH_DIR)
	verilator --binary --timing -j $(NETLIST_JOBS) --x-initial unique --top-module switch_tb \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Mdir $(SWITCH_DIR)/obj -o switch_sim \
	  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
	  $(SWITCH_TB) $(NETLIST) $(CELL_MODELS) $(MACRO_MODELS) \
	  > $(SWITCH_DIR)/build.log 2>&1 || { tail -n 20 $(SWITCH_DIR)/build.log; exit 1; }

switch-sim: $(SWITCH_SIM) $(SWITCH_RUNS)
	$(SWITCH_RUNS) $(SWITCH_SIM) $(SWITCH_DIR)/runs $(NETLIST_JOBS)

# TIMED CLOCK SWITCH
# The SDF of each corner and the matching netlist are written from SDF_DB. The wires are estimated
# from placement unless SDF_SPEF, or SDF_SPEF_ss and so on for one corner, names an extracted SPEF.
SDF_DB ?= $(FLOW_DIR)/final/$(BLOCK).odb
SDF_SPEF ?=
SDF_DIR ?= $(NETLIST_DIR)/sdf
SDF_CORNERS ?= ss tt ff
SDF_CORNER_DIR = $(SDF_DIR)/$(CORNER)
SDF_NETLIST ?= $(SDF_CORNER_DIR)/$(BLOCK).v
SDF_RUN_DIR ?= $(SDF_CORNER_DIR)/run
TIMED_CELL_MODELS := $(foreach vt,R L SL,$(NETLIST_DIR)/cells/timed_cells_$(vt).v)

# Icarus scales SDF values by the time unit of each cell module, and the SDF is in ps.
$(NETLIST_DIR)/cells/timed_cells_%.v: $(KIT_CELLS) tests/netlist/sequential_cells.v
	mkdir -p $(@D)
	cat $^ | sed -E 's/(_ASAP7_75t_)R\b/\1$*/g; s/^`timescale .*/`timescale 1ps\/1fs/' > $@

# One OpenROAD session per corner, the three at once.
switch-sdf-files:
	test -f $(SDF_DB) || { echo "SWITCH FAIL: no database $(SDF_DB)"; exit 1; }
	rm -f $(foreach corner,$(SDF_CORNERS),$(SDF_DIR)/$(corner)/$(BLOCK).sdf $(SDF_DIR)/$(corner)/$(BLOCK).v)
	$(foreach corner,$(SDF_CORNERS),mkdir -p $(SDF_DIR)/$(corner); \
	  BLOCK=$(BLOCK) CORNER=$(corner) INPUT=$(SDF_DB) SPEF=$(or $(SDF_SPEF_$(corner)),$(SDF_SPEF)) \
	  OUTPUT=$(SDF_DIR)/$(corner)/$(BLOCK) openroad -no_init -no_splash -exit -threads 1 \
	  tests/netlist/write_sdf.tcl > $(SDF_DIR)/$(corner)/write_sdf.log 2>&1 &) wait
	for corner in $(SDF_CORNERS); do \
	  test -s $(SDF_DIR)/$$corner/$(BLOCK).v || { tail -n 20 $(SDF_DIR)/$$corner/write_sdf.log; exit 1; }; \
	  echo "SDF $$corner from $(SDF_DB)$(if $(SDF_SPEF), with $(SDF_SPEF))"; \
	done

switch-sdf-corner: $(TIMED_CELL_MODELS) $(SWITCH_TB) $(SWITCH_RUNS)
	rm -rf $(SDF_RUN_DIR)
	mkdir -p $(SDF_RUN_DIR)
	python3 tests/netlist/switch_cut.py $(SDF_NETLIST) $(SDF_CORNER_DIR)/$(BLOCK).sdf $(SDF_RUN_DIR)
	iverilog -g2012 -gspecify -ginterconnect -T max -DSDF -DSDF_FILE=\"$(SDF_RUN_DIR)/switch_cut.sdf\" \
	  -I $(SDF_RUN_DIR) -o $(SDF_RUN_DIR)/switch.vvp -s switch_tb $(SWITCH_TB) \
	  $(SDF_RUN_DIR)/switch_cut.v $(TIMED_CELL_MODELS) $(MACRO_MODELS) > $(SDF_RUN_DIR)/compile.log 2>&1 \
	  || { tail -n 20 $(SDF_RUN_DIR)/compile.log; exit 1; }
	$(SWITCH_RUNS) $(SDF_RUN_DIR)/switch.vvp $(SDF_RUN_DIR)/runs $(NETLIST_JOBS)

switch-sdf-sim: switch-sdf-files
	status=0; \
	for corner in $(SDF_CORNERS); do \
	  echo "SWITCH corner $$corner"; \
	  $(SUBMAKE) switch-sdf-corner CORNER=$$corner SDF_DIR=$(SDF_DIR) || status=1; \
	done; \
	exit $$status

# FOUR-STATE RESET
four-state-sim: $(NETLIST_DIR)/cells/cells_R.v $(RESET_TB)
	rm -rf $(RESET_DIR)/rtl
	mkdir -p $(RESET_DIR)/rtl
	python3 tests/netlist/icarus_rtl.py $(RESET_DIR)/rtl $(if $(RESET_FAULT),--fault $(RESET_FAULT)) $(DESIGN_FILES)
	iverilog -g2012 -DRTL -o $(RESET_DIR)/rtl.vvp -s reset_tb $(RESET_TB) \
	  $(addprefix $(RESET_DIR)/rtl/,$(notdir $(DESIGN_FILES))) $(MACRO_MODELS) $(NETLIST_DIR)/cells/cells_R.v \
	  > $(RESET_DIR)/rtl_compile.log 2>&1 || { tail -n 20 $(RESET_DIR)/rtl_compile.log; exit 1; }
	vvp -n $(RESET_DIR)/rtl.vvp > $(RESET_DIR)/rtl.log 2>&1 || { tail -n 30 $(RESET_DIR)/rtl.log; exit 1; }
	grep '^RESET' $(RESET_DIR)/rtl.log

four-state-sim-netlist: $(NETLIST) $(CELL_MODELS) $(RESET_TB)
	mkdir -p $(RESET_DIR)
	python3 tests/netlist/deposits.py $(NETLIST) $(RESET_DIR)/deposits.svh
	iverilog -g2012 -I $(RESET_DIR) -o $(RESET_DIR)/netlist.vvp -s reset_tb $(RESET_TB) $(NETLIST) \
	  $(CELL_MODELS) $(MACRO_MODELS) > $(RESET_DIR)/netlist_compile.log 2>&1 \
	  || { tail -n 20 $(RESET_DIR)/netlist_compile.log; exit 1; }
	vvp -n $(RESET_DIR)/netlist.vvp > $(RESET_DIR)/netlist.log 2>&1 || { tail -n 30 $(RESET_DIR)/netlist.log; exit 1; }
	grep '^RESET' $(RESET_DIR)/netlist.log

# FAULTY INPUTS
# Each check is run on a copy with one fault and must fail with the message that fault causes.
EXPECT_FAILURE := tests/netlist/expect_failure.sh
SUBMAKE := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) NETLIST_DIR=$(NETLIST_DIR)

scan-sim-fail: $(NETLIST) $(CELL_MODELS)
	mkdir -p $(FAULT_DIR)
	python3 tests/netlist/scan_chains.py $(NETLIST) $(FAULT_DIR) > $(FAULT_DIR)/chains.log
	for fault in scan-cut scan-enable-low scan-enable-open; do \
	  python3 tests/netlist/netlist_fault.py $$fault $(NETLIST) $(FAULT_DIR)/$$fault.v $(FAULT_DIR)/chain_order.txt; \
	done
	$(EXPECT_FAILURE) $(FAULT_DIR)/scan-cut.log 'SCAN FAIL chain 3 breaks' \
	  $(SUBMAKE) scan-sim NETLIST=$(FAULT_DIR)/scan-cut.v SCAN_DIR=$(FAULT_DIR)/scan-cut
	$(EXPECT_FAILURE) $(FAULT_DIR)/scan-enable-low.log 'FAIL .*scan_out\[3\] is' \
	  $(SUBMAKE) scan-sim NETLIST=$(FAULT_DIR)/scan-enable-low.v SCAN_DIR=$(FAULT_DIR)/scan-enable-low
	$(EXPECT_FAILURE) $(FAULT_DIR)/scan-enable-open.log 'FAIL .*scan_out\[3\] is x' \
	  $(SUBMAKE) scan-sim NETLIST=$(FAULT_DIR)/scan-enable-open.v SCAN_DIR=$(FAULT_DIR)/scan-enable-open

switch-sim-fail: $(NETLIST)
	mkdir -p $(FAULT_DIR)
	python3 tests/netlist/netlist_fault.py interlock $(NETLIST) $(FAULT_DIR)/interlock.v
	$(EXPECT_FAILURE) $(FAULT_DIR)/interlock.log 'pulse of .* ps on core_clk' \
	  $(SUBMAKE) switch-sim NETLIST=$(FAULT_DIR)/interlock.v SWITCH_DIR=$(FAULT_DIR)/interlock

# With both interlocks cut either leg can open while the other is still open. The timed run must then
# show pulses under the steady ones during a switch and pulse width violations at the clock pins.
switch-sdf-sim-fail: $(TIMED_CELL_MODELS)
	$(SUBMAKE) switch-sdf-files SDF_DIR=$(FAULT_DIR)/sdf SDF_CORNERS=tt
	python3 tests/netlist/netlist_fault.py interlocks $(FAULT_DIR)/sdf/tt/$(BLOCK).v $(FAULT_DIR)/sdf/tt/interlocks.v
	$(EXPECT_FAILURE) $(FAULT_DIR)/sdf-interlocks.log '[1-9][0-9]* under the steady pulses' \
	  $(SUBMAKE) switch-sdf-corner CORNER=tt SDF_DIR=$(FAULT_DIR)/sdf SDF_NETLIST=$(FAULT_DIR)/sdf/tt/interlocks.v
	line=$$(grep -m 1 'nets, [1-9][0-9]* violations' $(FAULT_DIR)/sdf-interlocks.log) \
	  && echo "EXPECTED FAILURE SEEN: $$line" \
	  || { echo "EXPECTED FAILURE MISSING: no width violation in $(FAULT_DIR)/sdf-interlocks.log"; exit 1; }

four-state-sim-fail:
	$(EXPECT_FAILURE) $(FAULT_DIR)/divider.log 'FAIL .*control outputs' \
	  $(SUBMAKE) four-state-sim RESET_FAULT=divider RESET_DIR=$(FAULT_DIR)/divider
