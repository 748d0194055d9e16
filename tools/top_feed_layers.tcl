# The nets that cross a partition stay on M7, by the router's own per-net
# layer setting. The feedthrough hook sources this with $crossing set.
set_net_routing -layers M7 $crossing
