# checks on the layout database

PHYSICAL_DIR = $(BUILD_DIR)/checks/physical
PHYSICAL_DB ?= $(BUILD_DIR)/final/$(DESIGN).odb
CONGESTION_DB ?= $(BUILD_DIR)/7_global_route.odb
PHYSICAL_FAULTS = $(PHYSICAL_DIR)/faults

# extracted parasitics of the database when the flow wrote them, else the placement estimate
CLOCK_SPEF ?= $(wildcard $(basename $(PHYSICAL_DB)).spef)
CLOCK_SKEW_LIMIT ?= 100
CLOCK_INSERTION_LIMIT ?= 500
SLVT_LIMIT ?= 25
CONGESTION_LIMIT ?= 90
CONGESTION_PIN_MARGIN ?= 2.0
# The congestion check repeats the global route settings of flow/global_route.tcl for its blockage map. Empty layer
# ranges stand for the layers of flow/common.tcl, and adjustments are pairs of layers and fractions.
CONGESTION_SIGNAL_LAYERS ?=
CONGESTION_CLOCK_LAYERS ?=
CONGESTION_ADJUSTMENTS ?= M2-M7 0.25

.PHONY: check-clock-tree check-clock-tree-selftest check-slvt check-slvt-selftest check-congestion \
	check-congestion-selftest congestion-picture

OWN_CHECKS += check-clock-tree check-clock-tree-selftest
OWN_CHECKS += check-slvt check-slvt-selftest
OWN_CHECKS += check-congestion check-congestion-selftest

# Logs go to the check folder and not to the stage logs. The setting is private, so that a stage which a check
# has to rebuild first still logs to $(LOG_DIR).
check-clock-tree check-clock-tree-selftest check-slvt check-slvt-selftest check-congestion \
	check-congestion-selftest: private LOG_DIR = $(PHYSICAL_DIR)

CLOCK_TREE_ENV = env CHECK_SPEF=$(CLOCK_SPEF) CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) \
	CLOCK_INSERTION_LIMIT=$(CLOCK_INSERTION_LIMIT)

# clock tree
check-clock-tree: $(PHYSICAL_DB)
	@mkdir -p $(PHYSICAL_DIR)
	$(call run_stage,check_clock_tree,$(CLOCK_TREE_ENV) CHECK_DB=$(PHYSICAL_DB) \
		CHECK_REPORT=$(PHYSICAL_DIR)/clock_tree.txt $(OPENROAD) scripts/check_clock_tree.tcl)
	@grep -E '^(PASS|FAIL|check_clock_tree)' $(PHYSICAL_DIR)/check_clock_tree.log
	@cat $(PHYSICAL_DIR)/clock_tree.txt

# The check must find symbol bank 1 clocked after its registers, and a skew and an insertion over limits of 1 and
# 10 ps.
check-clock-tree-selftest: $(PHYSICAL_DB)
	@mkdir -p $(PHYSICAL_FAULTS)
	$(call run_stage,fault_late_memory_clock,env FAULT_IN=$(PHYSICAL_DB) \
		FAULT_OUT=$(PHYSICAL_FAULTS)/late_memory_clock.odb $(OPENROAD) tests/faults/late_memory_clock.tcl)
	@if env CHECK_DB=$(PHYSICAL_FAULTS)/late_memory_clock.odb CHECK_REPORT=$(PHYSICAL_FAULTS)/clock_tree.txt \
		CLOCK_SKEW_LIMIT=1 CLOCK_INSERTION_LIMIT=10 $(OPENROAD) scripts/check_clock_tree.tcl \
		> $(PHYSICAL_DIR)/check_clock_tree_fault.log 2>&1; then \
		echo "check_clock_tree passed a late memory clock"; exit 1; \
	fi
	@for expected in "memories: u_symbol_bank_1[^ ]* slow: .*later than its interface registers" \
		"skew: clk slow: .*skew limit 1 ps" "insertion: clk slow: .*insertion limit 10 ps"; do \
		grep -q "^FAIL: $$expected" $(PHYSICAL_DIR)/check_clock_tree_fault.log || \
			{ tail -20 $(PHYSICAL_DIR)/check_clock_tree_fault.log; echo "check_clock_tree missed: $$expected"; exit 1; }; \
	done
	@grep '^FAIL' $(PHYSICAL_DIR)/check_clock_tree_fault.log
	@echo "check_clock_tree rejects each fault as expected"

# threshold voltage mix
check-slvt: $(PHYSICAL_DB)
	@mkdir -p $(PHYSICAL_DIR)
	$(call run_stage,check_slvt,env CHECK_DB=$(PHYSICAL_DB) CHECK_REPORT=$(PHYSICAL_DIR)/slvt.txt \
		SLVT_LIMIT=$(SLVT_LIMIT) $(OPENROAD) scripts/check_slvt.tcl)
	@grep -E '^(PASS|FAIL|check_slvt)' $(PHYSICAL_DIR)/check_slvt.log
	@cat $(PHYSICAL_DIR)/slvt.txt

# The check must reject a copy of the design with every third logic cell swapped to SLVT.
check-slvt-selftest: $(PHYSICAL_DB)
	@mkdir -p $(PHYSICAL_FAULTS)
	$(call run_stage,fault_slvt_share,env FAULT_IN=$(PHYSICAL_DB) FAULT_OUT=$(PHYSICAL_FAULTS)/slvt_share.odb \
		$(OPENROAD) tests/faults/slvt_share.tcl)
	@if env CHECK_DB=$(PHYSICAL_FAULTS)/slvt_share.odb CHECK_REPORT=$(PHYSICAL_FAULTS)/slvt.txt \
		SLVT_LIMIT=$(SLVT_LIMIT) $(OPENROAD) scripts/check_slvt.tcl > $(PHYSICAL_DIR)/check_slvt_fault.log 2>&1; then \
		echo "check_slvt passed a third of the cells on SLVT"; exit 1; \
	fi
	@grep -q '^FAIL: slvt: .*limit $(SLVT_LIMIT) %' $(PHYSICAL_DIR)/check_slvt_fault.log || \
		{ tail -20 $(PHYSICAL_DIR)/check_slvt_fault.log; echo "check_slvt failed for another reason"; exit 1; }
	@grep '^FAIL' $(PHYSICAL_DIR)/check_slvt_fault.log
	@echo "check_slvt rejects the SLVT share as expected"

CONGESTION_ENV = env CONGESTION_LIMIT=$(CONGESTION_LIMIT) CONGESTION_PIN_MARGIN=$(CONGESTION_PIN_MARGIN) \
	CONGESTION_SIGNAL_LAYERS="$(CONGESTION_SIGNAL_LAYERS)" CONGESTION_CLOCK_LAYERS="$(CONGESTION_CLOCK_LAYERS)" \
	CONGESTION_ADJUSTMENTS="$(CONGESTION_ADJUSTMENTS)"

# routing congestion after global routing
check-congestion: $(CONGESTION_DB)
	@mkdir -p $(PHYSICAL_DIR)
	$(call run_stage,check_congestion,$(CONGESTION_ENV) CHECK_DB=$(CONGESTION_DB) \
		CHECK_REPORT=$(PHYSICAL_DIR)/congestion.txt $(OPENROAD) scripts/check_congestion.tcl)
	@grep -E '^(PASS|FAIL|check_congestion)' $(PHYSICAL_DIR)/check_congestion.log
	@cat $(PHYSICAL_DIR)/congestion.txt

# gcells above the limit over the memories, as a picture
congestion-picture:
	$(PYTHON_EXE) scripts/congestion_picture.py $(PHYSICAL_DIR)/congestion.txt $(PHYSICAL_DIR)/congestion.png

# The check must list the M3 gcell over the IFFT that the fault loads past its capacity as an overflow. It lists
# every offending gcell in its report, and only the worst ones in its log.
check-congestion-selftest: $(CONGESTION_DB)
	@mkdir -p $(PHYSICAL_FAULTS)
	$(call run_stage,fault_overloaded_gcell,env FAULT_IN=$(CONGESTION_DB) \
		FAULT_OUT=$(PHYSICAL_FAULTS)/overloaded_gcell.odb $(OPENROAD) tests/faults/overloaded_gcell.tcl)
	@if $(CONGESTION_ENV) CHECK_DB=$(PHYSICAL_FAULTS)/overloaded_gcell.odb \
		CHECK_REPORT=$(PHYSICAL_FAULTS)/congestion.txt $(OPENROAD) scripts/check_congestion.tcl \
		> $(PHYSICAL_DIR)/check_congestion_fault.log 2>&1; then \
		echo "check_congestion passed an overloaded gcell"; exit 1; \
	fi
	@gcell=$$(sed -n 's/^fault: \(M3 gcell ([0-9]*, [0-9]*)\).*/\1/p' $(PHYSICAL_DIR)/fault_overloaded_gcell.log); \
	test -n "$$gcell" || { echo "the fault names no gcell"; exit 1; }; \
	grep -q "^FAIL: overflow: $$gcell at" $(PHYSICAL_DIR)/check_congestion_fault.log && \
		grep -F "$$gcell at" $(PHYSICAL_FAULTS)/congestion.txt || \
		{ tail -20 $(PHYSICAL_DIR)/check_congestion_fault.log; echo "check_congestion missed $$gcell"; exit 1; }
	@echo "check_congestion rejects the overloaded gcell as expected"
