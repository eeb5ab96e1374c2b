# Silence-timer revision of the top, on the pin-move revision's routed top

# The top keeps the pin-move revision's layout and takes the new banks' and
# scheduler's LEFs, views and GDS, with four new nets from each bank's
# arr_raise to the scheduler. The partitions' files are read as they stand,
# by their absolute paths, so that make never runs another level's rules
# for them.
TIMER_TOP_DIR ?= $(FLOW_BUILD)/occ_top_timer
BANK_TIMER_DIR ?= $(FLOW_BUILD)/occ_bank_timer
SCHED_TIMER_DIR ?= $(FLOW_BUILD)/occ_sched_timer
TIMER_TOP_RTL ?= $(TIMER_SRC)/rtl/occ_top.sv
TIMER_TOP_START := $(abspath $(ECO_DIR))/final.odb
TIMER_BANK := $(abspath $(BANK_TIMER_DIR))
TIMER_SCHED := $(abspath $(SCHED_TIMER_DIR))
TIMER_SDC := $(ECO_SDC)
TIMER_SHIFT_SDC := $(ECO_SHIFT_SDC)
TIMER_SLOW_LIBS := $(ss_libs) $(TIMER_BANK)/occ_bank_slow.lib $(TIMER_SCHED)/occ_sched_slow.lib
TIMER_FAST_LIBS := $(subst _SS_,_FF_,$(ss_libs)) $(TIMER_BANK)/occ_bank_fast.lib $(TIMER_SCHED)/occ_sched_fast.lib
TIMER_LEFS := $(CELL_LEFS) $(MEMORY_LEF) $(TIMER_BANK)/occ_bank.lef $(TIMER_SCHED)/occ_sched.lef
TIMER_GDS := $(foreach f,$(FLOW_FLAVOURS),$(FLOW_PLATFORM)/gds/asap7sc7p5t_28_$(f)_220121a.gds) \
  $(TIMER_BANK)/final.gds $(TIMER_SCHED)/final.gds

TIMER_TOP_VARS := $(TIMER_TOP_DIR)/timer_settings.txt
$(shell mkdir -p $(TIMER_TOP_DIR); \
  vars='$(ECO_DIR) | $(TIMER_TOP_RTL) | $(TIMER_SLOW_LIBS) | $(TIMER_FAST_LIBS) | $(TIMER_LEFS) | $(FLOW_DONT_USE) | $(PNR_ECO_HOOK)'; \
  [ "$$(cat $(TIMER_TOP_VARS) 2>/dev/null)" = "$$vars" ] || echo "$$vars" > $(TIMER_TOP_VARS))

TIMER_TOP_INPUTS := flow/open_top.tcl flow/clock_top.tcl $(ECO_INPUT)/occ_top/stages.tcl $(ECO_INPUT)/occ_top/plan.tcl \
  $(TIMER_TOP_VARS) $(TIMER_SDC) $(TIMER_SHIFT_SDC) $(TIMER_SLOW_LIBS) $(TIMER_FAST_LIBS) $(PNR_TOP_HOOK) $(PNR_ECO_HOOK)

# $(1) stage script, $(2) input database, $(3) output database
timer_top_stage = FLOW_DIR=$(CURDIR)/flow FLOW_PLATFORM=$(FLOW_PLATFORM) FLOW_THREADS=$(TOOL_THREADS) FLOW_LEVEL=occ_top \
  FLOW_SLOW_LIBS="$(TIMER_SLOW_LIBS)" FLOW_FAST_LIBS="$(TIMER_FAST_LIBS)" FLOW_SDC=$(TIMER_SDC) \
  FLOW_SHIFT_SDC=$(TIMER_SHIFT_SDC) FLOW_PLAN=$(ECO_INPUT)/occ_top/plan.tcl FLOW_STAGES=$(ECO_INPUT)/occ_top/stages.tcl \
  FLOW_DONT_USE="$(FLOW_DONT_USE)" FLOW_TOOL_HOOK=$(PNR_ECO_HOOK) FLOW_LEFS="$(TIMER_LEFS)" \
  TIMER_NETS=$(TIMER_TOP_DIR)/timer_nets.tcl TIMER_START_PINS=$(TIMER_TOP_DIR)/start_pins.tcl FLOW_DB=$(2) FLOW_OUT=$(3) \
  $(call PNR_RUN,flow/$(1).tcl,$(TIMER_TOP_DIR)/$(1).log) > /dev/null || { tail -30 $(TIMER_TOP_DIR)/$(1).log; false; }

