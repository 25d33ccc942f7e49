# written by hand: a routing setting above the slice's top layer
set_routing_layers -signal M2-M7
