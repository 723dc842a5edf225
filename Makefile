SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.SECONDEXPANSION:
.DEFAULT_GOAL := all

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
THREADS ?= 4
# Cores of each signoff run
CI_CORES ?= 4
NICE := nice -n 10
PYTHON ?= python3

BUILD := build
STAMPS := $(BUILD)/stamps
LEVELS := ccu_bank ccu_top

.PHONY: all tech synth validate early vt-mix vt-mix-case short-edges-case ci ci-signoff signoff FORCE
all: synth

# CONTENT STAMPS
# A stage depends on build/stamps/STAGE.sha256, which is rewritten only when
# the checksum of the stage's inputs and settings changes. Dates do not
# count, so a fresh checkout over a kept build folder redoes nothing.
$(STAMPS)/%.sha256: FORCE
	@mkdir -p $(@D)
	@{ printf '%s\n' '$(SETTINGS_$*)'; sha256sum $(sort $(INPUTS_$*)); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $* changed"; fi

FORCE:

# Source files of later stages get one content stamp each, so a stage can
# list its scripts as $(call content,FILES) and is redone only when one of
# them changes.
content = $(patsubst %,$(STAMPS)/file/%.sha256,$(1))

$(STAMPS)/file/%.sha256: % FORCE
	@mkdir -p $(@D)
	@sha256sum $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# TECHNOLOGY
TECH_DIR := $(BUILD)/tech
TECH_SETUP := $(TECH_DIR)/tech.tcl
INPUTS_tech := flow/tech/setup.tcl \
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_[LR]VT_*_nldm_2*) \
  $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_[LR]_1x_220121a.lef $(PLATFORM_DIR)/gds/asap7sc7p5t_28_[LR]_220121a.gds) \
  $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
  $(PLATFORM_DIR)/KLayout/asap7.lyt $(PLATFORM_DIR)/KLayout/asap7.lyp \
  $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/rcx_patterns.rules $(PLATFORM_DIR)/openRoad/make_tracks.tcl
SETTINGS_tech := $(PLATFORM_DIR)

tech: $(TECH_SETUP)

$(TECH_SETUP): $(STAMPS)/tech.sha256
	$(NICE) tclsh flow/tech/setup.tcl $(PLATFORM_DIR) $(TECH_DIR)

