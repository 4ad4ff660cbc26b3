# Hand-off views of both levels from their final databases, included by the top Makefile

HANDOFF      = $(BUILD_DIR)/handoff
HANDOFF_TOP_RESULTS ?= $(TOP_RESULTS)
HANDOFF_TOP_SIGNOFF ?= $(SIGNOFF_DIR)/gcr_top
HANDOFF_LOGS = $(HANDOFF)/logs
VIEW_CORNERS = SS TT FF

# The kit's cell libraries of a corner (SS, TT or FF)
view_groups  = AO_$(1)_$(2)_nldm_211120.lib.gz INVBUF_$(1)_$(2)_nldm_220122.lib.gz OA_$(1)_$(2)_nldm_211120.lib.gz \
               SEQ_$(1)_$(2)_nldm_220123.lib SIMPLE_$(1)_$(2)_nldm_211120.lib.gz
view_cells   = $(foreach vt,LVT RVT SLVT,$(foreach group,$(call view_groups,$(vt),$(1)),$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)))
# The same with run-time copies of the sequential views, whose clock gates pass
# the clock as at sign-off. The kit gives the gate's falling CLK to GCLK arc the
# condition "ENA or SE". Where scan_en holds it true in shift, OpenROAD drops the
# unconditioned rising arc, and the registers behind the gate then fall out of
# the mean arrival that picks the reference pin. The sign-off's own copies leave
# that condition out, and so do these (scripts/free_gate_views.py). The
# project's own timing sessions read the same folder.
GATE_VIEWS   = $(BUILD_DIR)/liberty
gate_cells   = $(foreach library,$(call view_cells,$(1)),$(if $(findstring _SEQ_,$(library)),$(GATE_VIEWS)/$(notdir $(library)),$(library)))
GATE_COPIES  = $(filter $(GATE_VIEWS)/%,$(foreach corner,$(VIEW_CORNERS),$(call gate_cells,$(corner))))
# The lane's views as the top reads them, named by the flow's corners
flow_corner  = $(if $(filter SS,$(1)),WC,$(if $(filter FF,$(1)),BC,TC))
lane_view    = $(LANE_RESULTS)/gcr_lane_$(call flow_corner,$(1)).lib
VIEW_LEFS    = $(SYNTH_TECH_LEF) $(SYNTH_CELL_LEFS)
LANE_VIEW_LIBS = $(call macro_libs,$(LANE_SRAMS))
TOP_VIEW_LIBS  = $(call macro_libs,$(TOP_SRAMS))
LANE_VIEW_LEFS = $(call macro_lefs,$(LANE_SRAMS))
TOP_VIEW_LEFS  = $(call macro_lefs,$(TOP_SRAMS)) $(LANE_RESULTS)/gcr_lane.lef

# $(call view_session,TOOL SCRIPT,LOG,SETTINGS): one session, which fails on an error in its log
define view_session
	env $(3) $(1) > $(HANDOFF_LOGS)/$(2).log 2>&1 \
	    && ! grep -q '^\[ERROR' $(HANDOFF_LOGS)/$(2).log \
	    || { tail -20 $(HANDOFF_LOGS)/$(2).log; exit 1; }
endef
VIEWS_RUN   = $(LAYOUT_EXE) -no_splash -exit $(PROJECT_ROOT)/flow/common/handoff_views.tcl
# Parasitics come from OpenROAD's extraction with the kit's rules, as at
# sign-off, because the router's own extraction read some paths up to 24 ps
# apart from it. The files then equal the sign-off run's but for the date.
EXTRACT_RUN = openroad -no_splash -no_init -threads 1 -exit $(PROJECT_ROOT)/flow/common/handoff_extract.tcl
SDC_RUN     = openroad -no_splash -no_init -threads 1 -exit $(PROJECT_ROOT)/flow/common/handoff_views.tcl

# Parasitics of one level: $(call view_extract,LEVEL,RESULTS,MACRO_LEFS)
define view_extract
	$(call view_session,$(EXTRACT_RUN),gcr_$(1)_extract,VIEW_LEFS='$(VIEW_LEFS) $(3)' \
	    VIEW_DEF=$(2)/6_final.def VIEW_RC_SETTINGS=$(PLATFORM_DIR)/setRC.tcl \
	    VIEW_RC_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	    VIEW_SPEFS='$(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/gcr_$(1)/gcr_$(1)_$(corner).spef)')
