# Own layout checks

.PHONY: own-clock-gating own-clock-gating-bad own-utilization own-utilization-bad \
  own-channels own-channels-bad own-tm2-spacing own-tm2-spacing-bad own-antenna-gds own-antenna-gds-bad

OWN_STAGE ?= 6_final
OWN_TIMEOUT ?= 3600
KLAYOUT_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),$(PYTHON))

# Utilization is defined on the placed database, before the clock tree,
# so it reads that stage and not the final one.
UTILIZATION_STAGE ?= 3_place

# The bad cases edit a copy of the placed databases
OWN_BAD_STAGE ?= 3_place

OWN_TOP_GDS ?= $(TOP_RESULTS)/6_final.gds
LAYOUT_OPENROAD = timeout $(OWN_TIMEOUT) $(OPENROAD) -exit -no_init -threads $(THREADS)

# Run one check from a clean summary
# A crash or a time-out leaves no summary, and is written down as a failure.
define own_run
	@rm -f $(1)/summary.txt
	@mkdir -p $(1)
	@$(2) || { status=$$?; [ -s $(1)/summary.txt ] || \
	  { echo "FAIL $(3) exit_status=$$status code limit=0" | tee $(1)/summary.txt; }; exit 1; }
endef

# Run a check on its bad case, and pass only when it fails for the reason given
define own_expect_fail
	@rm -f $(1)/summary.txt
	@mkdir -p $(1)
	@if $(2); then echo "The $(3) check passed its bad case"; exit 1; fi
	@grep -q -- $(4) $(1)/report.txt || { echo "The $(3) check failed, but not for the expected reason"; exit 1; }
	@echo "The $(3) check failed on its bad case as it must"
endef

# Clock-gating coverage
CLOCK_GATING_DIR := build/own/clock_gating

own-clock-gating:
	@echo "Checking clock-gating coverage on $(OWN_STAGE)"
	$(call own_run,$(CLOCK_GATING_DIR),OWN_OUT=$(CLOCK_GATING_DIR) \
	  OWN_DATABASES="slice=$(SLICE_RESULTS)/$(OWN_STAGE).odb top=$(TOP_RESULTS)/$(OWN_STAGE).odb" \
	  $(LAYOUT_OPENROAD) scripts/own/clock_gating.tcl,clock_gating)

own-clock-gating-bad:
	@echo "Checking clock-gating coverage on a slice with its matcher gates bypassed, which must fail"
	@mkdir -p $(CLOCK_GATING_DIR)/bad
	BAD_SOURCE_ODB=$(SLICE_RESULTS)/$(OWN_BAD_STAGE).odb BAD_TARGET_ODB=$(CLOCK_GATING_DIR)/bad/htr_slice.odb \
	  $(LAYOUT_OPENROAD) tests/cases/clock_gating_bad/bypass_gates.tcl
	$(call own_expect_fail,$(CLOCK_GATING_DIR)/bad,OWN_OUT=$(CLOCK_GATING_DIR)/bad \
	  OWN_DATABASES="slice=$(CLOCK_GATING_DIR)/bad/htr_slice.odb" \
	  $(LAYOUT_OPENROAD) scripts/own/clock_gating.tcl,clock-gating,"^FAIL slice coverage")
	@grep -A1 "by instance prefix" $(CLOCK_GATING_DIR)/bad/report.txt | grep -q " u_matcher:" || \
	  { echo "The matcher is not the largest group of ungated flops"; exit 1; }

# Utilization
UTILIZATION_DIR := build/own/utilization

own-utilization:
	@echo "Checking utilization on $(UTILIZATION_STAGE)"
	$(call own_run,$(UTILIZATION_DIR),OWN_OUT=$(UTILIZATION_DIR) \
	  OWN_DATABASES="slice=$(SLICE_RESULTS)/$(UTILIZATION_STAGE).odb top=$(TOP_RESULTS)/$(UTILIZATION_STAGE).odb" \
	  $(LAYOUT_OPENROAD) scripts/own/utilization.tcl,utilization)

