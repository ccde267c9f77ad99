# Abstract LEF of the routed block

read_db $::env(FLOW_BUILD)/final.odb
write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/vaa_top.lef
