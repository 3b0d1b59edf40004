# H-tree wires

# Route the tree's nets on M6 and M7, and give the two taps' nets equal length
set_net_routing -layers M6-M7 [get_nets {htree_trunk_clk htree_center_clk htree_tap_west_clk htree_tap_east_clk}]
set_net_routing -match_length 0.5 [get_nets {htree_tap_west_clk htree_tap_east_clk}]
