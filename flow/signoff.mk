# FLAT TIMING, CLOCK INSERTION AND IR SUM

OWN_DIR := $(BUILD)/own
OWN_NICE := nice -n 10
FLAT_BANK_DIR ?= build/signoff/ccu_bank
FLAT_TOP_DIR ?= build/signoff/ccu_top
FLAT_DIR := $(OWN_DIR)/flat
FLAT_PATHS ?= 5
FLAT_TIMEOUT ?= 600
IR_BANK_REPORT ?= $(FLAT_BANK_DIR)/report.json
IR_TOP_REPORT ?= $(FLAT_TOP_DIR)/report.json

.PHONY: flat-timing flat-timing-case ir-sum ir-sum-case own-signoff hold-buffers clock-branches

# FLAT TIMING
# One sta session for each mode and corner, since a session with several
# corners mixes their clock latencies. The four run side by side on one
# thread each. $(1) output folder, $(2) mode, $(3) corner, $(4) SDC files,
# $(5) 1 to measure the clock, $(6) further settings, $(7) script (default:
# flat_timing.tcl).
flat_session = env FLAT_MODE=$(2) FLAT_CORNER=$(3) FLAT_OUT=$(1) FLAT_SDC="$(4)" FLAT_CLOCKS=$(5) \
	FLAT_BANK_DIR=$(FLAT_BANK_DIR) FLAT_TOP_DIR=$(FLAT_TOP_DIR) FLAT_PATHS=$(FLAT_PATHS) \
	FLAT_TECH=$(TECH_SETUP) $(6) timeout $(FLAT_TIMEOUT) $(OWN_NICE) sta -no_splash -threads 1 -exit \
	$(or $(7),scripts/flat_timing.tcl) > $(1).log 2>&1

flat-timing: $(TECH_SETUP)
	@rm -rf $(FLAT_DIR) && mkdir -p $(FLAT_DIR)
	@echo "flat-timing: four sessions on $(FLAT_BANK_DIR) and $(FLAT_TOP_DIR)"
	@$(call flat_session,$(FLAT_DIR)/func_ss,func,ss,constraints/ccu_top_func.sdc,1) & \
	$(call flat_session,$(FLAT_DIR)/func_ff,func,ff,constraints/ccu_top_func.sdc,0) & \
	$(call flat_session,$(FLAT_DIR)/shift_ss,shift,ss,constraints/ccu_top_shift.sdc,0) & \
	$(call flat_session,$(FLAT_DIR)/shift_ff,shift,ff,constraints/ccu_top_shift.sdc,0) & \
	wait
	$(PYTHON) scripts/flat_report.py --report $(OWN_DIR)/flat_timing.rpt --clock-session func_ss \
		--inputs "$(FLAT_BANK_DIR) $(FLAT_TOP_DIR)" $(addprefix $(FLAT_DIR)/,func_ss func_ff shift_ss shift_ff)

