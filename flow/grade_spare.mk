# Spare revision of the 900 MHz grade: a fabric of spare modules in the
# fill of the grade's routed levels (flow/README.rst, Spare cells of the
# 900 MHz grade)

SPARE_BUILD := $(BUILD)/flow_900_spare
SPARE_HOOK := tools/pnr_hook_timer.tcl
# Share of the level's cells in the partitions, cover radius at the top (um);
# every level also meets the coverage check's SPARE_LIMIT (flow/spare.mk)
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
  SPARE_TOOL_HOOK=$(SPARE_HOOK) SPARE_PLAN=$(SPARE_BUILD)/$(1)/spare_plan.tcl FLOW_DB=$(3) FLOW_OUT=$(4) \
  $(PNR_TOOL) -threads $(SPARE_THREADS) -no_splash -no_init -exit -log $(SPARE_BUILD)/$(1)/$(6).log flow/$(2).tcl \
  > /dev/null || { tail -30 $(SPARE_BUILD)/$(1)/$(6).log; false; }

define spare_partition_rules
$(SPARE_BUILD)/$(1)/spare_plan.tcl: $(GRADE_BUILD)/$(1)/final.def flow/spare_plan.py flow/grade_spare.mk
	@mkdir -p $$(@D)
	@echo "$(1)_spare: module sites in the grade's fill"
	@$$(call stage_run,python3 flow/spare_plan.py --def $$< --lef $(call level_lefs,$(1)) --halo $(SPARE_HALO_$(1)) --pin-edges $(SPARE_PIN_EDGES_$(1)) \
	  --share $(SPARE_SHARE) --limit $$(SPARE_LIMIT) --tcl $$@ --report $(SPARE_BUILD)/$(1)/spare_plan.rpt | sed 's/^/$(1)_spare: /')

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

# Top: the grade's routed top over the spare partitions' views, with its
# own fabric in the strips and channels, where decap cells count as fill
SPARE_TOP := $(SPARE_BUILD)/occ_top
SPARE_TOP_SLOW_LIBS := $(ss_libs) $(foreach p,occ_bank occ_sched,$(SPARE_BUILD)/$(p)/$(p)_slow.lib)
SPARE_TOP_FAST_LIBS := $(subst _SS_,_FF_,$(ss_libs)) $(foreach p,occ_bank occ_sched,$(SPARE_BUILD)/$(p)/$(p)_fast.lib)
SPARE_TOP_LEFS := $(CELL_LEFS) $(MEMORY_LEF) $(foreach p,occ_bank occ_sched,$(SPARE_BUILD)/$(p)/$(p).lef)
SPARE_TOP_GDS := $(CELL_GDS) $(foreach p,occ_bank occ_sched,$(SPARE_BUILD)/$(p)/final.gds)
SPARE_PIN_EDGES_occ_top := west:east:south
PARTITION_LEFS_900 := $(foreach p,occ_bank occ_sched,$(GRADE_BUILD)/$(p)/$(p).lef)

spare_top_stage = FLOW_DIR=$(CURDIR)/flow FLOW_PLATFORM=$(FLOW_PLATFORM) FLOW_THREADS=$(SPARE_TOP_THREADS) \
  FLOW_LEVEL=occ_top FLOW_SLOW_LIBS="$(SPARE_TOP_SLOW_LIBS)" FLOW_FAST_LIBS="$(SPARE_TOP_FAST_LIBS)" \
  FLOW_SDC=$(GRADE_SDC_occ_top) FLOW_SHIFT_SDC=$(GRADE_SHIFT_SDC) FLOW_PLAN=$(GRADE_BUILD)/occ_top/plan.tcl \
  FLOW_STAGES=$(GRADE_BUILD)/occ_top/stages.tcl FLOW_TOOL_HOOK=$(PNR_TOP_HOOK) FLOW_DONT_USE="$(FLOW_DONT_USE)" \
  SPARE_TOOL_HOOK=$(SPARE_HOOK) SPARE_PLAN=$(SPARE_TOP)/spare_plan.tcl SPARE_LOCAL_DRIVERS=1 FLOW_DB=$(1) FLOW_OUT=$(2) \
  $(PNR_TOOL) -threads $(SPARE_TOP_THREADS) -no_splash -no_init -exit -log $(SPARE_TOP)/$(3).log flow/$(3).tcl \
  > /dev/null || { tail -30 $(SPARE_TOP)/$(3).log; false; }

$(SPARE_TOP)/spare_plan.tcl: $(GRADE_BUILD)/occ_top/final.def flow/spare_plan.py flow/grade_spare.mk
	@mkdir -p $(@D)
	@echo "occ_top_spare: module sites in the top's fill"
	@$(call stage_run,python3 flow/spare_plan.py --def $< --lef $(CELL_LEFS) $(MEMORY_LEF) $(PARTITION_LEFS_900) \
	  --halo 0.54 --pin-edges $(SPARE_PIN_EDGES_occ_top) --decap-free --cover $(SPARE_COVER) --limit $(SPARE_LIMIT) \
	  --tcl $@ --report $(SPARE_TOP)/spare_plan.rpt | sed 's/^/occ_top_spare: /')

