source $::env(LAYOUT_OUTLINE).tcl

# no rows within the srams' halos, so that no cell can sit there
cut_rows -halo_width_x $::outline(halo) -halo_width_y $::outline(halo)
