# Standard cell moved right by one site

site = 0.48
moved = None
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("sg13g2_") and not name.startswith(("sg13g2_fill", "sg13g2_decap")):
        moved = instance
        break
origin = moved.trans.disp * layout.dbu
moved.transform(pya.Trans(pya.Vector(int(round(site / layout.dbu)), 0)))
print(f"moved {moved.cell.name} at ({origin.x:.2f}, {origin.y:.2f}) um right by {site} um")
