# One free site on each side of every cell, kept at each legalization, leaves M1 and M2 pin access to the
# router. Without it the first routing iteration left most of its markers between abutting cells.
set cell_padding 1

proc legalize {} {
    global cell_padding
    set_placement_padding -global -left $cell_padding -right $cell_padding
    detailed_placement -max_displacement {2000 400}
}
