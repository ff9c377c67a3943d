# Rows and SRAM keep-outs
# The kit needs no tap cells. Rows stop 20 um short of every SRAM, which makes
# its halo toward the logic, and the gaps between SRAMs of a row lie inside
# those halos. A hard placement blockage would do the same for detailed
# placement, but the global placer then counts every blockage into each fence
# and diverges, so the rows themselves are cut.
cut_rows -halo_width_x 20 -halo_width_y 20