own-utilization-bad:
	@echo "Checking utilization on a slice outline a tenth wider, which must fail"
	@mkdir -p $(UTILIZATION_DIR)/bad
	BAD_SOURCE_ODB=$(SLICE_RESULTS)/$(OWN_BAD_STAGE).odb BAD_TARGET_ODB=$(UTILIZATION_DIR)/bad/htr_slice.odb \
	  $(LAYOUT_OPENROAD) tests/cases/utilization_bad/widen_outline.tcl
	$(call own_expect_fail,$(UTILIZATION_DIR)/bad,OWN_OUT=$(UTILIZATION_DIR)/bad \
	  OWN_DATABASES="slice=$(UTILIZATION_DIR)/bad/htr_slice.odb" \
	  $(LAYOUT_OPENROAD) scripts/own/utilization.tcl,utilization,"^FAIL slice utilization")

# Channels between slices
CHANNELS_DIR := build/own/channels

own-channels:
	@echo "Checking the channels between slices on $(OWN_STAGE)"
	$(call own_run,$(CHANNELS_DIR),OWN_OUT=$(CHANNELS_DIR) OWN_TOP_ODB=$(TOP_RESULTS)/$(OWN_STAGE).odb \
	  $(LAYOUT_OPENROAD) scripts/own/channels.tcl,channels)

own-channels-bad:
	@echo "Checking the channels on a top with u_slice2 moved north, which must fail"
	@mkdir -p $(CHANNELS_DIR)/bad
	BAD_SOURCE_ODB=$(TOP_RESULTS)/$(OWN_BAD_STAGE).odb BAD_TARGET_ODB=$(CHANNELS_DIR)/bad/htr_top.odb \
	  $(LAYOUT_OPENROAD) tests/cases/channels_bad/widen_channel.tcl
	$(call own_expect_fail,$(CHANNELS_DIR)/bad,OWN_OUT=$(CHANNELS_DIR)/bad OWN_TOP_ODB=$(CHANNELS_DIR)/bad/htr_top.odb \
	  $(LAYOUT_OPENROAD) scripts/own/channels.tcl,channel,"^FAIL channel u_slice1-u_slice2 is")

# TopMetal2 spacing
TM2_SPACING_DIR := build/own/tm2_spacing

own-tm2-spacing:
	@echo "Checking TopMetal2 spacing on $(OWN_TOP_GDS)"
	$(call own_run,$(TM2_SPACING_DIR),timeout $(OWN_TIMEOUT) $(KLAYOUT_PYTHON) scripts/own/tm2_spacing.py \
	  $(OWN_TOP_GDS) --top htr_top --out $(TM2_SPACING_DIR),tm2_spacing)

own-tm2-spacing-bad:
	@echo "Checking TopMetal2 spacing on two wide lines 3 um apart, which must fail"
	@mkdir -p $(TM2_SPACING_DIR)/bad
	$(KLAYOUT_PYTHON) tests/cases/tm2_spacing_bad/make_gds.py $(TM2_SPACING_DIR)/bad/tm2_spacing_bad.gds
	$(call own_expect_fail,$(TM2_SPACING_DIR)/bad,timeout $(OWN_TIMEOUT) $(KLAYOUT_PYTHON) scripts/own/tm2_spacing.py \
	  $(TM2_SPACING_DIR)/bad/tm2_spacing_bad.gds --out $(TM2_SPACING_DIR)/bad,TopMetal2 spacing,"^  at 11.500 50.000 um: space 3.000 um")
	@grep -q "^FAIL tm2_spacing violations=1 " $(TM2_SPACING_DIR)/bad/summary.txt || \
	  { echo "The TopMetal2 check found other than the one violation drawn"; exit 1; }

