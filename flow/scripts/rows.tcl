# the kit has no tap or end cells, so rows are only cut around the macros and their keep-outs
lassign $::env(MACRO_PLACE_HALO) keepout_x keepout_y
cut_rows -halo_width_x $keepout_x -halo_width_y $keepout_y
