# PLACE AND ROUTE THROUGH PLACEMENT

PNR_THREADS ?= 8
TECH_DIR ?= build/tech
BANK_DIR ?= build/ccu_bank
TOP_DIR ?= build/ccu_top
BANK_NETLIST ?= $(BANK_DIR)/synth.v
TOP_NETLIST ?= $(TOP_DIR)/synth.v
BANK_SDC ?= constraints/ccu_bank.sdc
TOP_SDC ?= constraints/ccu_top.sdc
BANK_VIEW_SDC ?= $(BANK_DIR)/views/ccu_bank_view.sdc

PNR_STAGES := flow/stages/load.tcl flow/stages/common.tcl flow/stages/scan.tcl
BANK_SETUP := $(call content,flow/ccu_bank/setup.tcl) $(TECH_DIR)/tech.tcl
TOP_SETUP := $(call content,flow/ccu_top/setup.tcl) $(TECH_DIR)/tech.tcl
BANK_VIEWS := $(BANK_DIR)/views/ccu_bank.lef $(BANK_DIR)/views/ccu_bank_ss.lib \
	$(BANK_DIR)/views/ccu_bank_tt.lib $(BANK_DIR)/views/ccu_bank_ff.lib

# THREADS OF EACH STAGE
# A stage repeats exactly only at the same thread count, so each stage's
# count is pinned here; PNR_THREADS serves the stages not listed. The counts
# fit 'make -j3 signoff' on the 15 cores of the build machine, where these
# stages run side by side: the bank's first route (11) with the top's
# placement (4); the bank's post-route rounds (5) with the top's tree,
# routing and first round (8 to 10); the bank's sign-off (SIGNOFF_CORES) with
# the top's post-route rounds. Other stages run alone or beside short ones.
THREADS_ccu_bank_4_cts := 8
THREADS_ccu_bank_5_route := 11
THREADS_ccu_bank_5_2_eco := 6
THREADS_ccu_bank_5_3_eco := 4
THREADS_ccu_bank_6_final := 4
THREADS_ccu_top_2_floorplan := 4
THREADS_ccu_top_3_1_global_place := 4
THREADS_ccu_top_3_place := 4
THREADS_ccu_top_4_cts := 3
THREADS_ccu_top_5_route := 9
THREADS_ccu_top_5_2_eco := 9
# Timing models and extraction run on one or two threads whatever they get,
# and several of them run side by side.
$(foreach stage,views_lef views_ss views_tt views_ff,$(eval THREADS_ccu_bank_$(stage) := 2))
$(foreach block,ccu_bank ccu_top,$(foreach stage,5_route 5_2_eco,$(eval THREADS_$(block)_$(stage)_extract := 2)))
stage_threads = $(or $(THREADS_$(1)_$(2)),$(PNR_THREADS))

# Each session appends its name, thread count, start, end and exit status
# to the run's stage time list (scripts/stage_time.sh), which the run
# records read.
STAGE_TIMES := $(BUILD)/stage_times.txt
TIMED = scripts/stage_time.sh $(STAGE_TIMES)

# One OpenROAD session per stage, niced, with a fixed thread count. Extra
# settings go in as an argument, since a target's own variables would pass
# down to every stage that make builds on the way.
# $(1) block, $(2) stage script, $(3) log name, $(4) netlist, $(5) SDC,
# $(6) bank views folder (default: placed views), $(7) extra environment,
# $(8) stage whose thread count the session takes (default: the log name)
pnr_command = $(TIMED) $(1)/$(3) $(call stage_threads,$(1),$(or $(8),$(3))) env BLOCK=$(1) BUILD_DIR=$(BUILD_$(1)) \
	TECH_DIR=$(TECH_DIR) FLOW_DIR=flow THREADS=$(call stage_threads,$(1),$(or $(8),$(3))) NETLIST=$(4) SDC=$(5) \
	BANK_VIEWS=$(or $(6),$(BANK_DIR)/views) $(7) \
	nice openroad -no_init -no_splash -threads $(call stage_threads,$(1),$(or $(8),$(3))) -exit $(2) \
	> $(BUILD_$(1))/logs/$(3).log 2>&1 \
	|| { tail -n 40 $(BUILD_$(1))/logs/$(3).log; echo "pnr: $(1) $(3) failed, see $(BUILD_$(1))/logs/$(3).log"; exit 1; }

