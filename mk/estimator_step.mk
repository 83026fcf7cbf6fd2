# Estimator step checks

ESTIMATOR_STEP_DIR := build/unit/estimator_step
ESTIMATOR_STEP_MODELS := tests/models/sg13g2_slgcp_1.v rtl/clock_gate.sv
ESTIMATOR_STEP_PATCH := tests/cases/estimator_step/stuck_first.patch
ESTIMATOR_STEP_CASE := $(ESTIMATOR_STEP_DIR)/case/stuck_first.sv

.PHONY: unit-estimator-step unit-estimator-step-case

# The unit bench in Icarus on the RTL
unit-estimator-step:
	@mkdir -p $(ESTIMATOR_STEP_DIR)
	@echo "== estimator step, Icarus"
	@iverilog -g2012 -s estimator_step_tb -o $(ESTIMATOR_STEP_DIR)/rtl.vvp $(ESTIMATOR_STEP_MODELS) rtl/estimator_step.sv \
	  tests/unit/estimator_step_tb.sv > $(ESTIMATOR_STEP_DIR)/rtl_compile.log 2>&1 \
	  || (cat $(ESTIMATOR_STEP_DIR)/rtl_compile.log; exit 1)
	@vvp -n $(ESTIMATOR_STEP_DIR)/rtl.vvp | tee $(ESTIMATOR_STEP_DIR)/rtl.log | grep -E '^  [a-z]|^PASS|^FAIL'
	@grep -q '^PASS: ' $(ESTIMATOR_STEP_DIR)/rtl.log

# The bench on a step that judges the quotient limit again in every cycle after the first
# iteration. The patch is applied to a copy of rtl/estimator_step.sv, so the case follows every
# other change of that file and stops when the line itself changes. The bench must fail on the
# four limited quotients of the directed case, and nowhere but on limited quotients.
unit-estimator-step-case:
	@mkdir -p $(ESTIMATOR_STEP_DIR)/case
	@echo "== estimator step on $(ESTIMATOR_STEP_PATCH)"
	@cp rtl/estimator_step.sv $(ESTIMATOR_STEP_CASE)
	@cd $(dir $(ESTIMATOR_STEP_CASE)) && patch --fuzz=0 --no-backup-if-mismatch --reject-file=- --quiet \
	  $(notdir $(ESTIMATOR_STEP_CASE)) < $(abspath $(ESTIMATOR_STEP_PATCH)) \
	  || { echo "$(ESTIMATOR_STEP_PATCH) no longer applies to rtl/estimator_step.sv exactly"; exit 1; }
	@iverilog -g2012 -s estimator_step_tb -o $(ESTIMATOR_STEP_DIR)/case/stuck_first.vvp $(ESTIMATOR_STEP_MODELS) \
	  $(ESTIMATOR_STEP_CASE) tests/unit/estimator_step_tb.sv > $(ESTIMATOR_STEP_DIR)/case/stuck_first_compile.log 2>&1 \
	  || { cat $(ESTIMATOR_STEP_DIR)/case/stuck_first_compile.log; exit 1; }
	@vvp -n $(ESTIMATOR_STEP_DIR)/case/stuck_first.vvp > $(ESTIMATOR_STEP_DIR)/case/stuck_first.log 2>&1; \
	log=$(ESTIMATOR_STEP_DIR)/case/stuck_first.log; \
	status=0; \
	grep -q '^FAIL: [0-9]* checks failed$$' $$log || status=1; \
	for register in 'gain 1' 'gain 3' 'skew I' 'skew Q'; do \
	  grep -q "^  ERROR limit decided at the start: $$register is 16'h[0-9a-f]*, expected 16'h[0-9a-f]* (q 16383, " $$log \
	    || status=1; \
	done; \
	if grep '^  ERROR ' $$log | grep -qv ": \(gain [13]\|skew [IQ]\) is 16'h[0-9a-f]*, expected 16'h[0-9a-f]* (q 16383, "; then \
	  status=1; \
	fi; \
	if [ $$status -eq 0 ]; then \
	  echo "unit-estimator-step failed the limit judged in every cycle, as it must"; \
	else \
	  cat $$log; echo "unit-estimator-step passed the limit judged in every cycle, or failed it for another reason"; \
	fi; \
	exit $$status
