# Hand-off views and pictures of the routed levels

HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_LOGS = $(HANDOFF_DIR)/logs
HANDOFF_THREADS ?= 2
HANDOFF_CELL := occ_top
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift

# Routed folder and sign-off configuration of each revision. The base is
# always packed, a later revision only once its layout has been streamed to
# GDS. The partitions are those of the configuration's [[macro]] entries.
HANDOFF_REVISIONS := base eco timer grade900 spare900
HANDOFF_base_FLOW ?= $(TOP_DIR)
HANDOFF_base_CONFIG ?= signoff/occ_top.toml
HANDOFF_eco_FLOW ?= $(or $(ECO_DIR),$(FLOW_BUILD)/occ_top_eco)
HANDOFF_eco_CONFIG ?= signoff/occ_top_eco.toml
HANDOFF_timer_FLOW ?= $(or $(TIMER_TOP_DIR),$(FLOW_BUILD)/occ_top_timer)
HANDOFF_timer_CONFIG ?= signoff/occ_top_timer.toml
HANDOFF_grade900_FLOW ?= $(or $(GRADE_BUILD),$(BUILD)/flow_900)/occ_top
HANDOFF_grade900_CONFIG ?= signoff/occ_top_900.toml
HANDOFF_spare900_FLOW ?= $(or $(SPARE_BUILD),$(BUILD)/flow_900_spare)/occ_top
HANDOFF_spare900_CONFIG ?= signoff/occ_top_900_spare.toml
# Revisions with a spare fabric carry each level's spare table.
HANDOFF_spare900_SPARES ?= $(foreach level,occ_top occ_bank occ_sched,$(or $(SPARE_BUILD),$(BUILD)/flow_900_spare)/$(level)/spare_table.csv)

# Sign-off's report of a revision, which the check compares with
handoff_report = $(or $(HANDOFF_$(1)_REPORT),$(BUILD)/signoff_runs/$(basename $(notdir $(HANDOFF_$(1)_CONFIG)))/report.json)

handoff_slow_cells = $(filter-out $(MEMORY_LIB),$(call corner_libs,SS))
handoff_typical_cells = $(filter-out $(MEMORY_LIB),$(call corner_libs,TT))
handoff_fast_cells = $(filter-out $(MEMORY_LIB),$(call corner_libs,FF))

# Wires are extracted by OpenROAD, whose SPEF is the one that sign-off times;
# the router's own extraction gave the top 8 to 10 ps less setup slack. The
# constraints are read back in OpenROAD too, which, as sign-off, counts an
# output's -max budget from its reference pin's late arrival, where the
# router's timer takes the early one (27.7 ps of typical setup at the 900 MHz
# grade's grant pins).
HANDOFF_EXTRACT = openroad -threads $(HANDOFF_THREADS) -no_splash -no_init -exit -log $(2) $(1)

# Each recipe line of a revision reads the sources that manifest.py found.
handoff_load = . $(HANDOFF_LOGS)/$(1)/sources.sh &&

# $(1) revision, $(2) level, $(3) routed DEF, $(4) macro abstracts
define handoff_spef
@echo "handoff-$(1): $(2) wires"
@$(call handoff_load,$(1)) FLOW_PLATFORM=$(FLOW_PLATFORM) FLOW_THREADS=$(HANDOFF_THREADS) \
  FLOW_LIBS="$(handoff_slow_cells)" FLOW_LEFS="$(CELL_LEFS) $(4)" FLOW_DEF=$(3) \
  FLOW_SPEF=$(HANDOFF_LOGS)/$(1)/$(2).spef \
  $(call HANDOFF_EXTRACT,flow/handoff_spef.tcl,$(HANDOFF_LOGS)/$(1)/$(2)_spef.log) > /dev/null \
  || { tail -20 $(HANDOFF_LOGS)/$(1)/$(2)_spef.log; false; }
@for corner in $(HANDOFF_CORNERS); do cp $(HANDOFF_LOGS)/$(1)/$(2).spef $(HANDOFF_DIR)/$(1)/$(2)_$$corner.spef; done

endef

# $(1) revision, $(2) partition
define handoff_partition
@echo "handoff-$(1): $(2) netlist and views"
@$(call handoff_load,$(1)) FLOW_LEFS="$(CELL_LEFS) $$handoff_memory_lefs" FLOW_DEF=$$handoff_$(2)_def \
  FLOW_VERILOG=$(HANDOFF_DIR)/$(1)/$(2).v \
  $(call PNR_RUN,flow/handoff_netlist.tcl,$(HANDOFF_LOGS)/$(1)/$(2)_netlist.log) > /dev/null \
  || { tail -20 $(HANDOFF_LOGS)/$(1)/$(2)_netlist.log; false; }
@$(call handoff_load,$(1)) for corner in $(HANDOFF_CORNERS); do \
  eval cp \$$handoff_$(2)_$${corner}_lib $(HANDOFF_DIR)/$(1)/$(2)_$$corner.lib || exit 1; done

endef

# The abstract and the netlist come with the slow session.
handoff_slow_extras = FLOW_ABSTRACT=$(HANDOFF_DIR)/$(1)/$(HANDOFF_CELL).lef FLOW_VERILOG=$(HANDOFF_DIR)/$(1)/$(HANDOFF_CELL).v

# $(1) revision, $(2) corner
define handoff_view
@echo "handoff-$(1): $(2) view"
@$(call handoff_load,$(1)) FLOW_PLATFORM=$(FLOW_PLATFORM) FLOW_THREADS=$(HANDOFF_THREADS) \
  FLOW_CORNERS=$(2) FLOW_LIBS="$(handoff_$(2)_cells) $$handoff_$(2)_libs" \
  FLOW_LEFS="$(CELL_LEFS) $$handoff_macro_lefs" FLOW_DEF=$$handoff_def FLOW_SDC=$$handoff_func_sdc \
  FLOW_VIEW=$(HANDOFF_DIR)/$(1)/$(HANDOFF_CELL)_$(2).lib FLOW_SPEF=$(HANDOFF_DIR)/$(1)/$(HANDOFF_CELL)_$(2).spef \
  $(if $(filter slow,$(2)),$(call handoff_slow_extras,$(1))) \
  $(call PNR_RUN,flow/handoff.tcl,$(HANDOFF_LOGS)/$(1)/$(2).log) > /dev/null \
  || { tail -20 $(HANDOFF_LOGS)/$(1)/$(2).log; false; }

endef

# $(1) revision, $(2) corner, $(3) mode
define handoff_sdc
@echo "handoff-$(1): $(3) constraints at $(2)"
@$(call handoff_load,$(1)) sdc=$$handoff_$(3)_sdc && \
  { [ -n "$$sdc" ] || { echo "handoff-$(1): $$handoff_config has no mode $(3)"; false; }; } && \
  FLOW_THREADS=$(HANDOFF_THREADS) FLOW_LIBS="$(handoff_$(2)_cells) $$handoff_$(2)_libs" \
  FLOW_LEFS="$(CELL_LEFS) $$handoff_macro_lefs" FLOW_DEF=$$handoff_def FLOW_SDC=$$sdc \
  FLOW_SPEF=$(HANDOFF_DIR)/$(1)/$(HANDOFF_CELL)_$(2).spef FLOW_SDC_OUT=$(HANDOFF_LOGS)/$(1)/$(2).$(3).sdc \
  FLOW_ARRIVALS=$(HANDOFF_LOGS)/$(1)/$(2).$(3).arrivals FLOW_PORT_SLACKS=$(HANDOFF_LOGS)/$(1)/$(2).$(3).ports \
  $(call HANDOFF_EXTRACT,flow/handoff_sdc.tcl,$(HANDOFF_LOGS)/$(1)/$(2).$(3).log) > /dev/null \
  || { tail -20 $(HANDOFF_LOGS)/$(1)/$(2).$(3).log; false; }
@$(call handoff_load,$(1)) python3 flow/handoff_sdc.py $(HANDOFF_LOGS)/$(1)/$(2).$(3).sdc \
  $(HANDOFF_LOGS)/$(1)/$(2).$(3).arrivals --design $(HANDOFF_CELL) --revision $(1) --mode $(3) --corner $(2) \
  --source $$handoff_$(3)_sdc --out $(HANDOFF_DIR)/$(1)/$(HANDOFF_CELL)_$(2).$(3).sdc > /dev/null

endef

