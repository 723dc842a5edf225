# CLOCK TREE, ROUTING AND FINISH

ROUTE_STAGES := flow/stages/open.tcl flow/stages/common.tcl

# Detailed route iterations. On the bank the first four take most of the
# violations (16,418, 4,942, 4,850, 819), and from about the tenth each
# stubborn-tiles pass takes two to six minutes for a few markers (59 after
# 12, 10 after 13, 8 after 20). Fourteen bound a run to about 45 minutes;
# the markers left are listed at sign-off. The router's own limit is 64.
ROUTE_ITERATIONS ?= 14
CELL_GDS := $(TECH_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(TECH_DIR)/gds/asap7sc7p5t_28_R_220121a.gds
GDS_STREAM := $(FLOW_HOME)/util/def2stream.py
BANK_FINAL_VIEWS := $(BANK_DIR)/views_final/ccu_bank.lef $(BANK_DIR)/views_final/ccu_bank_ss.lib \
	$(BANK_DIR)/views_final/ccu_bank_tt.lib $(BANK_DIR)/views_final/ccu_bank_ff.lib
BANK_ROUTE_VIEWS := $(BANK_DIR)/views_route/ccu_bank.lef $(BANK_DIR)/views_route/ccu_bank_ss.lib \
	$(BANK_DIR)/views_route/ccu_bank_tt.lib $(BANK_DIR)/views_route/ccu_bank_ff.lib

.PHONY: cts-bank grt-bank route-bank eco-bank final-bank views-bank-route views-bank-final cts-top grt-top route-top eco-top final-top

cts-bank: $(BANK_DIR)/4_cts.odb
grt-bank: $(BANK_DIR)/5_1_grt.odb
route-bank: $(BANK_DIR)/5_route.odb
eco-bank: $(BANK_DIR)/5_3_eco.odb
final-bank: $(BANK_DIR)/final.odb $(BANK_DIR)/final.gds
views-bank-route: $(BANK_ROUTE_VIEWS)
views-bank-final: $(BANK_FINAL_VIEWS)
cts-top: $(TOP_DIR)/4_cts.odb
grt-top: $(TOP_DIR)/5_1_grt.odb
route-top: $(TOP_DIR)/5_route.odb
eco-top: $(TOP_DIR)/5_3_eco.odb
final-top: $(TOP_DIR)/final.odb $(TOP_DIR)/final.gds

# GDS
# Streamed from the DEF with the platform's layer map as the technology build
# keeps it in its .lyt. KLayout takes a map file's path from the DEF's folder,
# and the separate asap7.map has no VIA purpose, which empties every via
# cell, so only the .lyt is given, by absolute path. The register file has no
# layout in the kit, so its cell stays empty and is judged as a black box.
# $(1) block, $(2) folder, $(3) extra GDS, $(4) layer file (default: the kit's)
define gds_stream
	$(TIMED) $(1)/gds 1 env GDS_ALLOW_EMPTY=fakeregfile_128x64 $(KLAYOUT) -zz \
		-rd design_name=$(1) -rd in_def=$(2)/final.def -rd in_files="$(CELL_GDS) $(3)" \
		-rd seal_file= -rd out_file=$(2)/final.gds \
		-rd tech_file=$(abspath $(or $(4),$(TECH_DIR)/klayout/asap7.lyt)) -rd layer_map= \
		-r $(GDS_STREAM) > $(2)/logs/gds.log 2>&1 \
		|| { rm -f $(2)/final.gds; tail -n 20 $(2)/logs/gds.log; exit 1; }
	@grep -E "^\[(WARNING|ERROR)\]" $(2)/logs/gds.log || true
endef
KLAYOUT ?= klayout

# CCU_BANK
$(BANK_DIR)/4_cts.odb: $(BANK_DIR)/3_place.odb $(call content,$(ROUTE_STAGES) flow/stages/cts.tcl flow/stages/clock_leaves.tcl flow/ccu_bank/clock.tcl)
	$(call pnr_session,ccu_bank,flow/stages/cts.tcl,4_cts,,$(BANK_SDC))

$(BANK_DIR)/5_1_grt.odb: $(BANK_DIR)/4_cts.odb $(call content,flow/stages/grt.tcl)
	$(call pnr_session,ccu_bank,flow/stages/grt.tcl,5_1_grt,,$(BANK_SDC))

$(BANK_DIR)/5_route.odb: $(BANK_DIR)/5_1_grt.odb $(call content,flow/stages/route.tcl)
	$(call pnr_session,ccu_bank,flow/stages/route.tcl,5_route,,$(BANK_SDC),,ROUTE_ITERATIONS=$(ROUTE_ITERATIONS))

# Repair on extracted wires in two rounds. In run R7 one round reported
# +0.6 ps setup and +10.0 ps hold and sign-off read -30.2 and -31.3 ps, since
# the router moved wires that repair had not touched. The first round
# repairs in full and routes again the nets that repair changed and those
# around the cells that it added, moved or resized, with as many passes as
# the first route (with ten, R8's first round ended at 112 markers where its
# first route had ended at 11 after fourteen); at the top every other wire
# stays, and the bank routes every signal net again and keeps its clock
# wires (eco_kept_wires in each level's setup.tcl). The second round only swaps cells from RVT to LVT on the
# wires that the first one left, and keeps them (flow/stages/eco.tcl).
ECO_ROUTE_ITERATIONS ?= $(ROUTE_ITERATIONS)
SDC_ccu_bank := $(BANK_SDC)
SDC_ccu_top := $(TOP_SDC)

# Parasitics of a routed stage, and one post-route round, for either block.
# $(1) block, $(2) bank views folder that the block reads (none for the bank)
define extract_rule
$(BUILD_$(1))/%.spef: $(BUILD_$(1))/%.odb $$(call content,flow/stages/extract.tcl)
	$$(call pnr_session,$(1),flow/stages/extract.tcl,$$*_extract,,$(SDC_$(1)),$(2),EXTRACT_STAGE=$$*)
endef
# A full round whose router stops on a pin without an access point
# (DRT-1231) writes its database unrouted around that pin, and the sessions
# after it route that database, each with a router of its own, while the
# round's database is missing (route_round in flow/stages/common.tcl, which
# stops after the third route).
# $(1) block, $(2) round input, $(3) round output, $(4) mode (full or swap),
# $(5) bank views folder that the block reads (none for the bank)
define eco_round
$(BUILD_$(1))/$(3).odb: $(BUILD_$(1))/$(2).odb $(BUILD_$(1))/$(2).spef \
		$$(call content,flow/stages/eco.tcl flow/stages/eco_route.tcl flow/stages/common.tcl)
	$$(call pnr_session,$(1),flow/stages/eco.tcl,$(3),,$(SDC_$(1)),$(5),ECO_ROUTE_ITERATIONS=$(ECO_ROUTE_ITERATIONS) ECO_IN=$(2) ECO_OUT=$(3) ECO_MODE=$(4))
	$$(call eco_route_session,$(1),$(3),$(5),2)
	$$(call eco_route_session,$(1),$(3),$(5),3)
	@test -s $$@ || { echo "pnr: $(1) $(3) was not written"; exit 1; }
endef
# $(1) block, $(2) round output, $(3) bank views folder, $(4) attempt
define eco_route_session
	@test -s $(BUILD_$(1))/$(2).odb || { echo "pnr: $(1) $(2) routed again, attempt $(4), at $(call stage_threads,$(1),$(2)) threads"; \
		$(call pnr_command,$(1),flow/stages/eco_route.tcl,$(2)_route$(4),,$(SDC_$(1)),$(3),ECO_ROUTE_ITERATIONS=$(ECO_ROUTE_ITERATIONS) ECO_OUT=$(2) ECO_ROUTE_ATTEMPT=$(4),$(2)); }
endef
$(eval $(call extract_rule,ccu_bank,))
$(eval $(call eco_round,ccu_bank,5_route,5_2_eco,full,))
$(eval $(call eco_round,ccu_bank,5_2_eco,5_3_eco,swap,))

$(BANK_DIR)/final.odb: $(BANK_DIR)/5_3_eco.odb $(call content,flow/stages/finish.tcl)
	$(call pnr_session,ccu_bank,flow/stages/finish.tcl,6_final,,$(BANK_SDC))

$(BANK_DIR)/final.gds: $(BANK_DIR)/final.odb
	$(call gds_stream,ccu_bank,$(BANK_DIR),)

# Views of the routed bank, one session each, in a folder of their own. The
# models are measured from bare edges at every pin, so their constraints
# leave out the ports' driving cells and budgets. The views of the first
# route (views_route, from 5_route and its extraction) let the top's tree,
# routing and repair start while the bank's post-route rounds run; the
# top's sign-off, flat timing, the IR sum and the hand-off read the final
# views (views_final) of the same run, and the run record compares the two.
BANK_FINAL_VIEW_SDC := $(BANK_DIR)/views_final/ccu_bank_view.sdc
$(BANK_FINAL_VIEW_SDC): $(call content,constraints/ccu_bank_func.sdc)
	@mkdir -p $(@D)
	@test "$$(grep -cE '^set_(driving_cell|input_delay|output_delay) ' constraints/ccu_bank_func.sdc)" = 6 \
		|| { echo "route: expected two driving cell and four port delay lines in constraints/ccu_bank_func.sdc"; exit 1; }
	grep -vE '^set_(driving_cell|input_delay|output_delay) ' constraints/ccu_bank_func.sdc > $@

$(BANK_DIR)/final.spef: $(BANK_DIR)/final.odb
	@test -s $@ || { echo "route: $@ was not written with $<"; exit 1; }

# $(1) views folder name, $(2) stage database and SPEF name
define bank_views
THREADS_ccu_bank_$(1)_lef := 2
THREADS_ccu_bank_$(1)_ss := 2
THREADS_ccu_bank_$(1)_tt := 2
THREADS_ccu_bank_$(1)_ff := 2
$(BANK_DIR)/$(1)/ccu_bank.lef: $(BANK_DIR)/$(2).odb $(BANK_FINAL_VIEW_SDC) $$(call content,flow/stages/views_final.tcl)
	$$(call pnr_session,ccu_bank,flow/stages/views_final.tcl,$(1)_lef,,$(BANK_FINAL_VIEW_SDC),,VIEW_STAGE=$(2) VIEW_FOLDER=$(1))

$(BANK_DIR)/$(1)/ccu_bank_ss.lib $(BANK_DIR)/$(1)/ccu_bank_tt.lib $(BANK_DIR)/$(1)/ccu_bank_ff.lib: $(BANK_DIR)/$(1)/ccu_bank_%.lib: \
		$(BANK_DIR)/$(2).odb $(BANK_DIR)/$(2).spef $(BANK_FINAL_VIEW_SDC) \
		$$(call content,flow/stages/views_final.tcl flow/stages/view_tables.tcl flow/stages/port_timing.tcl flow/stages/view_tables.py)
	$$(call pnr_session,ccu_bank,flow/stages/views_final.tcl,$(1)_$$*,,$(BANK_FINAL_VIEW_SDC),,VIEW_STAGE=$(2) VIEW_FOLDER=$(1) VIEW_CORNER=$$* PYTHON=$(PYTHON))

# The SS session writes the bank's insertion delay beside its model.
$(BANK_DIR)/$(1)/clock_insertion.txt: $(BANK_DIR)/$(1)/ccu_bank_ss.lib
	@test -s $$@ || { echo "route: $$@ was not written with $$<"; exit 1; }
endef
$(eval $(call bank_views,views_route,5_route))
$(eval $(call bank_views,views_final,final))

# CCU_TOP
# From the tree on, the top reads the views of the bank's first route.
BANK_ROUTE_DIR := $(BANK_DIR)/views_route
$(TOP_DIR)/4_cts.odb: $(TOP_DIR)/3_place.odb $(call content,$(BANK_ROUTE_VIEWS) $(BANK_ROUTE_DIR)/clock_insertion.txt) \
		$(call content,$(ROUTE_STAGES) flow/stages/cts.tcl flow/stages/clock_leaves.tcl flow/ccu_top/clock.tcl)
	$(call pnr_session,ccu_top,flow/stages/cts.tcl,4_cts,,$(TOP_SDC),$(BANK_ROUTE_DIR))

$(TOP_DIR)/5_1_grt.odb: $(TOP_DIR)/4_cts.odb $(call content,flow/stages/grt.tcl)
	$(call pnr_session,ccu_top,flow/stages/grt.tcl,5_1_grt,,$(TOP_SDC),$(BANK_ROUTE_DIR))

$(TOP_DIR)/5_route.odb: $(TOP_DIR)/5_1_grt.odb $(call content,flow/stages/route.tcl)
	$(call pnr_session,ccu_top,flow/stages/route.tcl,5_route,,$(TOP_SDC),$(BANK_ROUTE_DIR),ROUTE_ITERATIONS=$(ROUTE_ITERATIONS))

$(eval $(call extract_rule,ccu_top,$(BANK_ROUTE_DIR)))
$(eval $(call eco_round,ccu_top,5_route,5_2_eco,full,$(BANK_ROUTE_DIR)))
$(eval $(call eco_round,ccu_top,5_2_eco,5_3_eco,swap,$(BANK_ROUTE_DIR)))

$(TOP_DIR)/final.odb: $(TOP_DIR)/5_3_eco.odb $(call content,flow/stages/finish.tcl)
	$(call pnr_session,ccu_top,flow/stages/finish.tcl,6_final,,$(TOP_SDC),$(BANK_ROUTE_DIR))

# The top's layer file also lists the bank's LEF. Without it KLayout has no
# size for ccu_bank and places the mirrored copies 99.36 um too low (run T1).
TOP_LYT := $(TOP_DIR)/klayout/ccu_top.lyt
# The technology setup writes the kit's layer file; this rule lets make find
# it in a clean build folder, where 'make -j' looks for it before the setup
# has run.
$(TECH_DIR)/klayout/asap7.lyt: $(TECH_SETUP)
	@test -s $@ || { echo "route: $@ was not written with $<"; exit 1; }

$(TOP_LYT): $(TECH_DIR)/klayout/asap7.lyt $(BANK_DIR)/views/ccu_bank.lef
	@mkdir -p $(@D)
	@test "$$(grep -c '</lefdef>' $<)" = 1 || { echo "gds: expected one lefdef section in $<"; exit 1; }
	sed 's|</lefdef>|<lef-files>$(abspath $(BANK_DIR)/views/ccu_bank.lef)</lef-files></lefdef>|' $< > $@

$(TOP_DIR)/final.gds: $(TOP_DIR)/final.odb $(BANK_DIR)/final.gds $(TOP_LYT)
	$(call gds_stream,ccu_top,$(TOP_DIR),$(BANK_DIR)/final.gds,$(TOP_LYT))

# IR FEED POINTS
# Bumps of the top and the M6 crossings over the bank, from the top's
# floorplan. The files are committed, so sign-off reads them without a
# layout; this rule writes them again after a floorplan change.
.PHONY: power-sources
power-sources: $(TOP_DIR)/2_floorplan.odb
	TOP_ODB=$< TOP_OUT=signoff/ccu_top.sources.toml BANK_OUT=signoff/ccu_bank.sources.toml \
		openroad -no_init -no_splash -exit scripts/power_sources.tcl > $(TOP_DIR)/logs/power_sources.log 2>&1 \
		|| { tail -n 20 $(TOP_DIR)/logs/power_sources.log; exit 1; }
