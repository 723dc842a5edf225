# HAND-OFF VIEWS FOR CHIP INTEGRATION

HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_NICE := nice -n 10
HANDOFF_LEVELS := ccu_bank ccu_top
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift
# Layout run of each level, as runs/runs.rst names it, and the commit that
# the run was built from. After a new run, give both on the command line.
HANDOFF_RUN_ccu_bank ?= C6
HANDOFF_RUN_ccu_top ?= C6
HANDOFF_COMMIT_ccu_bank ?= 7209156
HANDOFF_COMMIT_ccu_top ?= 7209156

# The kit's extraction rules define one corner, so sign-off writes the same
# extraction under each corner's name. SS and FF are handed over, and the TT
# model is written on the SS file.
HANDOFF_SPEF_CORNERS := ss ff
spef_corner = $(if $(filter ff,$(1)),ff,ss)

# Stage outputs are named by absolute path, so make compares their dates but
# never starts the flow to build one. A missing output stops the hand-off.
stage_output = $(abspath $(1))

handoff_files = $(addprefix $(HANDOFF_DIR)/$(1)/$(1),.gds .lef .v _physical.v \
	$(HANDOFF_CORNERS:%=_%.lib) $(HANDOFF_SPEF_CORNERS:%=_%.spef) $(HANDOFF_MODES:%=_%.sdc))
HANDOFF_FILES := $(foreach level,$(HANDOFF_LEVELS),$(call handoff_files,$(level)))

.PHONY: handoff handoff-ccu_bank handoff-ccu_top handoff-check handoff-check-case

handoff: $(HANDOFF_DIR)/manifest.txt $(HANDOFF_DIR)/vt_mix.rpt
	@cat $(HANDOFF_DIR)/manifest.txt

handoff-ccu_bank: $(call handoff_files,ccu_bank)
handoff-ccu_top: $(call handoff_files,ccu_top)

# One OpenROAD session of scripts/handoff/views.tcl on a level's routed
# database. $(1) level, $(2) corner, empty for the abstract, $(3) log name
define handoff_views
	@mkdir -p $(HANDOFF_WORK)
	env BLOCK=$(1) BUILD_DIR=$(BUILD)/$(1) TECH_DIR=$(TECH_DIR) FLOW_DIR=flow THREADS=1 \
		SDC=$(HANDOFF_WORK)/$(1)_view.sdc BANK_VIEWS=$(HANDOFF_DIR)/ccu_bank VIEW_DIR=$(HANDOFF_DIR)/$(1) \
		VIEW_CORNER=$(2) VIEW_SPEF=$(HANDOFF_DIR)/$(1)/$(1)_$(call spef_corner,$(2)).spef \
		VIEW_TABLES=$(HANDOFF_WORK) PYTHON=$(PYTHON) \
		$(HANDOFF_NICE) openroad -no_init -no_splash -threads 1 -exit scripts/handoff/views.tcl \
		> $(HANDOFF_WORK)/$(3).log 2>&1 || { tail -n 20 $(HANDOFF_WORK)/$(3).log; exit 1; }
endef

# LAYOUT, NETLISTS, PARASITICS AND CONSTRAINTS OF EACH LEVEL
# The GDS is the flow's own stream, with fill and the kit's layer map, and
# the top's carries the bank's GDS as cell ccu_bank.
define handoff_level
$(HANDOFF_DIR)/$(1)/$(1).gds: $(call stage_output,$(BUILD)/$(1)/final.gds)
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(1).v $(HANDOFF_DIR)/$(1)/$(1)_physical.v &: $(call stage_output,$(BUILD)/$(1)/final.odb) \
		scripts/handoff/netlists.tcl $(call stage_output,$(TECH_SETUP))
	@mkdir -p $(HANDOFF_WORK)
	env TECH_DIR=$(TECH_DIR) LAYOUT_DB=$(BUILD)/$(1)/final.odb OUT_DIR=$(HANDOFF_DIR)/$(1) \
		$(HANDOFF_NICE) openroad -no_init -no_splash -threads 1 -exit scripts/handoff/netlists.tcl \
		> $(HANDOFF_WORK)/$(1)_netlists.log 2>&1 || { tail -n 20 $(HANDOFF_WORK)/$(1)_netlists.log; exit 1; }

$(HANDOFF_DIR)/$(1)/$(1)_ss.spef: $(call stage_output,$(BUILD)/signoff/$(1)/parasitics/SS.spef)
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(1)_ff.spef: $(call stage_output,$(BUILD)/signoff/$(1)/parasitics/FF.spef)
	@mkdir -p $$(@D)
	cp $$< $$@