define pnr_session
	@mkdir -p $(BUILD_$(1))/logs
	@echo "pnr: $(1) $(3) at $(call stage_threads,$(1),$(3)) threads"
	@$(call pnr_command,$(1),$(2),$(3),$(4),$(5),$(6),$(7))
endef
BUILD_ccu_bank := $(BANK_DIR)
BUILD_ccu_top := $(TOP_DIR)

.PHONY: floorplan-bank global-place-bank place-bank views-bank floorplan-top global-place-top place-top \
	check-floorplan-bank check-floorplan-top check-floorplan-case check-flow-case check-swap-case images-pnr ci-flow

floorplan-bank: $(BANK_DIR)/2_floorplan.odb
global-place-bank: $(BANK_DIR)/3_1_global_place.odb
place-bank: $(BANK_DIR)/3_place.odb
views-bank: $(BANK_VIEWS)
floorplan-top: $(TOP_DIR)/2_floorplan.odb
global-place-top: $(TOP_DIR)/3_1_global_place.odb
place-top: $(TOP_DIR)/3_place.odb

# CCU_BANK
$(BANK_DIR)/2_floorplan.odb: $(BANK_NETLIST) $(call content,$(BANK_SDC) $(PNR_STAGES)) $(BANK_SETUP) \
		$(call content,flow/stages/floorplan.tcl flow/stages/pdn.tcl flow/ccu_bank/floorplan.tcl flow/ccu_bank/pdn.tcl)
	$(call pnr_session,ccu_bank,flow/stages/floorplan.tcl,2_floorplan,$(BANK_NETLIST),$(BANK_SDC))

$(BANK_DIR)/3_1_global_place.odb: $(BANK_DIR)/2_floorplan.odb $(call content,flow/stages/global_place.tcl)
	$(call pnr_session,ccu_bank,flow/stages/global_place.tcl,3_1_global_place,,$(BANK_SDC))

$(BANK_DIR)/3_place.odb: $(BANK_DIR)/3_1_global_place.odb $(call content,flow/stages/place.tcl)
	$(call pnr_session,ccu_bank,flow/stages/place.tcl,3_place,,$(BANK_SDC))

# Abstract and timing models of the placed bank, one corner per session. The
# models come from the functional constraints without the clock port's driving
# cell, which the top's own tree replaces.
$(BANK_DIR)/views/ccu_bank_view.sdc: $(call content,constraints/ccu_bank_func.sdc)
	@mkdir -p $(@D)
	@test "$$(grep -c 'set_driving_cell.*\[get_ports clk\]' constraints/ccu_bank_func.sdc)" = 1 \
		|| { echo "pnr: expected one driving cell line for clk in constraints/ccu_bank_func.sdc"; exit 1; }
	grep -v 'set_driving_cell.*\[get_ports clk\]' constraints/ccu_bank_func.sdc > $@

$(BANK_DIR)/views/ccu_bank.lef: $(BANK_DIR)/3_place.odb $(BANK_VIEW_SDC) $(call content,flow/stages/views.tcl)
	$(call pnr_session,ccu_bank,flow/stages/views.tcl,views_lef,,$(BANK_VIEW_SDC))

# Static pattern rules, so the views are explicit targets and their content
# stamps find the rule that makes them.
$(filter %.lib,$(BANK_VIEWS)): $(BANK_DIR)/views/ccu_bank_%.lib: $(BANK_DIR)/3_place.odb $(BANK_VIEW_SDC) $(call content,flow/stages/views.tcl)
	$(call pnr_session,ccu_bank,flow/stages/views.tcl,views_$*,,$(BANK_VIEW_SDC),,VIEW_CORNER=$*)

# CCU_TOP
$(TOP_DIR)/2_floorplan.odb: $(TOP_NETLIST) $(call content,$(TOP_SDC) $(PNR_STAGES) $(BANK_VIEWS)) $(TOP_SETUP) \
		$(call content,flow/stages/floorplan.tcl flow/stages/pdn.tcl flow/ccu_top/floorplan.tcl flow/ccu_top/pdn.tcl)
	$(call pnr_session,ccu_top,flow/stages/floorplan.tcl,2_floorplan,$(TOP_NETLIST),$(TOP_SDC))

$(TOP_DIR)/3_1_global_place.odb: $(TOP_DIR)/2_floorplan.odb $(call content,flow/stages/global_place.tcl)
	$(call pnr_session,ccu_top,flow/stages/global_place.tcl,3_1_global_place,,$(TOP_SDC))

$(TOP_DIR)/3_place.odb: $(TOP_DIR)/3_1_global_place.odb $(call content,flow/stages/place.tcl)
	$(call pnr_session,ccu_top,flow/stages/place.tcl,3_place,,$(TOP_SDC))

# FLOORPLAN CHECK
# $(1) block, $(2) floorplan database, $(3) placed database, $(4) report
define floorplan_check
	@mkdir -p $(dir $(4))
	env BLOCK=$(1) FLOORPLAN_DB=$(2) PLACED_DB=$(3) BANK_VIEWS=$(BANK_DIR)/views \
		openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > $(4) 2>&1 \
		|| { grep -E "^(FAIL|floorplan)|rror" $(4); exit 1; }
	@grep -E "^floorplan" $(4)
endef

check-floorplan-bank: $(BANK_DIR)/2_floorplan.odb $(BANK_DIR)/3_place.odb
	$(call floorplan_check,ccu_bank,$(BANK_DIR)/2_floorplan.odb,$(BANK_DIR)/3_place.odb,$(BANK_DIR)/reports/check_floorplan.rpt)

check-floorplan-top: $(TOP_DIR)/2_floorplan.odb $(TOP_DIR)/3_place.odb
	$(call floorplan_check,ccu_top,$(TOP_DIR)/2_floorplan.odb,$(TOP_DIR)/3_place.odb,$(TOP_DIR)/reports/check_floorplan.rpt)

# A spoiled copy of the placed bank must be refused, each spoilt item by name,
# or the check is not working.
FLOORPLAN_CASE_DIR := build/flowb/floorplan_case
check-floorplan-case: $(BANK_DIR)/2_floorplan.odb $(BANK_DIR)/3_place.odb tests/cases/floorplan_bad.tcl scripts/check_floorplan.tcl
	@mkdir -p $(FLOORPLAN_CASE_DIR)
	env GOOD_DB=$(BANK_DIR)/3_place.odb BAD_DB=$(FLOORPLAN_CASE_DIR)/bad.odb \
		openroad -no_init -no_splash -exit tests/cases/floorplan_bad.tcl > $(FLOORPLAN_CASE_DIR)/spoil.log 2>&1
	@if env BLOCK=ccu_bank FLOORPLAN_DB=$(BANK_DIR)/2_floorplan.odb PLACED_DB=$(FLOORPLAN_CASE_DIR)/bad.odb \
		openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > $(FLOORPLAN_CASE_DIR)/check.rpt 2>&1; then \
		echo "check_floorplan passed a spoiled floorplan"; exit 1; fi
	@for item in macros:orientation pins:clock scan:chain; do \
		grep -q "^FAIL  $$item" $(FLOORPLAN_CASE_DIR)/check.rpt \
			|| { echo "check_floorplan missed $$item"; exit 1; }; done
	@echo "check_floorplan refused the spoiled floorplan: $$(grep -c '^FAIL' $(FLOORPLAN_CASE_DIR)/check.rpt) items"

# LAYOUT PICTURES
PYTHON_EXE ?= python3
# Pictures of any stage's database, for the run records: supply grid and
# cells (STAGE.png), or cells and the routed clock tree (STAGE_clock.png).
define stage_image
$(1)/%.png: $(1)/%.odb scripts/layout_shapes.tcl scripts/layout_image.py
	env IMAGE_DB=$$< IMAGE_SHAPES=$(1)/$$*.shapes openroad -no_init -no_splash -exit scripts/layout_shapes.tcl > $(1)/logs/image.log 2>&1
	$$(PYTHON_EXE) scripts/layout_image.py $(1)/$$*.shapes $$@

$(1)/%_clock.png: $(1)/%.odb scripts/layout_shapes.tcl scripts/layout_image.py
	env IMAGE_KIND=clock IMAGE_DB=$$< IMAGE_SHAPES=$(1)/$$*_clock.shapes openroad -no_init -no_splash -exit scripts/layout_shapes.tcl > $(1)/logs/image_clock.log 2>&1
	$$(PYTHON_EXE) scripts/layout_image.py $(1)/$$*_clock.shapes $$@
endef
$(foreach dir,$(BANK_DIR) $(TOP_DIR),$(eval $(call stage_image,$(dir))))

images-pnr: $(BANK_DIR)/3_place.png $(TOP_DIR)/3_place.png

# CI
# The bank through global placement, with its constraint, macro and supply
# checks, and on through legalization, so that the floorplan check sees legal
# cells around the macros. The checks then run on their bad inputs too.
ci-flow: check-floorplan-bank check-floorplan-case check-flow-case check-swap-case

# A constraint that matches nothing must stop the flow when it is read.
FLOW_CASE_DIR := build/flowb/flow_case
check-flow-case: $(BANK_NETLIST) tests/cases/unmatched_constraint.sdc $(PNR_STAGES) flow/stages/floorplan.tcl
	@mkdir -p $(FLOW_CASE_DIR)/logs
	@if env BLOCK=ccu_bank BUILD_DIR=$(FLOW_CASE_DIR) TECH_DIR=$(TECH_DIR) FLOW_DIR=flow THREADS=$(PNR_THREADS) \
		NETLIST=$(BANK_NETLIST) SDC=tests/cases/unmatched_constraint.sdc \
		openroad -no_init -no_splash -exit flow/stages/floorplan.tcl > $(FLOW_CASE_DIR)/logs/floorplan.log 2>&1; then \
		echo "the flow accepted a constraint that matches nothing"; exit 1; fi
	@grep -q "FLW-0001.*no_such_port" $(FLOW_CASE_DIR)/logs/floorplan.log \
		|| { echo "the flow failed, but not on the unmatched constraint"; tail -5 $(FLOW_CASE_DIR)/logs/floorplan.log; exit 1; }
	@echo "the flow refused the unmatched constraint"

# The post-route swap round keeps every wire and must stop when a net's pins
# change: a flavour swap on the placed bank passes its check, a moved cell
# must be refused.
SWAP_CASE_DIR := build/flowb/swap_case
check-swap-case: $(BANK_DIR)/3_place.odb tests/cases/swap_changed_net.tcl flow/stages/common.tcl
	@mkdir -p $(SWAP_CASE_DIR)
	@if env GOOD_DB=$(BANK_DIR)/3_place.odb FLOW_DIR=flow \
		openroad -no_init -no_splash -exit tests/cases/swap_changed_net.tcl > $(SWAP_CASE_DIR)/case.log 2>&1; then \
		echo "the swap round's check passed a moved cell"; exit 1; fi
	@grep -q "^swap-case: .* swapped to LVT, every net kept" $(SWAP_CASE_DIR)/case.log \
		|| { echo "the swap round's check refused a flavour swap"; tail -5 $(SWAP_CASE_DIR)/case.log; exit 1; }
	@grep -q "FLW-0104" $(SWAP_CASE_DIR)/case.log \
		|| { echo "the swap case failed, but not on the check"; tail -5 $(SWAP_CASE_DIR)/case.log; exit 1; }
	@echo "the swap round's check refused a moved cell: $$(grep -o 'changed [0-9]* nets' $(SWAP_CASE_DIR)/case.log)"
