# Project checks beyond the sign-off command, and their bad-input tests

CHECKS_ODB ?= $(RESULTS)/6_final.odb
CHECKS_SDC ?= constraints/colusa_bpd_func.sdc
CHECKS_ROUTED ?= $(RESULTS)/5_2_route.odb
CHECKS_ROUTE_LOG ?= $(BUILD)/logs/asap7/colusa_bpd/base/5_2_route.log
CHECKS_DRC ?= $(BUILD)/reports/asap7/colusa_bpd/base/5_route_drc.rpt
CHECKS_BUILD ?= $(BUILD)/checks
CHECKS_POWER_RUN ?= build/signoff/colusa_bpd
OPENROAD_PYTHON := openroad -python -exit -no_splash

.PHONY: checks checks-selftest check-xcheck check-slvt check-utilization check-sram check-pin-access \
  check-clock-report drc-summary power-breakdown spare-pool spare-pool-selftest

# Every check runs, and the target fails if any of them failed.
checks:
	@status=0; \
	for check in check-xcheck check-slvt check-utilization check-sram check-pin-access check-clock-report; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

check-xcheck:
	$(PYTHON_EXE) scripts/xcheck.py --work $(CHECKS_BUILD)/xcheck

check-slvt:
	$(OPENROAD_PYTHON) scripts/slvt_share.py -- --odb $(CHECKS_ODB)

check-utilization:
	$(OPENROAD_PYTHON) scripts/check_floorplan.py -- --odb $(CHECKS_ODB) --synth $(RESULTS)/1_synth.odb --config flow/config.mk \
	  --only utilization

check-sram:
	$(OPENROAD_PYTHON) scripts/sram_count.py -- --odb $(CHECKS_ODB) --design design.json

check-pin-access:
	$(OPENROAD_PYTHON) scripts/pin_access.py -- --odb $(CHECKS_ROUTED) --log $(CHECKS_ROUTE_LOG) --drc $(CHECKS_DRC)

# Router markers by rule, layer and place (a report, not a pass or fail of the layout)
drc-summary:
	$(OPENROAD_PYTHON) scripts/drc_summary.py -- --odb $(CHECKS_ROUTED) --drc $(CHECKS_DRC)

check-clock-report:
	@mkdir -p $(CHECKS_BUILD)
	$(OPENROAD_PYTHON) scripts/clock_report.py -- --odb $(CHECKS_ODB) --sdc $(CHECKS_SDC) --log $(CHECKS_BUILD)/clock_report

# Power of the whole sign-off run by kind of cell, unit and register group (a report)
power-breakdown:
	$(OPENROAD_PYTHON) scripts/power_breakdown.py -- --odb $(CHECKS_ODB) --power $(CHECKS_POWER_RUN)/power \
	  --report $(CHECKS_POWER_RUN)/report.json --limits signoff/colusa_bpd.limits.toml $(if $(POWER_OUT),--out $(POWER_OUT)) \
	  $(if $(POWER_LABEL),--label '$(POWER_LABEL)')

# Spare cells by region and kind, with their clocks, chain places and padding
spare-pool:
	@mkdir -p $(BUILD)
	$(OPENROAD_PYTHON) scripts/spare_pool.py -- --odb $(RESULTS)/6_final.odb --chains $(RESULTS)/scan_chains_leaf.tsv \
	  --out $(BUILD)/spare_pool.tsv

spare-pool-selftest:
	tests/checks/spare_pool/run.sh $(RESULTS)/6_final.odb $(RESULTS)/scan_chains_leaf.tsv

checks-selftest:
	@status=0; \
	tests/checks/xcheck/run.sh || status=1; \
	tests/checks/slvt_share/run.sh $(CHECKS_ODB) || status=1; \
	tests/checks/utilization/run.sh $(CHECKS_ODB) $(RESULTS)/1_synth.odb || status=1; \
	tests/checks/sram_count/run.sh $(CHECKS_ODB) || status=1; \
	tests/checks/pin_access/run.sh $(CHECKS_ROUTED) $(CHECKS_ROUTE_LOG) $(CHECKS_DRC) || status=1; \
	tests/checks/clock_report/run.sh $(CHECKS_ODB) $(CHECKS_SDC) || status=1; \
	tests/checks/drc_summary/run.sh $(CHECKS_ROUTED) $(CHECKS_DRC) || status=1; \
	tests/checks/memory_inputs/run.sh $(CHECKS_ODB) $(RESULTS)/5_4_hold.sdc || status=1; \
	tests/checks/clock_leaves/run.sh $(RESULTS)/4_cts.odb || status=1; \
	tests/checks/electrical/run.sh || status=1; \
	tests/checks/power_breakdown/run.sh $(CHECKS_ODB) $(CHECKS_POWER_RUN)/power $(CHECKS_POWER_RUN)/report.json \
	  signoff/colusa_bpd.limits.toml || status=1; \
	tests/checks/spare_pool/run.sh $(RESULTS)/6_final.odb $(RESULTS)/scan_chains_leaf.tsv || status=1; \
	exit $$status
