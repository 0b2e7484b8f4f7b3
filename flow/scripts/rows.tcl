# The kit has no tap or end cap cells, so only the rows under the SRAMs are
# cut. The halo keeps cells off the pin edge for the escapes.
cut_rows -halo_width_x $::env(MACRO_HALO_X) -halo_width_y $::env(MACRO_HALO_Y)