# Antenna ratios on the GDS of both levels
# The strict copy of the kit's deck (scripts/own/antenna_gds.py) counts the
# metal inside the memories and slices, which the router's check does not
# see. Each level takes 30 minutes or more; both run side by side, each
# KLayout on ANTENNA_GDS_THREADS threads.
ANTENNA_GDS_DIR := build/own/antenna_gds
ANTENNA_GDS_THREADS ?= 2
ANTENNA_GDS_TIMEOUT ?= 14400
OWN_SLICE_GDS ?= $(SLICE_RESULTS)/6_final.gds
antenna_gds = $(KLAYOUT_PYTHON) scripts/own/antenna_gds.py --threads $(ANTENNA_GDS_THREADS) \
  --timeout $(ANTENNA_GDS_TIMEOUT)

own-antenna-gds:
	@echo "Checking antenna ratios on $(OWN_SLICE_GDS) and $(OWN_TOP_GDS)"
	@rm -f $(ANTENNA_GDS_DIR)/summary.txt
	@mkdir -p $(ANTENNA_GDS_DIR)
	@( $(antenna_gds) --level htr_slice --gds $(OWN_SLICE_GDS) --top htr_slice --out $(ANTENNA_GDS_DIR)/htr_slice \
	    > $(ANTENNA_GDS_DIR)/htr_slice.log 2>&1; echo $$? > $(ANTENNA_GDS_DIR)/htr_slice.status ) & \
	  ( $(antenna_gds) --level htr_top --gds $(OWN_TOP_GDS) --top htr_top --out $(ANTENNA_GDS_DIR)/htr_top \
	    > $(ANTENNA_GDS_DIR)/htr_top.log 2>&1; echo $$? > $(ANTENNA_GDS_DIR)/htr_top.status ) & \
	  wait
	@# Indent each log, which ends on its level's summary line
	@for level in htr_slice htr_top; do \
	  sed 's/^/  /' $(ANTENNA_GDS_DIR)/$$level.log; \
	  if [ -s $(ANTENNA_GDS_DIR)/$$level/summary.txt ]; then cat $(ANTENNA_GDS_DIR)/$$level/summary.txt; \
	  else echo "FAIL $$level antenna_gds exit_status=$$(cat $(ANTENNA_GDS_DIR)/$$level.status) no summary"; fi; \
	done | tee $(ANTENNA_GDS_DIR)/report.txt | grep '^PASS\|^FAIL' > $(ANTENNA_GDS_DIR)/summary.txt
	@cat $(ANTENNA_GDS_DIR)/summary.txt
	@! grep -q '^FAIL' $(ANTENNA_GDS_DIR)/summary.txt
	@[ $$(grep -c '^PASS' $(ANTENNA_GDS_DIR)/summary.txt) -eq 2 ]

own-antenna-gds-bad:
	@echo "Checking antenna ratios on two bare gates with plates of metal, which must fail"
	@mkdir -p $(ANTENNA_GDS_DIR)/bad
	$(KLAYOUT_PYTHON) tests/cases/antenna_gds_bad/make_gds.py $(ANTENNA_GDS_DIR)/bad/antenna_bad.gds
	$(call own_expect_fail,$(ANTENNA_GDS_DIR)/bad,$(antenna_gds) --level bad --gds $(ANTENNA_GDS_DIR)/bad/antenna_bad.gds \
	  --top antenna_bad --out $(ANTENNA_GDS_DIR)/bad,GDS antenna,"^  over      769.2 on Metal1")
	@grep -q "^FAIL bad antenna_gds gates_over_allowance=1 other_items=0 " $(ANTENNA_GDS_DIR)/bad/summary.txt || \
	  { echo "The GDS antenna check found other than the one gate over the allowance drawn"; exit 1; }
	@grep -q "^  within    216.6 on Metal2" $(ANTENNA_GDS_DIR)/bad/report.txt || \
	  { echo "The GDS antenna check did not list the gate within the allowance"; exit 1; }
