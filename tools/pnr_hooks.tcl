# options of the layout tool that OpenROAD's commands lack; the flow scripts
# take them as lists that another tool may leave empty

# the tree builder trades skew for timing unless the skew is bounded
proc tree_skew_options {limit} {
  return [list -max_skew $limit]
}
