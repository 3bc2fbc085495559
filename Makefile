# Ongara-HTR build

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export FLOW_HOME PDK_ROOT

THREADS ?= 2
# Each level's flow may run on a thread count of its own, since detailed
# routing repeats exactly only at a fixed count: the signed-off slice was
# routed on 8 threads and the top on 6 (make signoff THREADS=8 TOP_THREADS=6).
SLICE_THREADS ?= $(THREADS)
TOP_THREADS ?= $(THREADS)
PLATFORM := ihp-sg13g2

SIGNOFF ?= signoff
OPENROAD ?= openroad
VERILATOR ?= verilator
PYTHON ?= python3

.PHONY: signoff-slice signoff-top
.PHONY: cts-slice grt-slice route-slice final-slice cts-top grt-top route-top final-top
.PHONY: all placed pictures lint model-test kernel-test bench bench-top bench-slice synth-slice synth-top slice-views flow-slice flow-top place-slice place-top \
  gate-slice gate-top early early-slice early-top check-floorplan check-floorplan-slice \
  check-floorplan-top check-floorplan-bad ci signoff clean FORCE

all: ci

# Content stamps
# A stamp is rewritten only when the hash of its inputs changes, so stages
# follow the content of their inputs and not their dates. Comment and blank
# lines of Tcl, make and SDC files are left out of the hash, so that a
# change to a comment alone does not place a level again (on the fourteenth
# pass two such changes were brought up to date in the stamp by hand).
STAMPS := build/stamps

$(STAMPS)/%.sha1: FORCE
	@mkdir -p $(@D)
	$(if $(strip $(INPUTS_$*)),,$(error no inputs are listed for the stamp $*))
	@for f in $(sort $(INPUTS_$*)); do \
	  test -f $$f || { echo "Input $$f of the stamp $* is missing" >&2; exit 1; }; \
	  case $$f in \
	    *.tcl|*.mk|*.sdc) hash=$$(sed -e '/^[[:space:]]*#/d' -e '/^[[:space:]]*$$/d' $$f | sha1sum) ;; \
	    *) hash=$$(sha1sum < $$f) ;; \
	  esac; \
	  echo "$${hash%% *}  $$f"; \
	done > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; echo "Inputs of $* changed"; fi

FORCE:

# Remove a target whose recipe failed
# The flow's finish step writes 6_final.gds before the repair stage runs, so
# a failed repair stage would otherwise leave a final database that make
# takes as done.
.DELETE_ON_ERROR:

# Sources
RTL := $(wildcard rtl/*.sv)
DESIGN_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SLICE_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/htr_slice.json"))["files"]))')
SRAMS := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
SRAM_MODELS := $(foreach sram,$(SRAMS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/$(sram).v) \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
CELL_MODELS := $(FLOW_HOME)/platforms/$(PLATFORM)/verilog/sg13g2_stdcell.v

# Lint the whole design with the kit's models
# The kit's models carry specify blocks and timescales, which say nothing of the RTL.
lint:
	@echo "Linting htr_top"
	$(VERILATOR) --lint-only --timing -Wno-SPECIFYIGN -Wno-TIMESCALEMOD --top-module htr_top \
	  $(DESIGN_FILES) $(SRAM_MODELS) $(CELL_MODELS)
	@echo "Lint clean"

# Model and kernel unit tests
model-test:
	@echo "Testing the reference model"
	$(PYTHON) tests/model/test_model.py

kernel-test:
	@echo "Testing the hop kernel against the model"
	$(PYTHON) tests/kernel/run_kernel_test.py

# Bench at both levels
# Mutants join the bench checks once every bench run passes.
MUTANTS ?= 1
comma := ,
BENCH_CHECKS := lock,design,bench,coverage$(if $(filter 1,$(MUTANTS)),$(comma)mutants)

bench: bench-top bench-slice

bench-top:
	$(SIGNOFF) run signoff/htr_top.toml --only $(BENCH_CHECKS) -j $(THREADS) --out build/signoff-top-bench

bench-slice:
	$(SIGNOFF) run signoff/htr_slice.toml --only $(BENCH_CHECKS) -j $(THREADS) --out build/signoff-slice-bench

# ORFS runs
# The flow's own Makefile is run one job at a time, since some of its stages
# write files that a later rule names as its own target, and CI runs this
# Makefile with several jobs (No rule to make target 2_1_floorplan.sdc).
SLICE_RESULTS := build/htr_slice/results/$(PLATFORM)/htr_slice/base
SLICE_LOGS := build/htr_slice/logs/$(PLATFORM)/htr_slice/base
SLICE_SETTINGS := build/settings/htr_slice/objects/$(PLATFORM)/htr_slice/base/vars.tcl
SLICE_FLOW = $(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/htr_slice/config.mk WORK_HOME=$(CURDIR)/build/htr_slice NUM_CORES=$(SLICE_THREADS)

TOP_RESULTS := build/htr_top/results/$(PLATFORM)/htr_top/base
TOP_LOGS := build/htr_top/logs/$(PLATFORM)/htr_top/base
TOP_SETTINGS := build/settings/htr_top/objects/$(PLATFORM)/htr_top/base/vars.tcl
TOP_FLOW = $(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/htr_top/config.mk WORK_HOME=$(CURDIR)/build/htr_top NUM_CORES=$(TOP_THREADS)

# Keep ORFS from judging the synthesized netlist by the dates of its sources,
# which the stamps have already judged by content.
KEEP_SYNTH = -o $(CURDIR)/$(1)/1_synth.odb -o $(CURDIR)/$(1)/1_synth.sdc -o $(CURDIR)/$(1)/1_2_yosys.v

# Slice synthesis and placement
INPUTS_slice-synth = $(SLICE_FILES) flow/htr_slice/config.mk flow/common/synth.tcl constraints/htr_slice.sdc
# The repair stage on the routed database is no input of placement.
PLACE_HOOKS = $(filter-out flow/common/eco.tcl flow/common/eco_extract.tcl,$(wildcard flow/common/*))
INPUTS_slice-place = $(SLICE_RESULTS)/1_2_yosys.v $(filter-out flow/htr_slice/eco.mk,$(wildcard flow/htr_slice/*)) $(PLACE_HOOKS) \
  constraints/htr_slice.sdc
$(STAMPS)/slice-place.sha1: $(SLICE_RESULTS)/1_2_yosys.v

$(SLICE_RESULTS)/1_2_yosys.v: $(STAMPS)/slice-synth.sha1
	@echo "Synthesizing htr_slice"
	$(SLICE_FLOW) clean_synth
	$(SLICE_FLOW) synth

# Placing a level again clears every later stage, since each stage takes
# the database of the stage before as it is.
$(SLICE_RESULTS)/3_3_place_gp.odb: $(STAMPS)/slice-place.sha1
	@echo "Placing htr_slice through global placement"
	$(SLICE_FLOW) clean_floorplan clean_place clean_cts clean_route clean_finish
	$(SLICE_FLOW) $(call KEEP_SYNTH,$(SLICE_RESULTS)) $(CURDIR)/$@

synth-slice: $(SLICE_RESULTS)/1_2_yosys.v

# Slice views for the top
# CI writes them from the placed slice. Each corner gets a session of its own,
# since one that holds several corners gives every view the slow timing.
SLICE_VIEW_SOURCE ?= 3_3_place_gp
SLICE_CORNERS := slow typ fast
ANTENNA_LEFS := $(FLOW_HOME)/platforms/$(PLATFORM)/lef/sg13g2_stdcell.lef \
  $(foreach sram,$(SRAMS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(sram).lef)
SLICE_VIEWS := $(SLICE_RESULTS)/htr_slice.lef $(foreach corner,$(SLICE_CORNERS),$(SLICE_RESULTS)/htr_slice_$(corner).lib)
INPUTS_slice-views = $(SLICE_RESULTS)/$(SLICE_VIEW_SOURCE).odb constraints/htr_slice.sdc
$(STAMPS)/slice-views.sha1: $(SLICE_RESULTS)/$(SLICE_VIEW_SOURCE).odb

$(SLICE_VIEWS) &: $(STAMPS)/slice-views.sha1
	@echo "Writing the slice views from $(SLICE_VIEW_SOURCE)"
	for corner in $(SLICE_CORNERS); do \
	  $(SLICE_FLOW) CORNERS=$$corner ABSTRACT_SOURCE=$(SLICE_VIEW_SOURCE) do-generate_abstract || exit 1; \
	done
	RESULTS_DIR=$(CURDIR)/$(SLICE_RESULTS) DESIGN_NAME=htr_slice \
	  $(OPENROAD) -exit -no_init flow/htr_slice/abstract_corridor.tcl
	RESULTS_DIR=$(CURDIR)/$(SLICE_RESULTS) DESIGN_NAME=htr_slice ABSTRACT_SOURCE=$(SLICE_VIEW_SOURCE) \
	  ANTENNA_LEFS="$(ANTENNA_LEFS)" $(OPENROAD) -exit -no_init flow/htr_slice/abstract_antenna.tcl

slice-views: $(SLICE_VIEWS)

# Top synthesis and placement
# The slice is a black box in synthesis, so its views only need to exist.
INPUTS_top-synth = $(DESIGN_FILES) flow/htr_top/config.mk flow/common/synth.tcl constraints/htr_top.sdc
# The top's outline is a make variable (flow/htr_top/config.mk), so its value
# is kept in a file that the placement stamp reads.
TOP_OUTLINE ?= target
export TOP_OUTLINE
$(STAMPS)/top-outline.txt: FORCE
	@mkdir -p $(@D)
	@echo "$(TOP_OUTLINE)" | cmp -s - $@ || echo "$(TOP_OUTLINE)" > $@

INPUTS_top-place = $(TOP_RESULTS)/1_2_yosys.v $(SLICE_VIEWS) $(filter-out flow/htr_top/eco.mk,$(wildcard flow/htr_top/*)) $(PLACE_HOOKS) \
  constraints/htr_top.sdc \
  $(STAMPS)/top-outline.txt
$(STAMPS)/top-place.sha1: $(TOP_RESULTS)/1_2_yosys.v $(SLICE_VIEWS) $(STAMPS)/top-outline.txt

$(TOP_RESULTS)/1_2_yosys.v: $(STAMPS)/top-synth.sha1 | $(SLICE_VIEWS)
	@echo "Synthesizing htr_top"
	$(TOP_FLOW) clean_synth
	$(TOP_FLOW) synth

$(TOP_RESULTS)/3_3_place_gp.odb: $(STAMPS)/top-place.sha1
	@echo "Placing htr_top through global placement"
	$(TOP_FLOW) clean_floorplan clean_place clean_cts clean_route clean_finish
	$(TOP_FLOW) $(call KEEP_SYNTH,$(TOP_RESULTS)) $(CURDIR)/$@

synth-top: $(TOP_RESULTS)/1_2_yosys.v

# Flow settings as ORFS resolves them, written apart from the flow's own work
$(SLICE_SETTINGS): $(STAMPS)/slice-place.sha1
	$(SLICE_FLOW) WORK_HOME=$(CURDIR)/build/settings/htr_slice vars

$(TOP_SETTINGS): $(STAMPS)/top-place.sha1
	$(TOP_FLOW) WORK_HOME=$(CURDIR)/build/settings/htr_top vars

# Placement gate
# A placed level must have every endpoint constrained, every SDC name matched,
# every macro legal and every supply pin on the grid.
define gate
	@echo "Gating the $(1) placement"
	CHECK_ODB=$(2)/3_3_place_gp.odb CHECK_SETTINGS=$(3) CHECK_LOGS=$(4) \
	  $(OPENROAD) -exit -no_init -threads $(THREADS) scripts/check_placed.tcl
endef

gate-slice: $(SLICE_RESULTS)/3_3_place_gp.odb $(SLICE_SETTINGS)
	$(call gate,slice,$(SLICE_RESULTS),$(SLICE_SETTINGS),$(SLICE_LOGS))

gate-top: $(TOP_RESULTS)/3_3_place_gp.odb $(TOP_SETTINGS)
	$(call gate,top,$(TOP_RESULTS),$(TOP_SETTINGS),$(TOP_LOGS))

# Placement with repair and legalization, for the placed timing of each level
$(SLICE_RESULTS)/3_place.odb: $(SLICE_RESULTS)/3_3_place_gp.odb
	@echo "Repairing and legalizing the htr_slice placement"
	$(SLICE_FLOW) $(call KEEP_SYNTH,$(SLICE_RESULTS)) -o $(CURDIR)/$< $(CURDIR)/$@ $(CURDIR)/$(SLICE_RESULTS)/3_place.sdc

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/3_3_place_gp.odb
	@echo "Repairing and legalizing the htr_top placement"
	$(TOP_FLOW) $(call KEEP_SYNTH,$(TOP_RESULTS)) -o $(CURDIR)/$< $(CURDIR)/$@ $(CURDIR)/$(TOP_RESULTS)/3_place.sdc

placed: $(SLICE_RESULTS)/3_place.odb $(TOP_RESULTS)/3_place.odb

# Layout pictures by unit, committed in runs/
# The pictures read the databases as they are and start no flow run: a
# prerequisite on a flow stage would place the top again whenever the slice
# views were last written from another source (SLICE_VIEW_SOURCE), which
# clears its routed database.
PICTURE = QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -gui -exit -threads $(THREADS) scripts/unit_picture.tcl
PICTURE_ODBS := $(SLICE_RESULTS)/3_place.odb $(SLICE_RESULTS)/6_final.odb $(TOP_RESULTS)/3_place.odb $(TOP_RESULTS)/6_final.odb
pictures:
	@for odb in $(PICTURE_ODBS); do [ -s $$odb ] || { echo "Missing $$odb: build the level first"; exit 1; }; done
	PICTURE_ODB=$(SLICE_RESULTS)/3_place.odb PICTURE_PNG=runs/htr_slice_placed.png PICTURE_WIDTH=1200 $(PICTURE)
	PICTURE_ODB=$(SLICE_RESULTS)/6_final.odb PICTURE_PNG=runs/htr_slice_routed.png PICTURE_WIDTH=1200 $(PICTURE)
	PICTURE_ODB=$(TOP_RESULTS)/3_place.odb PICTURE_PNG=runs/htr_top_placed.png PICTURE_WIDTH=700 $(PICTURE)
	PICTURE_ODB=$(TOP_RESULTS)/6_final.odb PICTURE_PNG=runs/htr_top_routed.png PICTURE_WIDTH=700 $(PICTURE)

# Clock tree, routing and the final database
# The repair stage on the routed database has a thread count of its own,
# since a detailed route repeats exactly only at a fixed count: the fifth
# pass's slice was repaired on 4 threads.
ECO_THREADS ?= 4
# Each level's repair stage may run on a count of its own: the signed-off
# slice of the fifteenth pass was repaired on 8 threads and its top on 4.
SLICE_ECO_THREADS ?= $(ECO_THREADS)
TOP_ECO_THREADS ?= $(ECO_THREADS)

# The repair stage runs again when its script or its level's settings
# change, and reads the routed database as it is.
ECO_SCRIPTS := flow/common/eco.tcl flow/common/eco_extract.tcl
INPUTS_slice-eco = $(ECO_SCRIPTS) flow/htr_slice/eco.mk
INPUTS_top-eco = $(ECO_SCRIPTS) flow/htr_top/eco.mk

# Each stage starts from the saved database of the stage before, which ORFS
# is told to take as it is.
#
# The finish step writes 6_1_fill.odb from the routed database, and the
# repair stage writes it again. It is removed before the finish step, since
# ORFS would otherwise take the last repair stage's output as up to date, and
# a rerun of the stage would start from it instead of the routed database
# (seen when only the stage's script changed: its first extraction read the
# last repair's figures).
KEEP_STAGE = -o $(CURDIR)/$(1)/$(2).odb -o $(CURDIR)/$(1)/$(2).sdc

# Each full round of the repair stage runs in an OpenROAD session of its
# own, on the database that the round before wrote (6_final.odb again, from
# its 6_1_fill.odb). On the twelfth and thirteenth passes the slice's second
# round, run in the session of the first, stopped with a segmentation fault
# in the router's pin access (6_eco.log), twice and on different netlists.
# A later round's session estimates its first repair from placement, since
# the incremental routes saved with the database can stop short of a pin
# that the round before added (RSZ-0074 in repair_design, thirteenth pass).
# Arguments: the level's flow, results, name, settings and thread count.
eco_rounds = $(shell awk '$$1 == "export" && $$2 == "ECO_ROUNDS" {print $$4}' $(1))
define REPAIR_ROUNDS
@for round in $$(seq 1 $(call eco_rounds,$(4))); do \
	  echo "Repairing $(3) timing on the routed database, round $$round"; \
	  rm -f $(2)/6_1_fill.odb; \
	  $(1) NUM_CORES=$(5) ECO_ROUNDS=1 ECO_SIZING_MARGIN=0 $$([ $$round -gt 1 ] && echo ECO_AFTER_REPAIR=1) \
	    run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=6_eco_$$round || exit 1; \
	  test -f $(2)/6_1_fill.odb || { echo "Round $$round of the repair stage of $(3) wrote no database"; exit 1; }; \
	  $(1) do-6_report || exit 1; \
	done
endef

# A level whose eco.mk sets ECO_SIZING_MARGIN then runs the stage again on
# its written database, with no full round, so that a last round of sizing
# only sees the extraction of the stage's own routing. Arguments: the
# level's flow, results, name, settings and thread count.
sizing_margin = $(shell awk '$$1 == "export" && $$2 == "ECO_SIZING_MARGIN" {print $$4}' $(1))
define RESIZE_STAGE
@if [ "$(call sizing_margin,$(4))" != 0 ]; then \
	  echo "Resizing $(3) on the repaired database"; \
	  rm -f $(2)/6_1_fill.odb; \
	  $(1) NUM_CORES=$(5) ECO_ROUNDS=0 run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=6_eco_sizing || exit 1; \
	  test -f $(2)/6_1_fill.odb || { echo "The sizing stage of $(3) wrote no database"; exit 1; }; \
	  $(1) do-6_report || exit 1; \
	fi
endef

# A level whose eco.mk sets ECO_ELECTRICAL_STAGE to 1 then runs an
# electrical stage on the sized database: on the extraction alone it sets
# the slices' hold margin, brings early port registers to the mean clock
# arrival, buffers clock pins over the slew limit, repairs loads and slews,
# and repairs hold and sizes for setup on what that changed. Arguments as
# for RESIZE_STAGE.
electrical_stage = $(shell awk '$$1 == "export" && $$2 == "ECO_ELECTRICAL_STAGE" {print $$4}' $(1))
define ELECTRICAL_STAGE
@if [ "$(call electrical_stage,$(4))" = 1 ]; then \
	  echo "Repairing $(3)'s clocks, loads and slews on the sized database"; \
	  rm -f $(2)/6_1_fill.odb; \
	  $(1) NUM_CORES=$(5) ECO_ROUNDS=0 ECO_ELECTRICAL=1 run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=6_eco_electrical || exit 1; \
	  test -f $(2)/6_1_fill.odb || { echo "The electrical stage of $(3) wrote no database"; exit 1; }; \
	  $(1) do-6_report || exit 1; \
	fi
endef

$(SLICE_RESULTS)/4_cts.odb: $(SLICE_RESULTS)/3_place.odb
	@echo "Building the htr_slice clock tree"
	$(SLICE_FLOW) $(call KEEP_SYNTH,$(SLICE_RESULTS)) $(call KEEP_STAGE,$(SLICE_RESULTS),3_place) $(CURDIR)/$@

$(SLICE_RESULTS)/5_1_grt.odb: $(SLICE_RESULTS)/4_cts.odb
	@echo "Routing htr_slice globally"
	$(SLICE_FLOW) $(call KEEP_SYNTH,$(SLICE_RESULTS)) $(call KEEP_STAGE,$(SLICE_RESULTS),4_cts) $(CURDIR)/$@

$(SLICE_RESULTS)/5_route.odb: $(SLICE_RESULTS)/5_1_grt.odb
	@echo "Routing htr_slice in detail"
	$(SLICE_FLOW) $(call KEEP_SYNTH,$(SLICE_RESULTS)) $(call KEEP_STAGE,$(SLICE_RESULTS),5_1_grt) \
	  $(CURDIR)/$@ $(CURDIR)/$(SLICE_RESULTS)/5_route.sdc

$(SLICE_RESULTS)/6_final.gds: $(SLICE_RESULTS)/5_route.odb $(STAMPS)/slice-eco.sha1
	@echo "Finishing htr_slice"
	rm -f $(SLICE_RESULTS)/6_1_fill.odb
	$(SLICE_FLOW) $(call KEEP_SYNTH,$(SLICE_RESULTS)) $(call KEEP_STAGE,$(SLICE_RESULTS),5_route) \
	  $(CURDIR)/$@ $(CURDIR)/$(SLICE_RESULTS)/6_final.v $(CURDIR)/$(SLICE_RESULTS)/6_final.odb $(CURDIR)/$(SLICE_RESULTS)/6_final.sdc
	$(call REPAIR_ROUNDS,$(SLICE_FLOW),$(SLICE_RESULTS),htr_slice,flow/htr_slice/eco.mk,$(SLICE_ECO_THREADS))
	$(call RESIZE_STAGE,$(SLICE_FLOW),$(SLICE_RESULTS),htr_slice,flow/htr_slice/eco.mk,$(SLICE_ECO_THREADS))
	$(call ELECTRICAL_STAGE,$(SLICE_FLOW),$(SLICE_RESULTS),htr_slice,flow/htr_slice/eco.mk,$(SLICE_ECO_THREADS))
	$(SLICE_FLOW) do-gds
	cp $(SLICE_RESULTS)/6_1_merged.gds $@

$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb
	@echo "Building the htr_top clock tree"
	$(TOP_FLOW) $(call KEEP_SYNTH,$(TOP_RESULTS)) $(call KEEP_STAGE,$(TOP_RESULTS),3_place) $(CURDIR)/$@

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb
	@echo "Routing htr_top globally"
	$(TOP_FLOW) $(call KEEP_SYNTH,$(TOP_RESULTS)) $(call KEEP_STAGE,$(TOP_RESULTS),4_cts) $(CURDIR)/$@

$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_1_grt.odb
	@echo "Routing htr_top in detail"
	$(TOP_FLOW) $(call KEEP_SYNTH,$(TOP_RESULTS)) $(call KEEP_STAGE,$(TOP_RESULTS),5_1_grt) \
	  $(CURDIR)/$@ $(CURDIR)/$(TOP_RESULTS)/5_route.sdc

# The repair stage routes only the nets that it changed, but each detailed
# routing still runs pin access and whole-die passes, so it takes most of an
# hour on the slice. TOP_ECO=0 leaves it out of the top for a quicker pass.
TOP_ECO ?= 1

$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/5_route.odb $(STAMPS)/top-eco.sha1
	@echo "Finishing htr_top"
	rm -f $(TOP_RESULTS)/6_1_fill.odb
	$(TOP_FLOW) $(call KEEP_SYNTH,$(TOP_RESULTS)) $(call KEEP_STAGE,$(TOP_RESULTS),5_route) \
	  $(CURDIR)/$@ $(CURDIR)/$(TOP_RESULTS)/6_final.v $(CURDIR)/$(TOP_RESULTS)/6_final.odb $(CURDIR)/$(TOP_RESULTS)/6_final.sdc
	$(if $(filter 1,$(TOP_ECO)),$(call REPAIR_ROUNDS,$(TOP_FLOW),$(TOP_RESULTS),htr_top,flow/htr_top/eco.mk,$(TOP_ECO_THREADS)),@echo "Leaving out the repair stage of htr_top (TOP_ECO=$(TOP_ECO))")
	$(if $(filter 1,$(TOP_ECO)),,$(TOP_FLOW) do-6_report)
	$(if $(filter 1,$(TOP_ECO)),$(call RESIZE_STAGE,$(TOP_FLOW),$(TOP_RESULTS),htr_top,flow/htr_top/eco.mk,$(TOP_ECO_THREADS)))
	$(if $(filter 1,$(TOP_ECO)),$(call ELECTRICAL_STAGE,$(TOP_FLOW),$(TOP_RESULTS),htr_top,flow/htr_top/eco.mk,$(TOP_ECO_THREADS)))
	$(TOP_FLOW) do-gds
	cp $(TOP_RESULTS)/6_1_merged.gds $@

cts-slice: $(SLICE_RESULTS)/4_cts.odb
grt-slice: $(SLICE_RESULTS)/5_1_grt.odb
route-slice: $(SLICE_RESULTS)/5_route.odb
final-slice: $(SLICE_RESULTS)/6_final.gds
cts-top: $(TOP_RESULTS)/4_cts.odb
grt-top: $(TOP_RESULTS)/5_1_grt.odb
route-top: $(TOP_RESULTS)/5_route.odb
final-top: $(TOP_RESULTS)/6_final.gds

flow-slice: $(SLICE_RESULTS)/3_3_place_gp.odb
flow-top: $(TOP_RESULTS)/3_3_place_gp.odb

place-slice: flow-slice gate-slice
place-top: flow-top gate-top

# Constraints and taps before routing
# CI places the top as well, on slice views written from the placed slice.
# With PLACE_TOP=0 the top is judged on its netlist instead.
PLACE_TOP ?= 1

early: early-slice early-top

early-slice: $(SLICE_RESULTS)/3_3_place_gp.odb
	$(SIGNOFF) run signoff/htr_slice.toml --early $< -j $(THREADS) --out build/signoff-slice-early

TOP_EARLY_INPUT := $(if $(filter 1,$(PLACE_TOP)),$(TOP_RESULTS)/3_3_place_gp.odb,$(TOP_RESULTS)/1_2_yosys.v)

early-top: $(TOP_EARLY_INPUT)
	$(SIGNOFF) run signoff/htr_top.toml --early $< -j $(THREADS) --out build/signoff-top-early

# Floorplan and scan targets
define floorplan
	@echo "Checking the $(1) floorplan"
	CHECK_LEVEL=$(1) CHECK_ODB=$(2) CHECK_SETTINGS=$(3) CHECK_LIMITS=signoff/htr_$(1).limits.toml \
	  $(OPENROAD) -exit -no_init -threads $(THREADS) scripts/check_floorplan.tcl
endef

check-floorplan: check-floorplan-slice $(if $(filter 1,$(PLACE_TOP)),check-floorplan-top)

check-floorplan-slice: $(SLICE_RESULTS)/3_3_place_gp.odb $(SLICE_SETTINGS)
	$(call floorplan,slice,$<,$(SLICE_SETTINGS))

check-floorplan-top: $(TOP_RESULTS)/3_3_place_gp.odb $(TOP_SETTINGS)
	$(call floorplan,top,$<,$(TOP_SETTINGS))

# The check must reject slice settings that route above Metal5
BAD_LAYER := tests/cases/floorplan_wrong_layer
BAD_LAYER_WORK := build/check-floorplan-bad
BAD_LAYER_SETTINGS := $(BAD_LAYER_WORK)/objects/$(PLATFORM)/htr_slice/base/vars.tcl

check-floorplan-bad: $(SLICE_RESULTS)/3_3_place_gp.odb
	@echo "Checking the slice floorplan against $(BAD_LAYER), which must fail"
	$(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(BAD_LAYER)/config.mk \
	  WORK_HOME=$(CURDIR)/$(BAD_LAYER_WORK) vars
	@if CHECK_LEVEL=slice CHECK_ODB=$< CHECK_SETTINGS=$(BAD_LAYER_SETTINGS) CHECK_LIMITS=signoff/htr_slice.limits.toml \
	  $(OPENROAD) -exit -no_init -threads $(THREADS) scripts/check_floorplan.tcl > $(BAD_LAYER_WORK)/check.log 2>&1; then \
	  cat $(BAD_LAYER_WORK)/check.log; echo "The floorplan check passed settings it must reject"; exit 1; fi
	@cat $(BAD_LAYER_WORK)/check.log
	@grep -q "^FAIL  routing_layers .*MAX_ROUTING_LAYER TopMetal1" $(BAD_LAYER_WORK)/check.log || \
	  { echo "The floorplan check failed, but not on the routing layer"; exit 1; }
	@echo "The floorplan check rejected the wrong routing layer as it must"

# CI
# Every step runs even when another fails, except those that need a database
# that failed to build. A marker under build/ci records each step that passed.
CI_STEPS := lint model-test kernel-test bench-top bench-slice own-gate-enables own-gate-enables-bad flow-slice gate-slice early-slice check-floorplan-slice check-floorplan-bad \
  $(if $(filter 1,$(PLACE_TOP)),flow-top gate-top) early-top $(if $(filter 1,$(PLACE_TOP)),check-floorplan-top)

build/ci/gate-slice build/ci/early-slice build/ci/check-floorplan-slice build/ci/check-floorplan-bad: build/ci/flow-slice
build/ci/flow-top: build/ci/flow-slice
build/ci/gate-top build/ci/check-floorplan-top: build/ci/flow-top
build/ci/early-top: build/ci/flow-slice $(if $(filter 1,$(PLACE_TOP)),build/ci/flow-top)

# Run the benches beside the flow
# The two levels' bench checks and the placement chain run side by side, each
# on half the threads, since bench builds and placement are largely serial.
CI_JOBS ?= 3
CI_HALF := $(shell echo $$(( ($(THREADS) + 1) / 2 )))

build/ci/%:
	@echo "== $* (started)"
	@$(MAKE) --no-print-directory $* THREADS=$(CI_HALF)
	@mkdir -p $(@D)
	@touch $@
	@echo "== $* (passed)"

ci:
	@rm -rf build/ci
	@$(MAKE) --no-print-directory -k -j $(CI_JOBS) --output-sync=target $(addprefix build/ci/,$(CI_STEPS)) || true
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if [ -e build/ci/$$step ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "Failed or not run: $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Full sign-off
# Both levels are built to GDS, the top on views written from the final
# slice, then the sign-off command judges each level and the own checks run.
# Every step runs even when another fails; a marker under build/signoff-steps
# records each step that passed.
OWN_CHECKS := own-flat-timing own-insertion-delay own-scan-shift own-four-state-reset own-power own-ir-sum \
  own-sram-idle own-clock-gating own-utilization own-channels own-tm2-spacing own-antenna-gds bist-netlist
OWN_BAD_CHECKS := $(addsuffix -bad,$(OWN_CHECKS))
SIGNOFF_STEPS := final-slice final-top signoff-slice signoff-top $(OWN_CHECKS) $(OWN_BAD_CHECKS) views views-bad

# SIGNOFF_ARGS passes options to both levels' sign-off runs:
# SIGNOFF_ARGS=--record renews their figures in runs/signoff.csv.
SIGNOFF_ARGS ?=
export SIGNOFF_ARGS

signoff-slice: final-slice
	$(SIGNOFF) run signoff/htr_slice.toml $(SIGNOFF_ARGS) -j $(THREADS) --out build/signoff/htr_slice

signoff-top: final-top
	$(SIGNOFF) run signoff/htr_top.toml $(SIGNOFF_ARGS) -j $(THREADS) --out build/signoff/htr_top

build/signoff-steps/final-top: build/signoff-steps/final-slice
build/signoff-steps/signoff-slice: build/signoff-steps/final-slice
build/signoff-steps/signoff-top $(addprefix build/signoff-steps/,$(OWN_CHECKS)): build/signoff-steps/final-top

build/signoff-steps/final-top:
	@echo "== final-top"
	@$(MAKE) --no-print-directory SLICE_VIEW_SOURCE=6_final final-top
	@mkdir -p $(@D)
	@touch $@

build/signoff-steps/%:
	@echo "== $*"
	@$(MAKE) --no-print-directory $*
	@mkdir -p $(@D)
	@touch $@

# The top is built on the routable outline, since at the specification's 61%
# its clock-tree stage stops (the top's floorplan run record); the
# utilization and die-area checks then fail as listed misses.
SIGNOFF_OUTLINE ?= routable

# Lanes
# Run one after another, the steps take about seven hours on 8 threads. The
# slice's sign-off run goes beside the top's build, and the top's sign-off
# run beside the own checks, which go in two lanes: the power checks share
# their netlist simulation and run in order, and the others. Each side lane
# has its own thread count and log; a lane starts only once the steps that
# it reads have passed, so no step is tried twice.
SIGNOFF_SIDE_THREADS ?= 6
SIGNOFF_OWN_THREADS ?= 4
SIGNOFF_LOGS := build/signoff-logs
POWER_LANE := own-power own-ir-sum own-sram-idle own-power-bad own-ir-sum-bad own-sram-idle-bad
OTHER_LANE := $(filter-out $(POWER_LANE),$(OWN_CHECKS) $(OWN_BAD_CHECKS)) views views-bad
SIGNOFF_MAKE = $(MAKE) --no-print-directory -k TOP_OUTLINE=$(SIGNOFF_OUTLINE) SLICE_VIEW_SOURCE=6_final
lane = $(SIGNOFF_MAKE) THREADS=$(2) $(addprefix build/signoff-steps/,$(3)) > $(SIGNOFF_LOGS)/$(1).log 2>&1 || true

signoff:
	@rm -rf build/signoff-steps $(SIGNOFF_LOGS)
	@mkdir -p $(SIGNOFF_LOGS)
	@$(SIGNOFF_MAKE) build/signoff-steps/final-slice || true
	@if [ -e build/signoff-steps/final-slice ]; then \
	  echo "== signoff-slice beside final-top ($(SIGNOFF_LOGS)/signoff-slice.log)"; \
	  ( $(call lane,signoff-slice,$(SIGNOFF_SIDE_THREADS),signoff-slice) ) & \
	  $(SIGNOFF_MAKE) build/signoff-steps/final-top || true; \
	  wait; echo "== signoff-slice"; cat $(SIGNOFF_LOGS)/signoff-slice.log; \
	fi
	@if [ -e build/signoff-steps/final-top ]; then \
	  echo "== signoff-top, the power checks and the other own checks side by side ($(SIGNOFF_LOGS))"; \
	  ( $(call lane,signoff-top,$(SIGNOFF_SIDE_THREADS),signoff-top) ) & \
	  ( $(call lane,power-checks,$(SIGNOFF_OWN_THREADS),$(POWER_LANE)) ) & \
	  ( $(call lane,other-checks,$(SIGNOFF_OWN_THREADS),$(OTHER_LANE)) ) & \
	  wait; \
	  for log in signoff-top power-checks other-checks; do echo "== $$log"; cat $(SIGNOFF_LOGS)/$$log.log; done; \
	fi
	@passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  if [ -e build/signoff-steps/$$step ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "Failed or not run: $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

include $(sort $(wildcard mk/*.mk))

clean:
	rm -rf build/htr_slice build/htr_top build/stamps build/settings build/ci build/check-floorplan-bad build/signoff-*