# SYNTHESIS
# RTL file lists come from each level's design description, without the
# simulation models of the macros.
design_files = $(filter %.v,$(filter-out rtl/macros/%,$(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json 2>/dev/null)))
RTL_ccu_bank := $(or $(call design_files,ccu_bank),$(filter-out rtl/ccu_top%,$(wildcard rtl/*.v)))
RTL_ccu_top := $(or $(call design_files,ccu_top),$(wildcard rtl/*.v))
BLACKBOXES_ccu_bank :=
BLACKBOXES_ccu_top := ccu_bank
SYNTH_DELAY_PS ?= 1000

synth: $(foreach level,$(LEVELS),$(BUILD)/$(level)/synth.v)

define synth_level
INPUTS_synth_$(1) := flow/synth/synth.tcl flow/synth/timing.tcl constraints/$(1)_func.sdc \
  $(TECH_SETUP) $(STAMPS)/tech.sha256 $$(RTL_$(1)) $(wildcard rtl/*.vh)
SETTINGS_synth_$(1) := $(1) $$(RTL_$(1)) bb=$$(BLACKBOXES_$(1)) delay=$(SYNTH_DELAY_PS)

$(STAMPS)/synth_$(1).sha256: $(TECH_SETUP)

$(BUILD)/$(1)/synth.v: $(STAMPS)/synth_$(1).sha256
	@mkdir -p $$(@D)
	scripts/stage_time.sh $(BUILD)/stage_times.txt $(1)/synth $(THREADS) \
	  env SYNTH_TOP=$(1) SYNTH_OUT=$$(@D) SYNTH_FILES="$$(RTL_$(1))" SYNTH_BLACKBOXES="$$(BLACKBOXES_$(1))" \
	  SYNTH_DELAY_PS=$(SYNTH_DELAY_PS) SYNTH_THREADS=$(THREADS) TECH_SETUP=$(TECH_SETUP) \
	  $(NICE) yosys -q -l $$(@D)/synth.log -c flow/synth/synth.tcl > /dev/null
	SYNTH_TOP=$(1) SYNTH_OUT=$$(@D) SYNTH_SDC=constraints/$(1)_func.sdc SYNTH_BLOCK_LIBS= TECH_SETUP=$(TECH_SETUP) \
	  $(NICE) sta -no_splash -exit flow/synth/timing.tcl > $$(@D)/synth_timing.log 2>&1
	@grep -E " cells$$$$|Chip area" $$(@D)/synth_cells.txt
	@grep -E "^wns|^tns" $$(@D)/synth_timing.txt

synth-$(1): $(BUILD)/$(1)/synth.v
.PHONY: synth-$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call synth_level,$(level))))

# VT MIX
# Each level is read from its netlist unless the flow names a database in
# VT_MIX_INPUT_<level>.
VT_MIX_INPUT_ccu_bank ?= $(BUILD)/ccu_bank/synth.v
VT_MIX_INPUT_ccu_top ?= $(BUILD)/ccu_top/synth.v

vt-mix: $$(foreach level,$(LEVELS),$$(VT_MIX_INPUT_$$(level)))
	$(PYTHON) scripts/vt_mix.py --report $(BUILD)/vt_mix.rpt $(foreach level,$(LEVELS),$(level)=$(VT_MIX_INPUT_$(level)))

# The bad netlist must be refused, or the check is not working.
vt-mix-case:
	@if $(PYTHON) scripts/vt_mix.py bad=tests/cases/vt_mix_slvt.v; then echo "vt-mix-case: vt_mix passed a netlist with SLVT cells"; exit 1; fi
	@echo "vt-mix-case: the netlist with SLVT cells was refused"

# SHORT EDGES
# signoff/decks/short_edges.drc runs inside each level's sign-off (decks.own).
# Here it reads a layout with one gap under the minimum of each class and
# one with every gap at the minimum, and must mark exactly the former.
SHORT_EDGES_CASE := $(abspath $(BUILD))/checks/short_edges_case
short-edges-case: signoff/decks/short_edges.drc tests/cases/short_edges_layout.py scripts/short_edges_case.py
	@mkdir -p $(SHORT_EDGES_CASE)
	@for variant in bad at; do \
		klayout -b -r tests/cases/short_edges_layout.py -rd variant=$$variant -rd out=$(SHORT_EDGES_CASE)/$$variant.gds \
			> $(SHORT_EDGES_CASE)/$$variant.log 2>&1 || { cat $(SHORT_EDGES_CASE)/$$variant.log; exit 1; }; \
		rm -f $(SHORT_EDGES_CASE)/$$variant.lyrdb; \
		klayout -b -r signoff/decks/short_edges.drc -rd input=$(SHORT_EDGES_CASE)/$$variant.gds -rd top_cell=short_edges_case \
			-rd report=$(SHORT_EDGES_CASE)/$$variant.lyrdb >> $(SHORT_EDGES_CASE)/$$variant.log 2>&1 \
			|| { cat $(SHORT_EDGES_CASE)/$$variant.log; exit 1; }; \
	done
	$(PYTHON) scripts/short_edges_case.py $(SHORT_EDGES_CASE)/bad.lyrdb $(SHORT_EDGES_CASE)/at.lyrdb

# SIGN-OFF
# The early runs read the bank's placed database, which the flow builds, and
# the top's synthesized netlist, since the top is not placed in CI.
EARLY_INPUT_ccu_bank ?= $(BUILD)/ccu_bank/3_place.odb
EARLY_INPUT_ccu_top ?= $(BUILD)/ccu_top/synth.v

validate:
	@for level in $(LEVELS); do signoff validate signoff/$$level.toml; done

early: $(foreach level,$(LEVELS),early-$(level))

# Partial runs keep their own folders, so the bank's whole run, which the top
# reads, is never overwritten.
ci-signoff:
	@for level in $(LEVELS); do signoff run signoff/$$level.toml -j $(CI_CORES) --only lock,design,bench --out $(BUILD)/ci/$$level; done

# Sources that a level's run reads. The pending list only turns a FAIL
# into OPEN, so an edit of it does not redo the runs.
SIGNOFF_SOURCES := $(sort $(wildcard rtl/*.v rtl/*.vh rtl/macros/*.v tb/* designs/*.json constraints/*.sdc \
	signoff/*.toml))

# Cores of each level's run in 'make -j3 signoff': the bank's runs beside the
# top's post-route rounds (9 threads), the top's alone.
SIGNOFF_CORES_ccu_bank ?= 5
SIGNOFF_CORES_ccu_top ?= 14
define signoff_level
early-$(1): $$$$(EARLY_INPUT_$(1))
	signoff run signoff/$(1).toml -j $(CI_CORES) --early $$(EARLY_INPUT_$(1)) --out $(BUILD)/early/$(1)

# The verdict's exit status is kept, so the top and the own scripts still
# run after a failing level, and the signoff target fails at the end. A
# level's run is redone when its layout or a source that it reads changes.
signoff-$(1): $(BUILD)/signoff/$(1).status

$(BUILD)/signoff/$(1).status: $(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.gds $$(call content,$$(SIGNOFF_SOURCES))
	@mkdir -p $(BUILD)/signoff
	status=0; scripts/stage_time.sh $(BUILD)/stage_times.txt signoff/$(1) $(SIGNOFF_CORES_$(1)) \
		signoff run signoff/$(1).toml -j $(SIGNOFF_CORES_$(1)) $(SIGNOFF_RECORD) || status=$$$$?; \
		echo $$$$status > $$@

.PHONY: early-$(1) signoff-$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call signoff_level,$(level))))

# The top's run reads the bank's own run, so the bank goes first. The own
# scripts cover what the command does not measure: flat timing, clock
# insertion and skew over both levels, the IR sum, scan shift, the four-state
# reset, the Vt mix and the starting utilization and outline of each level.
# The record check compares a run's main figures with runs/signoff.csv.
# After a change that moves them on purpose, run with SIGNOFF_RECORD=--record
# and commit the file.
SIGNOFF_RECORD ?=
OWN_CHECKS := flat-timing flat-timing-case ir-sum ir-sum-case scan-shift scan-shift-case \
	xcheck xcheck-case vt-mix vt-mix-case check-floorplan-bank check-floorplan-top \
	compare-views compare-views-case short-edges-case
FINAL_NETLISTS := $(foreach level,$(LEVELS),VT_MIX_INPUT_$(level)=$(BUILD)/$(level)/final.v)
# The top's run also reads the bank's final views, which nothing else of
# the top's chain asks for (run C2's top sign-off started without them).
$(BUILD)/signoff/ccu_top.status: $(BUILD)/signoff/ccu_bank.status \
	$(foreach view,ccu_bank.lef ccu_bank_ss.lib ccu_bank_tt.lib ccu_bank_ff.lib,$(BUILD)/ccu_bank/views_final/$(view))
signoff: signoff-ccu_top
	@failed=""; \
	for level in $(LEVELS); do \
		test "$$(cat $(BUILD)/signoff/$$level.status 2>/dev/null)" = 0 || failed="$$failed $$level"; \
	done; \
	for check in $(OWN_CHECKS); do \
		status=0; scripts/stage_time.sh $(BUILD)/stage_times.txt check/$$check 1 \
			$(MAKE) --no-print-directory $$check $(FINAL_NETLISTS) > $(BUILD)/signoff/$$check.log 2>&1 || status=$$?; \
		echo "signoff: $$check exit $$status"; \
		test $$status = 0 || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed (logs in $(BUILD)/signoff)"; exit 1; fi; \
	echo "signoff: every level and own check passed"

# CI
# Function, coverage, mutants, the bank's flow through placement and the early
# constraint runs. Run with make -j so the long items overlap.

ci-mutants: $(foreach level,$(LEVELS),ci-mutants-$(level))

ci-mutants-%:
	signoff run signoff/$*.toml -j $(CI_CORES) --only mutants --out $(BUILD)/ci/mutants_$*

ci-coverage: $(foreach level,$(LEVELS),ci-coverage-$(level))

ci-coverage-%:
	signoff run signoff/$*.toml -j $(CI_CORES) --only coverage --out $(BUILD)/ci/coverage_$*

ci: vt-mix-case ir-sum-case compare-views-case short-edges-case validate vt-mix ci-signoff ci-mutants ci-coverage ci-flow early xcheck xcheck-case
	@echo "ci: every item passed"

.PHONY: ci-mutants ci-coverage

# PLACE AND ROUTE, PROTOCOL MODELS
-include flow/pnr.mk
-include flow/route.mk
-include flow/checks.mk
-include flow/signoff.mk
-include flow/handoff.mk
-include model/model.mk
