# Equivalence of the placed netlist with the RTL

EQUIV_EXE ?= eqcheck
EQUIV_BUILD ?= build/equiv
EQUIV_BUDGET_S ?= 600

# Slow-corner libraries of the placed netlist, macros last
EQUIV_LIB_GROUPS := AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz OA_%_SS_nldm_211120.lib.gz \
  SIMPLE_%_SS_nldm_211120.lib.gz SEQ_%_SS_nldm_220123.lib
EQUIV_LIBS := $(foreach flavor,LVT RVT SLVT,$(foreach group,$(EQUIV_LIB_GROUPS),\
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(subst %,$(flavor),$(group)))) \
  $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
comma := ,
space := $(subst ,, )
EQUIV_LIB_LIST := $(subst $(space),$(comma)$(space),$(patsubst %,'%',$(strip $(EQUIV_LIBS))))

.PHONY: equivalence

# Prove the functional mode, with scan_en held at 0 and the scan outputs dropped on both sides
# The checker refuses a path through a symbolic link and inputs in its working folder, so it
# runs in the real path of the build folder with its inputs one folder below. Its pulse rule is
# off because the two clocks are asynchronous, which leaves crossings to the sign-off check.
equivalence: $(RESULTS)/3_place.odb
	@echo "equivalence: preparing $(EQUIV_BUILD)"
	rm -rf $(EQUIV_BUILD)
	mkdir -p $(EQUIV_BUILD)/inputs

	@echo "equivalence: writing the reference from $(words $(RTL_FILES)) RTL files, LANES=$(LANES)"
	@$(SYNTH_EXE) ref --top silkworm_ice $(addprefix --lib ,$(EQUIV_LIBS)) -G LANES=$(LANES) --remove-port scan_out \
	  --findings $(EQUIV_BUILD)/reference.findings -o $(EQUIV_BUILD)/inputs/reference.v $(RTL_FILES) \
	  > $(EQUIV_BUILD)/reference.log 2>&1 || (tail -20 $(EQUIV_BUILD)/reference.log; false)

	@echo "equivalence: writing the netlist of $(RESULTS)/3_place.odb"
	EQUIV_ODB=$(RESULTS)/3_place.odb EQUIV_NETLIST=$(EQUIV_BUILD)/inputs/placed.v \
	  $(PNR_RUN) tools/equiv_netlist.tcl > $(EQUIV_BUILD)/netlist.log 2>&1 || (tail -20 $(EQUIV_BUILD)/netlist.log; false)
	@grep "^equivalence:" $(EQUIV_BUILD)/netlist.log

	@echo "equivalence: taking the synthesis stages as hints"
	@test -f $(SYNTH_DIR)/stages/hints.lec || (echo "equivalence: $(SYNTH_DIR)/stages has no hints.lec"; false)
	cp -r $(SYNTH_DIR)/stages $(EQUIV_BUILD)/inputs/stages

	@printf '%s\n' \
	  "input_paths:" \
	  "  - ['inputs/reference.v', 'inputs/reference.v.boxes']" \
	  "  - ['inputs/placed.v', 'inputs/reference.v.boxes']" \
	  "verilog_design1_top: 'silkworm_ice'" \
	  "verilog_design2_top: 'silkworm_ice'" \
	  "liberty_files: [$(EQUIV_LIB_LIST)]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: ['clk', 'cfg_clk']" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  "hints: ['inputs/stages']" \
	  "budget_wall_s: $(EQUIV_BUDGET_S)" \
	  "threads: $(TOOL_THREADS)" \
	  "report_json: report.json" \
	  "log_file: check.log" > $(EQUIV_BUILD)/job.yaml

	@echo "equivalence: proving the placed netlist against the RTL, budget $(EQUIV_BUDGET_S) s"
	@cd "$$(cd $(EQUIV_BUILD) && pwd -P)"; start=$$(date +%s); \
	$(EQUIV_EXE) --config job.yaml; status=$$?; \
	echo "equivalence: the checker ended with exit $$status after $$(( $$(date +%s) - start )) s"; \
	case $$status in \
	  0) echo "equivalence: PASS";; \
	  1) echo "equivalence: FAIL, the netlist differs from the RTL (see $(EQUIV_BUILD)/check.log)";; \
	  2) echo "equivalence: FAIL, no answer within the budget (see $(EQUIV_BUILD)/check.log)";; \
	  *) echo "equivalence: FAIL, the check could not run (see $(EQUIV_BUILD)/check.log)";; \
	esac; \
	test $$status -eq 0