endef

# Constraints of one mode at one corner: $(call view_constraints,LEVEL,RESULTS,LIBS,LEFS,MODE,CORNER)
# The port budgets refer to the register nearest the mean clock arrival, which
# can differ between corners, so each corner gets its own file. The sign-off's
# timer picks it, because the router's timer chose other registers in the lane
# and moved the worst setup by up to 2.3 ps.
define view_constraints
	$(call view_session,$(SDC_RUN),gcr_$(1)_$(6).$(5),VIEW_LIBS='$(call gate_cells,$(6)) $(3)' \
	    VIEW_LEFS='$(VIEW_LEFS) $(4)' VIEW_DEF=$(2)/6_final.def VIEW_SPEF=$(HANDOFF)/gcr_$(1)/gcr_$(1)_$(6).spef \
	    VIEW_SDC=$(PROJECT_ROOT)/constraints/gcr_$(1).$(5).sdc VIEW_SDC_OUT=$(HANDOFF)/gcr_$(1)/gcr_$(1)_$(6).$(5).sdc)
endef

# Netlist of one level: $(call view_netlist,LEVEL,RESULTS)
define view_netlist
	$(call view_session,$(VIEWS_RUN),gcr_$(1)_netlist,VIEW_LIBS= VIEW_ODB=$(2)/6_final.odb VIEW_NETLIST=$(HANDOFF)/gcr_$(1)/gcr_$(1).v)
endef

# The top's Liberty model of one corner, and more views: $(call view_model,CORNER,MORE)
define view_model
	$(call view_session,$(VIEWS_RUN),gcr_top_model_$(1),VIEW_LIBS='$(call view_cells,$(1)) $(TOP_VIEW_LIBS) $(call lane_view,$(1))' \
	    VIEW_ODB=$(HANDOFF_TOP_RESULTS)/6_final.odb VIEW_SPEF=$(HANDOFF)/gcr_top/gcr_top_$(1).spef \
	    VIEW_SDC=$(HANDOFF_LOGS)/gcr_top_models.sdc VIEW_DESIGN=gcr_top VIEW_LIBRARY_NAME=gcr_top_$(1) \
	    VIEW_LIBERTY=$(HANDOFF)/gcr_top/gcr_top_$(1).lib $(2))
endef

.PHONY: handoff handoff-lane handoff-top

$(GATE_VIEWS)/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib
	$(PYTHON) $(PROJECT_ROOT)/scripts/free_gate_views.py $< $@

# The lane's LEF and Liberty are the ones that the top was built and signed off with.
handoff-lane: $(GATE_COPIES)
	rm -rf $(HANDOFF)/gcr_lane $(HANDOFF_LOGS)/gcr_lane_*
	mkdir -p $(HANDOFF)/gcr_lane $(HANDOFF_LOGS)
	$(call view_extract,lane,$(LANE_RESULTS),$(LANE_VIEW_LEFS))
	$(call view_netlist,lane,$(LANE_RESULTS))
	$(call view_constraints,lane,$(LANE_RESULTS),$(LANE_VIEW_LIBS),$(LANE_VIEW_LEFS),func,SS)
	$(call view_constraints,lane,$(LANE_RESULTS),$(LANE_VIEW_LIBS),$(LANE_VIEW_LEFS),func,TT)
	$(call view_constraints,lane,$(LANE_RESULTS),$(LANE_VIEW_LIBS),$(LANE_VIEW_LEFS),func,FF)
	$(call view_constraints,lane,$(LANE_RESULTS),$(LANE_VIEW_LIBS),$(LANE_VIEW_LEFS),shift,SS)
	$(call view_constraints,lane,$(LANE_RESULTS),$(LANE_VIEW_LIBS),$(LANE_VIEW_LEFS),shift,TT)
	$(call view_constraints,lane,$(LANE_RESULTS),$(LANE_VIEW_LIBS),$(LANE_VIEW_LEFS),shift,FF)
	cp $(LANE_RESULTS)/6_final.gds $(HANDOFF)/gcr_lane/gcr_lane.gds
	cp $(LANE_RESULTS)/gcr_lane.lef $(HANDOFF)/gcr_lane/gcr_lane.lef
	$(foreach corner,$(VIEW_CORNERS),cp $(call lane_view,$(corner)) $(HANDOFF)/gcr_lane/gcr_lane_$(corner).lib;)

