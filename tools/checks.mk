# Tool commands of the project's own sign-off checks, and the equivalence jobs

ifndef OWN_ROUTER

# The checks add their own script, or fill in {top} and {files}.
OWN_ROUTER = $(PNR_TOOL) -threads $(TOOL_THREADS) -no_splash -no_init -exit
OWN_SIM = $(SIM_TOOL) sim --threads $(TOOL_THREADS) -nospecify --top {top} -f {files}

# Equivalence of each level's netlist with its RTL
#
# The reference is the RTL without the scan outputs, and the netlist copy
# loses them too, with scan_en held at 0. The checker refuses paths through a
# link and inputs in its own folder, so each job runs in the real build
# folder with its inputs in in/.
EQUIV_LEVELS := occ_bank occ_sched occ_top
# Each job takes the level's final netlist, or the placed one until the
# level is routed; EQUIV_STAGE=final or placed names one.
EQUIV_STAGE ?=
equiv_netlist = $(if $(EQUIV_STAGE),$(BUILD)/flow/$(1)/$(EQUIV_STAGE).v,$(firstword \
  $(wildcard $(BUILD)/flow/$(1)/final.v) $(BUILD)/flow/$(1)/placed.v))
EQUIV_BUDGET_S ?= 3600
EQUIV_ROOT := $(shell realpath -m $(BUILD))/own/equiv
EQUIV_LIBS = $(ss_libs) $(MEMORY_LIB)
EQUIV_CLOCKS_occ_bank := clk
EQUIV_CLOCKS_occ_sched := clk
EQUIV_CLOCKS_occ_top := clk reg_clk
EQUIV_BOXES_occ_top := occ_bank occ_sched
# Instance prefix of spare cells, which the copy checks and takes off the
# level's scan links (equiv_spares.py); the job stays as it is
EQUIV_SPARES ?=
$(foreach level,$(EQUIV_LEVELS),$(eval EQUIV_FILELIST_$(level) ?= rtl/$(level).f))

equiv_comma := ,
equiv_quoted = $(subst ' ','$(equiv_comma) ',$(patsubst %,'%',$(1)))
equiv_sources = $(shell sed -e 's://.*$$::' -e '/^+/d' $(1))

define equiv_rules
.PHONY: equiv-$(1)
equiv-$(1):
	@rm -rf $(EQUIV_ROOT)/$(1) && mkdir -p $(EQUIV_ROOT)/$(1)/in
	@test -f $(call equiv_netlist,$(1)) || { echo "equiv-$(1): FAIL, $(call equiv_netlist,$(1)) is missing"; exit 1; }
	@echo "equiv-$(1): $(call equiv_netlist,$(1)) against rtl"
	@$(SYNTH_TOOL) ref --top $(1) $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --blackbox ,$(EQUIV_BOXES_$(1))) \
	  --remove-port scan_out --findings $(EQUIV_ROOT)/$(1)/in/findings.txt -o $(EQUIV_ROOT)/$(1)/in/ref.v \
	  $(call equiv_sources,$(EQUIV_FILELIST_$(1))) > $(EQUIV_ROOT)/$(1)/reference.log 2>&1 \
	  || { tail -n 5 $(EQUIV_ROOT)/$(1)/reference.log; echo "equiv-$(1): FAIL, no reference"; exit 1; }
	@python3 tools/equiv_netlist.py $(call equiv_netlist,$(1)) -o $(EQUIV_ROOT)/$(1)/in/net.v \
	  --remove-port scan_out $(if $(EQUIV_BOXES_$(1)),--reference $(EQUIV_ROOT)/$(1)/in/ref.v \
	  $(addprefix --box ,$(EQUIV_BOXES_$(1)))) $(if $(EQUIV_SPARES),--spares $(EQUIV_SPARES) \
	  $(addprefix --lib ,$(EQUIV_LIBS)) --box-ports $(EQUIV_ROOT)/$(1)/in/ref.v.boxes) \
	  || { echo "equiv-$(1): FAIL, no netlist copy"; exit 1; }
	@sed -e "s|@TOP@|$(1)|" -e "s|@LIBS@|$(call equiv_quoted,$(EQUIV_LIBS))|" \
	  -e "s|@CLOCKS@|$(call equiv_quoted,$(EQUIV_CLOCKS_$(1)))|" \
	  $(if $(word 2,$(EQUIV_CLOCKS_$(1))),-e "s|@CONTROL_RULE@|control_rule: off|",-e "/@CONTROL_RULE@/d") \
	  -e "s|@THREADS@|$(TOOL_THREADS)|" -e "s|@BUDGET@|$(EQUIV_BUDGET_S)|" tools/equiv.job.in > $(EQUIV_ROOT)/$(1)/job.yaml
	@cd $(EQUIV_ROOT)/$(1) && $(EQUIV_TOOL) --config $(EQUIV_ROOT)/$(1)/job.yaml > eqcheck.out 2>&1; \
	  status=$$$$?; grep -h -o 'Verdict: .*' eqcheck.out | cut -c1-200; \
	  if [ $$$$status -eq 0 ]; then echo "equiv-$(1): PASS"; \
	  else echo "equiv-$(1): FAIL, exit $$$$status, see $(EQUIV_ROOT)/$(1)/eqcheck.out"; fi; \
	  exit $$$$status
endef

$(foreach level,$(EQUIV_LEVELS),$(eval $(call equiv_rules,$(level))))

endif
