# Clock-gate enables
# The RTL of both levels is synthesized up to clock gating, as the flow does,
# and every gate's enable is traced back through logic to its registers.

.PHONY: own-gate-enables own-gate-enables-bad

GATE_ENABLES_DIR := build/own/gate_enables
GATE_ENABLES_YOSYS ?= $(firstword $(wildcard /opt/orfs/tools/install/yosys/bin/yosys) yosys)

# The RTL with its sample, register-bus, search and merge groups loaded
# straight from the pins again, which must fail
GATE_ENABLES_BAD_PATCH := tests/cases/gate_enables_bad.patch

own-gate-enables:
	@echo "Checking that no clock-gate enable comes from a slice pin through logic alone"
	$(call own_run,$(GATE_ENABLES_DIR),YOSYS_EXE=$(GATE_ENABLES_YOSYS) \
	  $(PYTHON) scripts/own/gate_enables.py --out $(GATE_ENABLES_DIR),gate_enables)

own-gate-enables-bad:
	@echo "Checking the gate enables of the RTL with $(GATE_ENABLES_BAD_PATCH), which must fail"
	@rm -rf $(GATE_ENABLES_DIR)/bad/rtl_tree
	@mkdir -p $(GATE_ENABLES_DIR)/bad/rtl_tree
	cp -r rtl design.json designs $(GATE_ENABLES_DIR)/bad/rtl_tree/
	patch -s -p1 -d $(GATE_ENABLES_DIR)/bad/rtl_tree < $(GATE_ENABLES_BAD_PATCH)
	$(call own_expect_fail,$(GATE_ENABLES_DIR)/bad,YOSYS_EXE=$(GATE_ENABLES_YOSYS) \
	  $(PYTHON) scripts/own/gate_enables.py --root $(GATE_ENABLES_DIR)/bad/rtl_tree --out $(GATE_ENABLES_DIR)/bad,gate-enables,"^FAIL slice gate_enables")
	@for pin in lane_stb cfg_valid srch_start; do \
	  grep -q "^FAIL slice gate_enables.* $$pin" $(GATE_ENABLES_DIR)/bad/report.txt || \
	  { echo "The gate-enables check did not name $$pin"; exit 1; }; done
	@grep -q "^FAIL top gate_enables.* det_valid" $(GATE_ENABLES_DIR)/bad/report.txt || \
	  { echo "The gate-enables check did not name det_valid"; exit 1; }
