# 900 MHz grade of the silence-timer revision

GRADE_SDC_occ_bank := constraints/occ_bank_900.func.sdc
GRADE_SDC_occ_sched := constraints/occ_sched_900.func.sdc
GRADE_SDC_occ_top := constraints/occ_top_900.func.sdc

# Design descriptions of the grade: the copy's own at the grade's period,
# in a folder beside the copy, which make timer-src rebuilds whole
GRADE_PERIOD_NS := 1.111
GRADE_DESIGNS := $(TIMER_BUILD)/grade_900

$(GRADE_DESIGNS)/.written: $(TIMER_SRC)/.applied flow/grade_design.py $(GRADE_SDC_occ_bank) $(GRADE_SDC_occ_sched) \
    $(GRADE_SDC_occ_top)
	@rm -rf $(GRADE_DESIGNS)
	@python3 flow/grade_design.py $(TIMER_SRC) $(GRADE_DESIGNS) --period-ns $(GRADE_PERIOD_NS) \
	  --sdc 'constraints/{top}_900.func.sdc' \
	  --config '$(GRADE_SETTINGS)/{top}.toml' > /dev/null
	@touch $@

.PHONY: grade-designs
grade-designs: $(GRADE_DESIGNS)/.written

# Gap: release 1.2's routed silence-timer levels timed with the grade's
# constraints at the slow corner, each level alone and flat, with sign-off's
# parasitics of that release. GAP_FROM is a build folder that holds them.
# GAP_SDC_LEVEL names another SDC, such as release 1.2's own, to show that
# the run gives sign-off's figures back.
GAP_FROM ?= $(BUILD)
GAP_DIR ?= $(BUILD)/grade_gap
GAP_SDC_occ_bank ?= $(GRADE_SDC_occ_bank)
GAP_SDC_occ_sched ?= $(GRADE_SDC_occ_sched)
GAP_SDC_occ_top ?= $(GRADE_SDC_occ_top)
gap_netlist = $(GAP_FROM)/flow/$(1)_timer/final.v
gap_spef = $(GAP_FROM)/signoff_runs/$(1)_timer/parasitics/SS.spef
gap_env = GAP_LOADER=$(CURDIR)/signoff/scripts/flat_design.tcl FLAT_THREADS=$(TOOL_THREADS) \
  FLAT_LIBS="$(ss_libs) $(MEMORY_LIB)" FLAT_PROPAGATED=1

