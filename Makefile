SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

DESIGN := prach
BUILD_DIR ?= build/$(DESIGN)
RTL_DIR ?= rtl
RTL_FILES = $(sort $(wildcard $(RTL_DIR)/*.v))
IFFT_LANES ?= 2
UTILIZATION ?= 46
ASPECT ?= 4.5
# core of the outline frozen with the RTL, 467.26 x 102.33 um
FROZEN_CORE_AREA ?= 47815
THREADS ?= 8
ROUTE_THREADS ?= 14
SIGNOFF_ARGS ?= -j 12
SLANG_ARGS ?=
export BUILD_DIR RTL_FILES IFFT_LANES UTILIZATION ASPECT FROZEN_CORE_AREA THREADS SLANG_ARGS

YOSYS ?= yosys
PYTHON_EXE ?= python3
OPENROAD ?= openroad -no_init -no_splash -threads $(THREADS) -exit
LOG_DIR = $(BUILD_DIR)/logs

SYNTH = $(BUILD_DIR)/synth/$(DESIGN).v
FLOORPLAN = $(BUILD_DIR)/2_floorplan.odb
PDN = $(BUILD_DIR)/3_pdn.odb
GLOBAL_PLACE = $(BUILD_DIR)/4_global_place.odb
PLACE = $(BUILD_DIR)/5_place.odb
CTS = $(BUILD_DIR)/6_cts.odb
GLOBAL_ROUTE = $(BUILD_DIR)/7_global_route.odb
ROUTE = $(BUILD_DIR)/8_route.odb
ECO = $(BUILD_DIR)/9_eco.odb
REPAIR = $(BUILD_DIR)/10_repair.odb
FINAL = $(BUILD_DIR)/final/$(DESIGN).odb
GDS = $(BUILD_DIR)/final/$(DESIGN).gds

.PHONY: all ci ci-flow signoff synth floorplan pdn global-place place cts global-route route eco repair final views check-global check-global-selftest check-floorplan \
	check-floorplan-selftest signoff-early signoff-bench bench-selftest clean FORCE

all: place

# stage stamps
# A stamp holds the hash of a stage's inputs and settings and is rewritten only when that hash changes, so a stage
# reruns when the content of its inputs changes, never for a new date alone.
define stamp
	@mkdir -p $(@D) $(LOG_DIR)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define run_stage
	@echo "$(1): $(2)"
	@start=$$(date +%s); \
	$(2) > $(LOG_DIR)/$(1).log 2>&1 || { tail -40 $(LOG_DIR)/$(1).log; echo "$(1) failed, see $(LOG_DIR)/$(1).log"; exit 1; }; \
	echo "$(1): $$(( $$(date +%s) - start )) s"
endef

COMMON = flow/common.tcl

# Each stage runs a copy of flow/ and constraints/ taken as it starts, so that an edit made while it runs changes
# nothing in that run (OpenROAD reads a script as it goes).
STAGE_COPY = $(BUILD_DIR)/run
define copy_scripts
	@rm -rf $(STAGE_COPY)/$(1) && mkdir -p $(STAGE_COPY)/$(1) && cp -r flow constraints $(STAGE_COPY)/$(1)/
endef

# own checks on the built layout, each with a self-test
OWN_CHECKS :=
include $(sort $(wildcard mk/*.mk))

$(BUILD_DIR)/synth.sha: FORCE
	$(call stamp,$(RTL_FILES) flow/synth.tcl $(COMMON),IFFT_LANES=$(IFFT_LANES) SLANG_ARGS=$(SLANG_ARGS))

$(SYNTH): $(BUILD_DIR)/synth.sha
	@test -n "$(RTL_FILES)" || { echo "no RTL in $(RTL_DIR)"; exit 1; }
	$(call copy_scripts,synth)
	$(call run_stage,synth,$(YOSYS) -c $(STAGE_COPY)/synth/flow/synth.tcl)
	@cat $(BUILD_DIR)/reports/synth_units.txt

$(BUILD_DIR)/floorplan.sha: $(SYNTH) FORCE
	$(call stamp,$(SYNTH) flow/floorplan.tcl $(COMMON),UTILIZATION=$(UTILIZATION) ASPECT=$(ASPECT) FROZEN_CORE_AREA=$(FROZEN_CORE_AREA))

$(FLOORPLAN): $(BUILD_DIR)/floorplan.sha
	$(call copy_scripts,floorplan)
	$(call run_stage,floorplan,$(OPENROAD) $(STAGE_COPY)/floorplan/flow/floorplan.tcl)
	@grep '^floorplan:' $(LOG_DIR)/floorplan.log

$(BUILD_DIR)/pdn.sha: $(FLOORPLAN) FORCE
	$(call stamp,$(FLOORPLAN) flow/pdn.tcl $(COMMON),)

$(PDN): $(BUILD_DIR)/pdn.sha
	$(call copy_scripts,pdn)
	$(call run_stage,pdn,$(OPENROAD) $(STAGE_COPY)/pdn/flow/pdn.tcl)

$(BUILD_DIR)/global_place.sha: $(PDN) FORCE
	$(call stamp,$(PDN) $(BUILD_DIR)/synchronizers.txt flow/global_place.tcl $(COMMON) constraints/func.sdc,)

$(GLOBAL_PLACE): $(BUILD_DIR)/global_place.sha
	$(call copy_scripts,global_place)
	$(call run_stage,global_place,$(OPENROAD) $(STAGE_COPY)/global_place/flow/global_place.tcl)
	@cat $(BUILD_DIR)/reports/scan_chains.txt

$(BUILD_DIR)/place.sha: $(GLOBAL_PLACE) FORCE
	$(call stamp,$(GLOBAL_PLACE) flow/place.tcl flow/report.tcl $(COMMON) constraints/func.sdc constraints/shift.sdc,)

$(PLACE): $(BUILD_DIR)/place.sha
	$(call copy_scripts,place)
	$(call run_stage,place,$(OPENROAD) $(STAGE_COPY)/place/flow/place.tcl)
	$(call run_stage,report_place_func,env MODE=func STAGE=place REPORT_DB=5_place.odb \
		$(OPENROAD) $(STAGE_COPY)/place/flow/report.tcl)
	$(call run_stage,report_place_shift,env MODE=shift STAGE=place REPORT_DB=5_place.odb \
		$(OPENROAD) $(STAGE_COPY)/place/flow/report.tcl)
	@cat $(BUILD_DIR)/reports/place_func.txt $(BUILD_DIR)/reports/place_shift.txt

$(BUILD_DIR)/cts.sha: $(PLACE) FORCE
	$(call stamp,$(PLACE) flow/cts.tcl flow/report.tcl $(COMMON) constraints/func.sdc constraints/shift.sdc,)

$(CTS): $(BUILD_DIR)/cts.sha
	$(call copy_scripts,cts)
	$(call run_stage,cts_func,env MODE=func $(OPENROAD) $(STAGE_COPY)/cts/flow/cts.tcl)
	$(call run_stage,cts_shift,env MODE=shift $(OPENROAD) $(STAGE_COPY)/cts/flow/cts.tcl)
	$(call run_stage,report_cts_func,env MODE=func STAGE=cts REPORT_DB=6_cts.odb \
		$(OPENROAD) $(STAGE_COPY)/cts/flow/report.tcl)
	$(call run_stage,report_cts_shift,env MODE=shift STAGE=cts REPORT_DB=6_cts.odb \
		$(OPENROAD) $(STAGE_COPY)/cts/flow/report.tcl)
	@cat $(BUILD_DIR)/reports/cts_memories.txt $(BUILD_DIR)/reports/cts_far_sinks.txt $(BUILD_DIR)/reports/cts_func.txt $(BUILD_DIR)/reports/cts_shift.txt

$(BUILD_DIR)/global_route.sha: $(CTS) FORCE
	$(call stamp,$(CTS) flow/clock_columns.tcl flow/global_route.tcl flow/report.tcl $(COMMON) constraints/func.sdc \
		constraints/shift.sdc,)

$(GLOBAL_ROUTE): $(BUILD_DIR)/global_route.sha
	$(call copy_scripts,global_route)
	$(call run_stage,clock_columns,$(OPENROAD) $(STAGE_COPY)/global_route/flow/clock_columns.tcl)
	@grep '^clock columns: [0-9]' $(LOG_DIR)/clock_columns.log
	$(call run_stage,global_route,$(OPENROAD) $(STAGE_COPY)/global_route/flow/global_route.tcl)
	$(call run_stage,report_global_route_func,env MODE=func STAGE=global_route REPORT_DB=7_global_route.odb \
		REPORT_SPEF=7_global_route.spef $(OPENROAD) $(STAGE_COPY)/global_route/flow/report.tcl)
	$(call run_stage,report_global_route_shift,env MODE=shift STAGE=global_route REPORT_DB=7_global_route.odb \
		REPORT_SPEF=7_global_route.spef $(OPENROAD) $(STAGE_COPY)/global_route/flow/report.tcl)
	@grep -A14 'Final congestion report' $(LOG_DIR)/global_route.log | tail -14
	@cat $(BUILD_DIR)/reports/global_route_func.txt $(BUILD_DIR)/reports/global_route_shift.txt

$(BUILD_DIR)/route.sha: $(GLOBAL_ROUTE) FORCE
	$(call stamp,$(GLOBAL_ROUTE) flow/route.tcl $(COMMON),ROUTE_THREADS=$(ROUTE_THREADS))

$(ROUTE): $(BUILD_DIR)/route.sha
	$(call copy_scripts,route)
	$(call run_stage,route,env THREADS=$(ROUTE_THREADS) $(OPENROAD) $(STAGE_COPY)/route/flow/route.tcl)

$(BUILD_DIR)/eco.sha: $(ROUTE) FORCE
	$(call stamp,$(ROUTE) flow/eco.tcl flow/eco_route.tcl $(COMMON) constraints/func.sdc constraints/shift.sdc,ROUTE_THREADS=$(ROUTE_THREADS))

$(ECO): $(BUILD_DIR)/eco.sha
	$(call copy_scripts,eco)
	$(call run_stage,eco,$(OPENROAD) $(STAGE_COPY)/eco/flow/eco.tcl)
	@grep '^eco:' $(LOG_DIR)/eco.log
	$(call run_stage,eco_route,env THREADS=$(ROUTE_THREADS) $(OPENROAD) $(STAGE_COPY)/eco/flow/eco_route.tcl)

$(BUILD_DIR)/repair.sha: $(ECO) FORCE
	$(call stamp,$(ECO) flow/repair_extract.tcl flow/repair.tcl flow/repair_route.tcl $(COMMON) constraints/func.sdc constraints/shift.sdc,ROUTE_THREADS=$(ROUTE_THREADS))

$(REPAIR): $(BUILD_DIR)/repair.sha
	$(call copy_scripts,repair)
	$(call run_stage,repair_extract,$(OPENROAD) $(STAGE_COPY)/repair/flow/repair_extract.tcl)
	$(call run_stage,repair,$(OPENROAD) $(STAGE_COPY)/repair/flow/repair.tcl)
	@grep '^repair:' $(LOG_DIR)/repair.log
	$(call run_stage,repair_route,env THREADS=$(ROUTE_THREADS) $(OPENROAD) $(STAGE_COPY)/repair/flow/repair_route.tcl)

$(BUILD_DIR)/final.sha: $(REPAIR) FORCE
	$(call stamp,$(REPAIR) flow/final.tcl flow/report.tcl scripts/stream_gds.py $(COMMON) constraints/func.sdc \
		constraints/shift.sdc,)

$(FINAL): $(BUILD_DIR)/final.sha
	$(call copy_scripts,final)
	$(call run_stage,final,$(OPENROAD) $(STAGE_COPY)/final/flow/final.tcl)
	$(call run_stage,stream,$(PYTHON_EXE) scripts/stream_gds.py $(BUILD_DIR)/final/$(DESIGN).def $(GDS) $(DESIGN))
	$(call run_stage,report_final_func,env MODE=func STAGE=final REPORT_DB=final/$(DESIGN).odb \
		REPORT_SPEF=final/$(DESIGN).spef $(OPENROAD) $(STAGE_COPY)/final/flow/report.tcl)
	$(call run_stage,report_final_shift,env MODE=shift STAGE=final REPORT_DB=final/$(DESIGN).odb \
		REPORT_SPEF=final/$(DESIGN).spef $(OPENROAD) $(STAGE_COPY)/final/flow/report.tcl)
	@cat $(BUILD_DIR)/reports/final_func.txt $(BUILD_DIR)/reports/final_shift.txt

synth: $(SYNTH)
floorplan: $(FLOORPLAN)
pdn: $(PDN)
global-place: $(GLOBAL_PLACE)
place: $(PLACE)
cts: $(CTS)
global-route: $(GLOBAL_ROUTE)
route: $(ROUTE)
eco: $(ECO)
repair: $(REPAIR)
final: $(FINAL)

# checks on the placed design
check-global: $(GLOBAL_PLACE)
	$(call run_stage,check_global_func,env MODE=func $(OPENROAD) flow/check_global.tcl)
	$(call run_stage,check_global_shift,env MODE=shift $(OPENROAD) flow/check_global.tcl)

# The check must reject constraints with a misspelt port and a missing budget, a memory laid over another and a
# flip-flop off its supply.
GLOBAL_FAULTS = $(BUILD_DIR)/faults/global_faults

check-global-selftest: $(GLOBAL_PLACE)
	@mkdir -p $(BUILD_DIR)/faults
	@sed -e '$$a set_load 5 [get_ports rpt_vallid]' -e '/set_output_delay .*rpt_valid/d' constraints/func.sdc \
		> $(GLOBAL_FAULTS).sdc
	$(call run_stage,fault_global,env FAULT_IN=$(GLOBAL_PLACE) FAULT_OUT=$(GLOBAL_FAULTS).odb \
		$(OPENROAD) tests/faults/global_faults.tcl)
	@if env MODE=func CHECK_DB=$(GLOBAL_FAULTS).odb CHECK_SDC=$(GLOBAL_FAULTS).sdc $(OPENROAD) flow/check_global.tcl \
		> $(LOG_DIR)/check_global_fault.log 2>&1; then \
		echo "check_global passed the faulty design"; exit 1; \
	fi
	@for expected in "rpt_vallid' not found" "check_setup is not clean" "overlaps" "is not on a supply net"; do \
		grep -q "^FAIL: .*$$expected" $(LOG_DIR)/check_global_fault.log || \
			{ tail -20 $(LOG_DIR)/check_global_fault.log; echo "check_global missed: $$expected"; exit 1; }; \
	done
	@grep '^FAIL' $(LOG_DIR)/check_global_fault.log
	@echo "check_global rejects each fault as expected"

FLOORPLAN_CHECK_DB ?= $(GLOBAL_PLACE)

check-floorplan: $(FLOORPLAN_CHECK_DB)
	$(call run_stage,check_floorplan,env CHECK_DB=$(FLOORPLAN_CHECK_DB) $(OPENROAD) scripts/check_floorplan.tcl)
	@grep -E '^(PASS|FAIL|check_floorplan)' $(LOG_DIR)/check_floorplan.log

# The check must reject a copy of the design with one memory turned away from its channel.
check-floorplan-selftest: $(GLOBAL_PLACE)
	$(call run_stage,fault_flipped_macro,env FAULT_IN=$(GLOBAL_PLACE) FAULT_OUT=$(BUILD_DIR)/faults/flipped_macro.def \
		$(OPENROAD) tests/faults/flipped_macro.tcl)
	@if env CHECK_DB=$(BUILD_DIR)/faults/flipped_macro.def $(OPENROAD) scripts/check_floorplan.tcl \
		> $(LOG_DIR)/check_floorplan_fault.log 2>&1; then \
		echo "check_floorplan passed a flipped memory"; exit 1; \
	fi
	@grep -q '^FAIL: orientation' $(LOG_DIR)/check_floorplan_fault.log || \
		{ tail -20 $(LOG_DIR)/check_floorplan_fault.log; echo "check_floorplan failed for another reason"; exit 1; }
	@grep '^FAIL' $(LOG_DIR)/check_floorplan_fault.log
	@echo "check_floorplan rejects the flipped memory as expected"

signoff-early: $(GLOBAL_PLACE)
	signoff run signoff/$(DESIGN).toml --early $(GLOBAL_PLACE)

signoff-bench:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,mutants,coverage --out $(BUILD_DIR)/signoff/bench

# The testbench must reject a beam interval of 31 profile terms and accept one of 30. The beams run holds an
# interval of 22 terms, and +terms_preload starts every count that many terms up.
TERMS_LOG = build/bench/run.test=beams,seed=2,terms_preload=9.log

bench-selftest:
	@tests/run_bench.sh +test=beams +seed=2 +terms_preload=8 || \
		{ echo "the testbench rejected a beam interval of 30 profile terms"; exit 1; }
	@rm -f "$(TERMS_LOG)"
	@if tests/run_bench.sh +test=beams +seed=2 +terms_preload=9; then \
		echo "the testbench passed a beam interval of 31 profile terms"; exit 1; \
	fi
	@grep -q '^BENCH FAIL occasion . takes 31 profile terms' "$(TERMS_LOG)" || \
		{ tail -5 "$(TERMS_LOG)"; echo "the testbench failed for another reason"; exit 1; }
	@echo "the testbench rejects 31 profile terms as expected"

# whole sign-off on the final layout, then the own checks
# The checks run even when sign-off fails, and the target fails if either did.
signoff: $(FINAL) $(VIEWS)
	@status=0; \
	signoff run signoff/$(DESIGN).toml $(SIGNOFF_ARGS) --out $(BUILD_DIR)/signoff/full || status=1; \
	$(MAKE) --no-print-directory -k $(OWN_CHECKS) check-floorplan || status=1; \
	exit $$status

ci-flow: check-global check-global-selftest check-floorplan check-floorplan-selftest

ci: signoff-bench bench-selftest ci-flow signoff-early

clean:
	rm -rf $(BUILD_DIR)

FORCE:
