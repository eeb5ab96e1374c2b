# Hand-off views and pictures of the routed levels

HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_LOGS = $(HANDOFF_DIR)/logs
HANDOFF_THREADS ?= 2
HANDOFF_CELL := occ_top
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift

# Routed folder and sign-off configuration of each revision. The pin-move
# revision is packed only once its layout has been streamed to GDS.
HANDOFF_base_FLOW ?= $(TOP_DIR)
HANDOFF_base_CONFIG ?= signoff/occ_top.toml
HANDOFF_ECO_FLOW ?= $(or $(ECO_DIR),$(FLOW_BUILD)/occ_top_eco)
HANDOFF_eco_FLOW = $(HANDOFF_ECO_FLOW)
HANDOFF_eco_CONFIG ?= signoff/occ_top_eco.toml

handoff_slow_cells = $(filter-out $(MEMORY_LIB),$(call corner_libs,SS))
handoff_typical_cells = $(filter-out $(MEMORY_LIB),$(call corner_libs,TT))
handoff_fast_cells = $(filter-out $(MEMORY_LIB),$(call corner_libs,FF))

HANDOFF_FILES := $(HANDOFF_CELL).gds $(HANDOFF_CELL).lef $(HANDOFF_CELL).v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CELL)_$(corner).lib $(HANDOFF_CELL)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CELL).$(mode).sdc)

# The abstract and the netlist come with the slow session.
handoff_slow_extras = FLOW_ABSTRACT=$(HANDOFF_DIR)/$(1)/$(HANDOFF_CELL).lef FLOW_VERILOG=$(HANDOFF_DIR)/$(1)/$(HANDOFF_CELL).v

# $(1) revision, $(2) corner
define handoff_view
@echo "handoff-$(1): $(2) view"
@. $(HANDOFF_LOGS)/$(1)/sources.sh && FLOW_PLATFORM=$(FLOW_PLATFORM) FLOW_THREADS=$(HANDOFF_THREADS) \
  FLOW_CORNERS=$(2) FLOW_LIBS="$(handoff_$(2)_cells) $$handoff_$(2)_libs" \
  FLOW_LEFS="$(CELL_LEFS) $$handoff_macro_lefs" FLOW_DEF=$$handoff_def FLOW_SDC=$$handoff_func_sdc \
  FLOW_VIEW=$(HANDOFF_DIR)/$(1)/$(HANDOFF_CELL)_$(2).lib FLOW_SPEF=$(HANDOFF_DIR)/$(1)/$(HANDOFF_CELL)_$(2).spef \
  $(if $(filter slow,$(2)),$(call handoff_slow_extras,$(1))) \
  $(call PNR_RUN,flow/handoff.tcl,$(HANDOFF_LOGS)/$(1)/$(2).log) > /dev/null \
  || { tail -20 $(HANDOFF_LOGS)/$(1)/$(2).log; false; }

endef

# The hand-off packs the layouts that sign-off reads and never rebuilds them,
# so its rules name no prerequisite of the flow.
.PHONY: handoff $(addprefix handoff-,base eco)
handoff:
	@$(MAKE) --no-print-directory handoff-base
	@if [ -f $(HANDOFF_ECO_FLOW)/final.gds ]; then $(MAKE) --no-print-directory handoff-eco; \
	else echo "handoff: no pin-move layout in $(HANDOFF_ECO_FLOW), so only the base revision was built"; fi

$(addprefix handoff-,base eco): TOOL_THREADS = $(HANDOFF_THREADS)
$(addprefix handoff-,base eco): handoff-%:
	@rm -rf $(HANDOFF_DIR)/$* $(HANDOFF_LOGS)/$* && mkdir -p $(HANDOFF_DIR)/$* $(HANDOFF_LOGS)/$*
	@FLOW_HOME=$(FLOW_HOME) python3 flow/manifest.py sources $(HANDOFF_$*_CONFIG) > $(HANDOFF_LOGS)/$*/sources.sh
	@. $(HANDOFF_LOGS)/$*/sources.sh && for file in $$handoff_def $$handoff_gds; do \
	  [ "$$(realpath $$(dirname $$file))" = "$$(realpath $(HANDOFF_$*_FLOW))" ] || \
	  { echo "handoff-$*: $(HANDOFF_$*_CONFIG) reads $$file, outside $(HANDOFF_$*_FLOW)"; exit 1; }; done
	@echo "handoff-$*: $(HANDOFF_$*_FLOW) as $(HANDOFF_$*_CONFIG) reads it"
	@. $(HANDOFF_LOGS)/$*/sources.sh && cp $$handoff_gds $(HANDOFF_DIR)/$*/$(HANDOFF_CELL).gds && \
	  for mode in $(HANDOFF_MODES); do \
	    eval sdc=\$$handoff_$${mode}_sdc; \
	    [ -n "$$sdc" ] || { echo "handoff-$*: $(HANDOFF_$*_CONFIG) has no mode $$mode"; exit 1; }; \
	    cp $$sdc $(HANDOFF_DIR)/$*/$(HANDOFF_CELL).$$mode.sdc; \
	  done
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_view,$*,$(corner)))
	@. $(HANDOFF_LOGS)/$*/sources.sh && python3 flow/manifest.py write $(HANDOFF_DIR)/$* $(HANDOFF_FILES) \
	  --note "revision: $*" --note "layout: $$handoff_def, $$handoff_gds" \
	  --note "constraints: $$handoff_func_sdc, $$handoff_shift_sdc"

# Pictures of the routed levels, the top with its partitions' contents
PICTURE_DIR ?= doc/images
PICTURE_LOGS ?= $(BUILD)/pictures
PICTURE_LEVELS := occ_bank occ_sched occ_top

.PHONY: pictures
pictures:
	@mkdir -p $(PICTURE_DIR) $(PICTURE_LOGS)
	@for level in $(PICTURE_LEVELS); do \
	  [ -f $(FLOW_BUILD)/$$level/final.gds ] || { echo "pictures: $(FLOW_BUILD)/$$level/final.gds is missing"; exit 1; }; \
	  rm -f $(PICTURE_LOGS)/$$level.png; \
	  FLOW_GDS=$(FLOW_BUILD)/$$level/final.gds FLOW_DEF=$(FLOW_BUILD)/$$level/final.def FLOW_MEMORY_LEF=$(MEMORY_LEF) \
	    FLOW_IMAGE=$(PICTURE_LOGS)/$$level.png klayout -zz -r flow/picture_top.py > $(PICTURE_LOGS)/$$level.log 2>&1; \
	  [ -s $(PICTURE_LOGS)/$$level.png ] || { tail -20 $(PICTURE_LOGS)/$$level.log; exit 1; }; \
	  mv $(PICTURE_LOGS)/$$level.png $(PICTURE_DIR)/$${level}_routed.png; \
	  echo "pictures: $(PICTURE_DIR)/$${level}_routed.png"; \
	done
