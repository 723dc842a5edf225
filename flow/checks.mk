# FOUR-STATE RESET CHECK AND SCAN SHIFT SIMULATION

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BANK_DIR ?= build/ccu_bank
TOP_DIR ?= build/ccu_top
CHECKS_DIR := build/checks
SRAM_MODEL := rtl/macros/fakeregfile_128x64.v
CHECKS_NICE := nice -n 10

.PHONY: xcheck xcheck-bank xcheck-top xcheck-case scan-shift scan-shift-bank scan-shift-top scan-shift-case

# XCHECK
# Icarus runs the RTL of each level from an unknown start through its resets
# and fails on any unknown control output. The kit's clock gate is replaced
# by our own behavioural model of it.
XCHECK_FILES_ccu_bank = $(RTL_ccu_bank)
XCHECK_FILES_ccu_top = $(RTL_ccu_top)

# $(1) testbench, $(2) RTL files, $(3) folder
define xcheck_sim
	@mkdir -p $(3)
	iverilog -g2012 -I rtl -s $(basename $(notdir $(1))) -o $(3)/sim.vvp \
		$(1) scripts/xcheck_icg.v scripts/xcheck_dff.v $(SRAM_MODEL) $(2) > $(3)/compile.log 2>&1 \
		|| { cat $(3)/compile.log; echo "xcheck: $(1) does not compile"; exit 1; }
	timeout 600 $(CHECKS_NICE) vvp -n $(3)/sim.vvp > $(3)/sim.log 2>&1 \
		|| { tail -n 20 $(3)/sim.log; echo "xcheck: the simulation in $(3) did not finish"; exit 1; }
endef

# $(1) level, $(2) folder
define xcheck_verdict
	@grep -E "^XCHECK (FAIL|ccu_)" $(2)/sim.log || true
	@if grep -qx "XCHECK PASS" $(2)/sim.log && ! grep -q "^XCHECK FAIL" $(2)/sim.log; then \
		echo "xcheck: $(1) PASS"; else echo "xcheck: $(1) FAIL, see $(2)/sim.log"; exit 1; fi
endef

xcheck: xcheck-bank xcheck-top

xcheck-bank:
	$(call xcheck_sim,scripts/xcheck_bank_tb.v,$(XCHECK_FILES_ccu_bank),$(CHECKS_DIR)/xcheck_ccu_bank)
	$(call xcheck_verdict,ccu_bank,$(CHECKS_DIR)/xcheck_ccu_bank)

xcheck-top:
	$(call xcheck_sim,scripts/xcheck_top_tb.v,$(XCHECK_FILES_ccu_top),$(CHECKS_DIR)/xcheck_ccu_top)
	$(call xcheck_verdict,ccu_top,$(CHECKS_DIR)/xcheck_ccu_top)

# A copy of the bank whose msg_victim flop has lost its reset must be refused,
# with that output named, or the check is not working.
XCHECK_CASE_DIR := $(CHECKS_DIR)/xcheck_case
xcheck-case:
	@mkdir -p $(XCHECK_CASE_DIR)
	sed -f tests/cases/xcheck_unreset.sed rtl/ccu_bank.v > $(XCHECK_CASE_DIR)/ccu_bank.v
	@test "$$(diff rtl/ccu_bank.v $(XCHECK_CASE_DIR)/ccu_bank.v | grep -c '^[<>]')" = 1 \
		|| { echo "xcheck-case: the patch must remove exactly one line of rtl/ccu_bank.v"; exit 1; }
	$(call xcheck_sim,scripts/xcheck_bank_tb.v,$(filter-out rtl/ccu_bank.v,$(XCHECK_FILES_ccu_bank)) $(XCHECK_CASE_DIR)/ccu_bank.v,$(XCHECK_CASE_DIR))
	@if grep -qx "XCHECK PASS" $(XCHECK_CASE_DIR)/sim.log; then \
		echo "xcheck-case: the bank with an unreset msg_victim passed"; exit 1; fi
	@grep -q "^XCHECK FAIL .* ccu_bank.msg_victim = x" $(XCHECK_CASE_DIR)/sim.log \
		|| { tail -n 5 $(XCHECK_CASE_DIR)/sim.log; echo "xcheck-case: failed, but not on msg_victim"; exit 1; }
	@echo "xcheck-case: the bank with an unreset msg_victim was refused"

