# rows stop short of the macros, and no sliver of a row is left between two of them
# A cell's NWell reaches 0.24 um past its sides and 0.39 um past its top, and the
# memories' NWell reaches their outline, so NW.b1 (1.8 um) needs 2.04 um beside a
# memory and 2.19 um above or below it; 3.0 leaves room for the 0.48 um site grid.
cut_rows -halo_width_x 3.0 -halo_width_y 2.5 -row_min_width 30.0
