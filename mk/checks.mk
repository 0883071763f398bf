# The project's own simulations: four-state at the top after reset, scan shift through the placed lane

CHECKS_BUILD ?= build/checks

# The scan check reads the placement as it stands, so run lane-place first when the lane has changed
SCAN_DB ?= build/lane/place/r2m_lane.odb

.PHONY: check-four-state check-four-state-bad check-scan-shift check-scan-shift-bad

check-four-state:
	scripts/four_state.sh $(CHECKS_BUILD)/four_state

# Must fail on floating ring tag inputs, which reach ring*_out_tag
check-four-state-bad:
	mkdir -p $(CHECKS_BUILD)
	! scripts/four_state.sh $(CHECKS_BUILD)/four_state_bad tests/cases/four_state_floating_tag.sv \
	  > $(CHECKS_BUILD)/four_state_bad.log 2>&1
	grep '^unknown: ring3_out_tag' $(CHECKS_BUILD)/four_state_bad.log
	grep '^FAIL four-state' $(CHECKS_BUILD)/four_state_bad.log

check-scan-shift:
	scripts/scan_shift.sh $(CHECKS_BUILD)/scan_shift $(SCAN_DB)

# Must fail when one flop of chain 1 is bypassed
check-scan-shift-bad:
	mkdir -p $(CHECKS_BUILD)
	! scripts/scan_shift.sh $(CHECKS_BUILD)/scan_shift_bad $(SCAN_DB) \
	  tests/cases/scan_shift_bypass.tcl > $(CHECKS_BUILD)/scan_shift_bad.log 2>&1
	grep '^PASS scan-shift chain 0' $(CHECKS_BUILD)/scan_shift_bad/chain0/run.log
	grep '^FAIL scan-shift chain 1' $(CHECKS_BUILD)/scan_shift_bad/chain1/run.log
