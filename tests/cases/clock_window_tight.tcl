# Clock report with a port window too tight to meet

# Narrow the window to 1 ps, far below the skew of any built tree
set port_window_share 0.0
set port_window_least 1.0
