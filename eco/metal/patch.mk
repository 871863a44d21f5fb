# metal fix of a signed-off revision on its spare cells
# The patched copy of the RTL is synthesized by the flow's own synthesis
# (variant patched), which is files.synth of both metal-fix configurations.
# cones.py finds the changed registers and the difference at each of them,
# from nets that the patch may route again, and maps the new gates onto the
# spare types. patch.py reconnects the
# nearest free spares and routes only the changed nets, on Metal2 and Metal3.
# The stock final report and GDS steps then build 6_final.* of the variant.
METAL_RESULTS = $(ECO_RESULTS)
PATCHED_SYNTH := $(FLOW_WORK)/results/ihp-sg13g2/callington_cov/patched/1_2_yosys.v
METAL_WORK := $(FLOW_ROOT)/build/metal
# a fixed thread count, so that the scratch routing repeats exactly
METAL_CORES ?= 4
METAL_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(FLOW_WORK)/objects/sram_views/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
METAL_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
	$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	$(FLOW_HOME)/platforms/ihp-sg13g2/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef

.PHONY: patched-synth metal eco-metal

patched-synth: $(PATCHED_SYNTH)

$(PATCHED_SYNTH): $(METAL_WORK)/src/rtl/ahb_regs.sv
	$(ORFS) FLOW_VARIANT=patched VERILOG_FILES="$(sort $(wildcard $(METAL_WORK)/src/rtl/*.sv))" $@

$(METAL_WORK)/src/rtl/ahb_regs.sv:
	$(MAKE) metal-src

# one patch: variant, start variant
define metal_patch
	mkdir -p $(METAL_WORK)/$(1) $(METAL_RESULTS)/$(1) $(ECO_REPORTS)/$(1)
	openroad -python -no_splash $(FLOW_ROOT)/eco/metal/patch.py --db $(METAL_RESULTS)/$(2)/6_final.odb \
		--list-held $(METAL_WORK)/$(1)/held_nets.txt
	set -o pipefail; python3 $(FLOW_ROOT)/eco/metal/cones.py --layout $(METAL_RESULTS)/$(2)/6_final.v --patched $(PATCHED_SYNTH) \
		--liberty $(METAL_LIBERTY) --avoid $(METAL_WORK)/$(1)/held_nets.txt \
		--out $(METAL_WORK)/$(1)/patch.json --module $(METAL_WORK)/$(1)/patch.v \
		| tee $(ECO_REPORTS)/$(1)/6_metal_cones.rpt
	openroad -python -no_splash -threads $(METAL_CORES) $(FLOW_ROOT)/eco/metal/patch.py \
		--db $(METAL_RESULTS)/$(2)/6_final.odb --patch $(METAL_WORK)/$(1)/patch.json --lef $(METAL_LEFS) \
		--out $(METAL_RESULTS)/$(1)/6_1_fill.odb --def-out $(METAL_WORK)/$(1)/scratch.def \
		--report $(ECO_REPORTS)/$(1)/6_metal_patch.rpt --threads $(METAL_CORES)
	cp $(METAL_RESULTS)/$(2)/6_final.sdc $(METAL_RESULTS)/$(1)/6_1_fill.sdc
	$(call eco_orfs,$(METAL_CORES)) FLOW_VARIANT=$(1) do-6_report
	$(call eco_orfs,$(METAL_CORES)) FLOW_VARIANT=$(1) do-gds
	cp $(METAL_RESULTS)/$(1)/6_1_fill.sdc $(METAL_RESULTS)/$(1)/6_final.sdc
endef

metal: $(PATCHED_SYNTH)
	$(call metal_patch,metal,repair)

eco-metal: $(PATCHED_SYNTH)
	$(call metal_patch,eco_metal,eco)