# Each bad input must be refused for its own reason, or the check is not
# working. A bank netlist with one cell renamed must fail to link, a bank
# SPEF with the clock net alone must leave the bank unannotated, a 100 ps
# clock must fail setup and 300 ps of source latency must break the
# insertion limit.
FLAT_CASE_DIR := $(OWN_DIR)/flat_case
flat-timing-case: $(TECH_SETUP)
	@rm -rf $(FLAT_CASE_DIR) && mkdir -p $(FLAT_CASE_DIR)/bank/layout
	@ln -s $(abspath $(FLAT_BANK_DIR))/parasitics $(FLAT_CASE_DIR)/bank/parasitics
	sed -f tests/cases/flat_unknown_cell.sed $(FLAT_BANK_DIR)/layout/final.v > $(FLAT_CASE_DIR)/bank/layout/final.v
	sed -f tests/cases/flat_fast_clock.sed constraints/ccu_top_func.sdc > $(FLAT_CASE_DIR)/fast_clock.sdc
	sed -f tests/cases/flat_late_clock.sed constraints/ccu_top_func.sdc > $(FLAT_CASE_DIR)/late_clock.sdc
	@test "$$(diff $(FLAT_BANK_DIR)/layout/final.v $(FLAT_CASE_DIR)/bank/layout/final.v | grep -c '^>')" = 1 \
		|| { echo "flat-timing-case: the netlist patch must change exactly one line"; exit 1; }
	@test "$$(diff constraints/ccu_top_func.sdc $(FLAT_CASE_DIR)/fast_clock.sdc | grep -c '^>')" = 1 \
		|| { echo "flat-timing-case: the fast clock patch must change exactly one line"; exit 1; }
	@test "$$(diff constraints/ccu_top_func.sdc $(FLAT_CASE_DIR)/late_clock.sdc | grep -c '^>')" = 1 \
		|| { echo "flat-timing-case: the late clock patch must add exactly one line"; exit 1; }
	@$(call flat_session,$(FLAT_CASE_DIR)/unknown_cell,func,ss,constraints/ccu_top_func.sdc,0,FLAT_BANK_DIR=$(FLAT_CASE_DIR)/bank) & \
	$(call flat_session,$(FLAT_CASE_DIR)/clock_only_spef,func,ss,constraints/ccu_top_func.sdc,0,FLAT_BANK_SPEF=tests/cases/flat_clock_only.spef) & \
	$(call flat_session,$(FLAT_CASE_DIR)/fast_clock,func,ss,$(FLAT_CASE_DIR)/fast_clock.sdc,0) & \
	$(call flat_session,$(FLAT_CASE_DIR)/late_clock,func,ss,$(FLAT_CASE_DIR)/late_clock.sdc,1) & \
	wait
	@for entry in unknown_cell:link clock_only_spef:annotation fast_clock:setup_slack late_clock:clk_insertion; do \
		session=$${entry%%:*}; check=$${entry##*:}; \
		if $(PYTHON) scripts/flat_report.py --report $(FLAT_CASE_DIR)/$$session.rpt --clock-session "" \
			$(FLAT_CASE_DIR)/$$session > /dev/null 2>&1; then \
			echo "flat-timing-case: $$session passed"; exit 1; fi; \
		grep -q "^check $$check FAIL" $(FLAT_CASE_DIR)/$$session/result.txt \
			|| { tail -n 5 $(FLAT_CASE_DIR)/$$session.log; echo "flat-timing-case: $$session failed, but not on $$check"; exit 1; }; \
		echo "flat-timing-case: $$session refused ($$(grep "^check $$check FAIL" $(FLAT_CASE_DIR)/$$session/result.txt | cut -c1-120))"; \
	done

# IR SUM
# The drops of the two levels add, so each rail's sum is held to the
# specification's 2.5% of the supply.
ir-sum:
	@mkdir -p $(OWN_DIR)
	$(PYTHON) scripts/ir_sum.py --report $(OWN_DIR)/ir_sum.rpt ccu_bank=$(IR_BANK_REPORT) ccu_top=$(IR_TOP_REPORT)

# The pair of good reports must pass. A top report whose drop is within its
# own limit but too large for the sum, and one without its VSS figure, must
# both be refused for that reason.
IR_CASE_DIR := $(OWN_DIR)/ir_sum_case
ir-sum-case:
	@mkdir -p $(IR_CASE_DIR)
	@$(PYTHON) scripts/ir_sum.py --report $(IR_CASE_DIR)/good.rpt ccu_bank=tests/cases/ir_sum_bank.json \
		ccu_top=tests/cases/ir_sum_top.json > $(IR_CASE_DIR)/good.log 2>&1 \
		|| { cat $(IR_CASE_DIR)/good.log; echo "ir-sum-case: the good reports were refused"; exit 1; }
	@for entry in "large_drop:above 2.5 %" "no_figure:no drop figure for VSS"; do \
		name=$${entry%%:*}; reason=$${entry#*:}; \
		if $(PYTHON) scripts/ir_sum.py --report $(IR_CASE_DIR)/$$name.rpt ccu_bank=tests/cases/ir_sum_bank.json \
			ccu_top=tests/cases/ir_sum_$$name.json > $(IR_CASE_DIR)/$$name.log 2>&1; then \
			cat $(IR_CASE_DIR)/$$name.log; echo "ir-sum-case: $$name passed"; exit 1; fi; \
		grep "^ir-sum: .*$$reason" $(IR_CASE_DIR)/$$name.log > /dev/null \
			|| { cat $(IR_CASE_DIR)/$$name.log; echo "ir-sum-case: $$name failed, but not because of $$reason"; exit 1; }; \
		echo "ir-sum-case: $$name refused ($$(grep '^ir-sum: ' $(IR_CASE_DIR)/$$name.log))"; \
	done

# HOLD BUFFERS AND CLOCK BRANCHES
# Reports for the next closure round rather than checks, though each fails
# when it cannot run. The hold buffers of each stage of the top are
# classified by the endpoints that they feed (scripts/hold_buffers.tcl),
# and their count is held to the stage's log.
HOLD_STAGES ?= 4_cts 5_1_grt 5_2_eco 5_3_eco final
HOLD_DIR := $(OWN_DIR)/hold_buffers
hold_log = $(TOP_DIR)/logs/$(if $(filter final,$(1)),6_final,$(1)).log

hold-buffers:
	@rm -rf $(HOLD_DIR) && mkdir -p $(HOLD_DIR)
	@for stage in $(HOLD_STAGES); do \
		env HOLD_DB=$(TOP_DIR)/$$stage.odb HOLD_OUT=$(HOLD_DIR)/$$stage.txt timeout $(FLAT_TIMEOUT) $(OWN_NICE) \
			openroad -no_init -no_splash -threads 1 -exit scripts/hold_buffers.tcl > $(HOLD_DIR)/$$stage.log 2>&1 \
			|| { tail -n 5 $(HOLD_DIR)/$$stage.log; echo "hold-buffers: the session on $$stage failed"; exit 1; }; \
	done
	$(PYTHON) scripts/hold_buffers.py --report $(OWN_DIR)/hold_buffers.rpt \
		$(foreach stage,$(HOLD_STAGES),$(stage)=$(HOLD_DIR)/$(stage).txt,$(call hold_log,$(stage)))

# Clock arrivals of both levels at SS in func mode, by clock branch, from a
# session loaded as the flat timing ones are.
BRANCHES_DIR := $(OWN_DIR)/clock_branches
BRANCHES_SDC ?= constraints/ccu_top_func.sdc
clock-branches: $(TECH_SETUP)
	@rm -rf $(BRANCHES_DIR) && mkdir -p $(BRANCHES_DIR)
	@$(call flat_session,$(BRANCHES_DIR)/func_ss,func,ss,$(BRANCHES_SDC),0,,scripts/clock_branches.tcl) \
		|| { tail -n 5 $(BRANCHES_DIR)/func_ss.log; echo "clock-branches: the session failed"; exit 1; }
	@cat $(BRANCHES_DIR)/func_ss/clock_branches.rpt

own-signoff: flat-timing ir-sum
