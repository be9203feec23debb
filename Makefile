# Colusa-BPD build: flow stages, tests and sign-off

FLOW_HOME ?= /opt/orfs/flow
BUILD_DIR ?= build/flow
NUM_CORES ?= 8
PYTHON ?= python3

BUILD := $(abspath $(BUILD_DIR))
RESULTS := $(BUILD)/results/asap7/colusa_bpd/base
export STAMP_DIR := $(BUILD)/stamps
STAGE := scripts/stage.sh

# Sign-off runs write to build/signoff unless SIGNOFF_OUT names another folder. NUM_CORES is part of
# every flow stage's key, so a sign-off run on fewer threads sets SIGNOFF_JOBS instead.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves the main figures.
SIGNOFF_JOBS ?= $(NUM_CORES)
SIGNOFF_FLAGS ?=
SIGNOFF := signoff run -j $(SIGNOFF_JOBS) $(if $(SIGNOFF_OUT),--out $(SIGNOFF_OUT)) $(SIGNOFF_FLAGS)

# DFFHQx4 has no scan twin. The platform overwrites DONT_USE_CELLS, so the full list goes on the
# command line, which make lets win over the platform's assignment.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Detailed routing runs alone on the machine, on a thread count of its own; like NUM_CORES it is part
# of its stage's key, since the router's result depends on it.
# The flow's steps are called with -j1, because its make has no order between the steps of one stage and
# would start them side by side under an outer make -j.
ROUTE_CORES ?= 14
ORFS_CALL = env TMPDIR=/tmp $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(BUILD) NUM_CORES=$(1) \
  DONT_USE_CELLS='$(DONT_USE_CELLS)'
ORFS := $(call ORFS_CALL,$(NUM_CORES))