# SCAN SHIFT
# Each final database is written out as a netlist and shifted through every
# chain with the kit's cell models. SCAN_DB_<level> can name an earlier
# database of the level. The top is shifted with each bank as one stage per
# chain, which covers its own chains and its wiring of the bank chains in
# about three minutes. SCAN_SHIFT_BANKS=netlist puts the bank's netlist in every bank
# instead, which takes five times as long.
SCAN_KIT_MODELS := $(PLATFORM_DIR)/verilog/stdcell
SCAN_DB_ccu_bank ?= $(BANK_DIR)/final.odb
SCAN_DB_ccu_top ?= $(TOP_DIR)/final.odb
SCAN_BANKS := u_bank0:0 u_bank1:2 u_bank2:4 u_bank3:6
SCAN_SHIFT_BANKS ?= one-stage
SCAN_SHIFT_TIMEOUT ?= $(if $(filter netlist,$(SCAN_SHIFT_BANKS)),3600,900)
SCAN_TOP_BANKS = $(if $(filter netlist,$(SCAN_SHIFT_BANKS)),\
	$(foreach bank,$(SCAN_BANKS),--chains $(BANK_DIR)/scan_chains.txt:$(bank)),\
	$(foreach bank,$(SCAN_BANKS),--one-stage $(bank):clk))

# $(1) level, $(2) database
define scan_netlist
$(CHECKS_DIR)/scan_$(1)/netlist.v: $(2) scripts/scan_shift.tcl
	@mkdir -p $$(@D)
	env SCAN_DB=$(2) SCAN_NETLIST=$$@ $(CHECKS_NICE) openroad -no_init -no_splash -threads 1 -exit scripts/scan_shift.tcl \
		> $$(@D)/netlist.log 2>&1 || { tail -n 20 $$(@D)/netlist.log; rm -f $$@; exit 1; }
endef
$(eval $(call scan_netlist,ccu_bank,$(SCAN_DB_ccu_bank)))
$(eval $(call scan_netlist,ccu_top,$(SCAN_DB_ccu_top)))

# $(1) top, $(2) netlists and chains, $(3) folder
define scan_shift_run
	$(CHECKS_NICE) python3 scripts/scan_shift.py --top $(1) $(2) --macro-model $(SRAM_MODEL) \
		--kit-models $(SCAN_KIT_MODELS) --timeout $(SCAN_SHIFT_TIMEOUT) --work $(3)
endef

scan-shift: scan-shift-bank scan-shift-top

scan-shift-bank: $(CHECKS_DIR)/scan_ccu_bank/netlist.v $(BANK_DIR)/scan_chains.txt scripts/scan_shift.py
	$(call scan_shift_run,ccu_bank,--netlist $< --chains $(BANK_DIR)/scan_chains.txt,$(CHECKS_DIR)/scan_ccu_bank)

scan-shift-top: $(CHECKS_DIR)/scan_ccu_top/netlist.v $(CHECKS_DIR)/scan_ccu_bank/netlist.v $(TOP_DIR)/scan_chains.txt \
		$(BANK_DIR)/scan_chains.txt scripts/scan_shift.py
	$(call scan_shift_run,ccu_top,--netlist $< --netlist $(CHECKS_DIR)/scan_ccu_bank/netlist.v \
		--chains $(TOP_DIR)/scan_chains.txt $(SCAN_TOP_BANKS),$(CHECKS_DIR)/scan_ccu_top_$(SCAN_SHIFT_BANKS))

