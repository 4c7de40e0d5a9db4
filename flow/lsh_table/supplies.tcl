# Supply connections

# Connect the supply pins of cells added since the grid was built
# The flow joins new buffers to VDD and VSS only at its last stage, which leaves every stage in
# between with floating supply pins.
global_connect
