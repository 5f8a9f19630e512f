# Router options beyond OpenROAD's

# Bound the tree's skew, which laypnr's tree builder would otherwise spend on data paths,
# and let its leaves take 40 ps of slew at SS, which is about 30 ps at the typical corner
set tree_options {-max_skew 40 -max_slew 40}
