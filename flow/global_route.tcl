# Room is kept free for the detailed router, most on the layers of pin access. With 0.65
# on Metal2 and 0.5 on Metal3 the global route went 585 tracks over it, most of them on
# Metal2 west of the intermediate store.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4-Metal5 0.15
