# Upper layers for the repeaters' nets that still miss their slew

# The closure stage lists in closure_layer_nets the nets of its own repeaters whose slew still
# misses. The router keeps them to met3 and met4 as far as it can.
foreach name $::closure_layer_nets {
    set_net_routing -layers met3-met4 [get_nets $name]
    puts "flow: closure keeps $name to met3 and met4"
}
