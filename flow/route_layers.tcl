# Global routing layer adjustments
#
# With the platform's flat 25% on every layer, global routing put 278,000
# units of demand on M2 and left M5 to M7 nearly empty, and the detailed
# router's first pass left 20,362 violations, most of them on M2 and M3
# (run r07). With 0.5 on M2 and 0.35 on M3, r08's first pass still left
# 17,769, most of them on M2. On r10's tree, 0.65 on M2, 0.5 on M3 and 0.3
# on M4 take M2's global demand from 214,000 to 156,000 units and double
# M5's and M6's, with no overflow and 0.7% more wire.
set_global_routing_layer_adjustment M2 0.65
set_global_routing_layer_adjustment M3 0.5
set_global_routing_layer_adjustment M4 0.3
set_global_routing_layer_adjustment M5-M7 0.1
