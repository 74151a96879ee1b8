# Routing settings of mud_part

export ROUTING_LAYER_ADJUSTMENT = 0.3
