# EXTRA ROUTER PASSES
# The first call stops once its count of violations no longer falls, and a
# further call goes on from its wires. On the frozen RTL the first call left
# 63 violations at three crowded spots between the bank pairs.
set passes 0
while { [detailed_route_num_drvs] > 0 && $passes < 3 } {
  detailed_route {*}$::all_args
  incr passes
}
