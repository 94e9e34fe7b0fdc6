# Rows cut around the macros
# A 4 um halo keeps cells off the macro edges, which leaves the SRAM pins room for access on Metal2 and Metal3.
cut_rows -halo_width_x 4.0 -halo_width_y 4.0
