# Unit testbenches

include tools/units.mk

ZC_GEN_FILES := model/ice_model.sv rtl/ice_sine_table.sv rtl/ice_clock_gate.sv rtl/ice_zc_gen.sv \
  tests/zc_gen_tb.sv
FACTOR_RTL := rtl/ice_pkg.sv rtl/ice_rsqrt_table.sv rtl/ice_whiten_schedule.sv rtl/ice_clock_gate.sv \
  rtl/ice_cov_ram.sv rtl/ice_cov_store.sv models/fakeregfile_128x64.sv rtl/ice_rsqrt.sv \
  rtl/ice_factor_lane.sv rtl/ice_cholesky.sv rtl/ice_whiten.sv rtl/ice_factor.sv rtl/ice_est_rx.sv \
  rtl/ice_wht_tx.sv
FACTOR_FILES := model/ice_model.sv $(FACTOR_RTL) tests/factor_tb.sv

# Copies of the RTL with one planted fault each, which the benches must reject
FAULTS := $(UNIT_BUILD)/faults
ZC_GEN_FAULT := s/(sum >= /(sum > /
DIAGONAL_FAULT := s/assign diag_writes = diag_valid_q\[DIAG_STAGES - 2\]/assign diag_writes = diag_valid_q[DIAG_STAGES - 1]/

.PHONY: unit-benches unit-zc-gen unit-factor unit-whiten unit-benches-faults

unit-benches: unit-zc-gen unit-factor unit-whiten
	@echo "unit-benches: PASS"

unit-zc-gen:
	@echo "unit-zc-gen: building the sequence generator testbench"
	@mkdir -p $(UNIT_BUILD)
	@$(call unit_build,zc_gen_tb,$(UNIT_BUILD)/zc_gen,$(ZC_GEN_FILES))
	@echo "unit-zc-gen: running"
	@$(call unit_run,zc_gen_tb,$(UNIT_BUILD)/zc_gen,+seed=1,$(UNIT_BUILD)/zc_gen.log)
	@$(call unit_pass,$(UNIT_BUILD)/zc_gen.log)

$(UNIT_BUILD)/factor/Vfactor_tb: $(FACTOR_FILES)
	@echo "unit-factor: building the factor engine testbench"
	@mkdir -p $(UNIT_BUILD)
	@$(call unit_build,factor_tb,$(UNIT_BUILD)/factor,$(FACTOR_FILES))

unit-factor: $(UNIT_BUILD)/factor/Vfactor_tb
	@echo "unit-factor: running the factorizations"
	@$(call unit_run,factor_tb,$(UNIT_BUILD)/factor,+test=factor +seed=1,$(UNIT_BUILD)/factor.log)
	@$(call unit_pass,$(UNIT_BUILD)/factor.log)

unit-whiten: $(UNIT_BUILD)/factor/Vfactor_tb
	@echo "unit-whiten: running the whitener schedule"
	@$(call unit_run,factor_tb,$(UNIT_BUILD)/factor,+test=whiten +seed=1,$(UNIT_BUILD)/whiten.log)
	@$(call unit_pass,$(UNIT_BUILD)/whiten.log)

# Each planted fault must turn its bench to BENCH FAIL
unit-benches-faults: $(UNIT_BUILD)/factor/Vfactor_tb
	@mkdir -p $(FAULTS)
	@echo "unit-benches-faults: sequence generator with a wrong modulo reduction"
	@sed -e '$(ZC_GEN_FAULT)' rtl/ice_zc_gen.sv > $(FAULTS)/ice_zc_gen.sv
	@! cmp -s rtl/ice_zc_gen.sv $(FAULTS)/ice_zc_gen.sv
	@$(call unit_build,zc_gen_tb,$(FAULTS)/zc_gen,$(subst rtl/ice_zc_gen.sv,$(FAULTS)/ice_zc_gen.sv,$(ZC_GEN_FILES)))
	@$(call unit_run,zc_gen_tb,$(FAULTS)/zc_gen,+seed=1,$(FAULTS)/zc_gen.log)
	@grep -q '^BENCH FAIL' $(FAULTS)/zc_gen.log
	@echo "unit-benches-faults: factor engine with a diagonal write one cycle late"
	@sed -e '$(DIAGONAL_FAULT)' rtl/ice_cholesky.sv > $(FAULTS)/ice_cholesky.sv
	@! cmp -s rtl/ice_cholesky.sv $(FAULTS)/ice_cholesky.sv
	@$(call unit_build,factor_tb,$(FAULTS)/factor,$(subst rtl/ice_cholesky.sv,$(FAULTS)/ice_cholesky.sv,$(FACTOR_FILES)))
	@$(call unit_run,factor_tb,$(FAULTS)/factor,+test=factor +seed=1,$(FAULTS)/factor.log)
	@grep -q '^BENCH FAIL' $(FAULTS)/factor.log
	@echo "unit-benches-faults: factor engine against a diagonal-path limit of 15 cycles"
	@$(call unit_run,factor_tb,$(UNIT_BUILD)/factor,+test=factor +seed=1 +diagonal_limit=15,$(FAULTS)/factor_limit.log)
	@grep -q '^BENCH FAIL' $(FAULTS)/factor_limit.log
	@grep -q 'diagonal path 16 cycles' $(FAULTS)/factor_limit.log
	@echo "unit-benches-faults: PASS, every fault was caught"
