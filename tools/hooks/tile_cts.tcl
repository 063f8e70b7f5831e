# laypnr bounds the skew of its tree, which it would otherwise spend on timing
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root -max_skew $clock_skew \
  -sink_clustering_size 24 -sink_clustering_max_diameter 30
