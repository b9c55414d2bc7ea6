# A timing model written in ps but declared in ns, so every arc is a thousand times too long.
# expect: negative max slack
s/time_unit : "1ps";/time_unit : "1ns";/
