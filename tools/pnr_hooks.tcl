# Router options

# Keep a buffer at every port through all repairs, since sign-off wants one at each port that switches
set_opt_config -keep_port_buffers 1

# Price speed above the default in every repair: with the default price the repairs after the tree and at global
# route stopped with setup slack left to gain (each further step cost more area than it was judged worth), and the
# routed layout then missed setup by 0.2 ns at the slow corner with maximum RC and the kit's Liberty (run r34)
set_opt_config -area_per_period 10
