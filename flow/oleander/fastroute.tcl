# Signals and clocks stay at or below Metal5. TopMetal1 and TopMetal2 carry
# only the supply grid.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Metal2 is the cells' pin layer and fills first, so it is derated most. On
# the lane column floorplan the global route uses a fifth of Metal2 and
# Metal3. At 0.5, 0.3, 0.1 and 0.1 it left three gcells over by one track,
# at two macro corners and one lane corner (top-grt-1). Each later run left
# one over on Metal3 at bank 6's south-west corner, where lane 3's bus turns
# west: the gcell that the corner covers in part keeps 7 of its 8 tracks at
# any derating above zero (top-grt-2, top-grt-6). Metal3 carries no pins and
# is a fifth used, so it is not derated.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.0
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.05
