# routed repair and ECO rounds
# The repair stage starts from the flow's final database with the parasitics
# that sign-off extracts from it (round repair1), and each later round
# (repair2, repair3) starts from the round before with sign-off's extraction of
# it; the last round is copied to the variant repair. The ECO revision starts
# from the repaired base with the parasitics that sign-off extracts from it
# (the same extraction as the base's whole run: sign-off extracts one nominal
# corner, deterministically, and the files differ only in their date line), so
# that the ECO rounds can run beside the base's whole sign-off run.
ECO_WORK ?= $(FLOW_WORK)
REPAIR_START ?= $(FLOW_RESULTS)/6_final.odb
REPAIR_PARASITICS ?= $(FLOW_ROOT)/build/signoff/callington_cov_base/parasitics
REPAIR_ROUNDS ?= 3
ECO_BASE ?= $(ECO_RESULTS)/repair/6_final.odb
ECO_BASE_EXTRACTION := $(FLOW_ROOT)/build/signoff/callington_cov_repair
ECO_BASE_PARASITICS ?= $(ECO_BASE_EXTRACTION)/parasitics
# One round: on release 1.1's second release run, round 1 met setup at
# 6.94444 ns in its whole sign-off (+0.139 ns), and each later round made it
# worse (-0.526 ns after round 2, -1.235 ns after round 3). The design repair
# of a later round counts antenna diodes as fanout, and it buffered a net of
# four loads and six diodes beside u_bank3 each time with one more
# sg13g2_buf_1, which then drove 190 to 240 fF once routed.
ECO_ROUNDS ?= 1
# 1 holds nets that exceed the fanout limit only by their antenna diodes
# while a round's design repair runs (round.tcl). A trial of ECO round 2 from
# release 1.1's second release run ended at +0.151 ns with it on its own
# extraction (sign-off's slack check on it: +0.152 ns setup, +0.053 ns hold),
# against -0.526 ns without. Off in the built flow, which is release 1.1's.
ECO_DIODE_HOLD ?= 0
# 1 routes globally again, before a round from a round's database repairs,
# the nets whose stored routes miss a pin, which the resizer would otherwise
# stop on (RSZ-0074) and the round hold as they are (round.tcl). An ECO round
# from release 1.1's repaired base ended at +0.143 ns with it on its own
# extraction (sign-off's slack check on it: +0.143 ns setup, +0.050 ns hold),
# against +0.032 ns without. Off in the built flow, which is release 1.1's.
ECO_REROUTE_STALE ?= 0
ECO_CORES ?= $(FLOW_CORES)
# threads of each round, in order: detailed routing's result follows the
# thread count, and these are the counts that built the signed-off databases
# (repair rounds at 7, 7 and 8, the ECO round at 7). A round without an
# entry runs at ECO_CORES.
REPAIR_ROUND_CORES ?= 7 7 8
ECO_ROUND_CORES ?= 7
round_cores = $(or $(word $(2),$(1)),$(ECO_CORES))
# empty for a full repair, small numbers for a short trial
ECO_REPAIR_PASSES ?=
# The router closed every clean run within seven iterations. A net that it
# cannot mend stays in the same violations to the end (the first repair trial
# spent 37 minutes there), so it is stopped sooner and such nets are routed
# again from scratch.
ECO_ROUTE_ITERATIONS ?= 20
ECO_ANTENNA_ROUNDS ?= 3
# design repair to 50% of the slew limit and 80% of the capacitance limit
ECO_SLEW_MARGIN ?= 50
ECO_CAP_MARGIN ?= 20
# setup repaired to this slack in ns: the round's own timing at its end stood
# 0.2 to 0.38 ns above sign-off's on run15 (repair stage +0.313 against -0.063,
# an ECO trial +0.123 against -0.079), since the nets that it changes are only
# estimated until they are routed and extracted
ECO_SETUP_MARGIN ?= 0.25
# instances added or moved, in percent of the base (specification, ECO revision)
ECO_LIMIT_PCT := 4.0
REPAIR_PERIOD := 7.23379
ECO_PERIOD := 6.94444

# the round's scripts; a run of its own can take a copy, since OpenROAD reads a
# script while it runs it and an edit in the meantime breaks the round
ECO_SCRIPTS ?= $(FLOW_ROOT)/eco
ECO_HOME = $(abspath $(ECO_WORK))
ECO_RESULTS = $(ECO_HOME)/results/ihp-sg13g2/callington_cov
ECO_REPORTS = $(ECO_HOME)/reports/ihp-sg13g2/callington_cov
ECO_BASE_DB = $(abspath $(ECO_BASE))
ECO_PARASITICS = $(abspath $(ECO_BASE_PARASITICS))
eco_orfs = env TMPDIR=/tmp $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_MK_DIR)/config.mk WORK_HOME=$(ECO_HOME) NUM_CORES=$(1) \
	$(ECO_HOME)/objects/sram_views/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib \
	$(ECO_HOME)/objects/sram_views/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib

# one round: variant, start database, slow and fast parasitics, period, limit,
# the database that the changes are counted against, the estimate of the nets
# that it changes (global_routing from the flow's database, placement from a
# round's, see round.tcl), its threads, and whether it balances the clock
# arrivals on its extraction (1 in repair rounds, 0 in ECO rounds, which keep
# the repaired base's tree; see clock_balance.tcl)
# The round writes 6_1_fill.odb and its SDC into its own variant, and the stock
# final report and GDS steps build 6_final.* from there. The flow's make runs
# serially (-j 1) and the two steps as two calls: named together under a
# parent make's -j, they ran side by side, and the GDS step read a 6_final.def
# that the report had not yet written (the first release run's ECO round 1
# stopped there). An empty limit reports
# the share of the base without holding the round to it.
define eco_round
	env ECO_START=$(2) ECO_SLOW_SPEF=$(3) ECO_FAST_SPEF=$(4) CORE_PERIOD=$(5) ECO_BASE=$(7) ECO_ESTIMATE=$(8) ECO_CLOCK_BALANCE=$(10) ECO_DIODE_HOLD=$(ECO_DIODE_HOLD) ECO_REROUTE_STALE=$(ECO_REROUTE_STALE) \
		ECO_REPAIR_PASSES=$(ECO_REPAIR_PASSES) ECO_ROUTE_ITERATIONS=$(ECO_ROUTE_ITERATIONS) \
		ECO_ANTENNA_ROUNDS=$(ECO_ANTENNA_ROUNDS) ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_CAP_MARGIN=$(ECO_CAP_MARGIN) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
		$(call eco_orfs,$(9)) FLOW_VARIANT=$(1) run RUN_SCRIPT=$(ECO_SCRIPTS)/round.tcl RUN_LOG_NAME_STEM=6_0_eco_round
	$(call eco_orfs,$(9)) FLOW_VARIANT=$(1) do-6_report
	$(call eco_orfs,$(9)) FLOW_VARIANT=$(1) do-gds
	cp $(ECO_RESULTS)/$(1)/6_1_fill.sdc $(ECO_RESULTS)/$(1)/6_final.sdc
	env ECO_BASE=$(7) ECO_RESULT=$(ECO_RESULTS)/$(1)/6_final.odb ECO_LIMIT_PCT=$(6) \
		ECO_CHANGES_REPORT=$(ECO_REPORTS)/$(1)/6_eco_changes.rpt \
		openroad -no_splash -no_init -exit $(ECO_SCRIPTS)/count_changes.tcl
endef

# routed repair of the base at its own period, in rounds
# A round's own figures, on its extraction by corner, now stand where
# sign-off's do (run17: +0.264 ns setup, -0.008 ns hold and one SRAM output at
# 66.16 fF in both), but the nets that it changes are estimated while it
# repairs, and routing them moves slack on a few paths: run17's first round
# ended at -0.143 ns from -0.519 ns. Each later round repairs what its
# predecessor's routing left, on sign-off's extraction of it, with fewer
# changes each time.
.PHONY: repair1 repair eco
eco_previous = $(shell expr $(1) - 1)
repair_extraction = $(FLOW_ROOT)/build/signoff/callington_cov_repair$(1)
repair_start = $(if $(filter 1,$(1)),$(REPAIR_DB),$(ECO_RESULTS)/repair$(call eco_previous,$(1))/6_final.odb)
repair_spef = $(if $(filter 1,$(1)),$(REPAIR_SPEF),$(call repair_extraction,$(call eco_previous,$(1)))/parasitics)
repair_estimate = $(if $(filter 1,$(1)),global_routing,placement)
REPAIR_DB = $(abspath $(REPAIR_START))
REPAIR_SPEF = $(abspath $(REPAIR_PARASITICS))

define repair_round_rule
$(ECO_REPORTS)/repair$(1)/6_eco_changes.rpt: $(if $(filter 1,$(1)),$(REPAIR_DB),$(ECO_REPORTS)/repair$(call eco_previous,$(1))/6_eco_changes.rpt)
	$(if $(filter 1,$(1)),,signoff run $(CONFIG) -j $(ECO_CORES) -D variant=repair$(call eco_previous,$(1)) --only parasitics \
		--out $(call repair_extraction,$(call eco_previous,$(1))))
	$$(call eco_round,repair$(1),$(call repair_start,$(1)),$(call repair_spef,$(1))/slow_1p08V_125C.spef,$(call repair_spef,$(1))/fast_1p32V_m40C.spef,$(REPAIR_PERIOD),,$(REPAIR_DB),$(call repair_estimate,$(1)),$(call round_cores,$(REPAIR_ROUND_CORES),$(1)),1) \
		|| { mv $$@ $$@.failed; exit 1; }
endef
$(foreach round,$(shell seq 1 $(REPAIR_ROUNDS)),$(eval $(call repair_round_rule,$(round))))

repair1: $(ECO_REPORTS)/repair1/6_eco_changes.rpt

repair: $(ECO_REPORTS)/repair$(REPAIR_ROUNDS)/6_eco_changes.rpt
	mkdir -p $(ECO_RESULTS)/repair
	cp $(addprefix $(ECO_RESULTS)/repair$(REPAIR_ROUNDS)/6_final.,odb gds v sdc spef) $(ECO_RESULTS)/repair/

# ECO rounds at 144 MHz
# Round 1 reads the parasitics that sign-off extracts from the repaired base.
# Every later round reads those of the whole sign-off run of the round before
# it, with the ECO configuration (the final report's own extraction is one
# nominal corner: a second round on it on run15 started 0.2 ns above sign-off's
# slow corner and repaired 5 endpoints). A round is done when its change report
# passes. The last round is copied to the variant eco, which make signoff then
# signs off whole as the ECO revision.
ECO_SIGNOFF_HOME = $(FLOW_ROOT)/build/flow/results/ihp-sg13g2/callington_cov
eco_signoff = $(FLOW_ROOT)/build/signoff/callington_cov_eco$(1)
eco_start = $(if $(filter 1,$(1)),$(ECO_BASE_DB),$(ECO_RESULTS)/eco$(call eco_previous,$(1))/6_final.odb)
eco_slow = $(if $(filter 1,$(1)),$(ECO_PARASITICS),$(call eco_signoff,$(call eco_previous,$(1)))/parasitics)/slow_1p08V_125C.spef
eco_fast = $(if $(filter 1,$(1)),$(ECO_PARASITICS),$(call eco_signoff,$(call eco_previous,$(1)))/parasitics)/fast_1p32V_m40C.spef
# the base's extraction, unless other parasitics are given for round 1
ECO_BASE_EXTRACT = $(if $(filter $(ECO_BASE_EXTRACTION)/parasitics,$(ECO_BASE_PARASITICS)),\
	signoff run $(CONFIG) -j $(ECO_CORES) -D variant=repair --only parasitics --out $(ECO_BASE_EXTRACTION))
