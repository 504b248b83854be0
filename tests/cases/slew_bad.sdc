# A slew limit of 0.2 ns on every pin, which many nets of the final database miss
set_max_transition 0.2 [current_design]
