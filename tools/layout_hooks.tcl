# Router options beyond OpenROAD's

# Bound the tree's skew, which laypnr's tree builder would otherwise spend on data paths
set tree_options {-max_skew 40}
