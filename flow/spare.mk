# Spare-cell coverage and spare tables of the spare revision

SPARE_BUILD ?= $(BUILD)/flow_900_spare
SPARE_LEVELS := occ_bank occ_sched occ_top
SPARE_LIMIT ?= 20
# The spares go into free sites of the grade's floorplan, so its plans, halos
# and partition abstracts are the ones the spare revision is held to.
SPARE_PLAN_BUILD ?= $(BUILD)/flow_900
SPARE_PARTITION_LEFS ?= $(foreach p,occ_bank occ_sched,$(SPARE_PLAN_BUILD)/$(p)/$(p).lef)
spare_lefs = $(CELL_LEFS) $(MEMORY_LEF) $(if $(filter occ_top,$(1)),$(SPARE_PARTITION_LEFS))

define spare_rules
$(SPARE_BUILD)/$(1)/coverage.txt: $(SPARE_BUILD)/$(1)/final.def $(SPARE_PLAN_BUILD)/$(1)/plan.json flow/spare_coverage.py
	python3 flow/spare_coverage.py $$< --level $(1) --lef $(call spare_lefs,$(1)) \
	  --plan $(SPARE_PLAN_BUILD)/$(1)/plan.json --limit $(SPARE_LIMIT) --format table --out $$@

$(SPARE_BUILD)/$(1)/spare_table.csv: $(SPARE_BUILD)/$(1)/final.def flow/spare_table.py flow/spare_coverage.py
	python3 flow/spare_table.py $$< --lef $(call spare_lefs,$(1)) --out $$@ --command "make spare-table-$(1)"

.PHONY: spare-coverage-$(1) spare-table-$(1)
spare-coverage-$(1): $(SPARE_BUILD)/$(1)/coverage.txt
spare-table-$(1): $(SPARE_BUILD)/$(1)/spare_table.csv
endef

$(foreach level,$(SPARE_LEVELS),$(eval $(call spare_rules,$(level))))

.PHONY: spare-coverage spare-tables
spare-coverage: $(foreach level,$(SPARE_LEVELS),spare-coverage-$(level))
spare-tables: $(foreach level,$(SPARE_LEVELS),spare-table-$(level))

# Self-tests on the small cases: the good layout passes, and each bad one
# fails with exit 1 and its own message.
SPARE_CASES := tests/cases
spare_coverage_case = python3 flow/spare_coverage.py $(SPARE_CASES)/$(1) --lef $(CELL_LEFS) $(MEMORY_LEF) \
  --plan $(SPARE_CASES)/$(2) --halo 1.0 $(3)
spare_table_case = python3 flow/spare_table.py $(SPARE_CASES)/$(1) --lef $(CELL_LEFS) $(MEMORY_LEF) \
  --out $(SPARE_SELFTEST)/$(1:.def=.csv)
SPARE_SELFTEST ?= $(BUILD)/spare_selftest
spare_comma := ,

# $(1) name, $(2) command, $(3) exit status wanted, $(4) line the output must hold
spare_expect = out=$$($(2) 2>&1); status=$$?; \
  if [ $$status -eq $(3) ] && grep -qF -- '$(strip $(4))' <<< "$$out"; then echo "$(1): PASS, exit $$status, $(strip $(4))"; \
  else echo "$(1): FAIL, exit $$status, wanted $(3) and '$(strip $(4))'"; echo "$$out" | sed 's/^/  /'; false; fi

spare_equiv_case = python3 tools/equiv_netlist.py $(SPARE_CASES)/$(1) -o $(SPARE_SELFTEST)/$(1) --remove-port scan_out \
  --spares spare_ $(addprefix --lib ,$(EQUIV_LIBS))

