# Rows stop at the macros' keep-outs, and the kit has no tap or end cells
cut_rows -halo_width_x 10 -halo_width_y 10 -row_min_width 20
