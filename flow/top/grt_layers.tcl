# Global routing capacity of the top. M6 and M7 carry no cell pins anywhere in the top and run
# free over the lanes, so the router keeps less of them in reserve than of the lower layers. The
# fabric ports' wires turn from M7 onto M6 above the north ends of the lanes, and at 0.25 there
# the first global route overflowed by 759 tracks on M6.
set_global_routing_layer_adjustment M2 0.25
# M3 to M5 carry no cell pins, as in the lane, so they keep the lane's reserve.
set_global_routing_layer_adjustment M3-M5 0.10
set_global_routing_layer_adjustment M6-M7 0.10
