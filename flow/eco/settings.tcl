# ECO settings

# Lower metals only: routing on M2 to M4, with V4 and above kept from the start
set eco_bottom_layer M2
set eco_top_layer M4
set eco_top_level 4

# Wire counted for each spare flop that moves its clock only because it follows a used one
set follower_cost 50.0

# A leaf with no port register is taken within this reach of a moved flop
set leaf_reach 40.0

# Threads of the router, fixed so that a run repeats exactly
set eco_threads 8

# A tapped net farther than this from its gate is repeated by a spare buffer beside it
set buffer_reach 40.0
