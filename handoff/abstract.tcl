read_db $::env(HANDOFF_DB)

# Every layer that the block uses is obstructed whole, because the chip routes
# over the block only on TopMetal2 and a shape-by-shape abstract leaves gaps
# between the SRAM obstructions and the block's own wiring.
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_OUTPUT)
