# Routing capacity for the global route

# The platform takes 25% of the tracks off every layer. With that, the routed
# design kept 11 to 18 gcell edges over by one track each, at the ends of the
# pin channels and on the centre line, every one with free tracks below the
# cut, while M4 to M7 carried under 25% of their capacity. M2 and M3, which
# pin access crowds, keep the platform's cut, and the upper layers keep 10%.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.10
