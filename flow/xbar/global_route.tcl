# Global routing capacity

# Reserve less of M4 to M7
# The spine is 14% full on average, but every net between the ingress and the far memories, and every row bus
# to the west tiles, crosses memory column 0, where only M6 runs east to west over the memories. With a quarter of
# each layer held back, 1,240 nets overflowed there; M2 and M3 keep the reserve for the cell pins.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.10
