# Placement rows

# Cut the rows under every macro and its halo
# The plain channel between the partition columns is two halos wide, so it keeps no rows at all.
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)
