# Scan shift and four-state reset

.PHONY: own-scan-shift own-scan-shift-bad own-scan-shift-example own-four-state-reset own-four-state-reset-bad

# Input stage
# Both checks read the final netlists. The reset simulation also runs on
# the synthesis netlists (OWN_STAGE=1_2_yosys), while the scan shift needs
# the stitched chains of the placed or final netlist.
OWN_STAGE ?= 6_final
SIM_SLICE_NETLIST ?= $(SLICE_RESULTS)/$(OWN_STAGE).v
SIM_TOP_NETLIST ?= $(TOP_RESULTS)/$(OWN_STAGE).v
SIM_TIMEOUT ?= 3600

SCAN_WORK := build/own/scan_shift
RESET_WORK := build/own/four_state_reset

# Run one check from a clean summary
# A crash or a time-out leaves no summary, and is written down as a failure.
define sim_run
	@rm -f $(1)/summary.txt $(1)/report.txt
	@mkdir -p $(1)
	@$(2) || { status=$$?; [ -s $(1)/summary.txt ] || \
	  { echo "FAIL $(3) exit_status=$$status code limit=0" | tee $(1)/summary.txt; }; exit 1; }
endef

# Run a check on its bad case, and pass only when it fails for every listed reason
define sim_expect_fail
	@rm -f $(1)/summary.txt $(1)/report.txt
	@mkdir -p $(1)
	@if $(2); then echo "The $(3) check passed its bad case"; exit 1; fi
	@[ -s $(1)/report.txt ] || { echo "The $(3) check wrote no report on its bad case"; exit 1; }
	@while read -r reason; do \
	  grep -q -- "$$reason" $(1)/report.txt || { echo "The $(3) check did not report: $$reason"; exit 1; }; \
	done < $(4)
	@echo "The $(3) check failed on its bad case for every expected reason"
endef

# Scan shift through every chain, and one capture
# The capture is compared with the synthesized netlists, which hold no scan
# flops, so the reference state is deposited there by flop name.
SCAN_SHIFT = timeout $(SIM_TIMEOUT) $(PYTHON) tests/scan/run_scan_shift.py --threads $(THREADS) --timeout $(SIM_TIMEOUT)
SCAN_REFERENCE_STAGE ?= 1_2_yosys
SCAN_INPUTS = --slice-netlist $(SIM_SLICE_NETLIST) --top-netlist $(SIM_TOP_NETLIST) --stage $(OWN_STAGE) \
  --slice-reference $(SLICE_RESULTS)/$(SCAN_REFERENCE_STAGE).v --top-reference $(TOP_RESULTS)/$(SCAN_REFERENCE_STAGE).v
SCAN_BAD := tests/cases/scan_shift_bad

own-scan-shift:
	@echo "Shifting and capturing every chain of the $(OWN_STAGE) netlists"
	$(call sim_run,$(SCAN_WORK),$(SCAN_SHIFT) $(SCAN_INPUTS) --work $(SCAN_WORK),scan_shift)

own-scan-shift-bad:
	@echo "Shifting the broken chains of $(SCAN_BAD), which must fail"
	$(call sim_expect_fail,$(SCAN_WORK)/bad,$(SCAN_SHIFT) --case $(SCAN_BAD) --work $(SCAN_WORK)/bad,scan shift,$(SCAN_BAD)/expected_failures.txt)

own-scan-shift-example:
	@echo "Shifting the stitched example of tests/scan/example, which must pass"
	$(call sim_run,$(SCAN_WORK)/example,$(SCAN_SHIFT) --case tests/scan/example --work $(SCAN_WORK)/example,scan_shift)

# Four-state reset
FOUR_STATE_RESET = timeout $(SIM_TIMEOUT) $(PYTHON) tests/reset4/run_four_state_reset.py --timeout $(SIM_TIMEOUT)
RESET_INPUTS = --slice-netlist $(SIM_SLICE_NETLIST) --top-netlist $(SIM_TOP_NETLIST) --stage $(OWN_STAGE)
RESET_BAD := tests/cases/four_state_reset_bad
RESET_BAD_INPUTS = --levels slice --slice-netlist $(RESET_BAD)/htr_slice.v

own-four-state-reset:
	@echo "Simulating reset on the $(OWN_STAGE) netlists"
	$(call sim_run,$(RESET_WORK),$(FOUR_STATE_RESET) $(RESET_INPUTS) --work $(RESET_WORK),four_state_reset)

own-four-state-reset-bad:
	@echo "Simulating reset on $(RESET_BAD), which must fail"
	$(call sim_expect_fail,$(RESET_WORK)/bad,$(FOUR_STATE_RESET) $(RESET_BAD_INPUTS) --work $(RESET_WORK)/bad,four-state reset,$(RESET_BAD)/expected_failures.txt)
