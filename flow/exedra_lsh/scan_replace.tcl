# Top scan flop replacement

# Swap every flop for its scan twin
# This runs ahead of the floorplan script, so that the broadcast region is sized for the scan
# flops, and long before the power grid, because scan_replace crashes on IHP once the grid exists.
scan_replace
