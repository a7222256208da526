# Share of each layer's tracks that global routing leaves to detailed routing
# Over the north SRAMs, whose obstructions reach M4, M6 is the only horizontal layer and carries every net that
# crosses them. It has no cell pins to reach there, so it keeps back less than the layers below.
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.10
