# rows stop short of the macros, and no sliver of a row is left between two of them
cut_rows -halo_width_x 2.0 -halo_width_y 2.0 -row_min_width 30.0
