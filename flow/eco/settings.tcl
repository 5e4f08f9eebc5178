# ==================================================================
# settings.tcl
# Release 1.3 ECO settings
# ==================================================================

# ------------------------------------------------------------------
# Spare cells by function
# ------------------------------------------------------------------

# Each function of the patch and the spare cells that can take it, in
# order of preference, each pin with the input that it takes. Pins left
# out stay on their tie nets: a NOR2 with one input low is an inverter
# and an AO21 with B low an AND2, and an AO22 with two pins on one
# input stands in for an AO21.
set eco_functions {
    INV  {INVx1_ASAP7_75t_L   {A 0}              NOR2x1_ASAP7_75t_L  {A 0}}
    AND2 {AND2x2_ASAP7_75t_L  {A 0 B 1}          AO21x1_ASAP7_75t_L  {A1 0 A2 1}}
    AO21 {AO21x1_ASAP7_75t_L  {A1 0 A2 1 B 2}    AO22x1_ASAP7_75t_L  {A1 0 A2 1 B1 2 B2 2}}
}

# A spare further than this from the logic it joins, in um, is taken
# only if no cell of a preferred master is nearer.
set eco_reach 60.0

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------

# The changed nets are held to M2 to M5. M6 and above carry the
# spine's crossings over the SRAM columns and the grid.
set eco_layers        M2-M5
set eco_setup_margin  0
set eco_hold_margin   0
