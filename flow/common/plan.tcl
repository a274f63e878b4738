# Block plan shared by both levels (um)

# Partitions stand in two rows of four. Across the block: an edge strip, column 0, a plain
# channel, column 1, the centre bay, column 2, a plain channel, column 3, an edge strip.
set plan_columns 4
set plan_edge_strip_x 10.0
set plan_channel 12.0
set plan_centre_bay 64.0

# Up the block: an edge strip, the south row, the spine, the north row, an edge strip.
set plan_rows 2
set plan_edge_strip_y 6.0
set plan_spine 24.0

set plan_aspect 2.0

# Monitor keep-out at the centre of the south edge
set plan_keepout_width 60.0
set plan_keepout_height 40.0

# Partition width for a given height, such that the block comes out at the plan's aspect ratio
proc plan_partition_width {height} {
  global plan_columns plan_edge_strip_x plan_channel plan_centre_bay
  global plan_rows plan_edge_strip_y plan_spine plan_aspect
  set block_height [expr {$plan_rows * $height + $plan_spine + 2 * $plan_edge_strip_y}]
  set fixed_x [expr {2 * $plan_edge_strip_x + 2 * $plan_channel + $plan_centre_bay}]
  return [expr {($plan_aspect * $block_height - $fixed_x) / $plan_columns}]
}
