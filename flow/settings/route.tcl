# Routing settings

# Global routing keeps a quarter of every layer's tracks free for detailed routing
set route_adjustment 0.25
set congestion_iterations 50

# Detailed routing starts only from global routes with no overflow and a setup slack at SS of at least this, in ps
set route_start_slack -15

# Detailed routing runs alone on the machine, on this many threads, with a fixed seed
set route_threads 8
set route_seed 1
set route_iterations 64

# The routed repair aims this far past zero, in ps, for what sign-off's own extraction may differ by.
# Hold keeps 10 ps more at FF, because timed flat at the chip level a block's hold reads 4 to 6 ps worse.
set eco_setup_margin 5
set eco_hold_margin 12
