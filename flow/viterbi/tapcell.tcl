# ROWS
# A 10 um keep-out above and below each SRAM leaves its pins room for access
# and for the tie cells that repair_tie_fanout puts beside them.
cut_rows -halo_width_x 5 -halo_width_y 10
