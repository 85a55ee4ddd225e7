# Lane rows

# Cut the rows around the macros with a halo, and drop the short pieces left in the gap at mid-x, which
# stays clear for the clock.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width 30
