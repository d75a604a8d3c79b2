SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c

BLOCK ?= dessiatine
TAPS ?= 2
THREADS ?= 12
PLACE_TIMING_DRIVEN ?= 1
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
SDC_DIR ?= constraints

FLOW_DIR := build/flow
CLOCK_TCL := flow/$(BLOCK)/clock.tcl
TREE_TCL := flow/$(BLOCK)/clock_tree.tcl
# Every level repairs hold with mode_a setup at SS guarded after each session. Release 1.0's
# flow/lib/hold.tcl, which did not guard it, is no longer built (see the README).
HOLD_TCL := flow/lib/hold_guarded.tcl
ECO_TCL := flow/lib/eco.tcl
ECO_SHIFT_TCL = $(ECO_TCL)
ECO_SETUP_LAST_TCL = $(ECO_TCL)
CHECK_FLOORPLAN_TCL := flow/check_floorplan.tcl
CASE_GENERATOR := tests/cases/gen_cases.py
CI_SIGNOFF_DIR := build/signoff/ci-function
CI_EARLY_DIR := build/signoff/ci-early

# LEVELS
# The derivative builds in its own folders from the file list of its design
# file. Its clock source list and tree procedures extend those of release 1.0,
# which are therefore among its inputs. Variables given on the command line
# still win.
ifeq ($(BLOCK),dessiatine_comp)
DESIGN_FILE := designs/$(BLOCK).json
ifeq ($(wildcard $(DESIGN_FILE)),)
$(error $(DESIGN_FILE) is missing)
endif
RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_FILE))
FLOW_DIR := build/comp/flow
CLOCK_TCL := flow/dessiatine/clock.tcl flow/$(BLOCK)/clock.tcl
TREE_TCL := flow/dessiatine/clock_tree.tcl flow/$(BLOCK)/clock_tree.tcl
ECO_TCL := flow/lib/eco_comp.tcl
ECO_SHIFT_TCL := flow/lib/eco_comp_shift.tcl flow/lib/eco_comp.tcl
ECO_SETUP_LAST_TCL := flow/lib/eco_comp.tcl
CHECK_FLOORPLAN_TCL := flow/check_floorplan_comp.tcl
CASE_GENERATOR := tests/cases_comp/gen_cases.py
CI_SIGNOFF_DIR := build/signoff/ci-function-comp
CI_EARLY_DIR := build/signoff/ci-early-comp
HANDOFF_DIR := build/comp/handoff
NETLIST_DIR := build/comp/netlist
NETLIST := $(FLOW_DIR)/final/$(BLOCK).v
endif

