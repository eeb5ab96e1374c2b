# Synthesis and layout of the three levels, through global placement

FLOW_HOME ?= /opt/orfs/flow
FLOW_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
FLOW_BUILD := $(BUILD)/flow
FLOW_LEVELS := occ_bank occ_sched occ_top

.DELETE_ON_ERROR:

# Libraries at the slow corner
ASAP7_LIB := $(FLOW_PLATFORM)/lib/NLDM
FLOW_FLAVOURS ?= R L SL
flavour_name = $(if $(filter SL,$(1)),SLVT,$(1)VT)
ss_libs = $(foreach f,$(FLOW_FLAVOURS), \
  $(ASAP7_LIB)/asap7sc7p5t_AO_$(call flavour_name,$(f))_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(call flavour_name,$(f))_SS_nldm_220122.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_OA_$(call flavour_name,$(f))_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(call flavour_name,$(f))_SS_nldm_220123.lib \
  $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(call flavour_name,$(f))_SS_nldm_211120.lib.gz)
MEMORY_LIB := $(ASAP7_LIB)/fakeregfile_128x64.lib
MEMORY_LEF := $(FLOW_PLATFORM)/lef/fakeregfile_128x64.lef
CELL_LEFS := $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach f,$(FLOW_FLAVOURS),$(FLOW_PLATFORM)/lef/asap7sc7p5t_28_$(f)_1x_220121a.lef)

# Small cells crowd the pins, the one-bit adder drives too weakly for the
# clock, DFFHQx4 has no scan twin, and scan flops, latches and clock gates
# come only from the RTL or the scan stages.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* FAx1* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL* ICG*
SYNTH_DONT_USE := $(FLOW_DONT_USE) SDF*

# Levels
occ_bank_FILELIST ?= rtl/occ_bank.f
occ_sched_FILELIST ?= rtl/occ_sched.f
occ_top_FILELIST ?= rtl/occ_top.f
# A grade with settings of its own names their folder (FLOW_SETTINGS_DIR).
FLOW_SETTINGS_DIR ?= flow/settings
occ_bank_SETTINGS ?= $(FLOW_SETTINGS_DIR)/occ_bank.toml
occ_sched_SETTINGS ?= $(FLOW_SETTINGS_DIR)/occ_sched.toml
occ_top_SETTINGS ?= $(FLOW_SETTINGS_DIR)/occ_top.toml
# Sign-off limits that the floorplan check reads: signoff/LEVEL$(FLOW_LIMITS_SUFFIX).limits.toml
FLOW_LIMITS_SUFFIX ?=
# Synthesis effort, the tool's default unless a grade asks for more
SYNTH_EFFORT ?=
$(foreach level,$(FLOW_LEVELS),$(eval $(level)_SDC ?= constraints/$(level).func.sdc))
occ_top_BLACKBOXES := occ_bank occ_sched
PARTITION_VIEWS := $(FLOW_BUILD)/occ_bank/occ_bank_slow.lib $(FLOW_BUILD)/occ_sched/occ_sched_slow.lib
PARTITION_LEFS := $(FLOW_BUILD)/occ_bank/occ_bank.lef $(FLOW_BUILD)/occ_sched/occ_sched.lef

level_libs = $(ss_libs) $(MEMORY_LIB) $(if $(filter occ_top,$(1)),$(PARTITION_VIEWS))
level_lefs = $(CELL_LEFS) $(MEMORY_LEF) $(if $(filter occ_top,$(1)),$(PARTITION_LEFS))
rtl_files = $(shell sed -e 's://.*$$::' -e 's:#.*$$::' -e '/^+/d' $(1) 2>/dev/null)

