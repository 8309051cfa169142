# qrd_tile post-route repair against the extracted parasitics, in two rounds
source flow/qrd_tile/setup.tcl
set ::clock_tree_built 1
load_stage route
set_dont_use $dont_use

# The first round resizes and swaps some hundreds of cells, and their nets
# are rerouted, so some wires come out longer than before. On p11 the first
# round read -0.322 ns before its reroute and -0.562 ns after it, at one
# o21ai_1 now driving 78 fF, with hold -0.020 ns at fast. The second round
# repairs on the first round's own extracted wires and reroutes only what
# it touches.
eco_stage
eco_stage {} {} eco
check_electrical eco
report_stage eco
