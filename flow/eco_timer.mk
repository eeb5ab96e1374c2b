# Silence-timer revision of the bank and the scheduler

# Each partition is changed by an ECO on its routed base database,
# which the pin-move revision also takes. The patched RTL is synthesized as
# a whole, flow/eco_cones.py finds the ends whose function changed and
# writes the edits, the new pins and the new cells' places, and
# flow/eco_sched.tcl applies them in the router and routes incrementally.
# The base is read from TIMER_BASE and never rebuilt.
TIMER_BASE ?= $(FLOW_BUILD)
TIMER_INPUT = $(abspath $(TIMER_BASE))
BANK_TIMER_DIR ?= $(FLOW_BUILD)/occ_bank_timer
SCHED_TIMER_DIR ?= $(FLOW_BUILD)/occ_sched_timer
TIMER_TOP_DIR ?= $(FLOW_BUILD)/occ_top_timer
BANK_TIMER_FILELIST ?= $(TIMER_SRC)/filelists/occ_bank.f
SCHED_TIMER_FILELIST ?= $(TIMER_SRC)/filelists/occ_sched.f
TIMER_HOOK := tools/pnr_hook_timer.tcl
TIMER_PARTITIONS := occ_bank occ_sched
occ_bank_TIMER_DIR = $(BANK_TIMER_DIR)
occ_sched_TIMER_DIR = $(SCHED_TIMER_DIR)
occ_bank_TIMER_FILELIST = $(BANK_TIMER_FILELIST)
occ_sched_TIMER_FILELIST = $(SCHED_TIMER_FILELIST)

# Most clock pins on a leaf that takes new flops; the base's leaves hold up to 42.
TIMER_LEAF_LIMIT ?= 40
# Most cell area in a square of the die that takes new cells
TIMER_DENSITY ?= 0.6

# The bank's new pin takes a free track between the pins of its neighbours
# in the port list. Each of the scheduler's new pins faces its bank's pin
# across the channel, so the scheduler follows the bank's ECO.
occ_bank_TIMER_PINS = --pins-beside
occ_sched_TIMER_PINS = --pins-facing $(BANK_TIMER_DIR)/final.def
# The scheduler takes an arrival only with its bank's raise flag, so each
# bank's arr_valid passes one AND with the new pin ahead of all its loads,
# and nothing behind it changes.
occ_sched_TIMER_GATES = $(foreach bank,0 1 2 3,--gate bank$(bank)_arr_valid:bank$(bank)_arr_raise:AND2x4_ASAP7_75t_SL)
occ_sched_TIMER_AFTER = $(BANK_TIMER_DIR)/final.def flow/floorplan.py flow/settings/occ_top.toml \
  flow/settings/occ_sched.toml

TIMER_FILES = final.odb final.def final.v final.gds synth.v $(1).lef $(1)_slow.lib $(1)_typical.lib \
  $(1)_fast.lib final_summary.rpt final_timing.rpt scan_chains.rpt scan_cells.tsv eco_changes.txt

# Settings kept in make variables, rewritten only when they change
timer_vars = $($(1)_TIMER_DIR)/timer_settings.txt
$(foreach level,$(TIMER_PARTITIONS),$(shell mkdir -p $($(level)_TIMER_DIR); \
  vars='$(TIMER_BASE) | $($(level)_TIMER_FILELIST) | $(TIMER_LEAF_LIMIT) $(TIMER_DENSITY) | $($(level)_TIMER_PINS) $($(level)_TIMER_GATES) | $(SYNTH_DONT_USE) | $(FLOW_DONT_USE) | $(call level_libs,$(level)) | $(call corner_libs,FF) | $(call corner_libs,TT) | $(call level_lefs,$(level)) | $(TIMER_HOOK)'; \
  [ "$$(cat $(call timer_vars,$(level)) 2>/dev/null)" = "$$vars" ] || echo "$$vars" > $(call timer_vars,$(level))))