# The functional ECO keeps release 1.0's top and design name. Its RTL and bench are copies of release
# 1.0's files with the patches in eco/ applied, built under its own folder, and its layout starts from
# release 1.0's last routed database before fill, which make builds with BLOCK=dessiatine.
ECO1_SRC := build/eco1/src
ECO1_COPIES := $(patsubst eco/%.patch,$(ECO1_SRC)/%,$(sort $(wildcard eco/rtl/*.patch eco/tb/*.patch)))
LEVEL_SOURCES :=
ifeq ($(BLOCK),dessiatine_eco1)
DESIGN_FILE := designs/$(BLOCK).json
ifeq ($(wildcard $(DESIGN_FILE)),)
$(error $(DESIGN_FILE) is missing)
endif
RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_FILE))
LEVEL_SOURCES := $(ECO1_COPIES)
DESIGN_TOP := dessiatine
FLOW_DIR := build/eco1/flow
CASE_GENERATOR := tests/cases_eco1/gen_cases.py
CI_SIGNOFF_DIR := build/signoff/ci-function-eco1
CI_EARLY_DIR := build/signoff/ci-early-eco1
HANDOFF_DIR := build/eco1/handoff
NETLIST_DIR := build/eco1/netlist
NETLIST := $(FLOW_DIR)/final/$(BLOCK).v
endif
DESIGN_TOP ?= $(BLOCK)

# A patch that no longer applies fails here and leaves no copy behind.
define eco1_patched_copy
	mkdir -p $(@D)
	rm -f $@
	patch --quiet --fuzz=0 --reject-file=- --output=- $< $(word 2,$^) > $@.new
	mv $@.new $@
endef

$(ECO1_SRC)/rtl/%: rtl/% eco/rtl/%.patch
	$(eco1_patched_copy)

$(ECO1_SRC)/tb/%: tb/% eco/tb/%.patch
	$(eco1_patched_copy)

eco1-src: $(ECO1_COPIES)

# The area-recovery derivative builds release 1.2's function, so it patches the same files by the same
# rule into copies of its own, and never reads or writes the ECO's copies, which another make may be
# remaking at the same time. Its layout is a new one, built by release 1.0's stages from its own
# floorplan; its clock sources, trees and grid are release 1.0's.
DENSE_SRC := build/dense/src
DENSE_COPIES := $(patsubst eco/%.patch,$(DENSE_SRC)/%,$(sort $(wildcard eco/rtl/*.patch eco/tb/*.patch)))
# The committed digest of release 1.2's patched synthesis, which the derivative's synthesis must equal.
DENSE_SYNTH_DIGEST := flow/dessiatine_dense/eco1_synth.digest

$(DENSE_SRC)/rtl/%: rtl/% eco/rtl/%.patch
	$(eco1_patched_copy)

$(DENSE_SRC)/tb/%: tb/% eco/tb/%.patch
	$(eco1_patched_copy)

dense-src: $(DENSE_COPIES)

FLOORPLAN_STAGE_TCL := flow/lib/floorplan.tcl
PDN_TCL = flow/$(BLOCK)/pdn.tcl
LEVEL_COMMON_TCL :=
ifeq ($(BLOCK),dessiatine_dense)
DESIGN_FILE := designs/$(BLOCK).json
ifeq ($(wildcard $(DESIGN_FILE)),)
$(error $(DESIGN_FILE) is missing)
endif
RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_FILE))
LEVEL_SOURCES := $(DENSE_COPIES)
DESIGN_TOP := dessiatine
FLOW_DIR := build/dense/flow
LEVEL_COMMON_TCL := flow/dessiatine/setup.tcl
FLOORPLAN_STAGE_TCL := flow/dessiatine_dense/floorplan_stage.tcl
CLOCK_TCL := flow/dessiatine/clock.tcl
TREE_TCL := flow/dessiatine/clock_tree.tcl
PDN_TCL := flow/dessiatine/pdn.tcl
CHECK_FLOORPLAN_TCL := flow/check_floorplan_dense.tcl
CASE_GENERATOR := tests/cases_eco1/gen_cases.py
CI_SIGNOFF_DIR := build/signoff/ci-function-dense
CI_EARLY_DIR := build/signoff/ci-early-dense
HANDOFF_DIR := build/dense/handoff
NETLIST_DIR := build/dense/netlist
NETLIST := $(FLOW_DIR)/final/$(BLOCK).v
endif

HASH_DIR := $(FLOW_DIR)/hash
LOG_DIR := $(FLOW_DIR)/logs

export BLOCK TAPS THREADS RTL_FILES SDC_DIR FLOW_DIR PLACE_TIMING_DRIVEN

TIMED = /usr/bin/time -f "%e s, %M KB" -o $(LOG_DIR)/$(1).time

# A failing step shows the tail of its own log.
OPENROAD = $(call TIMED,$(1)) openroad -exit -no_init -no_splash -threads $(THREADS) $(2) \
	  > $(LOG_DIR)/$(1).log 2>&1 || { tail -n 20 $(LOG_DIR)/$(1).log; exit 1; }

# Pictures leave out the straps above M5 so that the cells show.
IMAGE = klayout -zz -r flow/lib/image.py -rd def_file=$(basename $(1)).def -rd png_file=$(FLOW_DIR)/reports/$(2).png

COMMON_TCL := flow/lib/asap7.tcl $(LEVEL_COMMON_TCL) flow/$(BLOCK)/setup.tcl
OPEN_TCL := $(COMMON_TCL) flow/lib/open.tcl
SDC_FILES := $(SDC_DIR)/mode_a.sdc $(wildcard $(SDC_DIR)/mode_b.sdc)
MODES := $(patsubst $(SDC_DIR)/%.sdc,%,$(SDC_FILES))

SYNTH_NETLIST := $(FLOW_DIR)/synth/$(DESIGN_TOP).v
FLOORPLAN_DB := $(FLOW_DIR)/2_floorplan.odb
PDN_DB := $(FLOW_DIR)/3_pdn.odb
GLOBAL_DB := $(FLOW_DIR)/4_global_place.odb
PLACE_DB := $(FLOW_DIR)/5_place.odb
CTS_TRIAL_DB := $(FLOW_DIR)/6_cts_trial.odb
CTS_DB := $(FLOW_DIR)/6_cts.odb
GLOBAL_ROUTE_DB := $(FLOW_DIR)/7_global_route.odb
HOLD_DB := $(FLOW_DIR)/7_1_hold.odb
# Every level but the derivative routes every net again after the hold sessions (flow/lib/hold_route.tcl).
# The derivative's layout, signed off at 079ab7f, was routed in detail from its hold database.
HOLD_ROUTE_DB := $(FLOW_DIR)/7_2_hold_route.odb
ifeq ($(BLOCK),dessiatine_comp)
ROUTE_START_DB := $(HOLD_DB)
else
ROUTE_START_DB := $(HOLD_ROUTE_DB)
endif
DETAIL_ROUTE_DB := $(FLOW_DIR)/8_detail_route.odb
ECO_SETUP_DB := $(FLOW_DIR)/8_1_eco_setup.odb
ECO_HOLD_DB := $(FLOW_DIR)/8_2_eco_hold.odb
ECO_HOLD_B_DB := $(FLOW_DIR)/8_3_eco_hold_mode_b.odb
ECO_HOLD_SHIFT_DB := $(FLOW_DIR)/8_4_eco_hold_shift.odb
ECO_SETUP_FINAL_DB := $(FLOW_DIR)/8_5_eco_setup_final.odb
ECO_HOLD_SHIFT_FF_DB := $(FLOW_DIR)/8_6_eco_hold_shift_ff.odb
ECO_SETUP_LAST_DB := $(FLOW_DIR)/8_7_eco_setup_last.odb
# Each level ends its chain with one more setup stage, after its shift FF hold stage. On release 1.0's
# layout of e66bb92 that stage put five hold buffers on the core reset synchroniser's output, and
# sign-off read mode_a setup at SS at -12.8 ps from it to u_capture.u_capture_memory.bus_ce[4].
# That stage then made the reset synchroniser's inverters SLVT, and shift hold at FF missed by 0.46 ps
# into u_axi_bridge.bridge_reset on the same net, so every level but the derivative, which was signed off
# before, repairs shift hold at FF once more last. With one endpoint left, the buffer goes on its branch.
ECO_HOLD_LAST_DB := $(FLOW_DIR)/8_8_eco_hold_last.odb
ifeq ($(BLOCK),dessiatine_comp)
ECO_LAST_DB := $(ECO_SETUP_LAST_DB)
else
ECO_LAST_DB := $(ECO_HOLD_LAST_DB)
endif
# The functional ECO starts from release 1.0's last routed database before fill, and reads the
# floorplan's keep-outs from release 1.0's grid database.
ECO1_START_DB := build/flow/8_8_eco_hold_last.odb
ECO1_KEEP_OUT_DB := build/flow/3_pdn.odb
ECO1_DELTA_DIR := $(FLOW_DIR)/delta
ECO1_DELTA := $(ECO1_DELTA_DIR)/clip_detect.json $(ECO1_DELTA_DIR)/clip_status.json
ECO1_PATCH_DB := $(FLOW_DIR)/9_1_eco1_patch.odb
ECO1_HOLD_SHIFT_DB := $(FLOW_DIR)/9_2_eco1_hold_shift.odb
ifeq ($(BLOCK),dessiatine_eco1)
ECO_LAST_DB := $(ECO1_HOLD_SHIFT_DB)
endif
FINAL_DIR := $(FLOW_DIR)/final
FINAL_DB := $(FINAL_DIR)/$(BLOCK).odb
FINAL_GDS := $(FINAL_DIR)/$(BLOCK).gds


.PHONY: eco1-src dense-src release-1.0-eco synth floorplan place cts-trial cts global-route hold detail-route eco final gds clock-report cell-report signoff ci-place ci ci-release ci-derivative ci-function ci-model ci-early check-floorplan flow-current clean-flow FORCE

synth: $(SYNTH_NETLIST)
floorplan: $(PDN_DB)
place: $(PLACE_DB)
cts-trial: $(CTS_TRIAL_DB)
cts: $(CTS_DB)
global-route: $(GLOBAL_ROUTE_DB)
hold: $(HOLD_DB)
detail-route: $(DETAIL_ROUTE_DB)
eco: $(ECO_LAST_DB)
final: $(FINAL_DB)
gds: $(FINAL_GDS)

# CI
# CI runs the function checks beside the flow, and places in its own folder
# without the timing-driven weighting. The weighting took most of the 25
# minutes of global placement, and no CI check judges slack.
# Four placed levels do not fit in 20 minutes, so a level is placed, checked and early-checked only when
# the inputs of its placement differ from the committed digest of its signed-off ones (PLACEMENT DIGESTS
# below). A level without a digest is always placed. The ECO level is never placed.
# The levels run side by side on an 8-core runner. A placement chain is the longest part (about 17
# minutes with two threads, on which it keeps 1.2 cores busy), so the sign-off runs are sized to end with
# it. An early run audits the SS corner of each mode on one thread, but at -j 2 or 3 it runs the three
# audits one after the other, which took 9 of its 12 minutes. The placed levels therefore give their
# early check 6 cores, with which it runs two audits side by side. The derivative's function checks are
# the longest and take 3. The ECO level's checks run on one core while its synthesis takes another.
CI_FLOW_DIR := build/ci
CI_COMP_FLOW_DIR := build/ci_comp
CI_ECO1_FLOW_DIR := build/ci_eco1
CI_DENSE_FLOW_DIR := build/ci_dense
CI_THREADS ?= 2
CI_FUNCTION_CORES ?= $(THREADS)
CI_EARLY_CORES ?= $(THREADS)
CI_PLACE_TIMING_DRIVEN := 0
CI_FUNCTION_CHECKS := lock,design,bench,mutants,coverage
RELEASED_LEVELS := dessiatine dessiatine_comp dessiatine_eco1

.PHONY: ci-eco1 ci-dense ci-digest ci-placement-plan

ci:
	$(MAKE) --no-print-directory --keep-going --jobs 4 ci-release ci-derivative ci-eco1 ci-dense

# A placed level: level, CI folder, cores. The plan names the layout targets, and a plan that fails
# places the level and fails CI afterwards.
define ci_placed_level
	status=0; \
	$(MAKE) --no-print-directory ci-placement-plan BLOCK=$(1) FLOW_DIR=$(2) || status=1; \
	$(MAKE) --no-print-directory --keep-going --jobs 3 --output-sync=target \
	  ci-model ci-function $$(cat $(2)/ci_placement_targets 2>/dev/null || echo ci-place ci-early) \
	  BLOCK=$(1) FLOW_DIR=$(2) THREADS=$(CI_THREADS) PLACE_TIMING_DRIVEN=$(CI_PLACE_TIMING_DRIVEN) $(3) \
	  || status=1; \
	exit $$status
endef

ci-release:
	$(call ci_placed_level,dessiatine,$(CI_FLOW_DIR),CI_FUNCTION_CORES=2 CI_EARLY_CORES=6)

ci-derivative:
	$(call ci_placed_level,dessiatine_comp,$(CI_COMP_FLOW_DIR),CI_FUNCTION_CORES=3 CI_EARLY_CORES=6)

ci-dense:
	$(call ci_placed_level,dessiatine_dense,$(CI_DENSE_FLOW_DIR),CI_FUNCTION_CORES=2 CI_EARLY_CORES=6)

ci-eco1:
	$(MAKE) --no-print-directory --keep-going --jobs 3 --output-sync=target \
	  ci-model ci-function ci-early \
	  BLOCK=dessiatine_eco1 FLOW_DIR=$(CI_ECO1_FLOW_DIR) THREADS=1 CI_FUNCTION_CORES=1 CI_EARLY_CORES=1

# The model tests cover every level, so the other levels check their cases alone.
ci-model:
ifeq ($(BLOCK),dessiatine)
	python3 -m pytest -q model
endif
	python3 $(CASE_GENERATOR) --check

# The function checks' exit status is kept in a file and judged last, so that the early check can
# wait for them to end without needing them to pass, and still runs when they fail.
CI_FUNCTION_EXIT = $(CI_SIGNOFF_DIR).exit

# A failure on the pending list ends the run SIGNOFF OPEN with exit 0, and the locked list lets the
# project add any row. A released level's report is therefore read as well, and every check must pass
# except items under a row that stood at release 1.2.
CI_STANDING_PENDING := flow/ci/pending_release_1.2

.PHONY: ci-function-run

ci-function: ci-function-run
ifneq ($(filter $(BLOCK),$(RELEASED_LEVELS)),)
	python3 flow/ci/function_verdict.py $(CI_SIGNOFF_DIR)/report.json --level $(BLOCK) --checks $(CI_FUNCTION_CHECKS) \
	  --standing $(CI_STANDING_PENDING) --pending signoff/pending tb/pending
endif
	exit $$(cat $(CI_FUNCTION_EXIT))

ci-function-run: | $(LEVEL_SOURCES)
	mkdir -p $(dir $(CI_FUNCTION_EXIT))
	status=0; \
	signoff run signoff/$(BLOCK).toml --only $(CI_FUNCTION_CHECKS) -j $(CI_FUNCTION_CORES) --out $(CI_SIGNOFF_DIR) \
	  || status=$$?; \
	echo $$status > $(CI_FUNCTION_EXIT)

ci-place: check-floorplan

# The early check reads the global placement and runs beside the placement
# stage. It waits for the function checks so that the cores stay split.
# CI cannot rebuild the ECO's routed start database, so the ECO level is not placed and its early
# check reads the synthesised netlist, on which no taps are judged.
CI_EARLY_INPUT := $(if $(filter dessiatine_eco1,$(BLOCK)),$(SYNTH_NETLIST),$(GLOBAL_DB))
ci-early: $(CI_EARLY_INPUT) | ci-function-run
	signoff run signoff/$(BLOCK).toml --early $(CI_EARLY_INPUT) -j $(CI_EARLY_CORES) --out $(CI_EARLY_DIR)

# PLACEMENT DIGESTS
# The inputs of a level's untimed CI placement and floorplan check are its stage files through
# placement, less the databases, which follow from them, and the settings as CI runs them. The
# floorplan checks also read the top layer from the locked limits. Rewrite a level's digest with
# make ci-digest only when the level is signed off.
CI_DIGEST = flow/ci/$(BLOCK).digest
ci_placement_inputs = $(sort $(filter-out $(SYNTH_NETLIST) $(FLOORPLAN_DB) $(PDN_DB) $(GLOBAL_DB) \
  $(FLOW_DIR)/synth/sync_instances.txt,$(synth_inputs) $(floorplan_inputs) $(pdn_inputs) $(global_place_inputs) \
  $(place_inputs)) $(CHECK_FLOORPLAN_TCL) signoff/$(BLOCK).limits.toml \
  $(if $(filter dessiatine_dense,$(BLOCK)),$(DENSE_SYNTH_DIGEST) flow/dessiatine_dense/synth_digest.py))
ci_placement_settings = TAPS=$(TAPS) PLACE_TIMING_DRIVEN=$(CI_PLACE_TIMING_DRIVEN)

ci-digest: | $(LEVEL_SOURCES)
	mkdir -p $(dir $(CI_DIGEST))
	{ echo "# Written by make ci-digest BLOCK=$(BLOCK) from the inputs of the signed-off placement."; \
	  sha256sum $(ci_placement_inputs); echo "$(ci_placement_settings)"; } > $(CI_DIGEST).new
	mv $(CI_DIGEST).new $(CI_DIGEST)

ci-placement-plan: | $(LEVEL_SOURCES)
	mkdir -p $(FLOW_DIR)
	rm -f $(FLOW_DIR)/ci_placement_targets
	@if [ ! -f $(CI_DIGEST) ]; then \
	  echo "PLACE $(BLOCK): no digest of a signed-off placement ($(CI_DIGEST))"; \
	  echo ci-place ci-early > $(FLOW_DIR)/ci_placement_targets; \
	else \
	  { sha256sum $(ci_placement_inputs); echo "$(ci_placement_settings)"; } > $(FLOW_DIR)/placement.digest; \
	  if grep -v '^#' $(CI_DIGEST) | cmp -s - $(FLOW_DIR)/placement.digest; then \
	    echo "SKIP placement and early check of $(BLOCK): inputs equal $(CI_DIGEST)"; \
	    touch $(FLOW_DIR)/ci_placement_targets; \
	  else \
	    echo "PLACE $(BLOCK): inputs differ from $(CI_DIGEST)"; \
	    grep -v '^#' $(CI_DIGEST) | diff - $(FLOW_DIR)/placement.digest || true; \
	    echo ci-place ci-early > $(FLOW_DIR)/ci_placement_targets; \
	  fi; \
	fi

# CONTENT HASHES
# A stage runs again only when the hash of its inputs changes, so touching a
# file or rebuilding an identical netlist costs nothing. Each stage's inputs
# and settings are named once, for its hash rule and for make flow-current.
# The functional ECO's make brings release 1.0's stages up to date with a make of its own, so two makes
# may hash the same stage at once; the lock keeps one from comparing the other's half-written file.
define hash_inputs
	@mkdir -p $(HASH_DIR) $(LOG_DIR)
	@flock $(HASH_DIR)/.lock sh -c '{ sha256sum $(1); echo "$(2)"; } > $@.new; \
	  if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi'
endef

synth_inputs = $(RTL_FILES) flow/lib/synth.tcl $(COMMON_TCL)
synth_settings = TAPS=$(TAPS)
floorplan_inputs = $(SYNTH_NETLIST) $(SDC_FILES) $(FLOORPLAN_STAGE_TCL) flow/$(BLOCK)/floorplan.tcl flow/$(BLOCK)/outline.tcl \
  $(CLOCK_TCL) $(OPEN_TCL)
pdn_inputs = $(FLOORPLAN_DB) flow/lib/pdn.tcl $(PDN_TCL) $(OPEN_TCL)
global_place_inputs = $(PDN_DB) $(SDC_FILES) flow/lib/global_place.tcl flow/scan/swap.tcl $(OPEN_TCL)
global_place_settings = PLACE_TIMING_DRIVEN=$(PLACE_TIMING_DRIVEN)
place_inputs = $(GLOBAL_DB) $(FLOW_DIR)/synth/sync_instances.txt $(SDC_FILES) flow/lib/place.tcl \
  flow/scan/stitch.tcl flow/lib/report.tcl $(OPEN_TCL)
cts_trial_inputs = $(PLACE_DB) $(SDC_FILES) flow/lib/cts_trial.tcl $(TREE_TCL) flow/lib/report.tcl $(OPEN_TCL)
cts_inputs = $(PLACE_DB) $(SDC_FILES) flow/lib/cts.tcl $(TREE_TCL) $(OPEN_TCL)
global_route_inputs = $(CTS_DB) $(SDC_FILES) flow/lib/global_route.tcl $(OPEN_TCL)
hold_inputs = $(GLOBAL_ROUTE_DB) $(SDC_FILES) $(SDC_DIR)/shift.sdc $(HOLD_TCL) flow/lib/shift_view.tcl \
  flow/lib/asap7.tcl flow/$(BLOCK)/setup.tcl
hold_settings = $(HOLD_SESSIONS)
hold_route_inputs = $(HOLD_DB) $(SDC_FILES) flow/lib/hold_route.tcl $(OPEN_TCL)
detail_route_inputs = $(ROUTE_START_DB) flow/lib/detail_route.tcl $(OPEN_TCL)
eco_setup_inputs = $(DETAIL_ROUTE_DB) $(SDC_FILES) $(ECO_TCL) $(COMMON_TCL)
eco_setup_settings = SS setup
eco_hold_inputs = $(ECO_SETUP_DB) $(SDC_FILES) $(ECO_TCL) $(COMMON_TCL)
eco_hold_settings = FF hold
eco_hold_b_inputs = $(ECO_HOLD_DB) $(SDC_FILES) $(ECO_TCL) $(COMMON_TCL)
eco_hold_b_settings = FF hold mode_b
eco_hold_shift_inputs = $(ECO_HOLD_B_DB) $(SDC_DIR)/shift.sdc flow/lib/shift_view.tcl $(ECO_SHIFT_TCL) $(COMMON_TCL)
eco_hold_shift_settings = SS hold shift
eco_setup_final_inputs = $(ECO_HOLD_SHIFT_DB) $(SDC_FILES) $(ECO_TCL) $(COMMON_TCL)
eco_setup_final_settings = SS setup final
eco_hold_shift_ff_inputs = $(ECO_SETUP_FINAL_DB) $(SDC_DIR)/shift.sdc flow/lib/shift_view.tcl $(ECO_SHIFT_TCL) $(COMMON_TCL)
eco_hold_shift_ff_settings = FF hold shift
eco_setup_last_inputs = $(ECO_HOLD_SHIFT_FF_DB) $(SDC_FILES) $(ECO_SETUP_LAST_TCL) $(COMMON_TCL)
eco_setup_last_settings = SS setup last
eco_hold_last_inputs = $(ECO_SETUP_LAST_DB) $(SDC_DIR)/shift.sdc flow/lib/shift_view.tcl $(ECO_SHIFT_TCL) $(COMMON_TCL)
eco_hold_last_settings = FF hold shift last
eco1_delta_inputs = flow/dessiatine_eco1/clip_delta.sv flow/dessiatine_eco1/delta_synth.tcl flow/lib/asap7.tcl \
  flow/dessiatine/setup.tcl
eco1_patch_inputs = $(ECO1_START_DB) $(ECO1_KEEP_OUT_DB) $(SYNTH_NETLIST) $(ECO1_DELTA) $(SDC_DIR)/mode_a.sdc \
  flow/dessiatine_eco1/eco.tcl flow/dessiatine_eco1/eco_lib.tcl $(COMMON_TCL)
# The detailed router gives another database on another thread count, so the ECO's stages hash it.
eco1_patch_settings = THREADS=$(THREADS)
eco1_hold_shift_inputs = $(ECO1_PATCH_DB) $(ECO1_START_DB) $(SYNTH_NETLIST) $(SDC_DIR)/shift.sdc flow/lib/shift_view.tcl \
  flow/dessiatine_eco1/repair.tcl flow/dessiatine_eco1/eco_lib.tcl $(COMMON_TCL)
eco1_hold_shift_settings = FF hold shift 10 THREADS=$(THREADS)
final_inputs = $(ECO_LAST_DB) flow/lib/final.tcl $(OPEN_TCL)
gds_inputs = $(FINAL_DIR)/$(BLOCK).def

$(HASH_DIR)/synth: FORCE | $(LEVEL_SOURCES)
	$(call hash_inputs,$(synth_inputs),$(synth_settings))

$(HASH_DIR)/floorplan: $(SYNTH_NETLIST) FORCE
	$(call hash_inputs,$(floorplan_inputs))

$(HASH_DIR)/pdn: $(FLOORPLAN_DB) FORCE
	$(call hash_inputs,$(pdn_inputs))

$(HASH_DIR)/global_place: $(PDN_DB) FORCE
	$(call hash_inputs,$(global_place_inputs),$(global_place_settings))

$(HASH_DIR)/place: $(GLOBAL_DB) FORCE
	$(call hash_inputs,$(place_inputs))

$(HASH_DIR)/cts_trial: $(PLACE_DB) FORCE
	$(call hash_inputs,$(cts_trial_inputs))

$(HASH_DIR)/cts: $(PLACE_DB) FORCE
	$(call hash_inputs,$(cts_inputs))

$(HASH_DIR)/global_route: $(CTS_DB) FORCE
	$(call hash_inputs,$(global_route_inputs))

$(HASH_DIR)/hold: $(GLOBAL_ROUTE_DB) FORCE
	$(call hash_inputs,$(hold_inputs),$(hold_settings))

$(HASH_DIR)/hold_route: $(HOLD_DB) FORCE
	$(call hash_inputs,$(hold_route_inputs))

$(HASH_DIR)/detail_route: $(ROUTE_START_DB) FORCE
	$(call hash_inputs,$(detail_route_inputs))

$(HASH_DIR)/eco_setup: $(DETAIL_ROUTE_DB) FORCE
	$(call hash_inputs,$(eco_setup_inputs),$(eco_setup_settings))

$(HASH_DIR)/eco_hold: $(ECO_SETUP_DB) FORCE
	$(call hash_inputs,$(eco_hold_inputs),$(eco_hold_settings))

$(HASH_DIR)/eco_hold_b: $(ECO_HOLD_DB) FORCE
	$(call hash_inputs,$(eco_hold_b_inputs),$(eco_hold_b_settings))

$(HASH_DIR)/eco_hold_shift: $(ECO_HOLD_B_DB) FORCE
	$(call hash_inputs,$(eco_hold_shift_inputs),$(eco_hold_shift_settings))

$(HASH_DIR)/eco_setup_final: $(ECO_HOLD_SHIFT_DB) FORCE
	$(call hash_inputs,$(eco_setup_final_inputs),$(eco_setup_final_settings))

$(HASH_DIR)/eco_hold_shift_ff: $(ECO_SETUP_FINAL_DB) FORCE
	$(call hash_inputs,$(eco_hold_shift_ff_inputs),$(eco_hold_shift_ff_settings))

$(HASH_DIR)/eco_setup_last: $(ECO_HOLD_SHIFT_FF_DB) FORCE
	$(call hash_inputs,$(eco_setup_last_inputs),$(eco_setup_last_settings))

$(HASH_DIR)/eco_hold_last: $(ECO_SETUP_LAST_DB) FORCE
	$(call hash_inputs,$(eco_hold_last_inputs),$(eco_hold_last_settings))

$(HASH_DIR)/eco1_delta: FORCE
	$(call hash_inputs,$(eco1_delta_inputs))

$(HASH_DIR)/eco1_patch: $(SYNTH_NETLIST) $(ECO1_DELTA) release-1.0-eco FORCE
	$(call hash_inputs,$(eco1_patch_inputs),$(eco1_patch_settings))

$(HASH_DIR)/eco1_hold_shift: $(ECO1_PATCH_DB) FORCE
	$(call hash_inputs,$(eco1_hold_shift_inputs),$(eco1_hold_shift_settings))

$(HASH_DIR)/final: $(ECO_LAST_DB) FORCE
	$(call hash_inputs,$(final_inputs))

$(HASH_DIR)/gds: $(FINAL_DB) FORCE
	$(call hash_inputs,$(gds_inputs))

# CURRENT BUILD
# Every stage on the way to the GDS hashes its inputs as its rule would,
# into a scratch folder, and the result is compared with the hash that the
# last build wrote. No stage runs. A difference means that make would run
# that stage and every one after it again.
FLOW_STAGES := synth floorplan pdn global_place place cts global_route hold \
  $(if $(filter dessiatine_comp,$(BLOCK)),,hold_route) detail_route eco_setup \
  eco_hold eco_hold_b eco_hold_shift eco_setup_final eco_hold_shift_ff eco_setup_last \
  $(if $(filter dessiatine_comp,$(BLOCK)),,eco_hold_last) final gds
ifeq ($(BLOCK),dessiatine_eco1)
FLOW_STAGES := synth eco1_delta eco1_patch eco1_hold_shift final gds
endif

flow-current:
	@scratch=$$(mktemp -d); status=0; \
	$(foreach stage,$(FLOW_STAGES),{ sha256sum $($(stage)_inputs) || true; echo "$($(stage)_settings)"; } > $$scratch/$(stage); \
	  if [ ! -f $(HASH_DIR)/$(stage) ]; then echo "FAIL $(stage): $(HASH_DIR)/$(stage) is missing"; status=1; \
	  elif cmp -s $$scratch/$(stage) $(HASH_DIR)/$(stage); then echo "current $(stage)"; \
	  else echo "FAIL $(stage) would run again:"; diff $(HASH_DIR)/$(stage) $$scratch/$(stage) || true; status=1; fi;) \
	rm -rf $$scratch; \
	if [ $$status -eq 0 ]; then echo "FLOW CURRENT $(FLOW_DIR)"; else echo "FLOW NOT CURRENT $(FLOW_DIR)"; fi; \
	exit $$status

# STAGES
$(SYNTH_NETLIST): $(HASH_DIR)/synth
	mkdir -p $(FLOW_DIR)/synth $(FLOW_DIR)/reports
	OUT_DIR=$(FLOW_DIR)/synth REPORT_DIR=$(FLOW_DIR)/reports \
	  $(call TIMED,synth) yosys -c flow/lib/synth.tcl > $(LOG_DIR)/synth.log
ifeq ($(BLOCK),dessiatine_dense)
	python3 flow/dessiatine_dense/synth_digest.py check $@ $(DENSE_SYNTH_DIGEST) \
	  || { mv $@ $@.different; exit 1; }
endif

$(FLOORPLAN_DB): $(HASH_DIR)/floorplan
	INPUT=$(SYNTH_NETLIST) OUTPUT=$@ \
	  $(call OPENROAD,floorplan,$(FLOORPLAN_STAGE_TCL))

$(PDN_DB): $(HASH_DIR)/pdn
	INPUT=$(FLOORPLAN_DB) OUTPUT=$@ \
	  $(call OPENROAD,pdn,flow/lib/pdn.tcl)

$(GLOBAL_DB): $(HASH_DIR)/global_place
	INPUT=$(PDN_DB) OUTPUT=$@ \
	  $(call OPENROAD,global_place,flow/lib/global_place.tcl)
	$(call IMAGE,$@,global_place)

$(PLACE_DB): $(HASH_DIR)/place
	INPUT=$(GLOBAL_DB) OUTPUT=$@ \
	  $(call OPENROAD,place,flow/lib/place.tcl)
	$(call IMAGE,$@,place)
	for mode in $(MODES); do \
	  INPUT=$@ MODE=$$mode STAGE=place $(call OPENROAD,report_place_$$mode,flow/lib/report.tcl); \
	done

$(CTS_TRIAL_DB): $(HASH_DIR)/cts_trial
	INPUT=$(PLACE_DB) OUTPUT=$@ \
	  $(call OPENROAD,cts_trial,flow/lib/cts_trial.tcl)
	$(call IMAGE,$@,cts_trial)
	for mode in $(MODES); do \
	  INPUT=$@ MODE=$$mode STAGE=cts_trial $(call OPENROAD,report_cts_trial_$$mode,flow/lib/report.tcl); \
	done

$(CTS_DB): $(HASH_DIR)/cts
	INPUT=$(PLACE_DB) OUTPUT=$@ \
	  $(call OPENROAD,cts,flow/lib/cts.tcl)
	$(call IMAGE,$@,cts)

$(GLOBAL_ROUTE_DB): $(HASH_DIR)/global_route
	INPUT=$(CTS_DB) OUTPUT=$@ \
	  $(call OPENROAD,global_route,flow/lib/global_route.tcl)

# Hold is repaired one mode and one corner a session, each session starting
# from the last one's database. A session is mode:corner:margin in ps.
HOLD_SESSIONS := mode_a:FF:10 mode_b:FF:5 mode_b:SS:5 shift:SS:10 shift:FF:10
# Release 1.0's shift FF session keeps 5 ps, as the mode_b sessions do. With 10 ps its route after the
# repair stopped with GRT-0183 on a hold buffer's net in the north-west corner, the full route that
# follows moved unbuffered core paths, and the guard stopped the stage at -5.46 ps of mode_a setup.
# With 5 ps the session adds 662 cells instead of 844 there, and the guard ends at -0.09 ps.
# Shift hold at FF is repaired again on the routed layout.
ifeq ($(BLOCK),dessiatine)
HOLD_SESSIONS := mode_a:FF:10 mode_b:FF:5 mode_b:SS:5 shift:SS:10 shift:FF:5
endif

$(HOLD_DB): $(HASH_DIR)/hold
	input=$(GLOBAL_ROUTE_DB); first=1; \
	for session in $(HOLD_SESSIONS); do \
	  IFS=: read mode corner margin <<< "$$session"; \
	  output=$(FLOW_DIR)/7_1_hold_$${mode}_$$corner.odb; \
	  INPUT=$$input OUTPUT=$$output HOLD_MODE=$$mode HOLD_CORNER=$$corner HOLD_MARGIN=$$margin HOLD_FIRST=$$first \
	    $(call OPENROAD,hold_$${mode}_$$corner,$(HOLD_TCL)); \
	  input=$$output; first=0; \
	done; \
	cp $$input $@

$(HOLD_ROUTE_DB): $(HASH_DIR)/hold_route
	INPUT=$(HOLD_DB) OUTPUT=$@ \
	  $(call OPENROAD,hold_route,flow/lib/hold_route.tcl)

$(DETAIL_ROUTE_DB): $(HASH_DIR)/detail_route
	INPUT=$(ROUTE_START_DB) OUTPUT=$@ \
	  $(call OPENROAD,detail_route,flow/lib/detail_route.tcl)

# Setup is repaired at SS and hold at FF on the routed wires, one corner and mode a session.
$(ECO_SETUP_DB): $(HASH_DIR)/eco_setup
	INPUT=$(DETAIL_ROUTE_DB) OUTPUT=$@ ECO_CORNER=SS ECO_REPAIR=setup ECO_MODE=mode_a ECO_LOG=$(LOG_DIR)/eco_setup.log \
	  $(call OPENROAD,eco_setup,$(ECO_TCL))

$(ECO_HOLD_DB): $(HASH_DIR)/eco_hold
	INPUT=$(ECO_SETUP_DB) OUTPUT=$@ ECO_CORNER=FF ECO_REPAIR=hold ECO_MODE=mode_a ECO_LOG=$(LOG_DIR)/eco_hold.log \
	  $(call OPENROAD,eco_hold,$(ECO_TCL))

$(ECO_HOLD_B_DB): $(HASH_DIR)/eco_hold_b
	INPUT=$(ECO_HOLD_DB) OUTPUT=$@ ECO_CORNER=FF ECO_REPAIR=hold ECO_MODE=mode_b ECO_LOG=$(LOG_DIR)/eco_hold_mode_b.log \
	  $(call OPENROAD,eco_hold_mode_b,$(ECO_TCL))

# Shift hold is repaired at SS, where it is shortest, with the scan leg's
# clock gate timed (flow/lib/shift_view.tcl).
$(ECO_HOLD_SHIFT_DB): $(HASH_DIR)/eco_hold_shift
	INPUT=$(ECO_HOLD_B_DB) OUTPUT=$@ ECO_CORNER=SS ECO_REPAIR=hold ECO_MODE=shift ECO_LOG=$(LOG_DIR)/eco_hold_shift.log \
	  $(call OPENROAD,eco_hold_shift,$(firstword $(ECO_SHIFT_TCL)))

# The first setup stage ended 4 ps below its margin after routing, and the hold stages can take
# setup back, so setup is repaired once more at the end of the chain.
$(ECO_SETUP_FINAL_DB): $(HASH_DIR)/eco_setup_final
	INPUT=$(ECO_HOLD_SHIFT_DB) OUTPUT=$@ ECO_CORNER=SS ECO_REPAIR=setup ECO_MODE=mode_a ECO_LOG=$(LOG_DIR)/eco_setup_final.log \
	  $(call OPENROAD,eco_setup_final,$(ECO_TCL))

# The sign-off command read shift hold 1.3 ps short at FF at two feedback macro enables on the layout
# of af1e939, so shift hold is repaired at FF as well, last.
$(ECO_HOLD_SHIFT_FF_DB): $(HASH_DIR)/eco_hold_shift_ff
	INPUT=$(ECO_SETUP_FINAL_DB) OUTPUT=$@ ECO_CORNER=FF ECO_REPAIR=hold ECO_MODE=shift ECO_LOG=$(LOG_DIR)/eco_hold_shift_ff.log \
	  $(call OPENROAD,eco_hold_shift_ff,$(firstword $(ECO_SHIFT_TCL)))

# The derivative's shift FF hold stage put four hold buffers on the core reset synchroniser's output,
# which also starts the mode_a paths to the power record's gather register, and the sign-off command read
# mode_a setup at SS -8.7 ps there on that layout, so setup is repaired once more after it.
$(ECO_SETUP_LAST_DB): $(HASH_DIR)/eco_setup_last
	INPUT=$(ECO_HOLD_SHIFT_FF_DB) OUTPUT=$@ ECO_CORNER=SS ECO_REPAIR=setup ECO_MODE=mode_a ECO_LOG=$(LOG_DIR)/eco_setup_last.log \
	  $(call OPENROAD,eco_setup_last,$(firstword $(ECO_SETUP_LAST_TCL)))

$(ECO_HOLD_LAST_DB): $(HASH_DIR)/eco_hold_last
	INPUT=$(ECO_SETUP_LAST_DB) OUTPUT=$@ ECO_CORNER=FF ECO_REPAIR=hold ECO_MODE=shift ECO_LOG=$(LOG_DIR)/eco_hold_last.log \
	  $(call OPENROAD,eco_hold_last,$(firstword $(ECO_SHIFT_TCL)))

# FUNCTIONAL ECO
# The start database is release 1.0's, which make brings up to date with that level's own rules, its
# own file list and the thread count it was built with. The level's exported variables and command
# line are cleared first, because release 1.0 would otherwise synthesise the patched RTL.
release-1.0-eco:
	env -u RTL_FILES -u FLOW_DIR -u SDC_DIR -u TAPS -u PLACE_TIMING_DRIVEN -u THREADS -u BLOCK -u MAKEFLAGS -u MFLAGS \
	  $(MAKE) --no-print-directory BLOCK=dessiatine THREADS=12 eco

$(ECO1_DELTA) &: $(HASH_DIR)/eco1_delta
	mkdir -p $(ECO1_DELTA_DIR)
	OUT_DIR=$(ECO1_DELTA_DIR) $(call TIMED,eco1_delta) yosys -c flow/dessiatine_eco1/delta_synth.tcl > $(LOG_DIR)/eco1_delta.log

$(ECO1_PATCH_DB): $(HASH_DIR)/eco1_patch
	INPUT=$(ECO1_START_DB) OUTPUT=$@ SYNTH=$(SYNTH_NETLIST) DELTA_DIR=$(ECO1_DELTA_DIR) KEEP_OUT_DB=$(ECO1_KEEP_OUT_DB) \
	  ECO_LOG=$(LOG_DIR)/eco1_patch.log $(call OPENROAD,eco1_patch,flow/dessiatine_eco1/eco.tcl)

# The patch stage's own extraction read shift hold at FF +3.6 ps on the new link from sticky[10] to
# scratch[6] and +6.7 ps on the one into irq_enable[10], where release 1.0's stages held 5 ps and the
# sign-off extraction read 4.5 ps less. Hold is repaired on the new links to 10 ps, with release 1.0's
# nets dont_touch.
$(ECO1_HOLD_SHIFT_DB): $(HASH_DIR)/eco1_hold_shift
	INPUT=$(ECO1_PATCH_DB) OUTPUT=$@ START_DB=$(ECO1_START_DB) SYNTH=$(SYNTH_NETLIST) ECO_CORNER=FF ECO_MODE=shift \
	  ECO_REPAIR=hold ECO_MARGIN=10 ECO_LOG=$(LOG_DIR)/eco1_hold_shift.log \
	  $(call OPENROAD,eco1_hold_shift,flow/dessiatine_eco1/repair.tcl)

$(FINAL_DB): $(HASH_DIR)/final
	mkdir -p $(FINAL_DIR)
	INPUT=$(ECO_LAST_DB) OUTPUT=$@ \
	  $(call OPENROAD,final,flow/lib/final.tcl)
	$(call IMAGE,$@,final)

# The platform's technology file is copied with LEF paths from the DEF's
# folder, because KLayout resolves them from there and drops vias otherwise.
KLAYOUT_LEFS := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef \
  fakeram_256x64.lef fakeram7_128x64.lef fakeram7_256x32.lef fakeram_256x128.lef fakeram7_64x28.lef)
CELL_GDS := $(addprefix $(FLOW_HOME)/platforms/asap7/gds/,asap7sc7p5t_28_L_220121a.gds \
  asap7sc7p5t_28_SL_220121a.gds asap7sc7p5t_28_R_220121a.gds)

$(FINAL_GDS): $(HASH_DIR)/gds
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --output $(FINAL_DIR)/klayout.lyt --lef-files $(KLAYOUT_LEFS) --reference-dir $(FINAL_DIR)
	GDS_ALLOW_EMPTY='fakeram.*' $(call TIMED,gds) klayout -zz -rd design_name=$(DESIGN_TOP) \
	  -rd in_def=$(FINAL_DIR)/$(BLOCK).def -rd in_files="$(CELL_GDS)" -rd seal_file="" \
	  -rd out_file=$@ -rd tech_file=$(FINAL_DIR)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(LOG_DIR)/gds.log 2>&1 || { tail -n 20 $(LOG_DIR)/gds.log; exit 1; }

# CLOCK REPORT
# Insertion and skew at SS in both modes, on the tree stage or the final database.
CLOCK_DB ?= $(CTS_DB)
clock-report:
	for mode in $(MODES); do \
	  ODB=$(CLOCK_DB) MODE=$$mode SPEF=$(SPEF) SINKS_FILE=$(FLOW_DIR)/reports/clock_sinks_$$mode.tsv \
	    openroad -exit -no_init -no_splash -threads $(THREADS) flow/reports/clock_insertion.tcl \
	    | tee $(FLOW_DIR)/reports/clock_insertion_$$mode.rpt | grep -A30 "^Clock insertion" || status=1; \
	done; exit $${status:-0}

# CELL REPORT
# SLVT share and utilisation of the final database against the plan's limits.
CELL_DB ?= $(FINAL_DB)
cell-report:
	ODB=$(CELL_DB) openroad -exit -no_init -no_splash -threads 1 flow/reports/cells.tcl \
	  | tee $(FLOW_DIR)/reports/cells.rpt | grep -E "^cells|^CELLS"

# SIGN-OFF
# Every check runs even after one fails, and the target fails if any did. The hand-off views are
# built first from the sign-off command's own extraction, because the full run compares the
# committed views with them. The netlist simulations run beside the full run, and they and the
# clock report read the SPEF of that same extraction.
SIGNOFF_DIR := build/signoff/$(BLOCK)
# SIGNOFF_FLAGS adds to the full run, for example --release, or -j to share the machine with another run.
SIGNOFF_FLAGS ?=
HANDOFF_PARASITICS := build/signoff/$(BLOCK)-parasitics
$(HANDOFF_PARASITICS)/parasitics/SS.spef: $(FINAL_GDS)
	signoff run signoff/$(BLOCK).toml --only parasitics --out $(HANDOFF_PARASITICS)
	test -s $@

signoff: $(FINAL_GDS)
	status=0; \
	$(MAKE) --no-print-directory $(HANDOFF_PARASITICS)/parasitics/SS.spef || status=1; \
	$(MAKE) --no-print-directory handoff-views SIGNOFF_DIR=$(HANDOFF_PARASITICS) || status=1; \
	mkdir -p $(LOG_DIR); \
	{ $(MAKE) --no-print-directory netlist-sims SDF_SPEF=$(HANDOFF_PARASITICS)/parasitics/SS.spef > $(LOG_DIR)/netlist_sims.log 2>&1 \
	  && echo 0 > $(LOG_DIR)/netlist_sims.status || echo 1 > $(LOG_DIR)/netlist_sims.status; } & \
	signoff run signoff/$(BLOCK).toml --record $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory clock-report CLOCK_DB=$(FINAL_DB) SPEF=$(HANDOFF_PARASITICS)/parasitics/SS.spef || status=1; \
	$(MAKE) --no-print-directory cell-report || status=1; \
	$(MAKE) --no-print-directory handoff-compare || status=1; \
	wait; \
	cat $(LOG_DIR)/netlist_sims.log; \
	test "$$(cat $(LOG_DIR)/netlist_sims.status)" = 0 || status=1; \
	exit $$status

include tests/netlist/netlist.mk
-include flow/handoff.mk

# CHECKS
check-floorplan: $(PLACE_DB)
	test -f $(CHECK_FLOORPLAN_TCL) || { echo "FAIL $(CHECK_FLOORPLAN_TCL) is missing"; exit 1; }
	INPUT=$(PLACE_DB) $(call OPENROAD,check_floorplan,$(CHECK_FLOORPLAN_TCL))

clean-flow:
	rm -rf $(FLOW_DIR)/synth $(FLOW_DIR)/reports $(HASH_DIR) $(LOG_DIR) $(FLOW_DIR)/*.odb

FORCE:
