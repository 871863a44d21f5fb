# patched copy of the RTL and testbench for the metal-fix revisions
METAL_SRC := build/metal/src
METAL_COPIES := $(patsubst rtl/%,$(METAL_SRC)/rtl/%,$(wildcard rtl/*.sv)) $(METAL_SRC)/tb/callington_cov_tb.sv

.PHONY: metal-src bench-metal metal-discriminate

metal-src: $(METAL_COPIES)

$(METAL_SRC)/rtl/%.sv: rtl/%.sv
	mkdir -p $(@D)
	cp $< $@

# patch reports a hunk that lands elsewhere or with fuzz, and either one fails here
define apply_patch
	mkdir -p $(@D)
	output=$$(patch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- -o - $< $(word 2,$^) 2>&1 > $@.tmp) \
		&& ! grep -q Hunk <<< "$$output" \
		|| { echo "$$output"; echo "metal-src: $(word 2,$^) does not apply exactly to $<"; rm -f $@.tmp; exit 1; }
	mv $@.tmp $@
endef

$(METAL_SRC)/rtl/ahb_regs.sv: rtl/ahb_regs.sv eco/metal/ahb_regs.patch
	$(apply_patch)

$(METAL_SRC)/tb/callington_cov_tb.sv: tb/callington_cov_tb.sv eco/metal/callington_cov_tb.patch
	$(apply_patch)

bench-metal: metal-src
	signoff run signoff/callington_cov_metal.toml -j $(SIGNOFF_CORES) --only design,bench --out build/signoff/bench_metal

# the committed bench on the metal fix and the patched bench on the base must each
# fail on the changed checks alone; METAL_VIEW=rtl runs the same on the RTL
METAL_VIEW ?= netlist
BASE_NETLIST ?= $(FLOW_WORK)/results/ihp-sg13g2/callington_cov/repair/6_final.v
METAL_NETLIST ?= $(FLOW_WORK)/results/ihp-sg13g2/callington_cov/metal/6_final.v
BASE_RTL ?= rtl
METAL_RTL ?= $(METAL_SRC)/rtl
METAL_RUNS ?= committed patched

metal-discriminate: metal-src
	bash tests/metal/discriminate.sh $(METAL_VIEW) \
		$(if $(filter rtl,$(METAL_VIEW)),$(BASE_RTL) $(METAL_RTL),$(BASE_NETLIST) $(METAL_NETLIST)) \
		$(CURDIR)/build/metal/discriminate/$(METAL_VIEW) $(METAL_RUNS)