# $(1) level, $(2) stage script, $(3) input database, $(4) output, $(5) corners, $(6) log
timer_stage = FLOW_DIR=$(CURDIR)/flow FLOW_PLATFORM=$(FLOW_PLATFORM) FLOW_THREADS=$(TOOL_THREADS) \
  FLOW_LEVEL=$(1) FLOW_LIBS="$(call level_libs,$(1))" FLOW_LEFS="$(call level_lefs,$(1))" \
  FLOW_SDC=$($(1)_SDC) FLOW_PLAN=$(TIMER_INPUT)/$(1)/plan.tcl FLOW_NETLIST=$($(1)_TIMER_DIR)/synth.v \
  FLOW_DONT_USE="$(FLOW_DONT_USE)" FLOW_CORNERS="$(5)" FLOW_SLOW_LIBS="$(call level_libs,$(1))" \
  FLOW_FAST_LIBS="$(call corner_libs,FF)" FLOW_TYPICAL_LIBS="$(call corner_libs,TT)" \
  FLOW_TOOL_HOOK=$(TIMER_HOOK) ECO_EDITS=$($(1)_TIMER_DIR)/eco_edits.tcl FLOW_DB=$(3) FLOW_OUT=$(4) \
  $(call PNR_RUN,flow/$(2).tcl,$($(1)_TIMER_DIR)/$(6).log) > /dev/null \
  || { tail -30 $($(1)_TIMER_DIR)/$(6).log; false; }

# $(1) level, $(2) its ECO folder
define timer_rules
$(1)_TIMER_INPUTS := flow/open_corners.tcl $($(1)_SDC) $$(TIMER_INPUT)/$(1)/plan.tcl $(call timer_vars,$(1))

# The patches come in as prerequisites too, since the copy's marker file
# has no content for the stage's sum.
$(2)/synth.v: $(TIMER_SRC)/.applied $(TIMER_PATCHES) $$(call rtl_files,$($(1)_TIMER_FILELIST)) \
    $($(1)_SDC) tools/synth.tcl $(call timer_vars,$(1))
	@echo "$(1)_timer: synthesis of the patched RTL"
	@$$(call stage_run,SYNTH_TOP=$(1) SYNTH_FILELIST=$($(1)_TIMER_FILELIST) SYNTH_SDC=$($(1)_SDC) \
	  SYNTH_LIBS="$(call level_libs,$(1))" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_BLACKBOXES= SYNTH_OUT=$$(@D) \
	  $(SYNTH_RUN) > $$(@D)/synth.log 2>&1 || { tail -20 $$(@D)/synth.log; false; })
	@grep -m1 -E '^ +[0-9]+ +[0-9.]+ cells' $$(@D)/synth_cells.rpt | \
	  awk '{ printf "$(1)_timer: %d cells, %.0f um2 after synthesis\n", $$$$1, $$$$2 }'

$(2)/eco_edits.tcl: $(2)/synth.v $$(TIMER_INPUT)/$(1)/final.def flow/eco_cones.py $(call timer_vars,$(1)) \
    $($(1)_TIMER_AFTER) $(wildcard $(2)/eco_force.txt)
	@echo "$(1)_timer: changed cones against the routed base"
	@$$(call stage_run,python3 flow/eco_cones.py --new-synth $$< \
	  --def $$(TIMER_INPUT)/$(1)/final.def --lef $(call level_lefs,$(1)) --lib $(call level_libs,$(1)) \
	  --leaf-limit $(TIMER_LEAF_LIMIT) --density $(TIMER_DENSITY) $($(1)_TIMER_PINS) $($(1)_TIMER_GATES) \
	  $(if $(wildcard $(2)/eco_force.txt),--force $(2)/eco_force.txt) \
	  --tcl $$@ --report $(2)/eco_cones.rpt)

