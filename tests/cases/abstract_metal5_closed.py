# Metal5 closed over the whole block, as a bloated abstract writes it

width, height = macro["size"]
macro["obstructions"].append(("Metal5", None, (0.0, 0.0, width, height)))
print(f"closed Metal5 over the whole block, 0 0 {width} {height}")