.PHONY: grade-gap
grade-gap:
	@mkdir -p $(GAP_DIR)
	@GAP_SDC_occ_bank=$(GAP_SDC_occ_bank) GAP_SDC_occ_sched=$(GAP_SDC_occ_sched); \
	for level in occ_bank occ_sched; do \
	  $(gap_env) FLAT_TOP=$$level FLAT_NETLISTS=$(GAP_FROM)/flow/$${level}_timer/final.v \
	    FLAT_TOP_SPEF=$(GAP_FROM)/signoff_runs/$${level}_timer/parasitics/SS.spef FLAT_PARTITION_SPEFS= \
	    FLAT_SDC=$$(eval echo \$$GAP_SDC_$$level) GAP_OUT=$(GAP_DIR)/$$level.txt \
	    $(call PNR_RUN,flow/grade_gap.tcl,$(GAP_DIR)/$$level.log) > /dev/null \
	    || { tail -20 $(GAP_DIR)/$$level.log; exit 1; }; \
	  grep '^gap:' $(GAP_DIR)/$$level.log | sed "s/^gap/$$level/"; \
	done
	@$(gap_env) FLAT_LIBS="$(ss_libs) $(MEMORY_LIB) $(GAP_FROM)/flow/occ_bank_timer/occ_bank_slow.lib \
	    $(GAP_FROM)/flow/occ_sched_timer/occ_sched_slow.lib" FLAT_TOP=occ_top FLAT_NETLISTS=$(call gap_netlist,occ_top) \
	  FLAT_TOP_SPEF=$(call gap_spef,occ_top) FLAT_PARTITION_SPEFS= FLAT_SDC=$(GAP_SDC_occ_top) GAP_OUT=$(GAP_DIR)/occ_top.txt \
	  $(call PNR_RUN,flow/grade_gap.tcl,$(GAP_DIR)/occ_top.log) > /dev/null || { tail -20 $(GAP_DIR)/occ_top.log; exit 1; }
	@grep '^gap:' $(GAP_DIR)/occ_top.log | sed 's/^gap/occ_top/'
	@$(gap_env) FLAT_TOP=occ_top \
	  FLAT_NETLISTS="$(call gap_netlist,occ_top) $(call gap_netlist,occ_bank) $(call gap_netlist,occ_sched)" \
	  FLAT_TOP_SPEF=$(call gap_spef,occ_top) \
	  FLAT_PARTITION_SPEFS="u_bank0 $(call gap_spef,occ_bank) u_bank1 $(call gap_spef,occ_bank) \
	    u_bank2 $(call gap_spef,occ_bank) u_bank3 $(call gap_spef,occ_bank) u_sched $(call gap_spef,occ_sched)" \
	  FLAT_SDC=$(GAP_SDC_occ_top) GAP_OUT=$(GAP_DIR)/flat.txt \
	  $(call PNR_RUN,flow/grade_gap.tcl,$(GAP_DIR)/flat.log) > /dev/null || { tail -20 $(GAP_DIR)/flat.log; exit 1; }
	@grep '^gap:' $(GAP_DIR)/flat.log | sed 's/^gap/flat/'
	@python3 flow/grade_gap.py occ_bank=$(GAP_DIR)/occ_bank.txt occ_sched=$(GAP_DIR)/occ_sched.txt \
	  occ_top=$(GAP_DIR)/occ_top.txt flat=$(GAP_DIR)/flat.txt | tee $(GAP_DIR)/classes.txt

# Layout of the grade from synthesis: the flow's own rules, run with the
# grade's sources, SDCs, settings and build folder, so that the other
# revisions' folders are left alone.
GRADE_BUILD := $(BUILD)/flow_900
GRADE_SETTINGS := flow/settings/grade_900
GRADE_SHIFT_SDC := constraints/occ_top.shift.sdc
# Threads are pinned, so that the layout repeats exactly: the partitions
# take 7 each and go side by side, the top 5.
GRADE_THREADS ?= 7
GRADE_TOP_THREADS ?= 5
grade_make = $(MAKE) --no-print-directory FLOW_BUILD=$(GRADE_BUILD) FLOW_SETTINGS_DIR=$(GRADE_SETTINGS) \
  SYNTH_EFFORT=$(SYNTH_HIGH_EFFORT) TOP_SHIFT_SDC=$(GRADE_SHIFT_SDC) FLOW_LIMITS_SUFFIX=_900 \
  TOP_ROUTED=$(GRADE_BUILD)/occ_top/8_hold.odb \
  $(foreach level,occ_bank occ_sched occ_top,$(level)_FILELIST=$(TIMER_SRC)/filelists/$(level).f \
    $(level)_SDC=$(GRADE_SDC_$(level)))

.PHONY: grade-place grade-bank grade-sched grade-top grade-layout grade-pin-table
# The scheduler's floorplan reads the bank's, so the bank's plan comes first.
grade-place: $(TIMER_SRC)/.applied
	@$(grade_make) TOOL_THREADS=$(GRADE_THREADS) place-occ_bank place-occ_sched

grade-bank: grade-bank-plan
	@$(grade_make) TOOL_THREADS=$(GRADE_THREADS) route-occ_bank views-occ_bank

grade-sched: grade-bank-plan
	@$(grade_make) TOOL_THREADS=$(GRADE_THREADS) route-occ_sched views-occ_sched

.PHONY: grade-bank-plan
grade-bank-plan: $(TIMER_SRC)/.applied
	@$(grade_make) TOOL_THREADS=$(GRADE_THREADS) $(GRADE_BUILD)/occ_bank/plan.json

grade-top: grade-bank grade-sched
	@$(grade_make) TOOL_THREADS=$(GRADE_TOP_THREADS) route-occ_top

