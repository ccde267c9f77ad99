# Abstract LEF of the routed block
# Every layer that the block uses is closed over the whole die, which leaves TopMetal2 to
# the top. The pins are the database's own, the signal pins on the die edge as the pin file
# placed them and the supply pins on TopMetal1.

read_db $::env(FLOW_BUILD)/final.odb
write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUTPUT)
