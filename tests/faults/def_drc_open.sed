# The open output of spare spare_alloc2_nand2x1_2 listed as a pin of touched
# net reserve8_eco_net_01 in revision 3's routed DEF, with no wire drawn to
# it: the net is open, with no new shape for the rule check to see, and
# the wiring check of the route's rule check must report it.
s/^\(    - reserve8_eco_net_01 ( spare_alloc2_nand2x1_1 Y ) ( spare_alloc2_aoi21x1_1 B )\) + USE SIGNAL$/\1 ( spare_alloc2_nand2x1_2 Y ) + USE SIGNAL/
