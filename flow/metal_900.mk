# Metal-only T13 revision of the spare scheduler, outside the build: it runs at commit 76d97ce,
# whose spare layouts and T13 copy it was made for, with eco/t13.mk included there.

# Metal-only revision of the scheduler: the T13 RTL synthesized with the
# spares' cell families alone, so that the changed cones map onto spares
METAL_BUILD := $(BUILD)/flow_900_metal
METAL_SCHED := $(METAL_BUILD)/occ_sched
SPARE_FAMILIES_DONT_USE := A2O1A1I* A2O1A1O1I* AND* AO2* AO3* AOI21* AOI211* AOI221* AOI222* AOI3* CKINV* FA* HA* \
  HB* MAJ* NAND3* NAND4* NAND5* NOR3* NOR4* NOR5* O2A1O1I* OA2* OA3* OAI21* OAI211* OAI221* OAI222* OAI3* OR* XNOR*

$(METAL_SCHED)/synth.v: $(T13_SRC)/.applied $(T13_PATCHES) $(call rtl_files,$(T13_SRC)/filelists/occ_sched.f) \
    $(GRADE_SDC_occ_sched) tools/synth.tcl
	@mkdir -p $(@D)
	@echo "occ_sched_metal: synthesis of the T13 RTL in the spares' cell families"
	@$(call stage_run,SYNTH_TOP=occ_sched SYNTH_FILELIST=$(T13_SRC)/filelists/occ_sched.f SYNTH_SDC=$(GRADE_SDC_occ_sched) \
	  SYNTH_LIBS="$(call level_libs,occ_sched)" SYNTH_DONT_USE="$(SYNTH_DONT_USE) $(SPARE_FAMILIES_DONT_USE)" \
	  SYNTH_BLACKBOXES= SYNTH_OUT=$(@D) $(SYNTH_RUN) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; false; })
	@grep -m1 -E '^ +[0-9]+ +[0-9.]+ cells' $(@D)/synth_cells.rpt | \
	  awk '{ printf "occ_sched_metal: %d cells, %.0f um2 after synthesis\n", $$1, $$2 }'

# The count of the fix: changed ends and their cones against the spare scheduler
$(METAL_SCHED)/eco_edits.tcl: $(METAL_SCHED)/synth.v $(SPARE_BUILD)/occ_sched/final.def flow/eco_cones.py
	@echo "occ_sched_metal: changed cones against the spare scheduler"
	@$(call stage_run,python3 flow/eco_cones.py --new-synth $< --def $(SPARE_BUILD)/occ_sched/final.def \
	  --lef $(call level_lefs,occ_sched) --lib $(call level_libs,occ_sched) --leaf-limit 42 \
	  --tcl $@ --report $(METAL_SCHED)/eco_cones.rpt)

# The fix at cut points that simulation finds in the spare scheduler, its
# edits applied with wires alone, and its netlist against the T13 RTL
$(METAL_SCHED)/metal_cut.tcl: $(SPARE_BUILD)/occ_sched/final.v $(SPARE_BUILD)/occ_sched/final.def \
    flow/metal_cut.py flow/metal_patch.py
	@mkdir -p $(@D)
	@echo "occ_sched_metal: cut points and spares of the T13 fix"
	@$(call stage_run,python3 flow/metal_cut.py --netlist $< --def $(SPARE_BUILD)/occ_sched/final.def \
	  --lib $(call level_libs,occ_sched) --tcl $@ --report $(METAL_SCHED)/metal_cut.rpt \
	  --edited $(METAL_SCHED)/metal_cut.v > $(METAL_SCHED)/metal_cut.log 2>&1 || { tail -5 $(METAL_SCHED)/metal_cut.log; false; })
	@sed 's/^/occ_sched_metal: /' $(METAL_SCHED)/metal_cut.rpt

$(METAL_SCHED)/final.odb: $(SPARE_BUILD)/occ_sched/final.odb $(METAL_SCHED)/metal_cut.tcl flow/metal_eco.tcl \
    flow/open_corners.tcl $(GRADE_SDC_occ_sched) $(SPARE_HOOK)
	@echo "occ_sched_metal: spares wired in, changed nets routed with every other net held"
	@$(call stage_run,METAL_EDITS=$(METAL_SCHED)/metal_cut.tcl \
	  $(call spare_stage,occ_sched,metal_eco,$<,$@,slow fast,../../flow_900_metal/occ_sched/metal_eco))
	@grep '^metal:' $(METAL_SCHED)/metal_eco.log | sed 's/^metal/occ_sched_metal/'

$(METAL_SCHED)/final.def $(METAL_SCHED)/final.v: $(METAL_SCHED)/final.odb
$(METAL_SCHED)/final.odb: SPARE_THREADS := 4

$(METAL_SCHED)/final.gds: $(METAL_SCHED)/final.odb $(METAL_SCHED)/final.def flow/gds.py
	@echo "occ_sched_metal: GDS"
	@$(call stage_run,FLOW_LEVEL=occ_sched FLOW_DEF=$(METAL_SCHED)/final.def FLOW_GDS=$@ FLOW_LYT=$(FLOW_LYT) \
	  FLOW_LEFS="$(call level_lefs,occ_sched)" FLOW_CELL_GDS="$(CELL_GDS)" FLOW_GDS_ALLOW_EMPTY="$(GDS_ALLOW_EMPTY)" \
	  klayout -zz -r flow/gds.py > $(METAL_SCHED)/gds.log 2>&1 || { tail -20 $(METAL_SCHED)/gds.log; false; })

.PHONY: metal-sched metal-equiv-cut
metal-sched: $(METAL_SCHED)/final.gds

# The edited netlist before routing, so that a fault in the edits shows
# apart from the route
metal-equiv-cut: $(METAL_SCHED)/metal_cut.tcl $(T13_SRC)/.applied
	@mkdir -p $(METAL_SCHED)/equiv_cut/flow/occ_sched
	@cp $(METAL_SCHED)/metal_cut.v $(METAL_SCHED)/equiv_cut/flow/occ_sched/final.v
	@$(MAKE) --no-print-directory equiv-occ_sched BUILD=$(METAL_SCHED)/equiv_cut EQUIV_STAGE=final \
	  EQUIV_FILELIST_occ_sched=$(T13_SRC)/filelists/occ_sched.f
