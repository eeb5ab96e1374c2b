# Spare revision of the 900 MHz grade: a fabric of spare modules in the
# fill of the grade's routed levels (flow/README.rst, Spare cells of the
# 900 MHz grade)

SPARE_BUILD := $(BUILD)/flow_900_spare
SPARE_HOOK := tools/pnr_hook_timer.tcl
# Share of the level's cells in the partitions, cover radius at the top (um)
SPARE_SHARE := 0.02
SPARE_COVER := 16
SPARE_THREADS ?= 7
SPARE_TOP_THREADS ?= 5
SPARE_HALO_occ_bank := 1.0
SPARE_HALO_occ_sched := 1.0
# Edges with pins, whose port nets crowd M1 and M2
SPARE_PIN_EDGES_occ_bank := east
SPARE_PIN_EDGES_occ_sched := west:east:north:south

# $(1) level, $(2) stage script, $(3) input database, $(4) output, $(5) corners, $(6) log
spare_stage = FLOW_DIR=$(CURDIR)/flow FLOW_PLATFORM=$(FLOW_PLATFORM) FLOW_THREADS=$(SPARE_THREADS) \
  FLOW_LEVEL=$(1) FLOW_LIBS="$(call level_libs,$(1))" FLOW_LEFS="$(call level_lefs,$(1))" \
  FLOW_SDC=$(GRADE_SDC_$(1)) FLOW_PLAN=$(GRADE_BUILD)/$(1)/plan.tcl FLOW_NETLIST=$(GRADE_BUILD)/$(1)/synth.v \
  FLOW_DONT_USE="$(FLOW_DONT_USE)" FLOW_CORNERS="$(5)" FLOW_SLOW_LIBS="$(call level_libs,$(1))" \
  FLOW_FAST_LIBS="$(call corner_libs,FF)" FLOW_TYPICAL_LIBS="$(call corner_libs,TT)" \
  FLOW_TOOL_HOOK=$(SPARE_HOOK) SPARE_PLAN=$(SPARE_BUILD)/$(1)/spare_plan.tcl FLOW_DB=$(3) FLOW_OUT=$(4) \
  $(PNR_TOOL) -threads $(SPARE_THREADS) -no_splash -no_init -exit -log $(SPARE_BUILD)/$(1)/$(6).log flow/$(2).tcl \
  > /dev/null || { tail -30 $(SPARE_BUILD)/$(1)/$(6).log; false; }

define spare_partition_rules
$(SPARE_BUILD)/$(1)/spare_plan.tcl: $(GRADE_BUILD)/$(1)/final.def flow/spare_plan.py
	@mkdir -p $$(@D)
	@echo "$(1)_spare: module sites in the grade's fill"
	@$$(call stage_run,python3 flow/spare_plan.py --def $$< --lef $(call level_lefs,$(1)) --halo $(SPARE_HALO_$(1)) --pin-edges $(SPARE_PIN_EDGES_$(1)) \
	  --share $(SPARE_SHARE) --tcl $$@ --report $(SPARE_BUILD)/$(1)/spare_plan.rpt | sed 's/^/$(1)_spare: /')

$(SPARE_BUILD)/$(1)/final.odb: $(GRADE_BUILD)/$(1)/final.odb $(SPARE_BUILD)/$(1)/spare_plan.tcl flow/spare_cells.tcl \
    flow/open_corners.tcl $(GRADE_SDC_$(1)) $(GRADE_BUILD)/$(1)/plan.tcl $(SPARE_HOOK)
	@echo "$(1)_spare: spares placed, tied, clocked and stitched, incremental route"
	@$$(call stage_run,$$(call spare_stage,$(1),spare_cells,$$<,$$@,slow fast,spare_cells))
	@grep -E '^(fill|clock|nets):' $(SPARE_BUILD)/$(1)/spare_cells.log | sed 's/^/$(1)_spare: /' || true
	@grep -A4 '^== with the spares' $(SPARE_BUILD)/$(1)/spare_cells.rpt | sed 's/^/$(1)_spare: /'

$(SPARE_BUILD)/$(1)/final.def $(SPARE_BUILD)/$(1)/final.v: $(SPARE_BUILD)/$(1)/final.odb

$(SPARE_BUILD)/$(1)/final.gds: $(SPARE_BUILD)/$(1)/final.odb $(SPARE_BUILD)/$(1)/final.def flow/gds.py
	@echo "$(1)_spare: GDS"
	@$$(call stage_run,FLOW_LEVEL=$(1) FLOW_DEF=$(SPARE_BUILD)/$(1)/final.def FLOW_GDS=$$@ FLOW_LYT=$(FLOW_LYT) \
	  FLOW_LEFS="$(call level_lefs,$(1))" FLOW_CELL_GDS="$(CELL_GDS)" FLOW_GDS_ALLOW_EMPTY="$(GDS_ALLOW_EMPTY)" \
	  klayout -zz -r flow/gds.py > $(SPARE_BUILD)/$(1)/gds.log 2>&1 || { tail -20 $(SPARE_BUILD)/$(1)/gds.log; false; })

# Views for the top, one corner a session, the abstract with the slow one
$(SPARE_BUILD)/$(1)/$(1)_slow.lib: $(SPARE_BUILD)/$(1)/final.odb flow/views.tcl flow/open_corners.tcl $(GRADE_SDC_$(1))
	@echo "$(1)_spare: abstract and slow view"
	@$$(call stage_run,FLOW_ABSTRACT=$(SPARE_BUILD)/$(1)/$(1).lef $$(call spare_stage,$(1),views,$$<,$$@,slow,views_slow))

$(SPARE_BUILD)/$(1)/$(1).lef: $(SPARE_BUILD)/$(1)/$(1)_slow.lib

$(SPARE_BUILD)/$(1)/$(1)_typical.lib $(SPARE_BUILD)/$(1)/$(1)_fast.lib: $(SPARE_BUILD)/$(1)/$(1)_%.lib: \
    $(SPARE_BUILD)/$(1)/final.odb flow/views.tcl flow/open_corners.tcl $(GRADE_SDC_$(1))
	@echo "$(1)_spare: $$* view"
	@$$(call stage_run,$$(call spare_stage,$(1),views,$$<,$$@,$$*,views_$$*))

.PHONY: spare-$(1)
spare-$(1): $(SPARE_BUILD)/$(1)/final.gds $(foreach corner,slow typical fast,$(SPARE_BUILD)/$(1)/$(1)_$(corner).lib)
endef

$(foreach level,occ_bank occ_sched,$(eval $(call spare_partition_rules,$(level))))
