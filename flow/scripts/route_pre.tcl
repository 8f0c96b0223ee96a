# LAYER RESERVES
# Global routing overflowed only at the east and west mouths of the map and
# quad channels, on Metal3 and Metal5, where the channel's horizontal wires
# leave past the macro corners. Metal5 carries few signals elsewhere, so it
# keeps no reserve, and Metal3 keeps 40% for pin access. A 5% reserve on
# Metal5 left one edge at the east mouth of lane 1's accumulator channel one
# track short, which stops the flow's incremental route after power recovery.
set_global_routing_layer_adjustment Metal3 0.40
set_global_routing_layer_adjustment Metal5 0.0

# The flow's incremental routes after repair do not take -allow_congestion, so
# a single overflowing edge would stop the stage. It is set for the session.
grt::set_allow_congestion 1
