# Power between workloads, IR summed over the levels, SRAM enables in idle

.PHONY: own-power own-power-bad own-ir-sum own-ir-sum-bad own-sram-idle own-sram-idle-bad ir-sessions sram-idle-dumps ir-pictures \
  power-netlists power-activity power-levels

# Input stage
# The checks read the final databases. Until they exist, run them with
# OWN_STAGE=3_place OWN_PARASITICS=estimate, a development mode that every
# report names.
OWN_STAGE ?= 6_final
OWN_PARASITICS ?= extract
POWER_TIMEOUT ?= 14400

POWER_WORK := build/own/power
IR_WORK := build/own/ir_sum
SRAM_WORK := build/own/sram_idle
POWER_STAGE := $(POWER_WORK)/$(OWN_STAGE)
POWER_REPORTS := $(POWER_STAGE)/$(OWN_PARASITICS)
POWER_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# The bench runs that give the workloads: idle, tracking one slice, full load
POWER_WORKLOADS := idle tracking workload
POWER_FULL := workload

# Kit views at the typical corner
POWER_CORNER := typ_1p20V_25C
POWER_CELL_LIBERTY = $(FLOW_HOME)/platforms/$(PLATFORM)/lib/sg13g2_stdcell_$(POWER_CORNER).lib
POWER_SRAM_LIBERTY = $(foreach sram,$(SRAMS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(sram)_$(POWER_CORNER).lib)
POWER_RULES = $(FLOW_HOME)/platforms/$(PLATFORM)/IHP_rcx_patterns.rules
POWER_SET_RC = $(FLOW_HOME)/platforms/$(PLATFORM)/setRC.tcl
POWER_OPENROAD = timeout $(POWER_TIMEOUT) $(OPENROAD) -exit -no_init -threads $(THREADS)

# Testbench and harness
POWER_BENCH = tb/htr_tb_pkg.sv tb/htr_tb_bench.sv tb/htr_top_tb.sv tests/power/htr_power_tb.sv
# Synthesis names many instances with a leading underscore, which
# Verilator leaves out of the dump unless told otherwise.
POWER_VERILATOR = $(VERILATOR) --binary --timing --timescale 1ns/1ps --trace --trace-underscore --top-module htr_power_tb \
  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -DFUNCTIONAL -j $(THREADS)
POWER_ACTIVITY = $(PYTHON) tests/power/activity.py

# Write down a failure that left no summary
# Arguments: work folder, check name, command
define power_guard
	@rm -f $(1)/summary.txt
	@mkdir -p $(1)
	@$(3) || { status=$$?; [ -s $(1)/summary.txt ] || \
	  { echo "FAIL $(2) exit_status=$$status code limit=0" | tee $(1)/summary.txt; }; exit 1; }
endef

# Level databases and the slice's timing view
# A stamp follows the content of each file. The flow's files are never
# prerequisites here, so that no check can start a flow run. A missing
# file stops the check.
define power_stamp
$(POWER_STAGE)/$(1).sha1: FORCE
	@mkdir -p $$(@D)
	@test -r $(2) || { echo "Missing input $(2): the $(3) level is not built"; exit 1; }
	@sha1sum $(2) > $$@.next
	@if cmp -s $$@.next $$@; then rm $$@.next; else mv $$@.next $$@; fi
endef

define power_level
$(call power_stamp,$(1),$(2)/$(OWN_STAGE).odb,$(1))

$(POWER_STAGE)/netlist/$(1).v: $(POWER_STAGE)/$(1).sha1 tests/power/write_netlist.tcl
	@mkdir -p $$(@D)
	OWN_ODB=$(2)/$(OWN_STAGE).odb OWN_NETLIST=$$@ $(POWER_OPENROAD) tests/power/write_netlist.tcl > $$@.log 2>&1 || \
	  { tail -n 20 $$@.log; exit 1; }
endef

$(eval $(call power_level,htr_slice,$(SLICE_RESULTS)))
$(eval $(call power_level,htr_top,$(TOP_RESULTS)))
$(eval $(call power_stamp,htr_slice_typ,$(SLICE_RESULTS)/htr_slice_typ.lib,htr_slice))

power-netlists: $(POWER_STAGE)/netlist/htr_slice.v $(POWER_STAGE)/netlist/htr_top.v

# Cell models
# read_liberty gives every cell with a function. The clock gates are
# described by a state table, which it leaves out, so they come from the
# harness.
$(POWER_WORK)/cells.v: $(POWER_CELL_LIBERTY)
	@mkdir -p $(@D)
	@echo "Writing cell models from $(notdir $<)"
	yosys -q -p "read_liberty -ignore_miss_func $<; write_verilog -noattr $@"

# Windows from the RTL runs
$(POWER_WORK)/rtl/obj/sim: $(DESIGN_FILES) $(SRAM_MODELS) $(POWER_BENCH) tests/power/clock_gate_cells.v tests/power/htr_power_all.vlt
	@echo "Building the RTL testbench with the dump harness"
	@mkdir -p $(@D)
	$(POWER_VERILATOR) --Mdir $(@D) -o sim tests/power/htr_power_all.vlt $(DESIGN_FILES) $(SRAM_MODELS) \
	  tests/power/clock_gate_cells.v $(POWER_BENCH) > $(@D)/build.log 2>&1 || { tail -n 20 $(@D)/build.log; exit 1; }

$(POWER_WORK)/rtl/%.window: $(POWER_WORK)/rtl/obj/sim tests/power/activity.py
	@echo "Running the $* workload on the RTL for its window"
	timeout $(POWER_TIMEOUT) $< +test=$* > $(POWER_WORK)/rtl/$*.log 2>&1 || { tail -n 20 $(POWER_WORK)/rtl/$*.log; exit 1; }
	$(POWER_ACTIVITY) window $(POWER_WORK)/rtl/$*.log $* > $@.next && mv $@.next $@
	@echo "Window of $*: $$(cat $@) ns"

# Netlist runs
POWER_GATE := $(POWER_STAGE)/gate
POWER_NETLISTS = $(POWER_STAGE)/netlist/htr_slice.v $(POWER_STAGE)/netlist/htr_top.v

$(POWER_GATE)/obj/sim: $(POWER_NETLISTS) $(POWER_WORK)/cells.v $(SRAM_MODELS) $(POWER_BENCH) \
  tests/power/clock_gate_cells.v tests/power/htr_power_all.vlt
	@echo "Building the netlist testbench with the dump harness"
	@mkdir -p $(@D)
	$(POWER_VERILATOR) --Mdir $(@D) -o sim tests/power/htr_power_all.vlt $(POWER_NETLISTS) \
	  $(POWER_WORK)/cells.v tests/power/clock_gate_cells.v $(SRAM_MODELS) $(POWER_BENCH) \
	  > $(@D)/build.log 2>&1 || { tail -n 20 $(@D)/build.log; exit 1; }

# Dump each window, hold the run to the RTL window, and cut the dump there
$(POWER_GATE)/%.vcd: $(POWER_GATE)/obj/sim $(POWER_WORK)/rtl/%.window
	@echo "Running the $* workload on the netlists, dumping from $$(cut -d' ' -f1 $(POWER_WORK)/rtl/$*.window) ns"
	@rm -f $@
	timeout $(POWER_TIMEOUT) $< +test=$* +vcd=$@.raw +vcd_from_ns=$$(cut -d' ' -f1 $(POWER_WORK)/rtl/$*.window) \
	  > $(POWER_GATE)/$*.log 2>&1 || { tail -n 20 $(POWER_GATE)/$*.log; rm -f $@.raw; exit 1; }
	$(POWER_ACTIVITY) check $(POWER_GATE)/$*.log $* $(POWER_WORK)/rtl/$*.window || { rm -f $@.raw; exit 1; }
	$(POWER_ACTIVITY) cut $@.raw $(POWER_WORK)/rtl/$*.window
	@mv $@.raw $@

power-activity: $(foreach workload,$(POWER_WORKLOADS),$(POWER_GATE)/$(workload).vcd)

# Power of each level in every workload
# The slice session reads each slice's activity in turn from its scope.
POWER_VCDS = $(foreach workload,$(POWER_WORKLOADS),$(POWER_GATE)/$(workload).vcd)
POWER_RUNS = $(foreach workload,$(POWER_WORKLOADS),$(workload) $(POWER_GATE)/$(workload).vcd)
POWER_SCOPE := htr_power_tb/tb/dut

define power_session
$(POWER_REPORTS)/$(1).done: $(POWER_STAGE)/$(1).sha1 $(5) $(POWER_VCDS) scripts/own/power.tcl
	@mkdir -p $$(@D)
	@echo "Power of $(1) on $(OWN_STAGE), parasitics: $(OWN_PARASITICS)"
	POWER_LEVEL=$(1) POWER_ODB=$(2)/$(OWN_STAGE).odb POWER_SDC=constraints/$(1).sdc \
	  POWER_LIBERTY="$(POWER_CELL_LIBERTY) $(POWER_SRAM_LIBERTY) $(4)" \
	  POWER_PARASITICS=$(OWN_PARASITICS) POWER_RULES=$(POWER_RULES) POWER_SET_RC=$(POWER_SET_RC) \
	  POWER_SPEF=$(POWER_REPORTS)/$(1).spef POWER_OUT=$(POWER_REPORTS) POWER_RUNS="$(POWER_RUNS)" \
	  POWER_SCOPES="$(3)" POWER_INSTANCES_WORKLOAD=$(POWER_FULL) \
	  $(POWER_OPENROAD) scripts/own/power.tcl > $(POWER_REPORTS)/$(1).log 2>&1 || \
	  { tail -n 20 $(POWER_REPORTS)/$(1).log; exit 1; }
	@grep "^power:" $(POWER_REPORTS)/$(1).log
	@touch $$@
endef

$(eval $(call power_session,htr_slice,$(SLICE_RESULTS),$(foreach slice,0 1 2 3,u_slice$(slice) $(POWER_SCOPE)/u_slice$(slice)),,))
$(eval $(call power_session,htr_top,$(TOP_RESULTS),htr_top $(POWER_SCOPE),$(SLICE_RESULTS)/htr_slice_typ.lib,$(POWER_STAGE)/htr_slice_typ.sha1))

power-levels: $(POWER_REPORTS)/htr_slice.done $(POWER_REPORTS)/htr_top.done

# Power ratios
POWER_RATIO_ARGS = --reports $(POWER_REPORTS) --stage $(OWN_STAGE) --parasitics $(OWN_PARASITICS) \
  --windows $(foreach workload,$(POWER_WORKLOADS),$(workload)=$(POWER_WORK)/rtl/$(workload).window)

# Keep the RTL windows, which the ratios read after the sub-make has ended
POWER_WINDOWS = $(foreach workload,$(POWER_WORKLOADS),$(POWER_WORK)/rtl/$(workload).window)
.SECONDARY: $(POWER_WINDOWS)

own-power:
	@echo "Power ratios: stage $(OWN_STAGE), parasitics $(OWN_PARASITICS)"
	$(call power_guard,$(POWER_WORK),power_ratio,$(POWER_MAKE) power-levels $(POWER_WINDOWS) && \
	  $(PYTHON) scripts/own/power_ratios.py $(POWER_RATIO_ARGS) --report $(POWER_WORK)/report.txt --summary $(POWER_WORK)/summary.txt)

# The check must fail on reports with idle at 40% of full load, and on
# reports in which a fifth of the pins have no activity from the dump
POWER_BAD := tests/cases/power_ratio_bad
POWER_BAD_WORK := $(POWER_WORK)/bad

# Run the ratios on one generated case, which must fail with the figure given
# Arguments: case name, generator options, expected summary pattern
define power_bad
	@echo "Power ratios on the bad case $(1), which must fail"
	@$(PYTHON) $(POWER_BAD)/make_reports.py $(POWER_BAD_WORK)/$(1) $(2)
	@if $(PYTHON) scripts/own/power_ratios.py --reports $(POWER_BAD_WORK)/$(1) --stage $(1) --parasitics extract \
	  --windows $(foreach workload,$(POWER_WORKLOADS),$(workload)=$(POWER_BAD_WORK)/$(1)/$(workload).window) \
	  --report $(POWER_BAD_WORK)/$(1)/report.txt --summary $(POWER_BAD_WORK)/$(1)/summary.txt \
	  > $(POWER_BAD_WORK)/$(1).log 2>&1; then \
	  cat $(POWER_BAD_WORK)/$(1).log; echo "The power ratios passed the bad case $(1)"; exit 1; fi
	@cat $(POWER_BAD_WORK)/$(1)/summary.txt
	@grep -q "$(3)" $(POWER_BAD_WORK)/$(1)/summary.txt || { echo "The power ratios failed the bad case $(1), but not on $(3)"; exit 1; }
	@echo "The power ratios rejected the bad case $(1) as they must"
endef

own-power-bad:
	@rm -rf $(POWER_BAD_WORK)
	@mkdir -p $(POWER_BAD_WORK)
	$(call power_bad,idle_high,--idle 0.4,^FAIL power_ratio idle_cell_pct=40.00 % limit=15$$)
	$(call power_bad,unannotated,--idle 0.05 --unannotated 10000,^FAIL power_ratio annotated_pct=80.00 % limit=95$$)

# IR drop of each level at 1.25 times full-load power
# The instance powers come from the full-load power run of the same stage.
IR_SCALE := 1.25
IR_SUPPLY := 1.2
IR_POWER_TABLES = $(foreach slice,0 1 2 3,u_slice$(slice) $(POWER_REPORTS)/$(POWER_FULL)_u_slice$(slice)_instances.tsv)

define ir_session
	@echo "IR drop of $(1) on $(OWN_STAGE)"
	@rm -rf $(IR_WORK)/$(1) $(IR_WORK)/$(1).log
	IR_LEVEL=$(1) IR_ODB=$(2)/$(OWN_STAGE).odb IR_SCALE=$(IR_SCALE) IR_SUPPLY=$(IR_SUPPLY) IR_OUT=$(IR_WORK)/$(1) \
	  IR_SLICE_POWERS="$(IR_POWER_TABLES)" IR_TOP_POWERS=$(POWER_REPORTS)/$(POWER_FULL)_htr_top_instances.tsv \
	  $(POWER_OPENROAD) scripts/own/ir_sum.tcl > $(IR_WORK)/$(1).log 2>&1 || { tail -n 20 $(IR_WORK)/$(1).log; exit 1; }
	@grep -E "^ir: |Worstcase IR drop|^Net " $(IR_WORK)/$(1).log
endef

ir-sessions: power-levels
	@mkdir -p $(IR_WORK)
	$(call ir_session,htr_top,$(TOP_RESULTS))
	$(call ir_session,htr_slice,$(SLICE_RESULTS))

# IR maps of both levels at 1.25 times full load, committed in runs/
# Each is a session of its own with the GUI, on the power tables of the last
# own-power run; the top's six taps are labelled.
define ir_picture
	@echo "IR map of $(1) on $(OWN_STAGE) into $(3)"
	@rm -rf $(IR_WORK)/picture_$(1)
	@mkdir -p $(IR_WORK)/picture_$(1)
	IR_LEVEL=$(1) IR_ODB=$(2)/$(OWN_STAGE).odb IR_SCALE=$(IR_SCALE) IR_SUPPLY=$(IR_SUPPLY) IR_OUT=$(IR_WORK)/picture_$(1) \
	  IR_SLICE_POWERS="$(IR_POWER_TABLES)" IR_TOP_POWERS=$(POWER_REPORTS)/$(POWER_FULL)_htr_top_instances.tsv \
	  IR_PICTURE=$(3) QT_QPA_PLATFORM=offscreen timeout $(POWER_TIMEOUT) $(OPENROAD) -no_init -gui -exit -threads $(THREADS) \
	  scripts/own/ir_sum.tcl > $(IR_WORK)/picture_$(1).log 2>&1 || { tail -n 20 $(IR_WORK)/picture_$(1).log; exit 1; }
	@test -s $(3) || { echo "No picture was written to $(3)"; exit 1; }
endef

ir-pictures:
	@for table in $(filter %.tsv,$(IR_POWER_TABLES)) $(POWER_REPORTS)/$(POWER_FULL)_htr_top_instances.tsv; do \
	  [ -s $$table ] || { echo "Missing $$table: run make own-power first"; exit 1; }; done
	$(call ir_picture,htr_top,$(TOP_RESULTS),runs/htr_top_ir.png)
	$(call ir_picture,htr_slice,$(SLICE_RESULTS),runs/htr_slice_ir.png)

IR_SUM_ARGS = --supply $(IR_SUPPLY) --scale $(IR_SCALE) --stage $(OWN_STAGE) --parasitics $(OWN_PARASITICS)

own-ir-sum:
	@echo "IR drop summed over the levels: stage $(OWN_STAGE), parasitics $(OWN_PARASITICS)"
	$(call power_guard,$(IR_WORK),ir_sum,$(POWER_MAKE) ir-sessions && \
	  $(PYTHON) scripts/own/ir_sum.py --logs $(IR_WORK)/htr_top.log $(IR_WORK)/htr_slice.log $(IR_SUM_ARGS) \
	  --report $(IR_WORK)/report.txt --summary $(IR_WORK)/summary.txt)

# The check must fail on two levels that pass alone and fail summed
IR_BAD_WORK := $(IR_WORK)/bad

own-ir-sum-bad:
	@echo "IR sum on sessions of 1.5% at the top and 0.9% in the slice, which must fail"
	@rm -rf $(IR_BAD_WORK)
	@$(PYTHON) tests/cases/ir_sum_bad/make_logs.py $(IR_BAD_WORK)
	@if $(PYTHON) scripts/own/ir_sum.py --logs $(IR_BAD_WORK)/htr_top.log $(IR_BAD_WORK)/htr_slice.log \
	  --supply $(IR_SUPPLY) --scale $(IR_SCALE) --stage generated --parasitics extract \
	  --report $(IR_BAD_WORK)/report.txt --summary $(IR_BAD_WORK)/summary.txt > $(IR_BAD_WORK)/check.log 2>&1; then \
	  cat $(IR_BAD_WORK)/check.log; echo "The IR sum passed its bad case"; exit 1; fi
	@cat $(IR_BAD_WORK)/summary.txt
	@grep -q "^FAIL ir_sum ir_drop_sum_pct=2.400 % limit=2$$" $(IR_BAD_WORK)/summary.txt || \
	  { echo "The IR sum failed, but not on the summed drop of 2.4%"; exit 1; }
	@echo "The IR sum rejected its bad case as it must"

# SRAM enables in idle
# The RTL run dumps the idle window with the same harness. The netlist dump
# is the one that gives the idle power. With SRAM_IDLE_VIEWS=rtl the check
# runs before any netlist exists.
SRAM_IDLE_VIEWS ?= rtl netlist
SRAM_IDLE_CLOCK := htr_power_tb.tb.dut.clk
SRAM_IDLE_WINDOW := $(POWER_WORK)/rtl/idle.window

$(SRAM_WORK)/rtl_idle.vcd: $(POWER_WORK)/rtl/obj/sim $(SRAM_IDLE_WINDOW)
	@echo "Dumping the idle window of the RTL from $$(cut -d' ' -f1 $(SRAM_IDLE_WINDOW)) ns"
	@mkdir -p $(@D)
	@rm -f $@
	timeout $(POWER_TIMEOUT) $< +test=idle +vcd=$@.raw +vcd_from_ns=$$(cut -d' ' -f1 $(SRAM_IDLE_WINDOW)) \
	  > $(SRAM_WORK)/rtl_idle.log 2>&1 || { tail -n 20 $(SRAM_WORK)/rtl_idle.log; rm -f $@.raw; exit 1; }
	$(POWER_ACTIVITY) check $(SRAM_WORK)/rtl_idle.log idle $(SRAM_IDLE_WINDOW) || { rm -f $@.raw; exit 1; }
	$(POWER_ACTIVITY) cut $@.raw $(SRAM_IDLE_WINDOW)
	@mv $@.raw $@

SRAM_IDLE_DUMP_rtl := $(SRAM_WORK)/rtl_idle.vcd
SRAM_IDLE_DUMP_netlist := $(POWER_GATE)/idle.vcd
SRAM_IDLE_DUMPS = $(foreach view,$(SRAM_IDLE_VIEWS),$(SRAM_IDLE_DUMP_$(view)))

sram-idle-dumps: $(SRAM_IDLE_DUMPS)

own-sram-idle:
	@echo "SRAM enables in idle: $(SRAM_IDLE_VIEWS), netlists of $(OWN_STAGE)"
	$(call power_guard,$(SRAM_WORK),sram_idle,$(POWER_MAKE) sram-idle-dumps && \
	  $(PYTHON) scripts/own/sram_idle.py $(foreach view,$(SRAM_IDLE_VIEWS),--dump $(view) $(SRAM_IDLE_DUMP_$(view)) $(SRAM_IDLE_WINDOW)) \
	  --clock $(SRAM_IDLE_CLOCK) --report $(SRAM_WORK)/report.txt --summary $(SRAM_WORK)/summary.txt)

# The check must fail on an A_MEN pulse in idle and on a dump with no SRAM
SRAM_BAD_WORK := $(SRAM_WORK)/bad

define sram_bad
	@echo "SRAM enables on the bad dump $(1), which must fail"
	@if $(PYTHON) scripts/own/sram_idle.py --dump generated $(SRAM_BAD_WORK)/$(1).vcd $(SRAM_BAD_WORK)/idle.window \
	  --clock $(SRAM_IDLE_CLOCK) --report $(SRAM_BAD_WORK)/$(1).txt --summary $(SRAM_BAD_WORK)/$(1).summary \
	  > $(SRAM_BAD_WORK)/$(1).log 2>&1; then \
	  cat $(SRAM_BAD_WORK)/$(1).log; echo "The SRAM check passed the bad dump $(1)"; exit 1; fi
	@cat $(SRAM_BAD_WORK)/$(1).summary
	@grep -q "$(2)" $(SRAM_BAD_WORK)/$(1).summary || { echo "The SRAM check failed the bad dump $(1), but not on $(2)"; exit 1; }
	@grep -q "$(3)" $(SRAM_BAD_WORK)/$(1).txt || { echo "The SRAM check does not report $(3)"; exit 1; }
	@echo "The SRAM check rejected the bad dump $(1) as it must"
endef

own-sram-idle-bad:
	@rm -rf $(SRAM_BAD_WORK)
	@$(PYTHON) tests/cases/sram_idle_bad/make_vcd.py $(SRAM_BAD_WORK)
	$(call sram_bad,pulse,^FAIL sram_idle enable_cycles=3 cycles limit=0$$,u_slice2.u_hit_ram.u_macro | 3 | 0 | 0 | 0 | 0 | 0 |)
	$(call sram_bad,no_srams,^FAIL sram_idle srams_found=0 count limit=12$$,no SRAM enable pin in the dump)
