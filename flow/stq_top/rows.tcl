# ROWS AROUND THE BANKS
# The top's rows stop 2 um short of every bank instance. The bank's own n-wells reach its edge, and
# rows that ran up to it left less than the kit's 1.8 um of p-well between the two levels' n-wells
# (NW.b1, 66 markers along u_bank1's west edge in r10).
cut_rows -halo_width_x 2.0 -halo_width_y 2.0
