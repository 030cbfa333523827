# Router options

# Keep a buffer at every port through all repairs, since sign-off wants one at each port that switches
set_opt_config -keep_port_buffers 1