# The mode's constraints with the mean clock arrival resolved, so they read
# without the project's own helper.
$(HANDOFF_DIR)/$(1)/$(1)_%.sdc: constraints/$(1)_%.sdc $(HANDOFF_DIR)/$(1)/$(1).v $(HANDOFF_DIR)/$(1)/$(1)_ss.spef \
		scripts/handoff/sdc.tcl $(if $(filter ccu_top,$(1)),$(HANDOFF_DIR)/ccu_bank/ccu_bank_ss.lib)
	@mkdir -p $(HANDOFF_WORK)
	env SDC_LEVEL=$(1) SDC_IN=$$< SDC_OUT=$$@ SDC_RUN=$(HANDOFF_RUN_$(1)) TECH_SETUP=$(TECH_SETUP) \
		SDC_NETLIST=$(HANDOFF_DIR)/$(1)/$(1).v SDC_SPEF=$(HANDOFF_DIR)/$(1)/$(1)_ss.spef \
		SDC_BLOCK_LIBS="$(if $(filter ccu_top,$(1)),$(HANDOFF_DIR)/ccu_bank/ccu_bank_ss.lib)" \
		$(HANDOFF_NICE) sta -no_splash -threads 1 -exit scripts/handoff/sdc.tcl \
		> $(HANDOFF_WORK)/$(1)_$$*_sdc.log 2>&1 || { rm -f $$@; tail -n 20 $(HANDOFF_WORK)/$(1)_$$*_sdc.log; exit 1; }
	@grep "^sdc:" $(HANDOFF_WORK)/$(1)_$$*_sdc.log
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))

# TIMING MODELS
# The bank's are the routed views that the top was built and signed off
# with. The top's are written one corner per session on the sign-off
# extraction, with tables over the port slews that the bank's view stage
# also writes (flow/stages/view_tables.tcl).
$(HANDOFF_DIR)/ccu_bank/ccu_bank_%.lib: $(call stage_output,$(BANK_DIR)/views_final/ccu_bank_%.lib)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/ccu_top/ccu_top_%.lib: $(call stage_output,$(TOP_DIR)/final.odb) $(HANDOFF_WORK)/ccu_top_view.sdc \
		$(HANDOFF_DIR)/ccu_top/ccu_top_$$(call spef_corner,$$*).spef scripts/handoff/views.tcl \
		flow/stages/view_tables.tcl flow/stages/port_timing.tcl flow/stages/view_tables.py $(HANDOFF_DIR)/ccu_bank/ccu_bank.lef $(HANDOFF_DIR)/ccu_bank/ccu_bank_%.lib
	$(call handoff_views,ccu_top,$*,ccu_top_$*)

# ABSTRACTS AND VIEW CONSTRAINTS
# The top's models are written from the functional constraints without
# driving cells or port budgets, as the bank's are. The slews at the ports
# are the tables' axes, and the margins are read from a virtual launch at
# each data port. The bounds that start at the reset ports go too: under
# them presetn's setup read 8,878 ps against pclk (the 10 ns period less a
# slack taken from the 1.2 ns bound), so the model keeps the plain recovery
# and removal margins and the chip's constraints bound the resets. The
# bank's abstract is the one that its routed view stage wrote.
$(HANDOFF_DIR)/ccu_bank/ccu_bank.lef: $(call stage_output,$(BANK_DIR)/views_final/ccu_bank.lef)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/ccu_top/ccu_top.lef: $(call stage_output,$(TOP_DIR)/final.odb) $(HANDOFF_WORK)/ccu_top_view.sdc \
		$(HANDOFF_DIR)/ccu_bank/ccu_bank_ss.lib scripts/handoff/views.tcl
	$(call handoff_views,ccu_top,,ccu_top_lef)

$(HANDOFF_WORK)/ccu_top_view.sdc: constraints/ccu_top_func.sdc
	@mkdir -p $(@D)
	grep -vE '^set_(driving_cell|input_delay|output_delay) |^set_(max_delay|false_path) .*-from \[get_ports ' $< > $@
	@test "$$(diff $< $@ | grep -c '^<.*set_driving_cell')" = 1 -a "$$(diff $< $@ | grep -c '^<.*-from \[get_ports')" = 3 \
		|| { rm -f $@; echo "handoff: expected one driving cell line and three bounds from the reset ports in $<"; exit 1; }