$(TIMER_SRC)/rtl/occ_top.sv: $(TIMER_SRC)/.applied

$(TIMER_TOP_DIR)/timer_nets.tcl: $(TIMER_TOP_RTL) flow/timer_top_nets.py $(TIMER_TOP_VARS)
	@$(call stage_run,python3 flow/timer_top_nets.py --rtl $< --modules $(TOP_PARTITIONS) --tcl $@)

$(TIMER_TOP_DIR)/start.def: $(TIMER_TOP_START) flow/timer_top_start.tcl $(TIMER_TOP_VARS)
	@echo "occ_top_timer: pin-move top as DEF and guides"
	@$(call stage_run,$(call timer_top_stage,timer_top_start,$<,$@))

$(TIMER_TOP_DIR)/start.guide $(TIMER_TOP_DIR)/start_pins.tcl: $(TIMER_TOP_DIR)/start.def

$(TIMER_TOP_DIR)/masters.odb: $(TIMER_TOP_DIR)/start.def $(TIMER_TOP_DIR)/start.guide flow/timer_top_masters.tcl \
    $(TIMER_LEFS) $(TIMER_TOP_VARS)
	@echo "occ_top_timer: pin-move top on the new partitions' LEFs"
	@$(call stage_run,$(call timer_top_stage,timer_top_masters,$<,$@))

$(TIMER_TOP_DIR)/timer_route.odb: $(TIMER_TOP_DIR)/masters.odb $(TIMER_TOP_DIR)/timer_nets.tcl $(TIMER_TOP_DIR)/start_pins.tcl \
    flow/timer_top.tcl flow/timer_top_repair.tcl $(TIMER_TOP_INPUTS)
	@echo "occ_top_timer: new nets, repair in place, incremental route"
	@$(call stage_run,$(call timer_top_stage,timer_top,$<,$@))
	@grep -A2 '^== .*routed$$' $(TIMER_TOP_DIR)/timer_timing.rpt | tail -2 | sed 's/^/occ_top_timer: /'

$(TIMER_TOP_DIR)/final.odb: $(TIMER_TOP_DIR)/timer_route.odb flow/finish_top.tcl $(TIMER_TOP_INPUTS)
	@echo "occ_top_timer: final database and timing"
	@$(call stage_run,$(call timer_top_stage,finish_top,$<,$@))
	@tr '\n' ' ' < $(TIMER_TOP_DIR)/final_summary.rpt | sed 's/^/occ_top_timer: /;s/ $$/\n/'

$(TIMER_TOP_DIR)/final.def $(TIMER_TOP_DIR)/final.v: $(TIMER_TOP_DIR)/final.odb

$(TIMER_TOP_DIR)/final.gds: $(TIMER_TOP_DIR)/final.def flow/gds_top.py $(TIMER_GDS) $(TIMER_LEFS) $(TIMER_TOP_VARS)
	@echo "occ_top_timer: GDS with the partitions"
	@$(call stage_run,FLOW_LYT=$(TOP_LYT) FLOW_LEFS="$(TIMER_LEFS)" FLOW_DEF=$< \
	  FLOW_GDS="$(TIMER_GDS)" FLOW_GDS_ALLOW_EMPTY="$(TOP_GDS_ALLOW_EMPTY)" FLOW_OUT=$@ klayout -zz -r flow/gds_top.py \
	  > $(TIMER_TOP_DIR)/gds.log 2>&1 || { tail -20 $(TIMER_TOP_DIR)/gds.log; false; })

# The patched top RTL synthesized on the revised partitions' views, as the
# base's top is on the base's, for sign-off's netlist checks
TIMER_TOP_SYNTH := $(TIMER_TOP_DIR)/synth
TIMER_TOP_FILELIST := $(TIMER_SRC)/filelists/occ_top.f

