# Thirty-odd point wires run from the converter, north of bank 3, to the east
# output registers, down the 10 um margin between bank 3 and the die edge.
# With 15% of Metal4 held back, one edge there stayed one track over the
# router's capacity (with free tracks left) after every pass, and a share of
# the margin held for the gap between the upper banks left ten edges over.
# With 10% held back the route has no overflow.
set metal4_adjustment 0.10
source flow/route_global.tcl
