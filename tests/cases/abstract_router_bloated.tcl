# the router's own abstract of the routed block, which obstructs every layer that the block uses
read_db $::env(DESIGN_DB)
write_abstract_lef -bloat_occupied_layers $::env(BAD_LEF)