# A copy of the placed bank with chain 0's output cut and one flop left out of
# chain 1 must fail on both chains, or the check is not working. The placed
# bank is enough here, and CI builds no further.
SCAN_CASE_DIR := $(CHECKS_DIR)/scan_case
scan-shift-case: $(BANK_DIR)/3_place.odb $(BANK_DIR)/scan_chains.txt tests/cases/scan_shift_broken.tcl scripts/scan_shift.tcl scripts/scan_shift.py
	@mkdir -p $(SCAN_CASE_DIR)
	env SCAN_DB=$< SCAN_NETLIST=$(SCAN_CASE_DIR)/netlist.v SCAN_EDIT=tests/cases/scan_shift_broken.tcl \
		SCAN_CHAINS=$(BANK_DIR)/scan_chains.txt $(CHECKS_NICE) openroad -no_init -no_splash -threads 1 \
		-exit scripts/scan_shift.tcl > $(SCAN_CASE_DIR)/netlist.log 2>&1 \
		|| { tail -n 20 $(SCAN_CASE_DIR)/netlist.log; exit 1; }
	@if $(call scan_shift_run,ccu_bank,--netlist $(SCAN_CASE_DIR)/netlist.v --chains $(BANK_DIR)/scan_chains.txt,$(SCAN_CASE_DIR)) \
		> $(SCAN_CASE_DIR)/run.log; then echo "scan-shift-case: the broken chains passed"; exit 1; fi
	@awk '$$1 == 0 && $$4 == -1 && $$NF == "FAIL" { found = 1 } END { exit !found }' $(SCAN_CASE_DIR)/run.log \
		|| { cat $(SCAN_CASE_DIR)/run.log; echo "scan-shift-case: chain 0 did not fail as a lost output"; exit 1; }
	@awk '$$1 == 1 && $$4 == $$3 - 1 && $$NF == "FAIL" { found = 1 } END { exit !found }' $(SCAN_CASE_DIR)/run.log \
		|| { cat $(SCAN_CASE_DIR)/run.log; echo "scan-shift-case: chain 1 did not fail one stage short"; exit 1; }
	@echo "scan-shift-case: the broken chains were refused"
	@grep -E "^ +[01] clk" $(SCAN_CASE_DIR)/run.log

# VIEW COMPARISON
# The top's tree, routing and repair read the bank's views of its first
# route (views_route); its sign-off and flat timing read the final views.
# Every boundary arc of the two, at SS and FF, is compared, with the largest
# difference of each kind of arc (scripts/compare_views.py).
.PHONY: compare-views compare-views-case
compare-views: $(foreach corner,ss ff,$(BANK_DIR)/views_route/ccu_bank_$(corner).lib $(BANK_DIR)/views_final/ccu_bank_$(corner).lib)
	$(PYTHON) scripts/compare_views.py --report $(BANK_DIR)/views_compare.rpt \
		$(foreach corner,ss ff,$(corner)=$(BANK_DIR)/views_route/ccu_bank_$(corner).lib,$(BANK_DIR)/views_final/ccu_bank_$(corner).lib)

# A view against itself matches; a copy without one arc must be refused.
COMPARE_CASE_DIR := build/checks/compare_case
compare-views-case: scripts/compare_views.py tests/cases/view_small.lib tests/cases/view_no_hold.sed
	@mkdir -p $(COMPARE_CASE_DIR)
	$(PYTHON) scripts/compare_views.py same=tests/cases/view_small.lib,tests/cases/view_small.lib
	sed -f tests/cases/view_no_hold.sed tests/cases/view_small.lib > $(COMPARE_CASE_DIR)/no_hold.lib
	@if $(PYTHON) scripts/compare_views.py spoilt=tests/cases/view_small.lib,$(COMPARE_CASE_DIR)/no_hold.lib \
		> $(COMPARE_CASE_DIR)/spoilt.log 2>&1; then echo "compare_views passed a view without its hold arc"; exit 1; fi
	@grep -q "arc d clk hold_rising" $(COMPARE_CASE_DIR)/spoilt.log \
		|| { cat $(COMPARE_CASE_DIR)/spoilt.log; echo "compare_views failed, but not on the missing hold arc"; exit 1; }
	@echo "compare-views-case: the view without its hold arc was refused"

