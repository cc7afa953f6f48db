# Placement

# Signal layers (M8 and M9 carry only the supply mesh)
set signal_layers M2-M7
set place_density 0.62
set place_seed 1
