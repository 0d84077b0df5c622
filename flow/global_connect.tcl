# Supply connections of added cells

# Join the supply pins of every cell that placement, port buffering, repair
# and scan stitching added after the power grid was built
global_connect
