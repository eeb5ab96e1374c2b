# Pin-move ECO of the top, on the routed base

# The ECO reads the base's routed top and the partitions' views from
# ECO_BASE and writes into ECO_DIR, so the base stays as it is.
ECO_BASE ?= $(FLOW_BUILD)
ECO_DIR ?= $(FLOW_BUILD)/occ_top_eco
ECO_SDC ?= constraints/occ_top_eco.func.sdc
# Nothing in the shift mode changes with the ECO.
ECO_SHIFT_SDC ?= $(TOP_SHIFT_SDC)
ECO_PORTS := grant_*
ECO_EDGE := east
PNR_ECO_HOOK := tools/pnr_hook_eco.tcl

# The base's files are named by their absolute paths, so that make takes
# them as they stand and never runs the base's own rules for them.
ECO_INPUT = $(abspath $(ECO_BASE))
ECO_PARTITION_LEFS := $(foreach p,$(TOP_PARTITIONS),$(ECO_INPUT)/$(p)/$(p).lef)
ECO_SLOW_LIBS := $(ss_libs) $(foreach p,$(TOP_PARTITIONS),$(ECO_INPUT)/$(p)/$(p)_slow.lib)
ECO_FAST_LIBS := $(subst _SS_,_FF_,$(ss_libs)) $(foreach p,$(TOP_PARTITIONS),$(ECO_INPUT)/$(p)/$(p)_fast.lib)
ECO_LEFS := $(CELL_LEFS) $(MEMORY_LEF) $(ECO_PARTITION_LEFS)
ECO_GDS := $(foreach f,$(FLOW_FLAVOURS),$(FLOW_PLATFORM)/gds/asap7sc7p5t_28_$(f)_220121a.gds) \
  $(foreach p,$(TOP_PARTITIONS),$(ECO_INPUT)/$(p)/final.gds)

ECO_VARS := $(ECO_DIR)/eco_settings.txt
$(shell mkdir -p $(ECO_DIR); \
  vars='$(ECO_BASE) | $(ECO_PORTS) $(ECO_EDGE) | $(ECO_SLOW_LIBS) | $(ECO_FAST_LIBS) | $(FLOW_DONT_USE) | $(PNR_ECO_HOOK)'; \
  [ "$$(cat $(ECO_VARS) 2>/dev/null)" = "$$vars" ] || echo "$$vars" > $(ECO_VARS))

ECO_STAGE_INPUTS := flow/open_top.tcl flow/clock_top.tcl $(ECO_INPUT)/occ_top/stages.tcl $(ECO_INPUT)/occ_top/plan.tcl \
  $(ECO_VARS) $(ECO_SDC) $(ECO_SHIFT_SDC) $(ECO_SLOW_LIBS) $(ECO_FAST_LIBS) $(PNR_TOP_HOOK) $(PNR_ECO_HOOK)

# $(1) stage script, $(2) input database, $(3) output database
eco_stage = FLOW_DIR=$(CURDIR)/flow FLOW_PLATFORM=$(FLOW_PLATFORM) FLOW_THREADS=$(TOOL_THREADS) FLOW_LEVEL=occ_top \
  FLOW_SLOW_LIBS="$(ECO_SLOW_LIBS)" FLOW_FAST_LIBS="$(ECO_FAST_LIBS)" FLOW_SDC=$(ECO_SDC) FLOW_SHIFT_SDC=$(ECO_SHIFT_SDC) \
  FLOW_PLAN=$(ECO_INPUT)/occ_top/plan.tcl FLOW_STAGES=$(ECO_INPUT)/occ_top/stages.tcl FLOW_DONT_USE="$(FLOW_DONT_USE)" \
  FLOW_TOOL_HOOK=$(PNR_ECO_HOOK) ECO_PINS=$(ECO_DIR)/eco_pins.tcl FLOW_DB=$(2) FLOW_OUT=$(3) \
  $(call PNR_RUN,flow/$(1).tcl,$(ECO_DIR)/$(1).log) > /dev/null || { tail -30 $(ECO_DIR)/$(1).log; false; }

$(ECO_DIR)/eco_pins.tcl: $(ECO_INPUT)/occ_top/final.def $(ECO_PARTITION_LEFS) flow/eco_pins.py $(ECO_VARS)
	@$(call stage_run,python3 flow/eco_pins.py --def $< --lef $(ECO_PARTITION_LEFS) \
	  --ports '$(ECO_PORTS)' --edge $(ECO_EDGE) --tcl $@)

$(ECO_DIR)/eco_route.odb: $(ECO_INPUT)/occ_top/final.odb $(ECO_DIR)/eco_pins.tcl flow/eco_top.tcl $(ECO_STAGE_INPUTS)
	@echo "occ_top_eco: pins, port drivers, incremental route"
	@$(call stage_run,$(call eco_stage,eco_top,$<,$@))
	@grep -A5 '^== routed' $(ECO_DIR)/eco_timing.rpt | sed -n 2p | sed 's/^/occ_top_eco: /'