$(SPARE_TOP)/final.odb: $(GRADE_BUILD)/occ_top/final.odb $(SPARE_TOP)/spare_plan.tcl flow/spare_cells.tcl flow/open_top.tcl flow/grade_spare.mk \
    $(GRADE_SDC_occ_top) $(GRADE_SHIFT_SDC) $(GRADE_BUILD)/occ_top/plan.tcl $(GRADE_BUILD)/occ_top/stages.tcl $(SPARE_HOOK) \
    $(SPARE_TOP_SLOW_LIBS) $(SPARE_TOP_FAST_LIBS)
	@echo "occ_top_spare: spares placed, tied, clocked and stitched, incremental route"
	@$(call stage_run,$(call spare_top_stage,$<,$@,spare_cells))
	@grep -E '^spare: (fill|clock|nets):' $(SPARE_TOP)/spare_cells.log | sed 's/^spare/occ_top_spare/' || true
	@grep -A6 '^== with the spares' $(SPARE_TOP)/spare_cells.rpt | sed 's/^/occ_top_spare: /'

$(SPARE_TOP)/final.def $(SPARE_TOP)/final.v: $(SPARE_TOP)/final.odb

$(SPARE_TOP)/final.gds: $(SPARE_TOP)/final.def flow/gds_top.py $(SPARE_TOP_GDS) $(SPARE_TOP_LEFS)
	@echo "occ_top_spare: GDS with the partitions"
	@$(call stage_run,FLOW_LYT=$(TOP_LYT) FLOW_LEFS="$(SPARE_TOP_LEFS)" FLOW_DEF=$< \
	  FLOW_GDS="$(SPARE_TOP_GDS)" FLOW_GDS_ALLOW_EMPTY="$(TOP_GDS_ALLOW_EMPTY)" FLOW_OUT=$@ klayout -zz -r flow/gds_top.py \
	  > $(SPARE_TOP)/gds.log 2>&1 || { tail -20 $(SPARE_TOP)/gds.log; false; })

.PHONY: spare-occ_top spare-layout
spare-occ_top: $(SPARE_TOP)/final.gds
spare-layout: spare-occ_bank spare-occ_sched
	@$(MAKE) --no-print-directory spare-occ_top

# The project's own checks on the spare revision, from a folder of links
# that gives them the spare levels and their sign-off runs
SPARE_CHECKS := $(SPARE_BUILD)/checks

.PHONY: spare-own-checks
spare-own-checks:
	@rm -rf $(SPARE_CHECKS)
	@for level in occ_bank occ_sched occ_top; do \
	  for file in final.def final.v final.odb final.gds $$level.lef $${level}_slow.lib $${level}_typical.lib $${level}_fast.lib; do \
	    [ -e $(SPARE_BUILD)/$$level/$$file ] || [ $$level = occ_top ] || { echo "spare-own-checks: $(SPARE_BUILD)/$$level/$$file is missing"; exit 1; }; \
	    [ -e $(SPARE_BUILD)/$$level/$$file ] && $(call grade_link,$(SPARE_BUILD)/$$level/$$file,$(SPARE_CHECKS)/flow/$$level/$$file); \
	  done; \
	  $(call grade_link,$(SIGNOFF_RUNS)/$${level}_900_spare,$(SPARE_CHECKS)/signoff_runs/$$level); \
	done; true
	@$(signoff_make) own-checks OWN_STEP=spare-own-checks BUILD=$(SPARE_CHECKS) OWN_STAGE=final OWN_SDC_FUNC=$(GRADE_SDC_occ_top) OWN_SDC_SHIFT=$(GRADE_SHIFT_SDC)

# Equivalence of each spare level's routed netlist with the patched RTL, in
# the grade's job. The equivalence checker finds no partner for a spare flop
# in front of one of the grade's flops, so the copy gives those flops their
# scan links of the grade back. It fails first unless every spare output
# reaches only open pins, other spares and scan inputs that scan_en holds off
# (flow/README.rst, Spare cells of the 900 MHz grade).
SPARE_EQUIV_BUILD := $(SPARE_BUILD)/equiv

.PHONY: spare-equiv $(addprefix spare-equiv-,occ_bank occ_sched occ_top)
$(addprefix spare-equiv-,occ_bank occ_sched occ_top): spare-equiv-%: $(TIMER_SRC)/.applied
	@test -f $(SPARE_BUILD)/$*/final.v || { echo "spare-equiv-$*: FAIL, $(SPARE_BUILD)/$*/final.v is missing"; exit 1; }
	@mkdir -p $(SPARE_EQUIV_BUILD)/$*/flow/$*
	@cp $(SPARE_BUILD)/$*/final.v $(SPARE_EQUIV_BUILD)/$*/flow/$*/final.v
	@$(MAKE) --no-print-directory equiv-$* BUILD=$(SPARE_EQUIV_BUILD)/$* EQUIV_STAGE=final \
	  EQUIV_FILELIST_$*=$(TIMER_SRC)/filelists/$*.f EQUIV_SPARES=spare_

spare-equiv:
	@status=0; \
	for level in occ_bank occ_sched occ_top; do $(MAKE) --no-print-directory spare-equiv-$$level || status=1; done; \
	exit $$status
