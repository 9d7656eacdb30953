# Global routing capacity of the lane
# The cells' pins are on M1 and are reached from M2, so M2 keeps the platform's reserve. M3 to M5
# carry no cell pins and, since the supply vias stand on their tracks, no stub of the grid, so the
# router keeps less of them back.
set_global_routing_layer_adjustment M2 0.20
set_global_routing_layer_adjustment M3-M5 0.10
