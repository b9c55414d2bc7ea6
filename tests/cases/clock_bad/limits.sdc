# Clock-path transition limit for the bad layout's clock-slew case (ps)
set_max_transition 60 -clock_path [all_clocks]
