# The project's own simulations: four-state at the top after reset, scan shift through the placed lane

CHECKS_BUILD ?= build/checks

# The lane's scan check reads the placement as it stands, so run lane-place first when the lane has changed.
# SCAN_DB=build/lane/final/r2m_lane.odb checks the routed lane, which must come from the scan stage whose
# report is in build/lane/scan.
SCAN_DB ?= build/lane/place/r2m_lane.odb
SCAN_REPORT ?= $(dir $(SCAN_DB))../scan/scan_chains.txt

# The top's check reads the final database once there is one, and the placement until then
SCAN_TOP_DB ?= $(firstword $(wildcard build/top/final/r2m_top.odb) build/top/place/r2m_top.odb)
SCAN_TOP_REPORT ?= $(dir $(SCAN_TOP_DB))../place/scan_chains.txt
SCAN_JOBS ?= 4

.PHONY: check-four-state check-four-state-bad check-scan-shift check-scan-shift-bad
.PHONY: check-mark-timer-mutant

check-four-state:
	scripts/four_state.sh $(CHECKS_BUILD)/four_state

# Must fail on floating ring tag inputs, which reach ring*_out_tag
check-four-state-bad:
	mkdir -p $(CHECKS_BUILD)
	! scripts/four_state.sh $(CHECKS_BUILD)/four_state_bad tests/cases/four_state_floating_tag.sv \
	  > $(CHECKS_BUILD)/four_state_bad.log 2>&1
	grep '^unknown: ring3_out_tag' $(CHECKS_BUILD)/four_state_bad.log
	grep '^FAIL four-state' $(CHECKS_BUILD)/four_state_bad.log

# The surviving mutant with bit 7 of mark_timer_q inverted expires in the same cycle as the RTL. The
# proof must pass, and the same pair with the mutant's expiry at 125 must fail.
check-mark-timer-mutant:
	mkdir -p $(CHECKS_BUILD)/mark_timer
	cd tests/cases && sby -f -d $(abspath $(CHECKS_BUILD))/mark_timer/equal mark_timer_mutant.sby equal \
	  > $(abspath $(CHECKS_BUILD))/mark_timer/equal.log 2>&1 || (tail -5 $(CHECKS_BUILD)/mark_timer/equal.log; exit 1)
	grep -q 'DONE (PASS' $(CHECKS_BUILD)/mark_timer/equal.log
	cd tests/cases && ! sby -f -d $(abspath $(CHECKS_BUILD))/mark_timer/bad mark_timer_mutant.sby bad \
	  > $(abspath $(CHECKS_BUILD))/mark_timer/bad.log 2>&1
	grep -q 'DONE (FAIL' $(CHECKS_BUILD)/mark_timer/bad.log
	@echo "PASS mark-timer-mutant: equivalent to the RTL, and a wrong expiry fails"

check-scan-shift:
	SCAN_JOBS=$(SCAN_JOBS) scripts/scan_shift.sh lane $(CHECKS_BUILD)/scan_shift $(SCAN_DB) $(SCAN_REPORT)

# Must fail when one flop of chain 1 is bypassed
check-scan-shift-bad:
	mkdir -p $(CHECKS_BUILD)
	! SCAN_JOBS=$(SCAN_JOBS) scripts/scan_shift.sh lane $(CHECKS_BUILD)/scan_shift_bad $(SCAN_DB) $(SCAN_REPORT) \
	  tests/cases/scan_shift_bypass.tcl > $(CHECKS_BUILD)/scan_shift_bad.log 2>&1
	grep '^PASS scan-shift chain 0$$' $(CHECKS_BUILD)/scan_shift_bad/chain0/run.log
	grep '^FAIL scan-shift chain 1$$' $(CHECKS_BUILD)/scan_shift_bad/chain1/run.log

.PHONY: check-scan-shift-top check-scan-shift-top-bad

check-scan-shift-top:
	SCAN_JOBS=$(SCAN_JOBS) scripts/scan_shift.sh top $(CHECKS_BUILD)/scan_shift_top $(SCAN_TOP_DB) $(SCAN_TOP_REPORT)

# Must fail on a bypassed flop in chain 16, an APB flop on clk_ring in chain 19, lane 2's chains crossed
# and lane 5's clk_mesh head flop on clk_ring
check-scan-shift-top-bad:
	mkdir -p $(CHECKS_BUILD)
	! SCAN_JOBS=$(SCAN_JOBS) scripts/scan_shift.sh top $(CHECKS_BUILD)/scan_shift_top_bad $(SCAN_TOP_DB) \
	  $(SCAN_TOP_REPORT) tests/cases/scan_shift_top_miswired.tcl > $(CHECKS_BUILD)/scan_shift_top_bad.log 2>&1
	grep '^FAIL scan-shift top$$' $(CHECKS_BUILD)/scan_shift_top_bad.log
	grep '^FAIL scan-shift chain 16$$' $(CHECKS_BUILD)/scan_shift_top_bad/chain16/run.log
	grep '^PASS scan-shift chain 17$$' $(CHECKS_BUILD)/scan_shift_top_bad/chain17/run.log
	grep '^structure: .*apb_pready.* (clk_ring) follows .* (apb) without a lockup latch' \
	  $(CHECKS_BUILD)/scan_shift_top_bad/chain19/netlist.log
	grep '^FAIL scan-shift chain 19 structure$$' $(CHECKS_BUILD)/scan_shift_top_bad/chain19/netlist.log
	grep '^lane ports: scan_in\[4\] reaches u_lane2/scan_in\[1\], not' $(CHECKS_BUILD)/scan_shift_top_bad/lanes/ports.log
	grep '^lane ports: .* on chain 11 is clocked from clk_ring, not clk_mesh' $(CHECKS_BUILD)/scan_shift_top_bad/lanes/ports.log
	grep '^FAIL scan-shift lane ports' $(CHECKS_BUILD)/scan_shift_top_bad/lanes/ports.log

.PHONY: check-port-connections check-port-connections-bad

# Every port of every instance is connected in both designs' RTL
check-port-connections:
	scripts/port_connections.sh designs/r2m_top.json
	scripts/port_connections.sh designs/r2m_lane.json

# Must fail on a queue SRAM instance without its scan_en
check-port-connections-bad:
	mkdir -p $(CHECKS_BUILD)
	! scripts/port_connections.sh tests/cases/port_connections_open.json > $(CHECKS_BUILD)/port_connections_bad.log 2>&1
	grep "input port 'scan_en' has no connection" $(CHECKS_BUILD)/port_connections_bad.log
	grep '^FAIL port-connections port_connections_open$$' $(CHECKS_BUILD)/port_connections_bad.log

.PHONY: check-route-report check-sram-edge-nets

# The top's global-route overflow reader must refuse a table read twice and a table without its total line
check-route-report:
	tclsh tests/cases/route_report_check.tcl

# The reader of nets on the first track above an SRAM (flow/top/sram_edge_nets.py)
# must find the two nets on that track of its case, and refuse a routing
# statement with a token it does not know and a DEF without nets
SRAM_EDGE_BOX = 0 13536 40000 60336
check-sram-edge-nets:
	test "$$(python3 flow/top/sram_edge_nets.py tests/cases/sram_edge_nets.def 36 $(SRAM_EDGE_BOX) | tr '\n' ' ')" = "on_track via_on_track "
	! python3 flow/top/sram_edge_nets.py tests/cases/sram_edge_nets_bad.def 36 $(SRAM_EDGE_BOX)
	! python3 flow/top/sram_edge_nets.py tests/cases/flat_bad.sdc 36 $(SRAM_EDGE_BOX)