# A stage runs only when the content of its prerequisites differs from its
# last run, so a touched file or a rebuilt but equal netlist redoes nothing.
stage_run = sum=$$(cat $^ | sha256sum | cut -c1-64); \
  if [ -e $@ ] && [ "$$sum" = "$$(cat $@.sum 2>/dev/null)" ]; then \
    touch $@; echo "$@: inputs unchanged"; \
  else \
    rm -f $@.sum; $(1) && echo $$sum > $@.sum; \
  fi

# Settings that live in make variables are kept in a file per level, which
# is rewritten only when they change, so that the stages see them as input.
level_vars = $(FLOW_BUILD)/$(1)/settings.txt
$(foreach level,$(FLOW_LEVELS),$(shell mkdir -p $(FLOW_BUILD)/$(level); \
  vars='$(SYNTH_DONT_USE) | $(FLOW_DONT_USE) | $(call level_libs,$(level)) | $(call level_lefs,$(level))$(if $(SYNTH_EFFORT), | effort $(SYNTH_EFFORT))'; \
  [ "$$(cat $(call level_vars,$(level)) 2>/dev/null)" = "$$vars" ] || echo "$$vars" > $(call level_vars,$(level))))

router_env = FLOW_DIR=$(CURDIR)/flow FLOW_PLATFORM=$(FLOW_PLATFORM) \
  FLOW_THREADS=$(TOOL_THREADS) FLOW_LEVEL=$(1) \
  FLOW_LIBS="$(call level_libs,$(1))" FLOW_LEFS="$(call level_lefs,$(1))" \
  FLOW_SDC=$($(1)_SDC) FLOW_PLAN=$(FLOW_BUILD)/$(1)/plan.tcl \
  FLOW_NETLIST=$(FLOW_BUILD)/$(1)/synth.v FLOW_DONT_USE="$(FLOW_DONT_USE)"

# $(1) level, $(2) stage script, $(3) input database or -, $(4) output database
router_stage = $(call router_env,$(1)) FLOW_DB=$(3) FLOW_OUT=$(4) \
  $(call PNR_RUN,flow/$(2).tcl,$(FLOW_BUILD)/$(1)/$(2).log) > /dev/null \
  || { tail -30 $(FLOW_BUILD)/$(1)/$(2).log; false; }

define level_rules
$(FLOW_BUILD)/$(1)/synth.v: $($(1)_FILELIST) $(call rtl_files,$($(1)_FILELIST)) $($(1)_SDC) \
    tools/synth.tcl $(call level_vars,$(1)) $(if $(filter occ_top,$(1)),$(PARTITION_VIEWS))
	@mkdir -p $$(@D)
	@$$(call stage_run,SYNTH_TOP=$(1) SYNTH_FILELIST=$($(1)_FILELIST) SYNTH_SDC=$($(1)_SDC) \
	  SYNTH_LIBS="$(call level_libs,$(1))" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	  SYNTH_BLACKBOXES="$($(1)_BLACKBOXES)" SYNTH_OUT=$$(@D) $(if $(SYNTH_EFFORT),SYNTH_EFFORT=$(SYNTH_EFFORT)) \
	  $(SYNTH_RUN) > $$(@D)/synth.log 2>&1 || { tail -20 $$(@D)/synth.log; false; })
	@grep -m1 -E '^ +[0-9]+ +[0-9.]+ cells' $$(@D)/synth_cells.rpt | \
	  awk '{ printf "$(1): %d cells, %.0f um2 after synthesis\n", $$$$1, $$$$2 }'

$(FLOW_BUILD)/$(1)/plan.tcl: $(FLOW_BUILD)/$(1)/synth.v flow/floorplan.py $($(1)_SETTINGS) \
    $(if $(filter occ_sched,$(1)),$(FLOW_BUILD)/occ_bank/plan.json $(FLOW_SETTINGS_DIR)/occ_top.toml) \
    $(if $(filter occ_top,$(1)),$(FLOW_SETTINGS_DIR)/occ_bank.toml $(FLOW_SETTINGS_DIR)/occ_sched.toml \
      $(wildcard $(FLOW_SETTINGS_DIR)/occ_top_pins.txt))
	@$$(call stage_run,FLOW_SETTINGS_DIR=$(FLOW_SETTINGS_DIR) python3 flow/floorplan.py $(1) --netlist $(FLOW_BUILD)/$(1)/synth.v \
	  --macro-lef $(MEMORY_LEF) --bank-plan $(FLOW_BUILD)/occ_bank/plan.json --settings $($(1)_SETTINGS) \
	  --tcl $$@ --json $(FLOW_BUILD)/$(1)/plan.json)

