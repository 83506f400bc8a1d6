# NODE FLOPS
# The level 0-3 node arrays are mapped to flops before the coarse passes, because memory_share would otherwise
# pack two nodes into one wide word and the flops would lose the names of the RTL's nodes.
memory_collect ace_level_flop*
memory_map ace_level_flop*

# LANE MERGE KEEP
# Bit 0 of the merge's TKEEP register is 1 from its first load on, and with no reset in the RTL synthesis would
# replace the flop by a constant. A zero start value, which no ASAP7 flop holds, keeps the flop in the netlist
# so that every RTL register has its partner there.
setattr -set init 8'h00 ace_lane_merge*/w:out_keep
