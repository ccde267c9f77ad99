# Abstract LEF of the routed block
# Every layer that the block uses, Metal1 to TopMetal1, is closed over the whole die, and
# TopMetal2 and TopVia2 stay open for the top level. The pins are the database's own, the
# signal pins on the die edge as the pin file placed them and the supply pins on TopMetal1.

read_db $::env(FLOW_BUILD)/final.odb
write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUTPUT)