$(FLOW_BUILD)/$(1)/plan.json: $(FLOW_BUILD)/$(1)/plan.tcl

$(FLOW_BUILD)/$(1)/1_floorplan.odb: $(FLOW_BUILD)/$(1)/plan.tcl $(FLOW_BUILD)/$(1)/synth.v \
    $($(1)_SDC) $(call level_vars,$(1)) flow/floorplan.tcl $(if $(filter occ_top,$(1)),$(PARTITION_LEFS))
	@echo "$(1): floorplan"
	@$$(call stage_run,$(call router_stage,$(1),floorplan,-,$$@))

$(FLOW_BUILD)/$(1)/2_pdn.odb: $(FLOW_BUILD)/$(1)/1_floorplan.odb flow/pdn.tcl flow/open.tcl $(call level_vars,$(1)) \
    $(FLOW_BUILD)/$(1)/plan.tcl
	@echo "$(1): power grid"
	@$$(call stage_run,$(call router_stage,$(1),pdn,$$<,$$@))

$(FLOW_BUILD)/$(1)/3_scan.odb: $(FLOW_BUILD)/$(1)/2_pdn.odb flow/scan_swap.tcl $(call level_vars,$(1)) \
    $(FLOW_BUILD)/$(1)/plan.tcl
	@echo "$(1): scan flops"
	@$$(call stage_run,$(call router_stage,$(1),scan_swap,$$<,$$@))

$(FLOW_BUILD)/$(1)/4_global_place.odb: $(FLOW_BUILD)/$(1)/3_scan.odb flow/global_place.tcl $($(1)_SDC) \
    $(call level_vars,$(1)) $(FLOW_BUILD)/$(1)/plan.tcl
	@echo "$(1): global placement"
	@$$(call stage_run,$(call router_stage,$(1),global_place,$$<,$$@))

$(FLOW_BUILD)/$(1)/5_placed.odb: $(FLOW_BUILD)/$(1)/4_global_place.odb flow/scan_stitch.tcl flow/scan.py \
    $(call level_vars,$(1)) $(FLOW_BUILD)/$(1)/plan.tcl
	@echo "$(1): scan chains and placed timing"
	@$$(call stage_run,$(call router_stage,$(1),scan_stitch,$$<,$$@))
	@cat $$(@D)/placed_summary.rpt | tr '\n' ' ' | sed 's/^/$(1): /;s/ $$$$/\n/'

$(FLOW_BUILD)/$(1)/placed.def: $(FLOW_BUILD)/$(1)/5_placed.odb

.PHONY: synth-$(1) place-$(1) image-$(1) check-floorplan-$(1)
synth-$(1): $(FLOW_BUILD)/$(1)/synth.v
place-$(1): $(FLOW_BUILD)/$(1)/placed.def

check-floorplan-$(1): $(FLOW_BUILD)/$(1)/placed.def
	FLOW_SETTINGS_DIR=$(FLOW_SETTINGS_DIR) python3 flow/check_floorplan.py $(1) --def $(FLOW_BUILD)/$(1)/placed.def \
	  --limits signoff/$(1)$(FLOW_LIMITS_SUFFIX).limits.toml \
	  --plan $(FLOW_BUILD)/$(1)/plan.json --lef $(call level_lefs,$(1))