$(2)/eco_route.odb: $$(TIMER_INPUT)/$(1)/final.odb $(2)/eco_edits.tcl flow/eco_sched.tcl $(TIMER_HOOK) $$($(1)_TIMER_INPUTS)
	@echo "$(1)_timer: edits, new cells, incremental route"
	@$$(call stage_run,$$(call timer_stage,$(1),eco_sched,$$<,$$@,slow fast,eco_route))
	@grep -A2 '^== routed,' $(2)/eco_timing.rpt | sed -n '2,3p' | sed 's/^/$(1)_timer: /'

$(2)/final.odb: $(2)/eco_route.odb flow/final.tcl flow/summary.tcl $$($(1)_TIMER_INPUTS)
	@echo "$(1)_timer: fill, final database and timing"
	@$$(call stage_run,$$(call timer_stage,$(1),final,$$<,$$@,slow fast,final))
	@$$(call summary_line,$(2)/final_summary.rpt,$(1)_timer)

$(2)/final.def $(2)/final.v: $(2)/final.odb

$(2)/final.gds: $(2)/final.odb $(2)/final.def flow/gds.py $(call timer_vars,$(1))
	@echo "$(1)_timer: GDS"
	@$$(call stage_run,FLOW_LEVEL=$(1) FLOW_DEF=$(2)/final.def FLOW_GDS=$$@ FLOW_LYT=$(FLOW_LYT) \
	  FLOW_LEFS="$(call level_lefs,$(1))" FLOW_CELL_GDS="$(CELL_GDS)" FLOW_GDS_ALLOW_EMPTY="$(GDS_ALLOW_EMPTY)" \
	  klayout -zz -r flow/gds.py > $(2)/gds.log 2>&1 || { tail -20 $(2)/gds.log; false; })

# Views for the top, one corner a session, the abstract with the slow one
$(2)/$(1)_slow.lib: $(2)/final.odb flow/views.tcl $$($(1)_TIMER_INPUTS)
	@echo "$(1)_timer: abstract and slow view"
	@$$(call stage_run,FLOW_ABSTRACT=$(2)/$(1).lef $$(call timer_stage,$(1),views,$$<,$$@,slow,views_slow))

$(2)/$(1).lef: $(2)/$(1)_slow.lib

$(2)/$(1)_typical.lib $(2)/$(1)_fast.lib: $(2)/$(1)_%.lib: $(2)/final.odb flow/views.tcl $$($(1)_TIMER_INPUTS)
	@echo "$(1)_timer: $$* view"
	@$$(call stage_run,$$(call timer_stage,$(1),views,$$<,$$@,$$*,views_$$*))

# Chains and scan flops of the routed ECO, in the base's own tables
$(2)/scan_chains.rpt: $(2)/final.def flow/eco_cones.py
	@python3 flow/eco_cones.py --scan-tables $$< --lef $(call level_lefs,$(1)) \
	  --cells-table $(2)/scan_cells.tsv --chains-table $$@ | sed 's/^/$(1)_timer: /'

$(2)/scan_cells.tsv: $(2)/scan_chains.rpt

$(2)/eco_changes.txt: $(2)/final.def $$(TIMER_INPUT)/$(1)/final.def signoff/scripts/eco_count.py
	@python3 signoff/scripts/eco_count.py --level $(1) --base $$(TIMER_INPUT)/$(1)/final.def --eco $$< \
	  --keep-pins --list $$@ > $(2)/eco_count.txt || { cat $(2)/eco_count.txt; rm -f $$@; false; }

# The top waits for this file, written last, once the netlist is proved.
$(2)/ready: $(foreach file,$(call TIMER_FILES,$(1)),$(2)/$(file))
	@rm -f $$@
	@$(MAKE) --no-print-directory timer-equiv-$(1)
	@touch $$@
	@echo "$(1)_timer: complete in $(2)"
endef

$(eval $(call timer_rules,occ_bank,$(BANK_TIMER_DIR)))
$(eval $(call timer_rules,occ_sched,$(SCHED_TIMER_DIR)))

