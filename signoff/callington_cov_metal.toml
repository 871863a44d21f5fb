include = "signoff/callington_cov.limits.toml"
design = "eco/metal/design.json"
# a flat block of 90,000 cells and ten SRAMs on 3.8 mm2: every tool gets four
# times its stock time-out
patience = 4

# the metal fix of the repaired base: the patched RTL, synthesized for
# equivalence, and the patch stage's database
[files]
synth = "build/flow/results/ihp-sg13g2/callington_cov/patched/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/callington_cov/metal/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/callington_cov/metal/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# the signed-off base that the patch starts from
[frozen]
start = "build/flow/results/ihp-sg13g2/callington_cov/repair/6_final.odb"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1"]
reason = "The metal fix reconnects spare cells on Metal1 to Metal3 and Via1 and Via2 alone, so every cell, fill included, keeps its place and every layer from Via3 up is unchanged: five masks are made again."

[[timing.macro_pin]]
name = ["*u_macro/A_DOUT*"]
reason = "the SRAM Liberty gives A_DOUT a max_capacitance of 6.4e-14 pF, a unit slip for 64 fF that no cell meets; the SDC holds these pins to 0.064 pF"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and stitched into eight chains after global placement"

# unread inputs
[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]"]
reason = "registers are word-wide and word-aligned, so the byte address bits select nothing"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "an address phase is taken on htrans[1] alone, because NONSEQ and SEQ are treated alike"

[[allow]]
what = "unread_input"
names = ["hwdata[12]", "hwdata[13]", "hwdata[14]", "hwdata[15]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "these write-data bits fall on reserved register fields"

# constant outputs
[[allow]]
what = "constant_output"
names = ["hrdata[15]", "hrdata[20]", "hrdata[21]", "hrdata[23]", "hrdata[27]", "hrdata[28]", "hrdata[29]", "hrdata[31]"]
reason = "read-data bits that are reserved in every register and zero in the identification word"

[[allow]]
what = "constant_output"
names = ["hresp"]
reason = "the slave answers every transfer with OKAY, as the specification states (AHB-Lite slave)"

# configuration and status handshakes
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_sync.command_request", "u_cfg_sync.command_ack", "u_cfg_sync.status_request", "u_cfg_sync.status_ack"]
reason = "four-phase request and acknowledge, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_sync.status_current", "u_cfg_sync.unconfigured"]
reason = "core reset state for the status register, level signals through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_sync.hold_*", "u_cfg_sync.status_hold"]
reason = "held stable from before the request rises until the acknowledge returns, and loaded on the other side only through a clock gate enabled from the synchronized request"

# asynchronous resets
# Entries match in order, so the bus-facing registers come before the reset
# synchronizer's entry.
[[crossing]]
scheme = "other"
from = ["hresetn"]
to = ["u_ahb_regs.phase_active", "u_ahb_regs.hreadyout", "u_ahb_regs.hrdata*"]
modes = ["func"]
reason = "AHB-Lite releases HRESETn synchronously to HCLK, so the address-phase, ready and read-data registers take it directly (specification, AHB-Lite slave); every other hclk register is reset through the synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "hresetn"]
modes = ["func"]
reason = "asserted asynchronously and released through the reset synchronizer of each domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "hresetn"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers so that the tester drives every reset pin, and holds the resets steady through shift"

# release 1.1 budgets of the chip
[[goal]]
figure = "power_mw"
max = 130.0

[[goal]]
figure = "cell_area_um2"
max = 1300000
