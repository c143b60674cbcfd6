# Placement finish

# Connect the supply pins of the cells that placement added, such as the
# repair buffers, to the grid by the rules that the grid step stored.
global_connect