.PHONY: spare-coverage-selftest spare-table-selftest spare-equiv-selftest
spare-coverage-selftest:
	@$(call spare_expect,good layout,$(call spare_coverage_case,spare_small.def,spare_small.plan.json),0,\
	  coverage: occ_spare modules 2 cells 24 largest 12.9 um at f1 p95 12.9 um PASS)
	@$(call spare_expect,module without XOR,$(call spare_coverage_case,spare_no_xor.def,spare_small.plan.json),1,\
	  coverage: FAIL module spare_001 lacks xor2)
	@$(call spare_expect,module in a halo,$(call spare_coverage_case,spare_in_halo.def,spare_small.plan.json),1,\
	  coverage: FAIL module spare_001 stands in the halo of u_mem)
	@$(call spare_expect,module in a keep-out,$(call spare_coverage_case,spare_small.def,spare_keepout.plan.json),1,\
	  coverage: FAIL module spare_000 stands in keep-out monitor)
	@$(call spare_expect,distance over the limit,$(call spare_coverage_case,spare_small.def,spare_small.plan.json,--limit 5),1,\
	  coverage: FAIL f1 is 12.9 um from the nearest module$(spare_comma) over 5 um)
	@$(call spare_expect,missing DEF,$(call spare_coverage_case,spare_missing.def,spare_small.plan.json),1,\
	  coverage: FAIL cannot read DEF)

spare-table-selftest:
	@mkdir -p $(SPARE_SELFTEST)
	@$(call spare_expect,good table,$(call spare_table_case,spare_small.def),0,24 spares in 2 modules$(spare_comma) 1 used)
	@grep -qxF 'spare_001_flop_b,SDFHx1_ASAP7_75t_L,31.374,12.420,N,clknet_0,clkbuf_0,scan_in[0],6,tied,-' \
	  $(SPARE_SELFTEST)/spare_small.csv && grep -qxF \
	  'spare_001_nand2,NAND2x1_ASAP7_75t_L,31.374,12.150,FS,-,-,-,-,used,eco_fix_0' $(SPARE_SELFTEST)/spare_small.csv \
	  && echo "good table: PASS, rows of spare_001_flop_b and spare_001_nand2" \
	  || { echo "good table: FAIL, rows of spare_001_flop_b or spare_001_nand2 differ"; false; }
	@$(call spare_expect,local drivers,$(call spare_table_case,spare_local.def),0,\
	  24 spares in 2 modules$(spare_comma) 1 used$(spare_comma) 4 drive the flops of their own module)
	@grep -qxF 'spare_001_flop_a,SDFHx1_ASAP7_75t_L,30.024,12.420,N,clknet_0,clkbuf_0,scan_in[0],5,tied,-' \
	  $(SPARE_SELFTEST)/spare_local.csv && grep -qxF \
	  'spare_001_buf_b,BUFx4_ASAP7_75t_L,30.942,12.150,FS,-,-,-,-,driver,spare_001_scan_en' $(SPARE_SELFTEST)/spare_local.csv \
	  && echo "local drivers: PASS, rows of spare_001_flop_a and spare_001_buf_b" \
	  || { echo "local drivers: FAIL, rows of spare_001_flop_a or spare_001_buf_b differ"; false; }
	@$(call spare_expect,broken chain,$(call spare_table_case,spare_broken_chain.def),1,\
	  spare_table: FAIL the chain of spare_000_flop_a cannot be traced)
	@$(call spare_expect,no spares,$(call spare_table_case,spare_no_spares.def),1,\
	  holds no spare cell)

# The equivalence copy of a spare level: the good case passes with the
# scan link of f1 given back, and a spare on a functional net or ahead of a
# live scan input fails
spare-equiv-selftest:
	@mkdir -p $(SPARE_SELFTEST)
	@$(call spare_expect,spares held off,$(call spare_equiv_case,spare_equiv_good.v),0,5 spare cells reach only open pins)
	@grep -qF 'f1 (.CLK(clk_leaf), .D(q0), .SE(se_leaf), .SI(q0), .QN(q1));' $(SPARE_SELFTEST)/spare_equiv_good.v \
	  && echo "spares held off: PASS, f1 takes q0 again" || { echo "spares held off: FAIL, the scan link of f1 differs"; false; }
	@$(call spare_expect,spare on a functional net,$(call spare_equiv_case,spare_equiv_joined.v),1,\
	  spare_000_nand2.Y on q0 reaches f1.D)
	@$(call spare_expect,live scan input,$(call spare_equiv_case,spare_equiv_scan_live.v),1,\
	  spare_000_flop_b.QN on spare_000_chain_b reaches the scan input of f1$(spare_comma) whose SE is not held at 0 by scan_en)