# The hand-off packs the layouts that sign-off reads and never rebuilds them,
# so its rules name no prerequisite of the flow.
.PHONY: handoff $(addprefix handoff-,$(HANDOFF_REVISIONS))
handoff:
	@$(MAKE) --no-print-directory handoff-base
	@$(foreach revision,$(filter-out base,$(HANDOFF_REVISIONS)),\
	  if [ -f $(HANDOFF_$(revision)_FLOW)/final.gds ]; then $(MAKE) --no-print-directory handoff-$(revision) || exit 1; \
	  else echo "handoff: no $(revision) layout in $(HANDOFF_$(revision)_FLOW), so that revision was not built"; fi;)

# The partitions are known once the configuration is read, so the rule
# passes them to a second make call.
$(addprefix handoff-,$(HANDOFF_REVISIONS)): handoff-%:
	@rm -rf $(HANDOFF_DIR)/$* $(HANDOFF_LOGS)/$* && mkdir -p $(HANDOFF_DIR)/$* $(HANDOFF_LOGS)/$*
	@FLOW_HOME=$(FLOW_HOME) python3 flow/manifest.py sources $(HANDOFF_$*_CONFIG) > $(HANDOFF_LOGS)/$*/sources.sh
	@$(call handoff_load,$*) for file in $$handoff_def $$handoff_gds; do \
	  [ "$$(realpath $$(dirname $$file))" = "$$(realpath $(HANDOFF_$*_FLOW))" ] || \
	  { echo "handoff-$*: $(HANDOFF_$*_CONFIG) reads $$file, outside $(HANDOFF_$*_FLOW)"; exit 1; }; done
	@$(call handoff_load,$*) echo "handoff-$*: $(HANDOFF_$*_FLOW) and the partitions $$handoff_partitions as $(HANDOFF_$*_CONFIG) reads them"
	+@$(call handoff_load,$*) $(MAKE) --no-print-directory handoff-views-$* HANDOFF_PARTITIONS="$$handoff_partitions"

.PHONY: $(addprefix handoff-views-,$(HANDOFF_REVISIONS))
$(addprefix handoff-views-,$(HANDOFF_REVISIONS)): TOOL_THREADS = $(HANDOFF_THREADS)
$(addprefix handoff-views-,$(HANDOFF_REVISIONS)): handoff-views-%:
	@$(call handoff_load,$*) [ "$(strip $(HANDOFF_PARTITIONS))" = "$$handoff_partitions" ] || \
	  { echo "handoff-$*: the partitions are $$handoff_partitions, not '$(HANDOFF_PARTITIONS)'; run make handoff-$*"; false; }
	@$(call handoff_load,$*) cp $$handoff_gds $(HANDOFF_DIR)/$*/$(HANDOFF_CELL).gds
	$(call handoff_spef,$*,$(HANDOFF_CELL),$$handoff_def,$$handoff_macro_lefs)
	$(foreach partition,$(HANDOFF_PARTITIONS),$(call handoff_spef,$*,$(partition),$$handoff_$(partition)_def,$$handoff_memory_lefs))
	$(foreach partition,$(HANDOFF_PARTITIONS),$(call handoff_partition,$*,$(partition)))
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_view,$*,$(corner)))
	$(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),$(call handoff_sdc,$*,$(corner),$(mode))))
	@echo "handoff-$*: scan chains"
	@python3 flow/scan_chains.py $(HANDOFF_DIR)/$*/$(HANDOFF_CELL).v \
	  $(foreach partition,$(HANDOFF_PARTITIONS),$(HANDOFF_DIR)/$*/$(partition).v) --top $(HANDOFF_CELL) --revision $* \
	  --stil $(HANDOFF_DIR)/$*/$(HANDOFF_CELL).stil --table $(HANDOFF_DIR)/$*/$(HANDOFF_CELL)_scan.tsv \
	  > $(HANDOFF_LOGS)/$*/scan_chains.log || { cat $(HANDOFF_LOGS)/$*/scan_chains.log; false; }
	@for table in $(HANDOFF_$*_SPARES); do \
	  [ -s $$table ] || { echo "handoff-$*: spare table $$table is missing"; exit 1; }; \
	  level=$$(basename $$(dirname $$table)); cp $$table $(HANDOFF_DIR)/$*/$${level}_spares.csv; done
	@$(call handoff_load,$*) python3 flow/manifest.py write $(HANDOFF_DIR)/$* \
	  $(addprefix $(HANDOFF_CELL),.gds .lef .v .stil _scan.tsv) $(addsuffix .v,$(HANDOFF_PARTITIONS)) \
	  $(foreach table,$(HANDOFF_$*_SPARES),$(notdir $(patsubst %/spare_table.csv,%,$(table)))_spares.csv) \
	  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CELL)_$(corner).lib $(HANDOFF_CELL)_$(corner).spef \
	    $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CELL)_$(corner).$(mode).sdc) \
	    $(foreach partition,$(HANDOFF_PARTITIONS),$(partition)_$(corner).lib $(partition)_$(corner).spef)) \
	  --note "revision: $*" --note "layout: $$handoff_def, $$handoff_gds" \
	  --note "partitions: $(foreach partition,$(HANDOFF_PARTITIONS),$$handoff_$(partition)_def)" \
	  --note "constraints: $$handoff_func_sdc, $$handoff_shift_sdc"