image-$(1): $(FLOW_BUILD)/$(1)/placed.def flow/picture.py
	@mkdir -p doc/images
	FLOW_LEFS="$(call level_lefs,$(1))" FLOW_DEF=$(FLOW_BUILD)/$(1)/placed.def \
	  FLOW_PARTITION_DEFS="$(foreach p,occ_bank occ_sched,$(p)=$(FLOW_BUILD)/$(p)/placed.def)" \
	  FLOW_IMAGE=doc/images/$(1)_placed.png klayout -zz -r flow/picture.py > $(FLOW_BUILD)/$(1)/image.log 2>&1
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call level_rules,$(level))))

.PHONY: place images check-floorplan
place: $(foreach level,$(FLOW_LEVELS),place-$(level))
images: $(foreach level,$(FLOW_LEVELS),image-$(level))
check-floorplan: $(foreach level,$(FLOW_LEVELS),check-floorplan-$(level))

# Partitions from the clock tree to GDS and the views of the top

PARTITION_LEVELS := occ_bank occ_sched

corner_libs = $(foreach f,$(FLOW_FLAVOURS), \
  $(ASAP7_LIB)/asap7sc7p5t_AO_$(call flavour_name,$(f))_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(call flavour_name,$(f))_$(1)_nldm_220122.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_OA_$(call flavour_name,$(f))_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(call flavour_name,$(f))_$(1)_nldm_220123.lib \
  $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(call flavour_name,$(f))_$(1)_nldm_211120.lib.gz) $(MEMORY_LIB)
CELL_GDS := $(foreach f,$(FLOW_FLAVOURS),$(FLOW_PLATFORM)/gds/asap7sc7p5t_28_$(f)_220121a.gds)
FLOW_LYT := $(FLOW_PLATFORM)/KLayout/asap7.lyt
# The memory's model has no layout, and sign-off takes it as a black box.
GDS_ALLOW_EMPTY := ^fakeregfile_

partition_vars = $(FLOW_BUILD)/$(1)/partition_settings.txt
$(foreach level,$(PARTITION_LEVELS),$(shell \
  vars='$(call corner_libs,FF) | $(call corner_libs,TT) | $(CELL_GDS) | $(FLOW_LYT) | $(GDS_ALLOW_EMPTY)'; \
  [ "$$(cat $(call partition_vars,$(level)) 2>/dev/null)" = "$$vars" ] || echo "$$vars" > $(call partition_vars,$(level))))

# $(1) level, $(2) stage script, $(3) input database, $(4) output, $(5) corners, $(6) log
corner_stage = $(call router_env,$(1)) FLOW_CORNERS="$(5)" FLOW_SLOW_LIBS="$(call level_libs,$(1))" \
  FLOW_FAST_LIBS="$(call corner_libs,FF)" FLOW_TYPICAL_LIBS="$(call corner_libs,TT)" \
  FLOW_DB=$(3) FLOW_OUT=$(4) $(call PNR_RUN,flow/$(2).tcl,$(FLOW_BUILD)/$(1)/$(6).log) > /dev/null \
  || { tail -30 $(FLOW_BUILD)/$(1)/$(6).log; false; }

# The top's make run can ask for a partition's views while the partition's
# own run builds them, so each stage holds the level's lock.
level_lock = exec 9> $(FLOW_BUILD)/$(1)/.lock && flock 9 &&

summary_line = tr '\n' ' ' < $(1) | sed 's/^/$(2): /;s/ $$/\n/'

define partition_rules
$(FLOW_BUILD)/$(1)/6_cts.odb: $(FLOW_BUILD)/$(1)/5_placed.odb flow/cts.tcl flow/open_corners.tcl flow/summary.tcl \
    $($(1)_SDC) $(call level_vars,$(1)) $(call partition_vars,$(1)) \
    $(FLOW_BUILD)/$(1)/plan.tcl
	@echo "$(1): clock tree and repair"
	@$(call level_lock,$(1)) $$(call stage_run,$(call corner_stage,$(1),cts,$$<,$$@,slow fast,cts))
	@$$(call summary_line,$(FLOW_BUILD)/$(1)/cts_summary.rpt,$(1))