eco_round_name = $(shell realpath -m --relative-to=$(ECO_SIGNOFF_HOME) $(ECO_RESULTS)/eco$(1))

define eco_round_rule
$(ECO_REPORTS)/eco$(1)/6_eco_changes.rpt: $(if $(filter 1,$(1)),$(ECO_BASE_DB),$(call eco_signoff,$(call eco_previous,$(1)))/report.json)
	$(if $(filter 1,$(1)),$$(ECO_BASE_EXTRACT))
	$$(call eco_round,eco$(1),$(call eco_start,$(1)),$(call eco_slow,$(1)),$(call eco_fast,$(1)),$(ECO_PERIOD),$(ECO_LIMIT_PCT),$(ECO_BASE_DB),placement,$(call round_cores,$(ECO_ROUND_CORES),$(1)),0) \
		|| { mv $$@ $$@.failed; exit 1; }
endef
$(foreach round,$(shell seq 1 $(ECO_ROUNDS)),$(eval $(call eco_round_rule,$(round))))

# whole sign-off of each round before the last
# A round before the last may still miss timing. Its run ends in SIGNOFF FAIL
# (exit 1), which stays in its report.json and stops nothing, while any other
# error, or a run without the parasitics that the next round reads, stops the
# rounds. --record is left out because every round's run carries the name of
# the ECO revision, whose record is the last round's.
ECO_ROUND_SIGNOFF_ARGS = $(filter-out --record,$(SIGNOFF_ARGS))

define eco_signoff_rule
$(call eco_signoff,$(1))/report.json: $(ECO_REPORTS)/eco$(1)/6_eco_changes.rpt
	signoff run $$(ECO_CONFIG) -j $$(SIGNOFF_CORES) $$(ECO_ROUND_SIGNOFF_ARGS) -D round=$$(call eco_round_name,$(1)) \
		--out $(call eco_signoff,$(1)); \
	status=$$$$?; \
	if [ $$$$status -gt 1 ] || ! test -s $$@ -a -s $(call eco_signoff,$(1))/parasitics/slow_1p08V_125C.spef \
		-a -s $(call eco_signoff,$(1))/parasitics/fast_1p32V_m40C.spef; then \
		echo "eco$(1): signoff ended with status $$$$status, or left no report or parasitics under $(call eco_signoff,$(1))"; \
		if [ -e $$@ ]; then mv $$@ $$@.failed; fi; \
		exit 1; \
	fi; \
	if [ $$$$status -eq 1 ]; then echo "eco$(1): SIGNOFF FAIL is kept in $$@, and the next round goes on"; fi
endef
$(foreach round,$(shell seq 1 $(call eco_previous,$(ECO_ROUNDS))),$(eval $(call eco_signoff_rule,$(round))))

eco: $(ECO_REPORTS)/eco$(ECO_ROUNDS)/6_eco_changes.rpt
	mkdir -p $(ECO_RESULTS)/eco
	cp $(addprefix $(ECO_RESULTS)/eco$(ECO_ROUNDS)/6_final.,odb gds v sdc spef) $(ECO_RESULTS)/eco/

# sign-off limits of the ECO revision
# The locked limits are copied with the functional core_clk period of 144 MHz,
# and the copy fails unless exactly that one line changed.
signoff/callington_cov_eco.limits.toml: signoff/callington_cov.limits.toml
	{ echo "# generated from $< by 'make $@': the core_clk period of 144 MHz"; \
	  sed 's/^period_ns = 7\.23379$$/period_ns = $(ECO_PERIOD)/' $<; } > $@.tmp
	changed=$$(tail -n +2 $@.tmp | diff - $< | grep -c '^<'); \
	if [ "$$changed" != 1 ]; then echo "$@: $$changed lines changed where one must"; rm -f $@.tmp; exit 1; fi
	mv $@.tmp $@
