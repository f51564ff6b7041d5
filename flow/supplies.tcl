# Cells added since the power grid (repair and scan port buffers) join VDD and VSS
global_connect
