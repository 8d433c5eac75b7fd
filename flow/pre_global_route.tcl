# Global route capacity by layer

# With 0.25 on every layer, M2 carried 42% of its tracks against 9% on M5,
# and detailed routing left two thirds of its markers on M2. Less of M2 and
# M3 sends the longer nets up to M4 to M6 for 2% more wire.
set_global_routing_layer_adjustment M2 0.65
set_global_routing_layer_adjustment M3 0.5
set_global_routing_layer_adjustment M4 0.3
set_global_routing_layer_adjustment M5-M7 0.15