$(FLOW_BUILD)/$(1)/7_global_route.odb: $(FLOW_BUILD)/$(1)/6_cts.odb flow/global_route.tcl flow/open_corners.tcl \
    flow/summary.tcl $($(1)_SDC) $(call level_vars,$(1)) $(call partition_vars,$(1)) \
    $(FLOW_BUILD)/$(1)/plan.tcl
	@echo "$(1): global route and repair"
	@$(call level_lock,$(1)) $$(call stage_run,$(call corner_stage,$(1),global_route,$$<,$$@,slow fast,global_route))
	@$$(call summary_line,$(FLOW_BUILD)/$(1)/global_route_summary.rpt,$(1))

$(FLOW_BUILD)/$(1)/8_route.odb: $(FLOW_BUILD)/$(1)/7_global_route.odb flow/detail_route.tcl flow/open_corners.tcl \
    $($(1)_SDC) $(call level_vars,$(1)) $(call partition_vars,$(1)) \
    $(FLOW_BUILD)/$(1)/plan.tcl
	@echo "$(1): detailed route"
	@$(call level_lock,$(1)) $$(call stage_run,$(call corner_stage,$(1),detail_route,$$<,$$@,slow fast,detail_route))
	@grep -h '^route:' $(FLOW_BUILD)/$(1)/detail_route.log | tail -1 | sed 's/^/$(1): /'

$(FLOW_BUILD)/$(1)/final.odb: $(FLOW_BUILD)/$(1)/8_route.odb flow/final.tcl flow/open_corners.tcl flow/summary.tcl \
    $($(1)_SDC) $(call level_vars,$(1)) $(call partition_vars,$(1)) \
    $(FLOW_BUILD)/$(1)/plan.tcl
	@echo "$(1): fill, final database and timing"
	@$(call level_lock,$(1)) $$(call stage_run,$(call corner_stage,$(1),final,$$<,$$@,slow fast,final))
	@$$(call summary_line,$(FLOW_BUILD)/$(1)/final_summary.rpt,$(1))

$(FLOW_BUILD)/$(1)/final.def $(FLOW_BUILD)/$(1)/final.v: $(FLOW_BUILD)/$(1)/final.odb

# The DEF comes with the final database, whose rule make follows for it.
$(FLOW_BUILD)/$(1)/final.gds: $(FLOW_BUILD)/$(1)/final.odb $(FLOW_BUILD)/$(1)/final.def flow/gds.py \
    $(call level_vars,$(1)) $(call partition_vars,$(1))
	@echo "$(1): GDS"
	@$(call level_lock,$(1)) $$(call stage_run,FLOW_LEVEL=$(1) FLOW_DEF=$(FLOW_BUILD)/$(1)/final.def FLOW_GDS=$$@ FLOW_LYT=$(FLOW_LYT) \
	  FLOW_LEFS="$(call level_lefs,$(1))" FLOW_CELL_GDS="$(CELL_GDS)" FLOW_GDS_ALLOW_EMPTY="$(GDS_ALLOW_EMPTY)" \
	  klayout -zz -r flow/gds.py > $(FLOW_BUILD)/$(1)/gds.log 2>&1 || { tail -20 $(FLOW_BUILD)/$(1)/gds.log; false; })

$(FLOW_BUILD)/$(1)/$(1)_slow.lib: $(FLOW_BUILD)/$(1)/final.odb flow/views.tcl flow/open_corners.tcl \
    $($(1)_SDC) $(call level_vars,$(1)) $(call partition_vars,$(1)) \
    $(FLOW_BUILD)/$(1)/plan.tcl
	@echo "$(1): abstract and slow view"
	@$(call level_lock,$(1)) $$(call stage_run,FLOW_ABSTRACT=$(FLOW_BUILD)/$(1)/$(1).lef \
	  $(call corner_stage,$(1),views,$$<,$$@,slow,views_slow))

