# Rows around the SRAMs
# The rows stop short of each SRAM by the keep-out, which leaves its pin row room for access.
cut_rows -halo_width_x $::env(SRAM_KEEPOUT) -halo_width_y $::env(SRAM_KEEPOUT)