# RC CORRELATION
# The global route estimate of each level (5_1_grt with its guides, as the
# global route stage timed it) against the extraction of its first route
# (5_route and its SPEF), net by net at SS. RC_SOURCE names the build folder
# of the run, which is only read, and RC_RUN the folder of the results. The
# fitted layer RC is then tried on the same guides.
RC_SOURCE ?= $(BUILD)
RC_RUN ?= own
RC_DIR = build/rc_correlation/$(RC_RUN)

.PHONY: rc-correlation rc-correlation-bank rc-correlation-top rc-correlation-case

# $(1) level, $(2) kind, $(3) output folder, $(4) extra environment
rc_session_command = mkdir -p $(3) && env BLOCK=$(1) BUILD_DIR=$(RC_DIR)/$(1) TECH_DIR=$(TECH_DIR) FLOW_DIR=flow \
	THREADS=1 SDC=$(SDC_$(1)) BANK_VIEWS=$(RC_SOURCE)/ccu_bank/views_route RC_KIND=$(2) RC_OUT=$(3) $(4) \
	$(CHECKS_NICE) openroad -no_init -no_splash -threads 1 -exit scripts/rc_correlation.tcl > $(3).log 2>&1

define rc_session
	$(call rc_session_command,$(1),$(2),$(3),$(4)) \
		|| { grep -v "STA-1[12][14]" $(3).log | tail -n 20; echo "rc-correlation: $(1) $(2) session failed, see $(3).log"; exit 1; }
endef

# $(1) level, $(2) estimate folder, $(3) report, $(4) extracted SPEF, $(5) extra options
define rc_compare
	$(CHECKS_NICE) $(PYTHON) scripts/rc_correlation.py --design $(1) --run $(RC_RUN) \
		--estimate-spef $(2)/estimate.spef --estimate-nets $(2)/nets.tsv --estimate-timing $(2)/timing.txt \
		--global-route $(2)/global_route_layers.csv \
		--extract-spef $(4) --extract-nets $(RC_DIR)/$(1)/extract/nets.tsv \
		--extract-timing $(RC_DIR)/$(1)/extract/timing.txt --route-def $(RC_DIR)/$(1)/extract/route.def \
		--vias $(RC_DIR)/$(1)/extract/vias.tsv --kit-rc $(TECH_DIR)/rc/set_rc.tcl --report $(3) $(5)
endef

# $(1) level
define rc_level
$(RC_DIR)/$(1)/inputs.txt: $(RC_SOURCE)/$(1)/5_1_grt.odb $(RC_SOURCE)/$(1)/5_route.odb $(RC_SOURCE)/$(1)/5_route.spef
	@mkdir -p $$(@D)
	for file in $$^; do ln -sfn $$$$(realpath $$$$file) $$(@D)/$$$$(basename $$$$file); done
	ls -lL $$^ > $$@

$(RC_DIR)/$(1)/estimate/nets.tsv: $(RC_DIR)/$(1)/inputs.txt $(TECH_SETUP) scripts/rc_correlation.tcl
	$$(call rc_session,$(1),estimate,$(RC_DIR)/$(1)/estimate,)

$(RC_DIR)/$(1)/extract/nets.tsv: $(RC_DIR)/$(1)/inputs.txt $(TECH_SETUP) scripts/rc_correlation.tcl
	$$(call rc_session,$(1),extract,$(RC_DIR)/$(1)/extract,RC_SPEF=$(RC_DIR)/$(1)/5_route.spef)

$(RC_DIR)/$(1)/report.txt: $(RC_DIR)/$(1)/estimate/nets.tsv $(RC_DIR)/$(1)/extract/nets.tsv scripts/rc_correlation.py
	$$(call rc_compare,$(1),$(RC_DIR)/$(1)/estimate,$$@,$(RC_DIR)/$(1)/5_route.spef,\
		--proposal $(RC_DIR)/$(1)/fitted_rc.tcl --proposal-c $(RC_DIR)/$(1)/fitted_c_rc.tcl) > /dev/null

