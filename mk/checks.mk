include tools/sim.mk

# NETLISTS UNDER CHECK
# The checks take whatever netlists these name and rebuild none of them, so
# run make place-feedline first or point them at the final netlists.
NETSIM = $(BUILD)/netsim
CHECK_FEEDLINE_NETLIST ?= $(FEEDLINE)/place/eq_feedline.v
CHECK_FEEDLINE_CHAINS ?= $(FEEDLINE)/chains.txt
CHECK_TOP_NETLIST ?= $(TOP)/place/eq_top.v
CHECK_TOP_CHAINS ?= $(TOP)/chains.txt
CHECK_TOP_PARTITION = --partition $(CHECK_FEEDLINE_NETLIST)

.PHONY: check-sim check-scan-feedline check-scan-top check-xprop check-xprop-top
.PHONY: check-mbist-rtl check-mbist-feedline check-mbist-top check-sim-cases

check-sim: check-scan-feedline check-xprop check-mbist-rtl check-mbist-feedline

# SCAN SHIFT
check-scan-feedline:
	python3 scripts/scan_shift.py --top eq_feedline --netlist $(CHECK_FEEDLINE_NETLIST) \
	  --chains $(CHECK_FEEDLINE_CHAINS) --work $(NETSIM)/scan_feedline

check-scan-top:
	python3 scripts/scan_shift.py --top eq_top --netlist $(CHECK_TOP_NETLIST) $(CHECK_TOP_PARTITION) \
	  --chains $(CHECK_TOP_CHAINS) --work $(NETSIM)/scan_top

# FOUR-STATE RESET
check-xprop:
	python3 scripts/xprop.py --work $(NETSIM)/xprop_rtl

check-xprop-top:
	python3 scripts/xprop.py --netlist $(CHECK_TOP_NETLIST) $(CHECK_TOP_PARTITION) --work $(NETSIM)/xprop_top

# MBIST
# The partition has no TAP, so its bench drives the bist_ broadcast itself.
check-mbist-rtl:
	python3 scripts/mbist.py --level eq_top --work $(NETSIM)/mbist_rtl

check-mbist-feedline:
	python3 scripts/mbist.py --level eq_feedline --netlist $(CHECK_FEEDLINE_NETLIST) --work $(NETSIM)/mbist_feedline

check-mbist-top:
	python3 scripts/mbist.py --level eq_top --netlist $(CHECK_TOP_NETLIST) $(CHECK_TOP_PARTITION) \
	  --work $(NETSIM)/mbist_top

# BAD INPUTS
# Each check must fail on its own bad input, and for the expected reason: a
# chain opened in the middle, a control flop without reset, and a first
# failing address with one bit tied low (0xA5 read as 0xA1).
CASES = $(NETSIM)/cases

check-sim-cases:
	python3 tests/cases/netlist_faults.py scan-cut --netlist $(CHECK_FEEDLINE_NETLIST) \
	  --chains $(CHECK_FEEDLINE_CHAINS) --chain 2 --out $(CASES)/scan_cut/eq_feedline.v
	python3 scripts/scan_shift.py --top eq_feedline --netlist $(CASES)/scan_cut/eq_feedline.v \
	  --chains $(CHECK_FEEDLINE_CHAINS) --work $(CASES)/scan_cut/run > $(CASES)/scan_cut/result.txt; \
	  status=$$?; cat $(CASES)/scan_cut/result.txt; \
	  [ $$status -ne 0 ] && grep -q '^FAIL: chain 2 .* broken' $(CASES)/scan_cut/result.txt
	python3 tests/cases/xprop_no_reset.py --out $(CASES)/no_reset
	python3 scripts/xprop.py --replace $(CASES)/no_reset/eq_response_fifo.sv \
	  --work $(CASES)/no_reset/run > $(CASES)/no_reset/result.txt; \
	  status=$$?; cat $(CASES)/no_reset/result.txt; \
	  [ $$status -ne 0 ] && grep -q '^FAIL: rsp_tlast unknown' $(CASES)/no_reset/result.txt
	python3 tests/cases/netlist_faults.py tie-output --netlist $(CHECK_FEEDLINE_NETLIST) \
	  --port 'bist_fail_addr[10]' --out $(CASES)/address_tied/eq_feedline.v
	python3 scripts/mbist.py --level eq_feedline --netlist $(CASES)/address_tied/eq_feedline.v \
	  --work $(CASES)/address_tied/run > $(CASES)/address_tied/result.txt; \
	  status=$$?; cat $(CASES)/address_tied/result.txt; \
	  [ $$status -ne 0 ] && grep -q '^FAIL: SRAM 1: fail 1, port 1, first failing address a1' $(CASES)/address_tied/result.txt
	@echo "every check failed on its bad input"
