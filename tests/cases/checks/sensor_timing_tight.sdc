# Two sensor paths made to fail: ctrl[3] gets 0.5 ns and reading[5] must take 9 ns.
set_max_delay 500 -to [get_pins {u_sensor/ctrl[3]}]
set_min_delay 9000 -through [get_pins {u_sensor/reading[5]}]
