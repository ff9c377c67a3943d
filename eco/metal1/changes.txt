# Metal revision 1: REVISION bit 0 reads 1
# The bit's tie-low cell, u_registers/u_revision.g_bit\[0\].g_low.u_tie,
# drives u_registers/revision\[0\] into one input of the read mux's AND gate
# (a21oi A1 & A2). That pin moves to a spare buffer whose input is tied high
# by its cluster's spare tie-high. The tie-high stays on a short net inside
# its cluster and the buffer drives the long wire to the gate.
#
# Cluster spare_058 is the nearest one with a free buffer and tie-high, 68.5 um
# from the pin on run 019's database (66 um on run 018's); the next, spare_075,
# is 128.6 um away (make metal-eco-spares METAL_ECO_PIN='u_registers/_1218_/A2').
# The names hold for those placements: on another run's database, repeat that
# query and make metal-eco-check before the stage.

# Read mux pin of bit 0
disconnect u_registers/_1218_/A2
connect u_registers/_1218_/A2 metal1_revision_0

# Spare buffer
disconnect spare_058_buf_0/A
connect spare_058_buf_0/A metal1_revision_0_high
connect spare_058_buf_0/X metal1_revision_0

# Spare tie-high
connect spare_058_tiehi_0/L_HI metal1_revision_0_high