$(TIMER_TOP_SYNTH)/synth.v: $(TIMER_SRC)/.applied $(TIMER_TOP_RTL) $(occ_top_SDC) tools/synth.tcl $(TIMER_TOP_VARS)
	@mkdir -p $(@D)
	@echo "occ_top_timer: synthesis of the patched top RTL"
	@$(call stage_run,SYNTH_TOP=occ_top SYNTH_FILELIST=$(TIMER_TOP_FILELIST) SYNTH_SDC=$(occ_top_SDC) \
	  SYNTH_LIBS="$(ss_libs) $(MEMORY_LIB) $(TIMER_BANK)/occ_bank_slow.lib $(TIMER_SCHED)/occ_sched_slow.lib" \
	  SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_BLACKBOXES="$(occ_top_BLACKBOXES)" SYNTH_OUT=$(@D) \
	  $(SYNTH_RUN) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; false; })
	@grep -m1 -E '^ +[0-9]+ +[0-9.]+ cells' $(@D)/synth_cells.rpt | \
	  awk '{ printf "occ_top_timer: %d cells, %.0f um2 after synthesis\n", $$1, $$2 }'

.PHONY: timer-top
timer-top: $(TIMER_TOP_DIR)/final.gds $(TIMER_TOP_SYNTH)/synth.v

# Equivalence of the top's netlist with the patched RTL, by the top's own job
# in a build folder of the revision
TIMER_TOP_EQUIV_BUILD ?= $(TIMER_TOP_DIR)/equiv

.PHONY: timer-top-equiv
timer-top-equiv: $(TIMER_TOP_DIR)/final.v $(TIMER_SRC)/.applied
	@mkdir -p $(TIMER_TOP_EQUIV_BUILD)/flow/occ_top
	@cp $< $(TIMER_TOP_EQUIV_BUILD)/flow/occ_top/final.v
	@$(MAKE) --no-print-directory equiv-occ_top BUILD=$(TIMER_TOP_EQUIV_BUILD) EQUIV_STAGE=final \
	  EQUIV_FILELIST_occ_top=$(TIMER_SRC)/filelists/occ_top.f

# The project's own checks on this revision's layout, from a folder of links
# that gives them the new top, banks and scheduler and this revision's
# sign-off runs in place of the base's.
TIMER_CHECKS := $(TIMER_TOP_DIR)/checks
timer_link = mkdir -p $(dir $(2)) && ln -sfn $(abspath $(1)) $(2)

.PHONY: timer-own-checks
timer-own-checks: $(TIMER_TOP_DIR)/final.gds
	@rm -rf $(TIMER_CHECKS)
	@for file in final.def final.v final.odb final.gds; do \
	  $(call timer_link,$(TIMER_TOP_DIR)/$$file,$(TIMER_CHECKS)/flow/occ_top/$$file); done
	@for file in final.def final.v final.odb final.gds occ_bank.lef occ_bank_slow.lib occ_bank_typical.lib occ_bank_fast.lib; do \
	  $(call timer_link,$(BANK_TIMER_DIR)/$$file,$(TIMER_CHECKS)/flow/occ_bank/$$file); done
	@for file in final.def final.v final.odb final.gds occ_sched.lef occ_sched_slow.lib occ_sched_typical.lib occ_sched_fast.lib; do \
	  $(call timer_link,$(SCHED_TIMER_DIR)/$$file,$(TIMER_CHECKS)/flow/occ_sched/$$file); done
	@$(call timer_link,$(SIGNOFF_RUNS)/occ_bank_timer,$(TIMER_CHECKS)/signoff_runs/occ_bank)
	@$(call timer_link,$(SIGNOFF_RUNS)/occ_sched_timer,$(TIMER_CHECKS)/signoff_runs/occ_sched)
	@$(call timer_link,$(SIGNOFF_RUNS)/occ_top_timer,$(TIMER_CHECKS)/signoff_runs/occ_top)
	@$(signoff_make) own-checks OWN_STEP=timer-own-checks BUILD=$(TIMER_CHECKS) OWN_STAGE=final OWN_SDC_FUNC=$(TIMER_SDC) OWN_SDC_SHIFT=$(TIMER_SHIFT_SDC)
