# Poly rectangle added in a corner of the die, clear of every cell

gate_poly = layout.layer(5, 0)
box = pya.DBox(1.0, 1.0, 1.5, 1.5)
top.shapes(gate_poly).insert(box)
print(f"added a GatPoly.drawing 5/0 rectangle {box} um")
