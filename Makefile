SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF_CORES ?= 8
CONFIG := signoff/callington_cov.toml

include flow/flow.mk
include eco/eco.mk
include handoff/handoff.mk

.PHONY: all ci bench mutants coverage four-state unit model early check-floorplan signoff clean

all: place

# checks that every landing runs
ci: unit bench-ci four-state formal place early check-floorplan

# unit testbenches of the front end, engine, projection and control
unit:
	bash tests/unit/front/run.sh
	bash tests/unit/engine/run.sh
	bash tests/unit/backend/run.sh
	$(MAKE) -C tests/unit/control all

bench-ci:
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,mutants,coverage --out build/signoff/ci

bench:
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff/bench

coverage:
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --only coverage --out build/signoff/coverage

# no control output unknown after reset, in icarus
FOUR_STATE_DIR ?= build/four_state
FOUR_STATE_RTL ?= $(CURDIR)/rtl
four-state:
	BUILD_DIR=$(FOUR_STATE_DIR) RTL_DIR=$(FOUR_STATE_RTL) bash tests/four_state/run.sh

early: $(FLOW_RESULTS)/3_3_place_gp.odb
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --early $(FLOW_RESULTS)/3_3_place_gp.odb --out build/signoff/early

check-floorplan: $(FLOW_RESULTS)/3_3_place_gp.odb
	$(PYTHON) scripts/check_floorplan.py $(FLOW_RESULTS)/3_3_place_gp.odb

$(FLOW_RESULTS)/3_3_place_gp.odb:
	$(MAKE) place

clean:
	rm -rf build/flow build/signoff

# placed timing after a scratch repair, at the base and the ECO period
placed-timing: $(FLOW_RESULTS)/3_place.odb
	mkdir -p build/placed_timing
	cd build/placed_timing && PLACED_DB=$(FLOW_RESULTS)/3_place.odb \
		SLOW_LIBS="$(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(FLOW_WORK)/objects/sram_views/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib" \
		CORE_PERIOD=7.23379 FLOW_DIR=$(FLOW_ROOT)/flow PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
		openroad -exit -no_splash -threads $(FLOW_CORES) $(FLOW_ROOT)/scripts/placed_timing.tcl | tee placed_timing.log

$(FLOW_RESULTS)/3_place.odb:
	$(ORFS) $@

# own netlist and layout checks on the finished database
# SLOW_SPEF and FAST_SPEF take the parasitics that sign-off extracts. Without
# them, the target check estimates wires from placement.
FINAL_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/callington_cov/repair
NETLIST ?= $(FINAL_RESULTS)/6_final.v
DATABASE ?= $(FINAL_RESULTS)/6_final.odb
NETCHECK ?= build/netcheck
SLOW_SPEF ?=
FAST_SPEF ?=
CHECK_THREADS ?= 4
CHECK_SPEF = $(if $(SLOW_SPEF),--spef slow=$(SLOW_SPEF)) $(if $(FAST_SPEF),--spef fast=$(FAST_SPEF))

.PHONY: scan-shift check-targets

scan-shift:
	bash tests/scan_shift/run.sh $(NETLIST) $(CURDIR)/$(NETCHECK)/scan_shift

check-targets:
	$(PYTHON) scripts/check_targets.py $(DATABASE) $(NETCHECK)/check_targets $(CHECK_SPEF) --threads $(CHECK_THREADS)

# whole sign-off
# The flow is run to GDS, sign-off extracts the base's parasitics, and the
# routed repair stage works on them. Then two branches run side by side: the
# base's whole sign-off in both modes, with the own checks on its netlist and
# database and the parasitics that sign-off extracted; and the ECO rounds at
# 144 MHz from the repaired base, each signed off whole with the ECO
# configuration, then the ECO revision's whole sign-off and the same own checks
# on it. Every step runs, and any failure fails the target at the end. Only
# the verdict of the last ECO round counts there, since an earlier round may
# leave timing to the next. The round table is printed last.
SIGNOFF_OUT := build/signoff/callington_cov
SIGNOFF_BASE_OUT := build/signoff/callington_cov_base
ECO_CONFIG := signoff/callington_cov_eco.toml
SIGNOFF_ECO_OUT := build/signoff/callington_cov_eco
# SIGNOFF_ARGS=--record writes runs/signoff.csv from the run, to be committed;
# SIGNOFF_ARGS=--release judges both revisions by the release bars
SIGNOFF_ARGS ?=

ROUND_TABLE := build/signoff/rounds.rst

.PHONY: own-checks signoff-base signoff-eco round-table breakdown

$(FLOW_RESULTS)/6_final.gds:
	$(MAKE) final

spef_of = $$(find $(1) -name '*.spef' -path '*$(2)*' | head -n 1)

signoff: $(FLOW_RESULTS)/6_final.gds
	status=0; \
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) -D variant=base --only parasitics --out $(SIGNOFF_BASE_OUT) || status=1; \
	$(MAKE) repair REPAIR_PARASITICS=$(SIGNOFF_BASE_OUT)/parasitics || status=1; \
	$(MAKE) -k -j 2 --output-sync=line signoff-base signoff-eco || status=1; \
	$(MAKE) round-table || status=1; \
	exit $$status

signoff-base:
	status=0; \
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT) || status=1; \
	slow=$(call spef_of,$(SIGNOFF_OUT),slow); fast=$(call spef_of,$(SIGNOFF_OUT),fast); \
	if [ -z "$$slow" ] || [ -z "$$fast" ]; then echo "signoff: no extracted parasitics under $(SIGNOFF_OUT)"; status=1; fi; \
	$(MAKE) -k own-checks SLOW_SPEF=$$slow FAST_SPEF=$$fast || status=1; \
	exit $$status

signoff-eco:
	status=0; \
	$(MAKE) eco || status=1; \
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) --out $(SIGNOFF_ECO_OUT) || status=1; \
	slow=$(call spef_of,$(SIGNOFF_ECO_OUT),slow); fast=$(call spef_of,$(SIGNOFF_ECO_OUT),fast); \
	if [ -z "$$slow" ] || [ -z "$$fast" ]; then echo "signoff: no extracted parasitics under $(SIGNOFF_ECO_OUT)"; status=1; fi; \
	$(MAKE) -k own-checks NETCHECK=build/netcheck_eco DATABASE=$(ECO_RESULTS)/eco/6_final.odb \
		NETLIST=$(ECO_RESULTS)/eco/6_final.v SLOW_SPEF=$$slow FAST_SPEF=$$fast CORE_PERIOD=$(ECO_PERIOD) \
		FOUR_STATE_DIR=build/netcheck_eco/four_state || status=1; \
	exit $$status

own-checks: scan-shift check-targets four-state

# figures of every repair and ECO round from the reports of sign-off
round-table:
	$(PYTHON) scripts/round_table.py --signoff build/signoff --repair-rounds $(REPAIR_ROUNDS) --eco-rounds $(ECO_ROUNDS) > $(ROUND_TABLE).tmp
	mv $(ROUND_TABLE).tmp $(ROUND_TABLE)
	cat $(ROUND_TABLE)

# power and area of the repaired base by cause, from its whole sign-off run
breakdown:
	$(PYTHON) scripts/power_breakdown.py $(FINAL_RESULTS)/6_final.odb $(SIGNOFF_OUT) \
		--before $(FLOW_RESULTS)/6_final.v --out build/breakdown

# surviving mutants that no test reaches, proved equal at their ports
.PHONY: formal

formal:
	bash formal/run.sh
