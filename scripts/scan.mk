# Scan shift simulation of the final netlist, and its self-test on a copy with broken chains

SCAN_NETLIST ?= $(RESULTS)/6_final.v
SCAN_CHAINS ?= $(RESULTS)/scan_chains_leaf.tsv
SCAN_BUILD ?= $(BUILD)/scan

.PHONY: check-scan check-scan-selftest

check-scan:
	$(PYTHON) scripts/scan_shift.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --build $(SCAN_BUILD)/check

check-scan-selftest:
	tests/checks/scan_shift/run.sh $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_BUILD)/selftest
