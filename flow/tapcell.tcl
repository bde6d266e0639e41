# Rows cut around the macros
# One row's height of keep-out at the back and side edges of every macro: a row that reaches its edge puts the
# cells' n-well 2.2 um from the macro's own, against the kit's 1.8 um between n-wells of different nets (NW.b1,
# 521 markers in run s1). The pin edges keep their 40 um placement blockage as well.
cut_rows -halo_width_x 3.84 -halo_width_y 3.78
