# ROWS AROUND THE BANKS
# The top's rows stop 3 um short of every bank instance. The n-wells of the bank's edge cells reach
# 0.24 um beyond its outline, and the kit asks 1.8 um of p-well between n-wells of different nets
# (NW.b1, 66 markers along u_bank1's west edge in r10, with rows 2 um short and with none).
cut_rows -halo_width_x 3.0 -halo_width_y 3.0