# MANIFEST AND VT MIX
$(HANDOFF_DIR)/manifest.txt: $(HANDOFF_FILES) scripts/handoff/manifest.py
	$(PYTHON) scripts/handoff/manifest.py --root $(HANDOFF_DIR) --out $@ \
		$(foreach level,$(HANDOFF_LEVELS),--run $(level)=$(HANDOFF_RUN_$(level)) --commit $(level)=$(HANDOFF_COMMIT_$(level))) \
		$(HANDOFF_FILES)

# vt_mix.py reads netlists and not Liberty. The models hold one cell each,
# the level, so their Liberty set is shown free of SLVT by its file names
# and by the cells that each hand-off model names.
HANDOFF_NETLISTS := $(filter %.v,$(HANDOFF_FILES))
$(HANDOFF_DIR)/vt_mix.rpt: $(HANDOFF_NETLISTS) $(filter %.lib,$(HANDOFF_FILES)) scripts/vt_mix.py
	$(PYTHON) scripts/vt_mix.py --report $@ $(foreach netlist,$(HANDOFF_NETLISTS),$(subst ccu_,,$(subst _physical,_phys,$(basename $(notdir $(netlist)))))=$(netlist))
	@slvt=$$(ls $(TECH_DIR)/lib | grep -i slvt || true); \
	if [ -n "$$slvt" ]; then echo "handoff: SLVT Liberty in $(TECH_DIR)/lib: $$slvt"; exit 1; fi
	@for lib in $(filter %.lib,$(HANDOFF_FILES)); do \
		cells=$$(grep -oE '^\s*cell \("?[A-Za-z0-9_]+"?\)' $$lib | tr -d ' "' | sort -u | tr '\n' ' '); \
		case "$$cells" in "cell(ccu_bank) "|"cell(ccu_top) ") ;; *) echo "handoff: $$lib names cells $$cells"; exit 1;; esac; \
	done
	@echo "handoff: $(words $(filter %.lib,$(HANDOFF_FILES))) models, one level cell each, written on $$(ls $(TECH_DIR)/lib | grep -c '\.lib$$') Liberty files of $(TECH_DIR)/lib, none SLVT"

# READ-BACK
# Each level is read in fresh OpenSTA sessions from the hand-off folder
# alone, the top on the bank's hand-off Liberty, and timed in each corner in
# func and at SS in shift. KLayout reads each GDS. The check reads what the
# folder holds and builds nothing, so a missing view fails it. The top is
# then compared with the flat run of both netlists.
#
# The top's own model is compared port by port with both netlists timed
# flat from the hand-off folder, at SS and FF. A first session per corner
# reads the slews that the constraints' driving cells give at the ports, and
# a second times the flat design with those slews as ideal edges.
HANDOFF_CHECK_DIR := $(HANDOFF_DIR)/check
HANDOFF_JOBS ?= 2
HANDOFF_TIMEOUT ?= 1800
HANDOFF_SESSIONS := $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(level)_func_$(corner)) $(level)_shift_ss)

# $(1) hand-off folder, $(2) output folder, $(3) level, $(4) mode, $(5) corner
readback_session = env READBACK_LEVEL=$(3) READBACK_MODE=$(4) READBACK_CORNER=$(5) HANDOFF_DIR=$(1) \
	READBACK_OUT=$(2) TECH_SETUP=$(TECH_SETUP) timeout $(HANDOFF_TIMEOUT) $(HANDOFF_NICE) \
	sta -no_splash -threads 1 -exit scripts/handoff/readback.tcl > $(2).log 2>&1

# $(1) hand-off folder, $(2) output folder, $(3) phase, $(4) corner
ports_session = env READBACK_PHASE=$(3) READBACK_CORNER=$(4) HANDOFF_DIR=$(1) READBACK_OUT=$(2) \
	READBACK_SLEWS=$(dir $(2))ports_slews_$(4)/slews.txt TECH_SETUP=$(TECH_SETUP) timeout $(HANDOFF_TIMEOUT) \
	$(HANDOFF_NICE) sta -no_splash -threads 1 -exit scripts/handoff/readback_ports.tcl > $(2).log 2>&1
HANDOFF_PORT_CORNERS := ss ff

# $(1) hand-off folder, $(2) result file
gds_readback = $(PYTHON_EXE) scripts/handoff/gds_check.py --result $(2) \
	--block ccu_bank=$(1)/ccu_bank/ccu_bank.gds \
	$(foreach level,$(HANDOFF_LEVELS),$(1)/$(level)/$(level).gds=$(1)/$(level)/$(level).lef)