$(ECO_DIR)/final.odb: $(ECO_DIR)/eco_route.odb flow/finish_top.tcl $(ECO_STAGE_INPUTS)
	@echo "occ_top_eco: fill, final database and timing"
	@$(call stage_run,$(call eco_stage,finish_top,$<,$@))
	@tr '\n' ' ' < $(ECO_DIR)/final_summary.rpt | sed 's/^/occ_top_eco: /;s/ $$/\n/'

$(ECO_DIR)/final.def $(ECO_DIR)/final.v: $(ECO_DIR)/final.odb

$(ECO_DIR)/final.gds: $(ECO_DIR)/final.def flow/gds_top.py $(ECO_GDS) $(ECO_LEFS) $(ECO_VARS)
	@echo "occ_top_eco: GDS with the partitions"
	@$(call stage_run,FLOW_LYT=$(TOP_LYT) FLOW_LEFS="$(ECO_LEFS)" FLOW_DEF=$< \
	  FLOW_GDS="$(ECO_GDS)" FLOW_GDS_ALLOW_EMPTY="$(TOP_GDS_ALLOW_EMPTY)" FLOW_OUT=$@ klayout -zz -r flow/gds_top.py \
	  > $(ECO_DIR)/gds.log 2>&1 || { tail -20 $(ECO_DIR)/gds.log; false; })

# Cells added, removed, moved and resized against the base, per level. The
# scheduler's layout is the base's own, and so are the banks'.
.PHONY: eco eco-count
eco: $(ECO_DIR)/final.gds

eco-count: $(ECO_DIR)/final.def
	@python3 signoff/scripts/eco_count.py --level occ_top --base $(ECO_BASE)/occ_top/final.def --eco $< \
	  --blocks $(TOP_PARTITIONS) --list $(ECO_DIR)/eco_changes.txt
	@python3 signoff/scripts/eco_count.py --level occ_sched --base $(FLOW_BUILD)/occ_sched/final.def \
	  --eco $(ECO_BASE)/occ_sched/final.def
	@for file in occ_bank.lef final.gds final.v; do \
	  base=$$(sha256sum < $(FLOW_BUILD)/occ_bank/$$file | cut -c1-16); \
	  used=$$(sha256sum < $(ECO_BASE)/occ_bank/$$file | cut -c1-16); \
	  echo "occ_bank: $$file $$base base, $$used in the ECO"; [ "$$base" = "$$used" ] || exit 1; \
	done

# Equivalence of the ECO's netlist with the RTL, by the top's own job in a
# build folder of its own, so that the base's job folder is left alone.
ECO_EQUIV_BUILD ?= $(ECO_DIR)/equiv

.PHONY: eco-equiv
eco-equiv: $(ECO_DIR)/final.v
	@mkdir -p $(ECO_EQUIV_BUILD)/flow/occ_top
	@cp $< $(ECO_EQUIV_BUILD)/flow/occ_top/final.v
	@$(MAKE) --no-print-directory equiv-occ_top BUILD=$(ECO_EQUIV_BUILD) EQUIV_STAGE=final

# Pin orders of both revisions, from their routed DEFs. The base's DEF is
# read as it stands, so this never rebuilds the base.
.PHONY: pin-orders
pin-orders: $(ECO_DIR)/final.def
	@test -f $(ECO_BASE)/occ_top/final.def || { echo "pin-orders: no routed base in $(ECO_BASE)"; exit 1; }
	@python3 flow/pin_order.py $(ECO_BASE)/occ_top/final.def -o doc/pins/occ_top.pins.csv
	@python3 flow/pin_order.py $< -o doc/pins/occ_top_eco.pins.csv

# The project's own checks on the ECO's layout. They read every level under
# BUILD, so a folder of links gives them the ECO's top, the base's partitions
# and the sign-off run of the ECO in place of the base's top.
ECO_CHECKS := $(ECO_DIR)/checks
ECO_SIGNOFF_RUN ?= $(SIGNOFF_RUNS)/occ_top_eco
eco_link = mkdir -p $(dir $(2)) && ln -sfn $(abspath $(1)) $(2)

.PHONY: eco-own-checks
eco-own-checks: $(ECO_DIR)/final.gds
	@rm -rf $(ECO_CHECKS)
	@for file in final.def final.v final.odb final.gds; do \
	  $(call eco_link,$(ECO_DIR)/$$file,$(ECO_CHECKS)/flow/occ_top/$$file); done
	@for level in $(TOP_PARTITIONS); do \
	  for file in final.def final.v final.odb final.gds $$level.lef $$level.lib $$level\_slow.lib $$level\_typical.lib $$level\_fast.lib; do \
	    $(call eco_link,$(ECO_BASE)/$$level/$$file,$(ECO_CHECKS)/flow/$$level/$$file); done; \
	  $(call eco_link,$(SIGNOFF_RUNS)/$$level,$(ECO_CHECKS)/signoff_runs/$$level); done
	@$(call eco_link,$(ECO_SIGNOFF_RUN),$(ECO_CHECKS)/signoff_runs/occ_top)
	@$(signoff_make) own-checks OWN_STEP=eco-own-checks BUILD=$(ECO_CHECKS) OWN_STAGE=final OWN_SDC_FUNC=$(ECO_SDC) OWN_SDC_SHIFT=$(ECO_SHIFT_SDC)
