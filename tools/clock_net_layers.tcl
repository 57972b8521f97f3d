# Hook of the global and detailed routing steps. The router's own set_net_routing
# keeps the listed clock nets on the clock layers. It takes net objects: given
# plain names, it set nothing and reported nothing.
set_net_routing -layers [join $::clock_trunk_layers -] [get_nets $::clock_trunk_nets]