handoff-check:
	@rm -rf $(HANDOFF_CHECK_DIR) && mkdir -p $(HANDOFF_CHECK_DIR)
	@echo "handoff-check: $(words $(HANDOFF_SESSIONS)) OpenSTA sessions, the GDS read-back and two flat sessions per corner in $(HANDOFF_PORT_CORNERS), $(HANDOFF_JOBS) at a time"
	@printf '%s\n' gds $(HANDOFF_SESSIONS) $(HANDOFF_PORT_CORNERS:%=ports_slews_%) \
		| sed 's/^\(ccu_[a-z]*\)_\([a-z]*\)_\([a-z]*\)$$/\1 \2 \3/; s/^gds$$/gds - -/; s/^ports_slews_\([a-z]*\)$$/ports slews \1/' \
		| xargs -P $(HANDOFF_JOBS) -n 3 $(SHELL) -c ' \
			if [ $$0 = gds ]; then $(call gds_readback,$(HANDOFF_DIR),$(HANDOFF_CHECK_DIR)/gds.txt) > $(HANDOFF_CHECK_DIR)/gds.log 2>&1; \
			elif [ $$0 = ports ]; then $(call ports_session,$(HANDOFF_DIR),$(HANDOFF_CHECK_DIR)/ports_slews_$$2,slews,$$2); \
			else $(call readback_session,$(HANDOFF_DIR),$(HANDOFF_CHECK_DIR)/$${0}_$${1}_$${2},$$0,$$1,$$2); fi; true'
	@printf '%s\n' $(HANDOFF_PORT_CORNERS) | xargs -P $(HANDOFF_JOBS) -n 1 $(SHELL) -c ' \
		$(call ports_session,$(HANDOFF_DIR),$(HANDOFF_CHECK_DIR)/ports_$$0,ports,$$0); true'
	$(PYTHON) scripts/handoff/readback_report.py --report $(HANDOFF_CHECK_DIR)/handoff_check.rpt \
		--gds $(HANDOFF_CHECK_DIR)/gds.txt --flat $(FLAT_DIR) --handoff $(HANDOFF_DIR) \
		$(foreach corner,$(HANDOFF_PORT_CORNERS),--ports $(corner)=$(HANDOFF_CHECK_DIR)/ports_$(corner)) \
		$(addprefix $(HANDOFF_CHECK_DIR)/,$(HANDOFF_SESSIONS) $(HANDOFF_PORT_CORNERS:%=ports_slews_%) $(HANDOFF_PORT_CORNERS:%=ports_%))

# Each bad input must be refused for its own reason, or the read-back is not
# working: a bank GDS whose top cell is renamed, a bank Liberty without the
# msg_victim pin, at the bank and where the top links it, a bank SPEF with
# the clock net alone, and a top model whose rsp_valid clock-to-output at SS
# is 15 ps late, three times the tolerance of the port comparison. Each case
# is a copy of the hand-off folder with one file spoilt. The last is compared
# with the flat figures of the ports sessions that make handoff-check wrote.
HANDOFF_CASE_DIR := $(BUILD)/handoff_case
HANDOFF_CASES := gds_renamed lib_no_pin spef_clock_only lib_arc_off
HANDOFF_ARC_SHIFT := rsp_valid cell_rise 15

