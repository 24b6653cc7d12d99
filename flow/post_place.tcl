# Placement ends with a setup repair of the worst paths, so that the placed database
# carries the slack that the clock tree stage starts from. The total is left to the repair
# after the tree, because a full pass here ran past a quarter of an hour on the filter bank.
estimate_parasitics -placement
repair_timing_helper -setup -repair_tns 10 -max_iterations 1500
detailed_placement

# cells added since the power grid was built
global_connect
