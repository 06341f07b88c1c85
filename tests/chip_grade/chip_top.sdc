# Chip top constraints

# core_clk
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# ctl_clk
# The control clock is the core clock divided by two with its rising edges aligned, so both start at 0 and the
# paths between them are timed.
create_clock -name ctl_clk -period 2000 [get_ports ctl_clk]
set_clock_uncertainty -setup 60 [get_clocks ctl_clk]
set_clock_uncertainty -hold 10 [get_clocks ctl_clk]

# ring_clk
# The ring has no connection to the engine, so no path crosses between ring_clk and the other clocks.
create_clock -name ring_clk -period 909.1 [get_ports ring_clk]
set_clock_uncertainty -setup 27.3 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [get_clocks ring_clk]

# Propagate the clock buffers
set_propagated_clock [all_clocks]

# Drive the clock ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