grade-layout: grade-top grade-designs

# Hold buffers at the top's outputs, an ECO on the routed top ahead of the
# fill, in the grade's own folder only
$(GRADE_BUILD)/occ_top/8_hold.odb: $(GRADE_BUILD)/occ_top/8_route.odb flow/hold_eco_top.tcl $(TOP_STAGE_INPUTS)
	@echo "occ_top: hold buffers at the outputs"
	@$(top_lock) $(call stage_run,$(call top_stage,hold_eco_top,$<,$@))
	@grep -h '^hold_eco:' $(TOP_DIR)/hold_eco_top.log | sed 's/^hold_eco/occ_top/'

# The top's pin table, from the pin-move revision's routed DEF
grade-pin-table: $(ECO_DIR)/final.def
	@python3 flow/pin_table.py $< -o $(GRADE_SETTINGS)/occ_top_pins.txt \
	  --source "the pin-move revision's routed DEF (build/flow/occ_top_eco/final.def, make grade-pin-table)"

# Equivalence of each level's routed netlist with the patched RTL, by the
# level's own job in a build folder of the grade
GRADE_EQUIV_BUILD := $(GRADE_BUILD)/equiv

.PHONY: grade-equiv $(addprefix grade-equiv-,occ_bank occ_sched occ_top)
$(addprefix grade-equiv-,occ_bank occ_sched occ_top): grade-equiv-%: $(TIMER_SRC)/.applied
	@test -f $(GRADE_BUILD)/$*/final.v || { echo "grade-equiv-$*: FAIL, $(GRADE_BUILD)/$*/final.v is missing"; exit 1; }
	@mkdir -p $(GRADE_EQUIV_BUILD)/$*/flow/$*
	@cp $(GRADE_BUILD)/$*/final.v $(GRADE_EQUIV_BUILD)/$*/flow/$*/final.v
	@$(MAKE) --no-print-directory equiv-$* BUILD=$(GRADE_EQUIV_BUILD)/$* EQUIV_STAGE=final \
	  EQUIV_FILELIST_$*=$(TIMER_SRC)/filelists/$*.f

grade-equiv:
	@status=0; \
	for level in occ_bank occ_sched occ_top; do $(MAKE) --no-print-directory grade-equiv-$$level || status=1; done; \
	exit $$status

# The project's own checks on the grade's layout, from a folder of links that
# gives them the grade's levels and sign-off runs in place of the base's
GRADE_CHECKS := $(GRADE_BUILD)/checks
grade_link = mkdir -p $(dir $(2)) && ln -sfn $(abspath $(1)) $(2)

.PHONY: grade-own-checks
grade-own-checks:
	@rm -rf $(GRADE_CHECKS)
	@for level in occ_bank occ_sched occ_top; do \
	  for file in final.def final.v final.odb final.gds $$level.lef $${level}_slow.lib $${level}_typical.lib $${level}_fast.lib; do \
	    [ -e $(GRADE_BUILD)/$$level/$$file ] || [ $$level = occ_top ] || { echo "grade-own-checks: $(GRADE_BUILD)/$$level/$$file is missing"; exit 1; }; \
	    [ -e $(GRADE_BUILD)/$$level/$$file ] && $(call grade_link,$(GRADE_BUILD)/$$level/$$file,$(GRADE_CHECKS)/flow/$$level/$$file); \
	  done; \
	  $(call grade_link,$(SIGNOFF_RUNS)/$${level}_900,$(GRADE_CHECKS)/signoff_runs/$$level); \
	done; true
	@$(signoff_make) own-checks OWN_STEP=grade-own-checks BUILD=$(GRADE_CHECKS) OWN_STAGE=final OWN_SDC_FUNC=$(GRADE_SDC_occ_top) OWN_SDC_SHIFT=$(GRADE_SHIFT_SDC)

# Floorplan check of each level of the grade
.PHONY: grade-check-floorplan
grade-check-floorplan: $(TIMER_SRC)/.applied
	@$(grade_make) check-floorplan
