# Memory BIST on the final netlists

.PHONY: bist-netlist bist-netlist-bad

BIST_STAGE ?= 6_final
BIST_TIMEOUT ?= 1800
BIST_WORK := build/bist_netlist
BIST_BAD := tests/cases/bist_netlist_bad
BIST_RUN = timeout $(BIST_TIMEOUT) $(PYTHON) tests/bist/run_bist_netlist.py --timeout $(BIST_TIMEOUT) \
  --slice-netlist $(SLICE_RESULTS)/$(BIST_STAGE).v --top-netlist $(TOP_RESULTS)/$(BIST_STAGE).v

# Run March C- over all 12 SRAMs, every one of which must pass
bist-netlist:
	@echo "Running memory BIST on the $(BIST_STAGE) netlists"
	@mkdir -p $(BIST_WORK)
	$(BIST_RUN) --work $(BIST_WORK)

# Run it again with one stuck cell, which must fail on exactly that SRAM
bist-netlist-bad:
	@echo "Running memory BIST with the stuck cell of $(BIST_BAD), which must fail"
	@mkdir -p $(BIST_WORK)/bad
	@if $(BIST_RUN) --fault $(BIST_BAD)/fault.json --work $(BIST_WORK)/bad; then \
	  echo "Memory BIST passed with a stuck cell"; exit 1; fi
	@[ -s $(BIST_WORK)/bad/report.txt ] || { echo "Memory BIST wrote no report on its bad case"; exit 1; }
	@! grep -q "cannot run" $(BIST_WORK)/bad/report.txt || { echo "Memory BIST could not run its bad case"; exit 1; }
	@while read -r reason; do \
	  grep -Eq -- "$$reason" $(BIST_WORK)/bad/report.txt || { echo "Memory BIST did not report: $$reason"; exit 1; }; \
	done < $(BIST_BAD)/expected_failures.txt
	@echo "Memory BIST failed on exactly the SRAM with the stuck cell"

# The bad case needs the final netlists as well
build/signoff-steps/bist-netlist-bad: build/signoff-steps/final-top
