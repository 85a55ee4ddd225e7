# Top rows

# Cut the rows under the lanes, with a small halo, and keep those in the channels for the trunk's
# repeaters. The 15 um pieces left west of the lanes go, since no supply strap crosses them.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width 20