.PHONY: timer-bank timer-sched
timer-bank: $(BANK_TIMER_DIR)/ready
timer-sched: $(SCHED_TIMER_DIR)/ready

# Cells added, removed, moved and resized against the base's routed
# DEFs, with the clock tree's cells and wires: both partitions and the top
# of this revision.
.PHONY: timer-eco-count timer-equiv
timer-eco-count: $(BANK_TIMER_DIR)/final.def $(SCHED_TIMER_DIR)/final.def $(TIMER_TOP_DIR)/final.def
	@status=0; \
	python3 signoff/scripts/eco_count.py --level occ_bank --base $(TIMER_INPUT)/occ_bank/final.def \
	  --eco $(BANK_TIMER_DIR)/final.def --keep-pins --list $(BANK_TIMER_DIR)/eco_changes.txt || status=1; \
	python3 signoff/scripts/eco_count.py --level occ_sched --base $(TIMER_INPUT)/occ_sched/final.def \
	  --eco $(SCHED_TIMER_DIR)/final.def --keep-pins --list $(SCHED_TIMER_DIR)/eco_changes.txt || status=1; \
	python3 signoff/scripts/eco_count.py --level occ_top --base $(TIMER_INPUT)/occ_top/final.def \
	  --eco $(TIMER_TOP_DIR)/final.def --blocks $(TOP_PARTITIONS) --list $(TIMER_TOP_DIR)/eco_changes.txt || status=1; \
	python3 signoff/scripts/eco_count.py --level occ_top --base $(ECO_DIR)/final.def \
	  --eco $(TIMER_TOP_DIR)/final.def --blocks $(TOP_PARTITIONS) --keep-pins || status=1; \
	exit $$status

# Equivalence of each ECO's netlist with the patched RTL, by the level's
# own job in a build folder of its own
timer_equiv_build = $($(1)_TIMER_DIR)/equiv

.PHONY: timer-equiv-occ_bank timer-equiv-occ_sched
$(foreach level,$(TIMER_PARTITIONS),timer-equiv-$(level)): timer-equiv-%: $(TIMER_SRC)/.applied
	@test -f $($*_TIMER_DIR)/final.v || { echo "timer-equiv-$*: FAIL, $($*_TIMER_DIR)/final.v is missing"; exit 1; }
	@mkdir -p $(call timer_equiv_build,$*)/flow/$*
	@cp $($*_TIMER_DIR)/final.v $(call timer_equiv_build,$*)/flow/$*/final.v
	@$(MAKE) --no-print-directory equiv-$* BUILD=$(call timer_equiv_build,$*) EQUIV_STAGE=final \
	  EQUIV_FILELIST_$*=$($*_TIMER_FILELIST)

timer-equiv:
	@status=0; \
	for level in $(TIMER_PARTITIONS); do $(MAKE) --no-print-directory timer-equiv-$$level || status=1; done; \
	$(MAKE) --no-print-directory timer-top-equiv || status=1; \
	exit $$status

# Pin orders of both partitions, from the base's and the revision's routed DEFs
.PHONY: timer-pin-orders
timer-pin-orders: $(BANK_TIMER_DIR)/final.def $(SCHED_TIMER_DIR)/final.def
	@python3 flow/pin_order.py $(TIMER_INPUT)/occ_bank/final.def -o doc/pins/occ_bank.pins.csv
	@python3 flow/pin_order.py $(BANK_TIMER_DIR)/final.def -o doc/pins/occ_bank_timer.pins.csv \
	  --against doc/pins/occ_bank.pins.csv
	@python3 flow/pin_order.py $(TIMER_INPUT)/occ_sched/final.def -o doc/pins/occ_sched.pins.csv
	@python3 flow/pin_order.py $(SCHED_TIMER_DIR)/final.def -o doc/pins/occ_sched_timer.pins.csv \
	  --against doc/pins/occ_sched.pins.csv
