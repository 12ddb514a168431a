# setup repair before the tree, so that placement starts from met paths
repair_timing_helper -setup
global_connect