handoff-check-case: tests/cases/handoff_rename_top.py tests/cases/handoff_no_pin.sed tests/cases/flat_clock_only.spef \
		tests/cases/handoff_shift_arc.py
	@rm -rf $(HANDOFF_CASE_DIR)
	@for case in $(HANDOFF_CASES); do \
		mkdir -p $(HANDOFF_CASE_DIR)/$$case; \
		for level in $(HANDOFF_LEVELS); do \
			test -d $(HANDOFF_DIR)/$$level || { echo "handoff-check-case: no $(HANDOFF_DIR)/$$level"; exit 1; }; \
			cp -as $(abspath $(HANDOFF_DIR))/$$level $(HANDOFF_CASE_DIR)/$$case/; \
		done; \
	done
	rm $(HANDOFF_CASE_DIR)/gds_renamed/ccu_bank/ccu_bank.gds
	$(PYTHON_EXE) tests/cases/handoff_rename_top.py $(HANDOFF_DIR)/ccu_bank/ccu_bank.gds $(HANDOFF_CASE_DIR)/gds_renamed/ccu_bank/ccu_bank.gds
	rm $(HANDOFF_CASE_DIR)/lib_no_pin/ccu_bank/ccu_bank_ss.lib
	sed -f tests/cases/handoff_no_pin.sed $(HANDOFF_DIR)/ccu_bank/ccu_bank_ss.lib > $(HANDOFF_CASE_DIR)/lib_no_pin/ccu_bank/ccu_bank_ss.lib
	@test "$$(diff $(HANDOFF_DIR)/ccu_bank/ccu_bank_ss.lib $(HANDOFF_CASE_DIR)/lib_no_pin/ccu_bank/ccu_bank_ss.lib | grep -c '^<.*pin(')" = 1 \
		|| { echo "handoff-check-case: the Liberty patch must remove exactly one pin"; exit 1; }
	rm $(HANDOFF_CASE_DIR)/spef_clock_only/ccu_bank/ccu_bank_ss.spef
	cp tests/cases/flat_clock_only.spef $(HANDOFF_CASE_DIR)/spef_clock_only/ccu_bank/ccu_bank_ss.spef
	@if $(call gds_readback,$(HANDOFF_CASE_DIR)/gds_renamed,$(HANDOFF_CASE_DIR)/gds_renamed/gds.txt) \
		> $(HANDOFF_CASE_DIR)/gds_renamed/gds.log 2>&1; then \
		echo "handoff-check-case: gds_renamed passed"; exit 1; fi
	@grep -q "^check ccu_bank_top_cell FAIL" $(HANDOFF_CASE_DIR)/gds_renamed/gds.txt \
		|| { cat $(HANDOFF_CASE_DIR)/gds_renamed/gds.log; echo "handoff-check-case: gds_renamed failed, but not on the top cell"; exit 1; }
	@echo "handoff-check-case: gds_renamed refused ($$(grep '^check ccu_bank_top_cell FAIL' $(HANDOFF_CASE_DIR)/gds_renamed/gds.txt))"
	@for entry in lib_no_pin:ccu_bank:pins:msg_victim lib_no_pin:ccu_top:link:msg_victim \
		spef_clock_only:ccu_bank:annotation:unannotated; do \
		set -- $$(echo $$entry | tr : ' '); case=$$1; level=$$2; check=$$3; word=$$4; \
		session=$(HANDOFF_CASE_DIR)/$$case/$$level; \
		if $(call readback_session,$(HANDOFF_CASE_DIR)/$$case,$$session,$$level,func,ss); then \
			echo "handoff-check-case: $$case passed at $$level"; exit 1; fi; \
		grep -q "^check $$check FAIL.*$$word" $$session/result.txt \
			|| { tail -n 5 $$session.log; echo "handoff-check-case: $$case failed at $$level, but not on $$check"; exit 1; }; \
		echo "handoff-check-case: $$case refused at $$level ($$(grep "^check $$check FAIL" $$session/result.txt | cut -c1-140))"; \
	done
	rm $(HANDOFF_CASE_DIR)/lib_arc_off/ccu_top/ccu_top_ss.lib
	$(PYTHON) tests/cases/handoff_shift_arc.py $(HANDOFF_DIR)/ccu_top/ccu_top_ss.lib \
		$(HANDOFF_CASE_DIR)/lib_arc_off/ccu_top/ccu_top_ss.lib $(HANDOFF_ARC_SHIFT)
	@test -s $(HANDOFF_CHECK_DIR)/ports_ss/ports.txt \
		|| { echo "handoff-check-case: lib_arc_off needs the ports figures of make handoff-check"; exit 1; }
	@if $(PYTHON) scripts/handoff/readback_report.py --report $(HANDOFF_CASE_DIR)/lib_arc_off/handoff_check.rpt \
		--handoff $(HANDOFF_CASE_DIR)/lib_arc_off --ports ss=$(HANDOFF_CHECK_DIR)/ports_ss $(HANDOFF_CHECK_DIR)/ports_ss \
		> $(HANDOFF_CASE_DIR)/lib_arc_off/check.log 2>&1; then \
		echo "handoff-check-case: lib_arc_off passed"; exit 1; fi
	@grep -q "^  ports ss clock_out $(word 1,$(HANDOFF_ARC_SHIFT)) (rise)" $(HANDOFF_CASE_DIR)/lib_arc_off/handoff_check.rpt \
		|| { tail -n 8 $(HANDOFF_CASE_DIR)/lib_arc_off/check.log; echo "handoff-check-case: lib_arc_off failed, but not on $(word 1,$(HANDOFF_ARC_SHIFT))"; exit 1; }
	@echo "handoff-check-case: lib_arc_off refused ($$(grep "^  ports ss clock_out" $(HANDOFF_CASE_DIR)/lib_arc_off/handoff_check.rpt | sed 's/^ *//'))"