# Timing of each revision from its hand-off files alone, against its sign-off
# report
.PHONY: handoff-check $(addprefix handoff-check-,$(HANDOFF_REVISIONS))
handoff-check:
	@$(MAKE) --no-print-directory handoff-check-base
	@$(foreach revision,$(filter-out base,$(HANDOFF_REVISIONS)),\
	  if [ -f $(HANDOFF_$(revision)_FLOW)/final.gds ]; then $(MAKE) --no-print-directory handoff-check-$(revision) || exit 1; \
	  else echo "handoff-check: no $(revision) layout in $(HANDOFF_$(revision)_FLOW), so that revision was not checked"; fi;)

$(addprefix handoff-check-,$(HANDOFF_REVISIONS)): handoff-check-%:
	@python3 flow/manifest.py check $(HANDOFF_DIR)/$*
	@python3 flow/handoff_check.py $(HANDOFF_DIR)/$* --report $(call handoff_report,$*) --design $(HANDOFF_CELL) \
	  --slow-libs "$(call corner_libs,SS)" --typical-libs "$(call corner_libs,TT)" --fast-libs "$(call corner_libs,FF)" \
	  --threads $(HANDOFF_THREADS) --work $(HANDOFF_LOGS)/$*/check --reference $(HANDOFF_LOGS)/$*

# Pictures of the routed levels, the top with its partitions' contents
PICTURE_DIR ?= doc/images
PICTURE_LOGS ?= $(BUILD)/pictures
PICTURE_LEVELS := occ_bank occ_sched occ_top occ_bank_timer occ_sched_timer occ_top_timer
PICTURE_GRADE_LEVELS := occ_bank occ_sched occ_top
# name:folder of each picture
picture_entries = $(foreach level,$(PICTURE_LEVELS),$(level):$(FLOW_BUILD)/$(level)) \
  $(foreach level,$(PICTURE_GRADE_LEVELS),$(level)_900:$(GRADE_BUILD)/$(level)) \
  $(foreach level,$(PICTURE_GRADE_LEVELS),$(level)_900_spare:$(SPARE_BUILD)/$(level))

.PHONY: pictures
pictures:
	@mkdir -p $(PICTURE_DIR) $(PICTURE_LOGS)
	@for entry in $(picture_entries); do \
	  level=$${entry%%:*}; folder=$${entry#*:}; \
	  [ -f $$folder/final.gds ] || { echo "pictures: $$folder/final.gds is missing"; exit 1; }; \
	  rm -f $(PICTURE_LOGS)/$$level.png; \
	  spares=; case $$level in *_spare) spares="$(foreach p,occ_bank occ_sched occ_top,$(p)=$(SPARE_BUILD)/$(p)/final.def)";; esac; \
	  FLOW_SPARES="$$spares" FLOW_GDS=$$folder/final.gds FLOW_DEF=$$folder/final.def FLOW_MEMORY_LEF=$(MEMORY_LEF) \
	    FLOW_IMAGE=$(PICTURE_LOGS)/$$level.png klayout -zz -r flow/picture_top.py > $(PICTURE_LOGS)/$$level.log 2>&1; \
	  [ -s $(PICTURE_LOGS)/$$level.png ] || { tail -20 $(PICTURE_LOGS)/$$level.log; exit 1; }; \
	  mv $(PICTURE_LOGS)/$$level.png $(PICTURE_DIR)/$${level}_routed.png; \
	  echo "pictures: $(PICTURE_DIR)/$${level}_routed.png"; \
	done