# The top's models are written one corner a session, since with several corners
# loaded the fast model takes the slow clock-to-output. They start from the
# flow's final constraints without the set_driving_cell lines, because a
# driving cell on the clock ports would be counted into every arc.
handoff-top: $(GATE_COPIES)
	rm -rf $(HANDOFF)/gcr_top $(HANDOFF_LOGS)/gcr_top_*
	mkdir -p $(HANDOFF)/gcr_top $(HANDOFF_LOGS)
	$(call view_extract,top,$(HANDOFF_TOP_RESULTS),$(TOP_VIEW_LEFS))
	grep -v '^set_driving_cell' $(HANDOFF_TOP_RESULTS)/6_final.sdc > $(HANDOFF_LOGS)/gcr_top_models.sdc
	$(call view_model,SS,VIEW_LEF=$(HANDOFF)/gcr_top/gcr_top.lef)
	$(call view_model,TT)
	$(call view_model,FF)
	$(call view_netlist,top,$(HANDOFF_TOP_RESULTS))
	$(call view_constraints,top,$(HANDOFF_TOP_RESULTS),$(TOP_VIEW_LIBS) $(call lane_view,SS),$(TOP_VIEW_LEFS),func,SS)
	$(call view_constraints,top,$(HANDOFF_TOP_RESULTS),$(TOP_VIEW_LIBS) $(call lane_view,TT),$(TOP_VIEW_LEFS),func,TT)
	$(call view_constraints,top,$(HANDOFF_TOP_RESULTS),$(TOP_VIEW_LIBS) $(call lane_view,FF),$(TOP_VIEW_LEFS),func,FF)
	$(call view_constraints,top,$(HANDOFF_TOP_RESULTS),$(TOP_VIEW_LIBS) $(call lane_view,SS),$(TOP_VIEW_LEFS),shift,SS)
	$(call view_constraints,top,$(HANDOFF_TOP_RESULTS),$(TOP_VIEW_LIBS) $(call lane_view,TT),$(TOP_VIEW_LEFS),shift,TT)
	$(call view_constraints,top,$(HANDOFF_TOP_RESULTS),$(TOP_VIEW_LIBS) $(call lane_view,FF),$(TOP_VIEW_LEFS),shift,FF)
	cp $(HANDOFF_TOP_RESULTS)/6_final.gds $(HANDOFF)/gcr_top/gcr_top.gds

handoff: handoff-lane handoff-top
	cd $(HANDOFF) && sha256sum gcr_lane/* gcr_top/* > SHA256SUMS

# Generated tables of doc/integration.rst: pins, clocks, scan, power and
# blockages, from the final top, its hand-off views and both sign-off runs
.PHONY: integration-doc
integration-doc:
	$(PYTHON) $(PROJECT_ROOT)/scripts/integration_tables.py --lane-results $(LANE_RESULTS) --top-results $(HANDOFF_TOP_RESULTS) \
	    --lane-reports $(BUILD_DIR)/lane/reports/asap7/gcr_lane/base --top-reports $(BUILD_DIR)/top/reports/asap7/gcr_top/base \
	    --handoff $(HANDOFF) --signoff-dir $(SIGNOFF_DIR) --top-signoff $(HANDOFF_TOP_SIGNOFF) \
	    --lane-run $(LANE_RUN) --top-run $(TOP_RUN)

# Each level timed from its own hand-off netlist, SPEF and SDC at every mode and
# corner, against the worst setup and hold of its sign-off run
.PHONY: handoff-check
handoff-check:
	$(PYTHON) $(PROJECT_ROOT)/scripts/handoff_check.py --handoff $(HANDOFF) --signoff-dir $(SIGNOFF_DIR) \
	    --top-signoff $(HANDOFF_TOP_SIGNOFF) --out $(HANDOFF)/check
