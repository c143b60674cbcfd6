# Global routing layer adjustments
#
# With the platform's flat 25% on every layer, global routing put 278,000
# units of demand on M2 and left M5 to M7 nearly empty, and the detailed
# router's first pass left 20,362 violations, most of them on M2 and M3
# (run r07). Reserving more of M2 and M3 moves a quarter of M2's demand up
# to M4 and M5 at global route, with no overflow and 0.2% more wire (the
# r07 record).
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.15