$(FLOW_BUILD)/$(1)/$(1).lef: $(FLOW_BUILD)/$(1)/$(1)_slow.lib

$(FLOW_BUILD)/$(1)/$(1)_%.lib: $(FLOW_BUILD)/$(1)/final.odb flow/views.tcl flow/open_corners.tcl \
    $($(1)_SDC) $(call level_vars,$(1)) $(call partition_vars,$(1)) \
    $(FLOW_BUILD)/$(1)/plan.tcl
	@echo "$(1): $$* view"
	@$(call level_lock,$(1)) $$(call stage_run,$(call corner_stage,$(1),views,$$<,$$@,$$*,views_$$*))

.PHONY: route-$(1) views-$(1)
route-$(1): $(FLOW_BUILD)/$(1)/final.gds
views-$(1): $(foreach corner,slow typical fast,$(FLOW_BUILD)/$(1)/$(1)_$(corner).lib)
endef

$(foreach level,$(PARTITION_LEVELS),$(eval $(call partition_rules,$(level))))

.PHONY: route-partitions
route-partitions: $(foreach level,$(PARTITION_LEVELS),route-$(level) views-$(level))

# Top from the clock tree to GDS

TOP_DIR := $(FLOW_BUILD)/occ_top
TOP_PARTITIONS := occ_bank occ_sched
TOP_SHIFT_SDC ?= constraints/occ_top.shift.sdc
# The top reads each partition's routed view of the corner, which make
# builds first when a clean build folder has none.
top_view = $(FLOW_BUILD)/$(1)/$(1)_$(2).lib
TOP_SLOW_LIBS := $(ss_libs) $(foreach p,$(TOP_PARTITIONS),$(call top_view,$(p),slow))
TOP_FAST_LIBS := $(subst _SS_,_FF_,$(ss_libs)) $(foreach p,$(TOP_PARTITIONS),$(call top_view,$(p),fast))
TOP_LYT := $(FLOW_PLATFORM)/KLayout/asap7.lyt
# The memories inside the partitions have no layout, and sign-off takes them as black boxes.
TOP_GDS_ALLOW_EMPTY := fakeregfile_*
TOP_GDS := $(foreach f,$(FLOW_FLAVOURS),$(FLOW_PLATFORM)/gds/asap7sc7p5t_28_$(f)_220121a.gds) \
  $(foreach p,$(TOP_PARTITIONS),$(FLOW_BUILD)/$(p)/final.gds)

TOP_VARS := $(TOP_DIR)/top_settings.txt
$(shell mkdir -p $(TOP_DIR); \
  vars='$(FLOW_FLAVOURS) | $(TOP_SLOW_LIBS) | $(TOP_FAST_LIBS) | $(FLOW_DONT_USE) | $(PNR_TOP_HOOK) | $(TOP_LYT) | $(TOP_GDS_ALLOW_EMPTY)'; \
  [ "$$(cat $(TOP_VARS) 2>/dev/null)" = "$$vars" ] || echo "$$vars" > $(TOP_VARS))

TOP_STAGE_INPUTS := flow/open_top.tcl $(TOP_DIR)/stages.tcl $(TOP_VARS) $(occ_top_SDC) $(TOP_SHIFT_SDC) \
  $(TOP_SLOW_LIBS) $(TOP_FAST_LIBS) $(PNR_TOP_HOOK)

# Other make runs may ask for the top's stages too, so each holds a lock.
top_lock = exec 9> $(TOP_DIR)/.lock && flock 9 &&

