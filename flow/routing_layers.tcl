# layer capacity
# Only met1 and met2 keep a little capacity back for pin access. Deeper cuts left overflow at the
# corners of the macro channels, where the real tracks were still free, and detailed routing
# takes under half a minute even without them.
set_routing_layers -signal met1-met4 -clock met1-met4
set_global_routing_layer_adjustment met1 0.10
set_global_routing_layer_adjustment met2 0.05
set_global_routing_layer_adjustment met3 0.0
set_global_routing_layer_adjustment met4 0.0
