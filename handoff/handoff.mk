# hand-off views of the base and the ECO revision
# the base as signed off: the flow's database after the routed repair stage
HANDOFF_BASE_DB ?= $(ECO_RESULTS)/repair/6_final.odb
HANDOFF_ECO_DB ?= $(ECO_RESULTS)/eco/6_final.odb
HANDOFF_BASE_PARASITICS ?= $(FLOW_ROOT)/build/signoff/callington_cov/parasitics
HANDOFF_ECO_PARASITICS ?= $(FLOW_ROOT)/build/signoff/callington_cov_eco/parasitics
HANDOFF_OUT ?= $(FLOW_ROOT)/build/handoff
HANDOFF_THREADS ?= 3

HANDOFF_SCRIPTS := $(FLOW_ROOT)/handoff
HANDOFF_OPENROAD = openroad -no_splash -no_init -exit -threads $(HANDOFF_THREADS)

# corners and their libraries
HANDOFF_CORNERS := slow_1p08V_125C fast_1p32V_m40C
HANDOFF_LIBS_slow_1p08V_125C := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(FLOW_WORK)/objects/sram_views/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
HANDOFF_LIBS_fast_1p32V_m40C := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(FLOW_WORK)/objects/sram_views/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib

# The mode SDCs are written with the slow corner loaded, so the reference
# registers of their port delays are chosen from that corner's clock arrivals.
HANDOFF_MODES := func shift
HANDOFF_SDC_CORNER := slow_1p08V_125C

# views of one revision: name, database, parasitics folder, core period
# Each session writes its log under work/, and a failed session shows the end
# of that log.
define handoff_revision
handoff_$(1)_views := $(addprefix $(HANDOFF_OUT)/$(1)/callington_cov,.gds .lef .v _power.v _pins.csv \
	$(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))

handoff-$(1): $$(handoff_$(1)_views)
	@for view in $$^; do test -s $$$$view || { echo "handoff: $$$$view is empty"; exit 1; }; done
	@echo "handoff: $(1) views in $(HANDOFF_OUT)/$(1)"

# inputs from the flow and sign-off
$(2) $(foreach corner,$(HANDOFF_CORNERS),$(3)/$(corner).spef):
	@echo "handoff: $$@ is missing, so the $(1) revision has no hand-off views"; exit 1

$(HANDOFF_OUT)/$(1)/callington_cov.gds: $(2)
	@test -s $(dir $(2))6_final.gds || { echo "handoff: no 6_final.gds beside $(2)"; exit 1; }
	mkdir -p $$(dir $$@)
	cp $(dir $(2))6_final.gds $$@.tmp
	mv $$@.tmp $$@

$(HANDOFF_OUT)/$(1)/callington_cov_%.spef: $(3)/%.spef $(2)
	mkdir -p $$(dir $$@)
	cp $$< $$@.tmp
	mv $$@.tmp $$@

# layout views
$(HANDOFF_OUT)/$(1)/callington_cov.lef: $(2) $(HANDOFF_SCRIPTS)/abstract.tcl
	mkdir -p $(HANDOFF_OUT)/$(1)/work
	env HANDOFF_DB=$(2) HANDOFF_OUTPUT=$$@.tmp $(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/abstract.tcl \
		> $(HANDOFF_OUT)/$(1)/work/abstract.log 2>&1 || { tail -n 20 $(HANDOFF_OUT)/$(1)/work/abstract.log; exit 1; }
	mv $$@.tmp $$@

$(HANDOFF_OUT)/$(1)/callington_cov_pins.csv: $(2) $(HANDOFF_SCRIPTS)/pins.tcl
	mkdir -p $(HANDOFF_OUT)/$(1)/work
	env HANDOFF_DB=$(2) HANDOFF_OUTPUT=$$@.tmp $(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/pins.tcl \
		> $(HANDOFF_OUT)/$(1)/work/pins.log 2>&1 || { tail -n 20 $(HANDOFF_OUT)/$(1)/work/pins.log; exit 1; }
	mv $$@.tmp $$@

$(HANDOFF_OUT)/$(1)/callington_cov.v $(HANDOFF_OUT)/$(1)/callington_cov_power.v &: $(2) $(HANDOFF_SCRIPTS)/netlist.tcl
	mkdir -p $(HANDOFF_OUT)/$(1)/work
	env HANDOFF_DB=$(2) HANDOFF_NETLIST=$(HANDOFF_OUT)/$(1)/callington_cov.v.tmp \
		HANDOFF_POWER_NETLIST=$(HANDOFF_OUT)/$(1)/callington_cov_power.v.tmp \
		$(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/netlist.tcl \
		> $(HANDOFF_OUT)/$(1)/work/netlist.log 2>&1 || { tail -n 20 $(HANDOFF_OUT)/$(1)/work/netlist.log; exit 1; }
	mv $(HANDOFF_OUT)/$(1)/callington_cov.v.tmp $(HANDOFF_OUT)/$(1)/callington_cov.v
	mv $(HANDOFF_OUT)/$(1)/callington_cov_power.v.tmp $(HANDOFF_OUT)/$(1)/callington_cov_power.v

# constraints by mode
$(HANDOFF_OUT)/$(1)/callington_cov_%.sdc: $(FLOW_ROOT)/flow/sdc/%.sdc $(2) $(3)/$(HANDOFF_SDC_CORNER).spef \
		$(HANDOFF_SCRIPTS)/sdc.tcl $(HANDOFF_LIBS_$(HANDOFF_SDC_CORNER))
	mkdir -p $(HANDOFF_OUT)/$(1)/work
	env CORE_PERIOD=$(4) HANDOFF_DB=$(2) HANDOFF_SDC=$$< HANDOFF_SPEF=$(3)/$(HANDOFF_SDC_CORNER).spef \
		HANDOFF_LIBS="$(HANDOFF_LIBS_$(HANDOFF_SDC_CORNER))" HANDOFF_OUTPUT=$$@.tmp \
		$(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/sdc.tcl \
		> $(HANDOFF_OUT)/$(1)/work/sdc_$$*.log 2>&1 || { tail -n 20 $(HANDOFF_OUT)/$(1)/work/sdc_$$*.log; exit 1; }
	mv $$@.tmp $$@

# timing models, one corner to a session
# With several corners loaded, write_timing_model gives every view the slow
# corner's clock-to-output, so each corner is written from a session of its
# own. The driving cells are removed from the SDC first, because the model
# would otherwise count the clock port's driver into every arc.
$(HANDOFF_OUT)/$(1)/work/func_undriven.sdc: $(FLOW_ROOT)/flow/sdc/func.sdc $(HANDOFF_SCRIPTS)/undriven_sdc.tcl
	mkdir -p $$(dir $$@)
	tclsh $(HANDOFF_SCRIPTS)/undriven_sdc.tcl $$< $$@.tmp
	mv $$@.tmp $$@

$(HANDOFF_OUT)/$(1)/callington_cov_%.lib: $(3)/%.spef $(2) $(HANDOFF_OUT)/$(1)/work/func_undriven.sdc \
		$(HANDOFF_SCRIPTS)/liberty.tcl $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_LIBS_$(corner)))
	env CORE_PERIOD=$(4) HANDOFF_DB=$(2) HANDOFF_CORNER=$$* HANDOFF_SPEF=$$< \
		HANDOFF_SDC=$(HANDOFF_OUT)/$(1)/work/func_undriven.sdc HANDOFF_LIBS="$$(HANDOFF_LIBS_$$*)" \
		HANDOFF_OUTPUT=$$@.tmp $(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/liberty.tcl \
		> $(HANDOFF_OUT)/$(1)/work/liberty_$$*.log 2>&1 || { tail -n 20 $(HANDOFF_OUT)/$(1)/work/liberty_$$*.log; exit 1; }
	grep -q 'related_pin : "core_clk"' $$@.tmp || { echo "handoff: $$@ has no arc of core_clk"; exit 1; }
	mv $$@.tmp $$@
endef

$(eval $(call handoff_revision,base,$(HANDOFF_BASE_DB),$(HANDOFF_BASE_PARASITICS),7.23379))
$(eval $(call handoff_revision,eco,$(HANDOFF_ECO_DB),$(HANDOFF_ECO_PARASITICS),$(ECO_PERIOD)))

.PHONY: handoff handoff-base handoff-eco

handoff: handoff-base handoff-eco
