# HOLD ROUND
# The repair stage's second pass, sourced by route_repair.tcl as its edit on
# the first pass's routed database and extracted wires. The first pass
# repairs hold on estimates for the nets that it changes, and routing them
# can leave an endpoint short: with the tree balanced on the routed wires
# (run skew1, attempt 3), one scan input read -5.3 ps at FF after the first
# pass's route. repair_timing did not mend it here: it read the endpoint at
# +3.1 ps once it had estimated the nets again, changed no cell, and left
# the endpoint's net without its wire (run skew1). So
# every endpoint under the margin on the extracted wires is listed before
# any edit, and each gets a delay cell of its own in front of it where its
# setup slack allows, as the first pass does for input ports.
set paths [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 1000 -endpoint_path_count 1]
set count [hold_delay_cells $paths "Hold round" hold_round left]
puts "Hold round: [llength $paths] endpoints under $hold_margin ps, $count delay cells"
