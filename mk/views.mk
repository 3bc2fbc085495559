# Hand-off views

.PHONY: views views-slice views-top views-bad

VIEWS := build/views
VIEW_CORNERS := slow typ fast
VIEW_MODES := func shift
VIEW_INPUTS := 6_final.odb 6_final.gds 6_final.v 6_final.sdc 6_final.spef

# Stop before any work when an input of a level is missing
# $(1) level, $(2) design, $(3) results
define view_inputs
	@for file in $(addprefix $(3)/,$(VIEW_INPUTS)) constraints/$(2).sdc; do \
	  [ -s "$$file" ] || { echo "Missing input of the $(1) views: $$file"; exit 1; }; \
	done
endef

# Write the parasitics, the constraints by mode, and the manifest of one level
# $(1) level, $(2) design, $(3) results, $(4) flow command, $(5) logs, $(6) manifest options
define level_views
	rm -rf $(VIEWS)/$(2) $(VIEWS)/$(2).partial
	mkdir -p $(VIEWS)/$(2).partial
	@echo "Extracting the $(1) at the $(VIEW_CORNERS) corners"
	VIEW_STEP=spef VIEW_DIR=$(CURDIR)/$(VIEWS)/$(2).partial \
	  $(4) run RUN_SCRIPT=$(CURDIR)/scripts/views/level_views.tcl RUN_LOG_NAME_STEM=views_spef
	@for mode in $(VIEW_MODES); do \
	  echo "Writing the $(1) constraints for mode $$mode"; \
	  VIEW_STEP=sdc VIEW_MODE=$$mode VIEW_SDC=$(CURDIR)/constraints/$(2).sdc VIEW_DIR=$(CURDIR)/$(VIEWS)/$(2).partial \
	    $(4) run RUN_SCRIPT=$(CURDIR)/scripts/views/level_views.tcl RUN_LOG_NAME_STEM=views_sdc_$$mode || exit 1; \
	done
	cp $(3)/6_final.gds $(VIEWS)/$(2).partial/$(2).gds
	cp $(3)/6_final.v $(VIEWS)/$(2).partial/$(2).v
	cp $(3)/$(2).lef $(foreach corner,$(VIEW_CORNERS),$(3)/$(2)_$(corner).lib) $(VIEWS)/$(2).partial/
	$(PYTHON) scripts/views/manifest.py --design $(2) --results $(3) --views $(VIEWS)/$(2).partial \
	  --sdc constraints/$(2).sdc --logs $(5) --openroad $(OPENROAD) $(6)
	mv $(VIEWS)/$(2).partial $(VIEWS)/$(2)
	@echo "The $(1) views are in $(VIEWS)/$(2)"
endef

views: views-slice views-top

# Slice
# The LEF and Liberty come from the flow's own view recipe, run on the final
# database, which is what the top was built on.
views-slice:
	$(call view_inputs,slice,htr_slice,$(SLICE_RESULTS))
	@echo "Writing the slice LEF and Liberty from 6_final by the flow's view recipe"
	$(MAKE) --no-print-directory SLICE_VIEW_SOURCE=6_final slice-views
	$(call level_views,slice,htr_slice,$(SLICE_RESULTS),$(SLICE_FLOW),$(SLICE_LOGS),--corridor --stamp $(STAMPS)/slice-views.sha1)

# Top
# Each corner's Liberty is written in a session of its own, as for the slice.
# They take about 15 s each.
views-top:
	$(call view_inputs,top,htr_top,$(TOP_RESULTS))
	@echo "Writing the top LEF and Liberty from 6_final by the flow's view recipe"
	for corner in $(VIEW_CORNERS); do \
	  $(TOP_FLOW) CORNERS=$$corner ABSTRACT_SOURCE=6_final do-generate_abstract || exit 1; \
	done
	$(call level_views,top,htr_top,$(TOP_RESULTS),$(TOP_FLOW),$(TOP_LOGS),)

build/signoff-steps/views: build/signoff-steps/final-top

# The manifest must refuse a slow view that holds the fast corner
VIEWS_BAD := $(VIEWS)/bad/htr_slice

views-bad:
	@[ -s $(VIEWS)/htr_slice/MANIFEST.txt ] || { echo "Run make views first, the bad case starts from its slice views"; exit 1; }
	@echo "Checking slice views whose slow Liberty is the fast one, which must fail"
	rm -rf $(VIEWS_BAD) && mkdir -p $(VIEWS_BAD)
	for file in $(VIEWS)/htr_slice/*; do ln -s $(CURDIR)/$$file $(VIEWS_BAD)/; done
	rm $(VIEWS_BAD)/MANIFEST.txt $(VIEWS_BAD)/htr_slice_slow.lib
	cp $(VIEWS)/htr_slice/htr_slice_fast.lib $(VIEWS_BAD)/htr_slice_slow.lib
	@if $(PYTHON) scripts/views/manifest.py --design htr_slice --results $(SLICE_RESULTS) --views $(VIEWS_BAD) \
	  --sdc constraints/htr_slice.sdc --logs $(SLICE_LOGS) --openroad $(OPENROAD) --corridor \
	  > $(VIEWS_BAD)/check.log 2>&1; then \
	  cat $(VIEWS_BAD)/check.log; echo "The view check passed a fast model in the slow view"; exit 1; fi
	@cat $(VIEWS_BAD)/check.log
	@grep -q "htr_slice_slow.lib is characterized at 1.32 V and -40.0 C" $(VIEWS_BAD)/check.log || \
	  { echo "The view check failed, but not on the corner of the slow view"; exit 1; }
	@echo "The view check rejected the wrong corner as it must"

build/signoff-steps/views-bad: build/signoff-steps/views