$(RC_DIR)/$(1)/fitted_rc.tcl $(RC_DIR)/$(1)/fitted_c_rc.tcl: $(RC_DIR)/$(1)/report.txt
	@test -s $$@ || { echo "rc-correlation: $$@ was not written with $$<"; exit 1; }
endef

# The fitted values on the same guides, as the global route stage would
# time with them: C and R both fitted (fitted), and the fitted C with the
# kit's R (fitted_c).
# $(1) level, $(2) variant
define rc_variant
$(RC_DIR)/$(1)/$(2)/nets.tsv: $(RC_DIR)/$(1)/$(2)_rc.tcl scripts/rc_correlation.tcl
	$$(call rc_session,$(1),estimate,$(RC_DIR)/$(1)/$(2),RC_LAYER_RC=$(RC_DIR)/$(1)/$(2)_rc.tcl)

$(RC_DIR)/$(1)/report_$(2).txt: $(RC_DIR)/$(1)/$(2)/nets.tsv $(RC_DIR)/$(1)/report.txt
	$$(call rc_compare,$(1),$(RC_DIR)/$(1)/$(2),$$@,$(RC_DIR)/$(1)/5_route.spef,) > /dev/null
endef
$(foreach level,$(LEVELS),$(eval $(call rc_level,$(level))))
$(foreach level,$(LEVELS),$(foreach variant,fitted fitted_c,$(eval $(call rc_variant,$(level),$(variant)))))

rc-correlation: rc-correlation-bank rc-correlation-top

rc-correlation-bank: $(foreach report,report report_fitted report_fitted_c,$(RC_DIR)/ccu_bank/$(report).txt)
	@cat $^

rc-correlation-top: $(foreach report,report report_fitted report_fitted_c,$(RC_DIR)/ccu_top/$(report).txt)
	@cat $^

# The top's SPEF given as the bank's must be refused by the session and by
# the comparison, and so must a bank SPEF with a net that does not parse and
# one with only two nets, each by its reason.
RC_CASE_DIR = $(RC_DIR)/case
rc-correlation-case: $(RC_DIR)/ccu_bank/report.txt $(RC_SOURCE)/ccu_top/5_route.spef tests/cases/rc_two_nets.spef tests/cases/rc_broken_res.sed
	@mkdir -p $(RC_CASE_DIR)
	@if $(call rc_session_command,ccu_bank,extract,$(RC_CASE_DIR)/other_level,RC_SPEF=$(RC_SOURCE)/ccu_top/5_route.spef); then \
		echo "rc-correlation-case: the session read the top's SPEF as the bank's"; exit 1; fi
	@grep -q "rc_correlation: .* is of ccu_top, not ccu_bank" $(RC_CASE_DIR)/other_level.log \
		|| { tail -n 5 $(RC_CASE_DIR)/other_level.log; echo "rc-correlation-case: the session failed, but not on the SPEF's design"; exit 1; }
	sed -f tests/cases/rc_broken_res.sed tests/cases/rc_two_nets.spef > $(RC_CASE_DIR)/broken_res.spef
	@for spef in $(RC_SOURCE)/ccu_top/5_route.spef:"is of ccu_top, not ccu_bank" \
			$(RC_CASE_DIR)/broken_res.spef:"SPEF net _00001_ does not parse at" \
			tests/cases/rc_two_nets.spef:"only 2 of [0-9]* routed nets matched"; do \
		file=$${spef%%:*}; reason=$${spef#*:}; \
		if $(call rc_compare,ccu_bank,$(RC_DIR)/ccu_bank/estimate,$(RC_CASE_DIR)/report.txt,$$file,) \
			> $(RC_CASE_DIR)/compare.log 2>&1; then echo "rc-correlation-case: $$file was accepted"; exit 1; fi; \
		grep -q "rc_correlation: .*$$reason" $(RC_CASE_DIR)/compare.log \
			|| { cat $(RC_CASE_DIR)/compare.log; echo "rc-correlation-case: $$file failed, but not with: $$reason"; exit 1; }; \
		echo "rc-correlation-case: $$(cat $(RC_CASE_DIR)/compare.log)"; done
	@echo "rc-correlation-case: the session and the comparison refused all three"
