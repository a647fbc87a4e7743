# Rows cut around the macros

cut_rows -halo_width_x $::env(HSD_MACRO_HALO) -halo_width_y $::env(HSD_MACRO_HALO)
