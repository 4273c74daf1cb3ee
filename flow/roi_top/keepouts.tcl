# Partition keep-outs

# Cut the rows a few microns clear of every partition, so that cells leave its pins reachable
cut_rows -halo_width_x 4.0 -halo_width_y 4.0
