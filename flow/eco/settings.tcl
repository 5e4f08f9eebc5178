# ==================================================================
# settings.tcl
# Release 1.1 ECO settings
# ==================================================================

# I.432.1 appends the CRC-8 XORed with 0x55, so the comparator's bits
# 0, 2, 4 and 6 are inverted.
set crc_final_xor 0x55

# Cells of the change, from the kit's low-Vt set as the comparator's
set eco_inverter  INVx1_ASAP7_75t_L
set eco_fill_cell FILLERxp5_ASAP7_75t_L