# $(1) stage script, $(2) input database, $(3) output database
top_stage = $(call router_env,occ_top) FLOW_SLOW_LIBS="$(TOP_SLOW_LIBS)" FLOW_FAST_LIBS="$(TOP_FAST_LIBS)" \
  FLOW_SHIFT_SDC=$(TOP_SHIFT_SDC) FLOW_STAGES=$(TOP_DIR)/stages.tcl FLOW_TOOL_HOOK=$(PNR_TOP_HOOK) \
  FLOW_DB=$(2) FLOW_OUT=$(3) $(call PNR_RUN,flow/$(1).tcl,$(TOP_DIR)/$(1).log) > /dev/null \
  || { tail -30 $(TOP_DIR)/$(1).log; false; }

$(TOP_DIR)/stages.tcl: $(FLOW_SETTINGS_DIR)/occ_top.toml flow/stages_top.py $(TOP_VARS)
	@$(call stage_run,FLOW_SETTINGS_DIR=$(FLOW_SETTINGS_DIR) python3 flow/stages_top.py --flavours "$(FLOW_FLAVOURS)" --tcl $@)

$(TOP_DIR)/6_cts.odb: $(TOP_DIR)/5_placed.odb flow/cts_top.tcl flow/clock_top.tcl $(TOP_STAGE_INPUTS)
	@echo "occ_top: clock trees and repair"
	@$(top_lock) $(call stage_run,$(call top_stage,cts_top,$<,$@))
	@grep -h '^clock:' $(TOP_DIR)/cts_top.log | sed 's/^clock/occ_top/'

$(TOP_DIR)/7_global_route.odb: $(TOP_DIR)/6_cts.odb flow/global_route_top.tcl flow/clock_top.tcl $(TOP_STAGE_INPUTS)
	@echo "occ_top: global route and repair"
	@$(top_lock) $(call stage_run,$(call top_stage,global_route_top,$<,$@))
	@grep -h 'GRT-9010\|GRT-9011' $(TOP_DIR)/global_route_top.log | tail -2 | sed 's/^/occ_top: /'

$(TOP_DIR)/8_route.odb: $(TOP_DIR)/7_global_route.odb flow/detail_route_top.tcl $(TOP_STAGE_INPUTS)
	@echo "occ_top: detailed route"
	@$(top_lock) $(call stage_run,$(call top_stage,detail_route_top,$<,$@))
	@grep -h '^route:' $(TOP_DIR)/detail_route_top.log | sed 's/^route/occ_top/'

# A grade may put an ECO stage between the route and the fill (TOP_ROUTED).
TOP_ROUTED ?= $(TOP_DIR)/8_route.odb
$(TOP_DIR)/final.odb: $(TOP_ROUTED) flow/finish_top.tcl flow/clock_top.tcl $(TOP_STAGE_INPUTS)
	@echo "occ_top: fill, final database and timing"
	@$(top_lock) $(call stage_run,$(call top_stage,finish_top,$<,$@))
	@tr '\n' ' ' < $(TOP_DIR)/final_summary.rpt | sed 's/^/occ_top: /;s/ $$/\n/'

$(TOP_DIR)/final.def $(TOP_DIR)/final.v: $(TOP_DIR)/final.odb

$(TOP_DIR)/final.gds: $(TOP_DIR)/final.def flow/gds_top.py $(TOP_GDS) $(call level_lefs,occ_top) $(TOP_VARS)
	@echo "occ_top: GDS with the partitions"
	@$(top_lock) $(call stage_run,FLOW_LYT=$(TOP_LYT) FLOW_LEFS="$(call level_lefs,occ_top)" FLOW_DEF=$< \
	  FLOW_GDS="$(TOP_GDS)" FLOW_GDS_ALLOW_EMPTY="$(TOP_GDS_ALLOW_EMPTY)" FLOW_OUT=$@ klayout -zz -r flow/gds_top.py > $(TOP_DIR)/gds.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/gds.log; false; })

# The routed pictures of every level come from make pictures.
.PHONY: route-occ_top
route-occ_top: $(TOP_DIR)/final.gds
