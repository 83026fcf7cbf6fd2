# Lanes restart and drop checks

RESTART_DROP_DIR := build/unit/lanes_restart_drop
RESTART_DROP_PATCH := tests/cases/lanes_restart_drop/restart_drop.patch
RESTART_DROP_DESKEW := $(RESTART_DROP_DIR)/deskew.sv
RESTART_DROP_RTL := $(patsubst rtl/deskew.sv,$(RESTART_DROP_DESKEW),$(LANES_RTL))
RESTART_DROP_PERIODS := 7.407 8.333

# Failures that the restart without the live term must give, one pattern each
RESTART_DROP_IN_RESET := FAIL lane [0-3] occupancy reached [0-9]* while lane [0-3] was in reset$$
RESTART_DROP_ALIGNED := FAIL latest lane [0-3] occupancy [0-9]*-[0-9]* after the alignment, expected 3$$
RESTART_DROP_LATENCY := FAIL latency [0-9.]* cycles over the limit of [0-9.]*$$

.PHONY: unit-lanes-restart-drop-case

# Take the change out of a copy of rtl/deskew.sv, so that the case follows every other change of
# that file. The copy is renamed only once the patch has come out exactly, so that a failed
# attempt leaves no deskew behind that make would take as up to date.
$(RESTART_DROP_DESKEW): rtl/deskew.sv $(RESTART_DROP_PATCH)
	@mkdir -p $(RESTART_DROP_DIR)
	@rm -f $@ $@.copy
	@cp rtl/deskew.sv $@.copy
	@cd $(RESTART_DROP_DIR) && patch --reverse --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- --quiet \
	  $(notdir $@).copy < $(abspath $(RESTART_DROP_PATCH)) \
	  || { rm -f $(notdir $@).copy; echo "$(RESTART_DROP_PATCH) no longer comes out of rtl/deskew.sv exactly"; exit 1; }
	@mv $@.copy $@

$(RESTART_DROP_DIR)/obj/lanes_tb: $(SRAM_2P_MODEL) $(RESTART_DROP_RTL) tests/unit/lanes_tb.sv
	@echo "== lanes bench on rtl/deskew.sv without $(RESTART_DROP_PATCH)"
	$(UNIT_VERILATOR) --top-module lanes_tb --Mdir $(RESTART_DROP_DIR)/obj -o lanes_tb \
	  $(SRAM_2P_MODEL) $(RESTART_DROP_RTL) tests/unit/lanes_tb.sv > $(RESTART_DROP_DIR)/compile.log 2>&1 \
	  || { cat $(RESTART_DROP_DIR)/compile.log; exit 1; }
	@touch $@

# Run restart_drop at both grades' periods. Each run must fail on the occupancy while the lane is
# in reset and on the occupancy or the latency after the alignment, and on no other check.
unit-lanes-restart-drop-case: $(RESTART_DROP_DIR)/obj/lanes_tb
	@rm -f $(RESTART_DROP_DIR)/restart_drop_*.log
	@status=0; \
	for period in $(RESTART_DROP_PERIODS); do \
	  log=$(RESTART_DROP_DIR)/restart_drop_$$period.log; \
	  echo "== lanes restart_drop at $$period ns without the live term, which must fail"; \
	  $(RESTART_DROP_DIR)/obj/lanes_tb +test=restart_drop +period_ns=$$period > $$log 2>&1; \
	  verdict=$$(grep -x 'PASS\|FAIL' $$log | tail -n 1); \
	  sed -n -e 's/^ *[0-9.]* ns  \(lane [0-3] tag read in cycle .*\)/    \1/p' \
	    -e 's/^ *[0-9.]* ns  \(occupancy .*\)/    \1/p' -e 's/^\(latency from .*\)/    \1/p' $$log; \
	  grep 'FAIL' $$log | grep -vx FAIL | sed 's/^ *[0-9.]* ns  /    /'; \
	  in_reset=$$(grep -c '$(RESTART_DROP_IN_RESET)' $$log); \
	  aligned=$$(grep -c -e '$(RESTART_DROP_ALIGNED)' -e '$(RESTART_DROP_LATENCY)' $$log); \
	  other=$$(grep 'FAIL' $$log | grep -vx FAIL | grep -v -e '$(RESTART_DROP_IN_RESET)' -e '$(RESTART_DROP_ALIGNED)' \
	    -e '$(RESTART_DROP_LATENCY)' | wc -l); \
	  if [ "$$verdict" = FAIL ] && [ $$in_reset -gt 0 ] && [ $$aligned -gt 0 ] && [ $$other -eq 0 ]; then \
	    echo "    failed on the occupancy in reset and after the alignment, as it must"; \
	  else \
	    echo "    $${verdict:-no verdict}, it must fail on the expected checks alone"; status=1; \
	  fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "lanes restart_drop failed without the live term at both periods, as it must"; \
	else echo "LANES RESTART DROP CASE FAIL"; fi; \
	exit $$status