SYNTH_INPUTS := $(sort $(wildcard rtl/*.sv)) constraints/colusa_bpd_func.sdc flow/colusa_bpd_flow.sdc flow/config.mk flow/synth_keep.tcl
FLOORPLAN_INPUTS := flow/floorplan.mk flow/floorplan.tcl flow/pins.tcl flow/pin_order.txt flow/floorplan_post.tcl \
  flow/scan_swap.tcl flow/check_constraints.tcl flow/macros.tcl flow/tapcell.tcl flow/pdn.tcl flow/check_supply.tcl
PLACE_INPUTS := flow/place.mk flow/place_post.tcl flow/spares.tcl flow/spare_padding.tcl flow/scan_stitch.tcl flow/scan_ports.tcl \
  flow/check_placement.tcl
CTS_INPUTS := flow/cts.mk flow/spare_padding.tcl flow/cts_pre.tcl flow/cts_post.tcl flow/clock_leaves.tcl flow/scan_restitch.tcl flow/scan_ports.tcl flow/memory_inputs.tcl
ROUTE_INPUTS := flow/route.mk flow/spare_padding.tcl flow/route_layers.tcl
DETAIL_ROUTE_INPUTS := flow/detail_route.mk

.PHONY: all synth floorplan place cts grt route hold hold-eco electrical electrical-run finish handoff layout-image cases bench mutants coverage early check-floorplan \
  signoff check-layout ci clean-flow

all: finish

# Flow stages
# Each stage reruns only when the content of its inputs or of the stage before it changed.
synth:
	@mkdir -p $(STAMP_DIR)
	@$(STAGE) synth $(RESULTS)/1_synth.odb $(SYNTH_INPUTS) -- \
	  $(ORFS) do-yosys-canonicalize do-yosys do-1_synth

floorplan: synth
	@$(STAGE) floorplan $(RESULTS)/2_floorplan.odb $(STAMP_DIR)/synth.key $(FLOORPLAN_INPUTS) -- \
	  $(ORFS) do-floorplan

place: floorplan
	@$(STAGE) place $(RESULTS)/3_place.odb $(STAMP_DIR)/floorplan.key $(PLACE_INPUTS) -- \
	  $(ORFS) do-place

cts: place
	@$(STAGE) cts $(RESULTS)/4_cts.odb $(STAMP_DIR)/place.key $(CTS_INPUTS) -- \
	  $(ORFS) do-cts

grt: cts
	@$(STAGE) grt $(RESULTS)/5_1_grt.odb $(STAMP_DIR)/cts.key $(ROUTE_INPUTS) -- \
	  $(ORFS) do-5_1_grt

route: grt
	@$(STAGE) route $(RESULTS)/5_route.odb $(STAMP_DIR)/grt.key $(DETAIL_ROUTE_INPUTS) -- \
	  $(call ORFS_CALL,$(ROUTE_CORES)) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Hold repair on the routed database with extracted parasitics (flow/hold_eco.tcl). It reads the router's
# 5_3_fillcell.odb, and its result replaces 5_route.odb and 5_route.sdc (without the hold margin at memory
# inputs) for the finish steps.
hold: route
	@$(STAGE) hold $(RESULTS)/5_4_hold.odb $(STAMP_DIR)/route.key flow/hold_eco.tcl flow/extract_spef.tcl flow/memory_inputs.tcl flow/check_sdc.tcl \
	  flow/spare_guard.tcl flow/spare_nets.tcl -- \
	  $(MAKE) --no-print-directory hold-eco

hold-eco:
	$(call ORFS_CALL,$(ROUTE_CORES)) run RUN_SCRIPT=$(CURDIR)/flow/hold_eco.tcl RUN_LOG_NAME_STEM=5_4_hold
	cp $(RESULTS)/5_4_hold.odb $(RESULTS)/5_route.odb
	cp $(RESULTS)/5_4_hold.sdc $(RESULTS)/5_route.sdc

# Slew and capacitance on the routed database with extracted parasitics at every corner (flow/electrical_eco.tcl):
# a net with a pin above 95% of its limit has its load split by a new buffer, which the router connects. It
# reads 5_4_hold.odb, and flow/electrical_check.tcl then judges its result with a new extraction and fails on
# any pin over its limit. The result replaces 5_route.odb and 5_route.sdc for the finish steps. Its router
# runs in the same attempts as the change order's (ECO_RETRY). ELECTRICAL_RUN loads the typical corner too,
# since sign-off judges slew there as well.
ELECTRICAL_RUN = $(call ORFS_CALL,$(1)) CORNERS='slow typ fast' TYP_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)'
ELECTRICAL_INPUTS := flow/electrical_eco.tcl flow/electrical_check.tcl flow/electrical_limits.tcl flow/extract_spef.tcl
electrical: hold
	@$(STAGE) electrical $(RESULTS)/5_5_electrical.odb $(STAMP_DIR)/hold.key $(ELECTRICAL_INPUTS) -- \
	  $(MAKE) --no-print-directory electrical-run

electrical-run:
	@$(call ECO_RETRY,base,$(RESULTS),$(BUILD)/logs/asap7/colusa_bpd/base,5_5_electrical,flow/electrical_eco.tcl,\
	  CORNERS='slow typ fast' TYP_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)')
	$(call ELECTRICAL_RUN,$(NUM_CORES)) run RUN_SCRIPT=$(CURDIR)/flow/electrical_check.tcl RUN_LOG_NAME_STEM=5_6_electrical_check \
	  ELECTRICAL_ODB=5_5_electrical.odb ELECTRICAL_SDC=5_5_electrical.sdc
	cp $(RESULTS)/5_5_electrical.odb $(RESULTS)/5_route.odb
	cp $(RESULTS)/5_5_electrical.sdc $(RESULTS)/5_route.sdc

# The electrical check alone, on ELECTRICAL_CHECK_ODB and ELECTRICAL_CHECK_SDC in the base's results, for
# tests/checks/electrical. PROBE_WEAKEN=1 first makes the buffer that drives the worst pin weaker, and stops if that
# driver is no buffer; tests/checks/electrical does not use it.
ELECTRICAL_CHECK_ODB ?= 6_final.odb
ELECTRICAL_CHECK_SDC ?= 6_final.sdc
ELECTRICAL_CHECK_SPEF ?= $(RESULTS)/electrical_check.spef
PROBE_WEAKEN ?= 0
.PHONY: electrical-check
electrical-check:
	$(call ELECTRICAL_RUN,$(NUM_CORES)) run RUN_SCRIPT=$(CURDIR)/flow/electrical_check.tcl RUN_LOG_NAME_STEM=electrical_check \
	  ELECTRICAL_ODB=$(ELECTRICAL_CHECK_ODB) ELECTRICAL_SDC=$(ELECTRICAL_CHECK_SDC) ELECTRICAL_SPEF=$(ELECTRICAL_CHECK_SPEF) \
	  PROBE_WEAKEN=$(PROBE_WEAKEN)

# Final database and netlist, then the GDS
finish: electrical
	@$(STAGE) finish $(RESULTS)/6_final.gds $(STAMP_DIR)/electrical.key -- \
	  $(ORFS) do-finish do-gds

# Hand-off views for chip integration
# Each corner's timing model is written in a session of its own, since with both corners loaded the fast
# model takes the slow corner's clock-to-output, and from the functional constraints without their driving
# cell (flow/handoff_views.tcl).
# Each revision's views go to a folder of its own: build/flow/handoff/base and build/flow/handoff/eco.
HANDOFF := $(BUILD)/handoff
HANDOFF_VIEWS = $(ORFS) FLOW_VARIANT=$(1) run RUN_SCRIPT=$(CURDIR)/flow/handoff_views.tcl CORNERS=$(2) \
  RUN_LOG_NAME_STEM=handoff_$(2)
HANDOFF_COPY = mkdir -p $(HANDOFF)/$(1) && \
  cp $(2)/colusa_bpd_slow.lib $(2)/colusa_bpd_fast.lib $(2)/colusa_bpd.lef $(2)/colusa_bpd_views.sdc \
  $(2)/6_final.gds $(2)/6_final.odb $(2)/6_final.v $(2)/6_final.spef \
  constraints/colusa_bpd_func.sdc constraints/colusa_bpd_shift.sdc flow/pin_order.txt $(HANDOFF)/$(1)/

.PHONY: handoff-base handoff-eco
handoff: handoff-base handoff-eco

handoff-base: finish
	$(call HANDOFF_VIEWS,base,slow)
	$(call HANDOFF_VIEWS,base,fast)
	$(call HANDOFF_COPY,base,$(RESULTS))
	@ls -l $(HANDOFF)/base

handoff-eco: eco
	$(call HANDOFF_VIEWS,$(ECO_VARIANT),slow)
	$(call HANDOFF_VIEWS,$(ECO_VARIANT),fast)
	$(call HANDOFF_COPY,eco,$(ECO_RESULTS))
	@ls -l $(HANDOFF)/eco

layout-image: finish
	$(PYTHON_EXE) scripts/layout_image.py $(RESULTS)/6_final.odb $(BUILD)/colusa_bpd.png

# Tests
cases:
	$(PYTHON) model/make_cases.py

bench:
	$(SIGNOFF) signoff/colusa_bpd.toml --only lock,design,bench

mutants:
	$(SIGNOFF) signoff/colusa_bpd.toml --only mutants

coverage:
	$(SIGNOFF) signoff/colusa_bpd.toml --only coverage

# Change-order revision: the tracked files as they stand, copied to build/eco/tree with
# eco/change_order.patch applied, and copied again when the patch or a tracked file changes. The tree's
# build/ is a link to this build folder, so signoff/colusa_bpd_eco.toml names the same files from either
# root; its sign-off runs from the tree, where design.json, RTL and bench are the revision's.
ECO_TREE := build/eco/tree
ECO_PATCH := eco/change_order.patch
ECO_SOURCES := $(filter-out $(ECO_PATCH),$(wildcard $(shell git ls-files)))

.PHONY: eco-tree
eco-tree: build/eco/tree.stamp

build/eco/tree.stamp: $(ECO_PATCH) $(ECO_SOURCES)
	rm -rf $(ECO_TREE)
	mkdir -p $(ECO_TREE)
	printf '%s\0' $(ECO_SOURCES) | tar -c --null -T - -f - | tar -x -f - -C $(ECO_TREE)
	patch -d $(ECO_TREE) -p1 --batch --forward < $(ECO_PATCH)
	ln -sfn ../.. $(ECO_TREE)/build
	touch $@

# Change-order revision: synthesis of the tree with the flow's own settings in build/eco/flow, for sign-off's
# equivalence check, and the metal-only revision of the base's final database (eco/metal_change.tcl), which
# wires the base's spare cells, in the flow variant eco. The flow's report and GDS steps then run there. The
# revision's synthesized netlist, database and GDS are ECO_SYNTH/1_2_yosys.v and ECO_RESULTS/6_final.odb and .gds.
ECO_VARIANT := eco
ECO_FLOW := $(abspath build/eco/flow)
ECO_SYNTH := $(ECO_FLOW)/results/asap7/colusa_bpd/$(ECO_VARIANT)
ECO_RESULTS := $(BUILD)/results/asap7/colusa_bpd/$(ECO_VARIANT)
ECO_SYNTH_INPUTS := constraints/colusa_bpd_func.sdc flow/colusa_bpd_flow.sdc flow/config.mk flow/synth_keep.tcl

.PHONY: eco eco-finish-run eco-synth eco-metal eco-metal-run eco-trial eco-all eco-all-edit eco-all-edit-run signoff-eco-all \
  eco-signoff-run eco-checks eco-count eco-count-selftest eco-scan eco-lock eco-bench signoff-base signoff-eco

# The tree's RTL list is known only once it is patched, so the shell expands it.
eco-synth: eco-tree
	@mkdir -p $(STAMP_DIR)
	@$(STAGE) eco-synth $(ECO_SYNTH)/1_synth.odb $(ECO_TREE)/rtl/*.sv $(addprefix $(ECO_TREE)/,$(ECO_SYNTH_INPUTS)) -- \
	  env TMPDIR=/tmp $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/$(ECO_TREE)/flow/config.mk \
	  WORK_HOME=$(ECO_FLOW) FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE_CELLS)' \
	  do-yosys-canonicalize do-yosys do-1_synth

# Each attempt starts from the base's final database. An attempt whose router stopped on pins without access
# points names their nets in eco_access_nets.txt and fails; the next attempt clears those nets' wires before its
# router starts, so the result comes from a single router run. The stopped attempts' logs are kept.
ECO_LOGS := $(BUILD)/logs/asap7/colusa_bpd/$(ECO_VARIANT)
ECO_RETRY = mkdir -p $(2) && rm -f $(2)/eco_access_nets.txt $(3)/$(4)_stopped_*.log; \
	for attempt in 1 2 3; do \
	  before=$$(cat $(2)/eco_access_nets.txt 2>/dev/null | wc -l); \
	  if $(call ORFS_CALL,$(ROUTE_CORES)) FLOW_VARIANT=$(1) run RUN_SCRIPT=$(CURDIR)/$(5) RUN_LOG_NAME_STEM=$(4) $(6); then \
	    echo "ECO: attempt $$attempt routed"; exit 0; \
	  fi; \
	  after=$$(cat $(2)/eco_access_nets.txt 2>/dev/null | wc -l); \
	  if [ "$$after" -le "$$before" ]; then echo "ECO: attempt $$attempt failed"; exit 1; fi; \
	  cp $(3)/$(4).log $(3)/$(4)_stopped_$$attempt.log; \
	  echo "ECO: attempt $$attempt stopped on pins without access points; $$after nets lose their wires in the next"; \
	done; \
	echo "ECO: the router stopped on pins without access points in three attempts"; exit 1

# The revision's routed database is judged as the base's is (flow/electrical_check.tcl): the stage fails on any
# pin over its slew, capacitance or fanout limit with extracted parasitics.
eco-metal: finish
	@$(STAGE) eco-metal $(ECO_RESULTS)/6_1_fill.odb $(STAMP_DIR)/finish.key eco/metal_change.tcl flow/spare_nets.tcl \
	  flow/electrical_check.tcl flow/electrical_limits.tcl -- \
	  $(MAKE) --no-print-directory eco-metal-run

eco-metal-run:
	@$(call ECO_RETRY,$(ECO_VARIANT),$(ECO_RESULTS),$(ECO_LOGS),6_metal,eco/metal_change.tcl,ECO_BASE_VARIANT=base)
	$(call ELECTRICAL_RUN,$(NUM_CORES)) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/electrical_check.tcl \
	  RUN_LOG_NAME_STEM=6_metal_electrical_check ELECTRICAL_ODB=6_1_fill.odb ELECTRICAL_SDC=6_1_fill.sdc

# The flow's own 6_final.sdc step copies the router's constraints, which this variant has not got, so the
# edit's constraints are copied instead.
eco: eco-metal eco-synth
	@$(STAGE) eco-finish $(ECO_RESULTS)/6_final.gds $(STAMP_DIR)/eco-metal.key -- \
	  $(MAKE) --no-print-directory eco-finish-run ECO_FINISH_VARIANT=$(ECO_VARIANT)

eco-finish-run:
	cp $(BUILD)/results/asap7/colusa_bpd/$(ECO_FINISH_VARIANT)/6_1_fill.sdc $(BUILD)/results/asap7/colusa_bpd/$(ECO_FINISH_VARIANT)/6_final.sdc
	$(ORFS) FLOW_VARIANT=$(ECO_FINISH_VARIANT) do-6_report do-gds

# Trial of the metal-only edit on an earlier database of the base (ECO_TRIAL_STAGE, the global route by
# default): the edit, then global routing and the timing of every changed pin in eco_trial_pins.tsv, no router
ECO_TRIAL_STAGE ?= 5_1_grt
eco-trial: grt
	$(ORFS) FLOW_VARIANT=eco_trial run RUN_SCRIPT=$(CURDIR)/eco/metal_change.tcl RUN_LOG_NAME_STEM=6_metal_trial \
	  ECO_BASE_VARIANT=base ECO_BASE_STAGE=$(ECO_TRIAL_STAGE) ECO_TRIAL=2

# Fallback, built only if the metal-only revision misses a target: the same edit with new cells in the spares'
# places, legalized beside the locked base, with fill placed again (eco/metal_change.tcl, ECO_NEW_CELLS = 1), in
# the flow variant eco_all, judged by signoff/colusa_bpd_eco_all.toml
ECO_ALL_VARIANT := eco_all
ECO_ALL_RESULTS := $(BUILD)/results/asap7/colusa_bpd/$(ECO_ALL_VARIANT)
ECO_ALL_LOGS := $(BUILD)/logs/asap7/colusa_bpd/$(ECO_ALL_VARIANT)
eco-all-edit: finish
	@$(STAGE) eco-all-edit $(ECO_ALL_RESULTS)/6_1_fill.odb $(STAMP_DIR)/finish.key eco/metal_change.tcl flow/spare_nets.tcl -- \
	  $(MAKE) --no-print-directory eco-all-edit-run

eco-all-edit-run:
	@$(call ECO_RETRY,$(ECO_ALL_VARIANT),$(ECO_ALL_RESULTS),$(ECO_ALL_LOGS),6_metal,eco/metal_change.tcl,ECO_BASE_VARIANT=base ECO_NEW_CELLS=1)

eco-all: eco-all-edit eco-synth
	@$(STAGE) eco-all-finish $(ECO_ALL_RESULTS)/6_final.gds $(STAMP_DIR)/eco-all-edit.key -- \
	  $(MAKE) --no-print-directory eco-finish-run ECO_FINISH_VARIANT=$(ECO_ALL_VARIANT)

signoff-eco-all: eco-all eco-tree
	(cd $(ECO_TREE) && signoff run -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) signoff/colusa_bpd_eco_all.toml)

# A second proof of the revision beside sign-off's equiv, which has left the next states of u_repair.solution
# undecided on some netlists: a combinational miter of the revision's final netlist and its synthesized netlist,
# registers cut and matched by name, proved by ABC (eco/prove_eco.tcl). The spare flops that the revision uses
# take the names of the registers that they implement.
ECO_LIBERTY = $(foreach group,AO INVBUF OA SEQ SIMPLE,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_*VT_SS_nldm_*.lib*))
ECO_RENAME := spare_ring_0_sync.stage[0] u_ring.ctrl_peel_force \
  spare_ctrl_0_sync.stage[0] u_peel_force_sync.stage[0] spare_ctrl_0_sync.stage[1] u_peel_force_sync.stage[1]
.PHONY: eco-prove
eco-prove: eco
	ECO_GOLD=$(ECO_SYNTH)/1_2_yosys.v ECO_GATE=$(ECO_RESULTS)/6_final.v ECO_LIBERTY='$(ECO_LIBERTY)' ECO_RENAME='$(ECO_RENAME)' \
	  yosys -c eco/prove_eco.tcl

# A metal-only change (nothing added, moved, removed or resized), a shift through the revision's chains, and
# the miter proof beside equiv. Every check runs, and the target fails if any of them failed.
eco-checks: eco
	@status=0; \
	for check in eco-count eco-scan eco-prove; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

eco-count:
	openroad -python -exit -no_splash eco/count_changes.py -- --base $(RESULTS)/6_final.odb --eco $(ECO_RESULTS)/6_final.odb --metal

eco-count-selftest:
	tests/checks/eco_count/run.sh $(RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.odb

eco-scan:
	$(MAKE) --no-print-directory check-scan SCAN_NETLIST=$(ECO_RESULTS)/6_final.v \
	  SCAN_CHAINS=$(ECO_RESULTS)/scan_chains_leaf.tsv SCAN_BUILD=$(BUILD)/scan_eco

# The revision's configuration against the lock (from this root, where the locked limits are compared), and
# its design and bench checks from the patched tree
ECO_SIGNOFF = (cd $(ECO_TREE) && signoff run -j $(SIGNOFF_JOBS) $(if $(SIGNOFF_OUT),--out $(abspath $(SIGNOFF_OUT))_eco) \
  $(SIGNOFF_FLAGS) signoff/colusa_bpd_eco.toml $(ECO_ONLY))

eco-lock:
	signoff run --out build/signoff/colusa_bpd_eco_lock signoff/colusa_bpd_eco.toml --only lock

eco-bench: eco-tree
	$(MAKE) --no-print-directory eco-signoff-run ECO_ONLY="--only lock,design,bench"

eco-signoff-run:
	$(ECO_SIGNOFF)

early: place
	$(SIGNOFF) signoff/colusa_bpd.toml --early $(RESULTS)/3_place.odb

check-floorplan: place
	tests/check_floorplan/run.sh $(RESULTS)/3_place.odb $(RESULTS)/1_synth.odb
	openroad -python -exit -no_splash scripts/check_floorplan.py -- --odb $(RESULTS)/3_place.odb --synth $(RESULTS)/1_synth.odb \
	  --config flow/config.mk --pins flow/pin_order.txt --pending signoff/pending

# The whole sign-off runs of both revisions from their routed databases and GDS, then the project's own
# checks. Both layouts are built first, one flow step at a time; the two sign-off runs then go side by
# side on SIGNOFF_PAIR_JOBS threads each, which keeps them off the ECO's router (about 30 GB). Every part
# runs, and the target fails if any of them failed.
SIGNOFF_PAIR_JOBS ?= 7
signoff:
	@status=0; \
	if $(MAKE) --no-print-directory eco; then \
	  $(MAKE) --no-print-directory -j2 -k --output-sync=target SIGNOFF_JOBS=$(SIGNOFF_PAIR_JOBS) \
	    signoff-base signoff-eco || status=1; \
	else \
	  status=1; \
	  $(MAKE) --no-print-directory signoff-base || true; \
	fi; \
	exit $$status

signoff-base: finish
	@status=0; \
	$(SIGNOFF) signoff/colusa_bpd.toml || status=1; \
	$(MAKE) --no-print-directory check-layout || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	$(MAKE) --no-print-directory check-scan || status=1; \
	$(MAKE) --no-print-directory spare-pool || status=1; \
	exit $$status

# The release bars (signoff run --release: nothing may be open) on both revisions' layouts as they stand,
# side by side, each into a folder of its own. They build nothing.
.PHONY: release-check release-check-base release-check-eco
release-check:
	@$(MAKE) --no-print-directory -j2 -k --output-sync=target SIGNOFF_JOBS=$(SIGNOFF_PAIR_JOBS) \
	  release-check-base release-check-eco

release-check-base:
	signoff run -j $(SIGNOFF_JOBS) --release --out $(abspath build/signoff)/release_colusa_bpd signoff/colusa_bpd.toml

release-check-eco:
	(cd $(ECO_TREE) && signoff run -j $(SIGNOFF_JOBS) --release --out $(abspath build/signoff)/release_colusa_bpd_eco \
	  signoff/colusa_bpd_eco.toml)

# DRC draws: six --seed draws of the drc check on each revision's final GDS, each into a folder of its own, run
# DRC_PARALLEL at a time, then the windows that they and the whole run's default draw judged together
# (scripts/drc_draws.py). The die is 239.652 by 171.18 um, cut into 24 by 18 windows.
DRC_SEEDS := 1 2 3 4 5 6
DRC_JOBS ?= 4
DRC_PARALLEL ?= 3
DRC_OUT := $(abspath build/signoff)
DIE_UM := 239.652 171.18
.PHONY: drc-draws drc-draws-base drc-draws-eco
drc-draws:
	@status=0; \
	$(MAKE) --no-print-directory drc-draws-base || status=1; \
	$(MAKE) --no-print-directory drc-draws-eco || status=1; \
	exit $$status

drc-draws-base:
	@printf '%s\n' $(DRC_SEEDS) | xargs -P $(DRC_PARALLEL) -I SEED sh -c \
	  'signoff run -j $(DRC_JOBS) --seed SEED --only drc --out $(DRC_OUT)/drc_base_seedSEED signoff/colusa_bpd.toml > $(DRC_OUT)/drc_base_seedSEED.log 2>&1'; \
	$(PYTHON_EXE) scripts/drc_draws.py --die-um $(DIE_UM) $(DRC_OUT)/colusa_bpd $(addprefix $(DRC_OUT)/drc_base_seed,$(DRC_SEEDS))

drc-draws-eco: eco-tree
	@printf '%s\n' $(DRC_SEEDS) | xargs -P $(DRC_PARALLEL) -I SEED sh -c \
	  'cd $(ECO_TREE) && signoff run -j $(DRC_JOBS) --seed SEED --only drc --out $(DRC_OUT)/drc_eco_seedSEED signoff/colusa_bpd_eco.toml > $(DRC_OUT)/drc_eco_seedSEED.log 2>&1'; \
	$(PYTHON_EXE) scripts/drc_draws.py --die-um $(DIE_UM) $(DRC_OUT)/colusa_bpd_eco $(addprefix $(DRC_OUT)/drc_eco_seed,$(DRC_SEEDS))

# With --record the revision's figures land in the tree's copy of runs/signoff.csv, and its rows replace the
# revision's rows here (scripts/merge_figures.py), so that a base run recording at the same time keeps its own
signoff-eco: eco
	@status=0; \
	$(MAKE) --no-print-directory eco-lock || status=1; \
	$(ECO_SIGNOFF) || status=1; \
	$(if $(findstring --record,$(SIGNOFF_FLAGS)),$(PYTHON) scripts/merge_figures.py $(ECO_TREE)/runs/signoff.csv runs/signoff.csv colusa_bpd_eco || status=1;) \
	$(MAKE) --no-print-directory eco-checks || status=1; \
	exit $$status

# Outline, pins, memories, layers and chains on the final database
check-layout:
	openroad -python -exit -no_splash scripts/check_floorplan.py -- --odb $(RESULTS)/6_final.odb --synth $(RESULTS)/1_synth.odb \
	  --config flow/config.mk --pins flow/pin_order.txt --pending signoff/pending

include scripts/checks.mk
include scripts/scan.mk

# Coverage joined at RTL freeze
ci:
	$(PYTHON) model/selftest.py
	$(MAKE) bench
	$(MAKE) eco-bench
	$(MAKE) coverage
	$(MAKE) mutants
	$(MAKE) place
	$(MAKE) early
	$(MAKE) check-floorplan

clean-flow:
	rm -rf $(BUILD)
