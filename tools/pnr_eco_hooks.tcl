# Router options for the timing ECO on the routed layout

# Price speed above the default: on the extracted layout the repair took back every step for its area
# (1% of the period was worth 2.7% of area at that slack) while 21% of the cell area was free
set_opt_config -area_per_period 20
