# Partition keep-outs

# Cut the rows a few microns clear of every partition, so that cells leave its pins reachable
cut_rows -halo_width_x 4.0 -halo_width_y 4.0

# Keep the placer out of the channels beside the partitions
# The channels stay plain. The framers' logic had spread into them, and global routing overflowed at their mouths,
# where nets from inside a channel meet the partitions' south pins. The blockages reach two rows below the partitions
# to keep the mouths open, and they are soft, so that repair buffers on the nets along a channel still find rows there.
set block [ord::get_db_block]
set core [$block getCoreArea]
set quads {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "roi_quad"} {
    lappend quads [list [[$inst getBBox] xMin] [$inst getBBox]]
  }
}
set edges [list [$core xMin]]
foreach entry [lsort -integer -index 0 $quads] {
  set box [lindex $entry 1]
  lappend edges [$box xMin] [$box xMax]
  set bottom [expr {[$box yMin] - [ord::microns_to_dbu 7.56]}]
  set top [$box yMax]
}
lappend edges [$core xMax]
foreach {left right} $edges {
  set blockage [odb::dbBlockage_create $block $left $bottom $right $top]
  $blockage setSoft
  puts [format "Keep-outs: soft blockage over the channel from x %.2f to %.2f um" \
    [ord::dbu_to_microns $left] [ord::dbu_to_microns $right]]
}

# Keep the placer out of the north band as well
# The band holds only the pixel ports' input buffers. With the channels closed, timing-driven placement moved
# slot manager gates up beside pix_sof, 1.6 mm from the rest of the unit, and a path between two of its registers
# missed by 3.75 ns. Buffers and repairs may still use the band's rows.
set blockage [odb::dbBlockage_create $block [$core xMin] $top [$core xMax] [$core yMax]]
$blockage setSoft
puts [format "Keep-outs: soft blockage over the north band from y %.2f to %.2f um" \
  [ord::dbu_to_microns $top] [ord::dbu_to_microns [$core yMax]]]
