# Metal5 fill box across a reserved track

track_y = 0.42 + 1.26 * 500
box = pya.DBox(100.0, track_y - 0.5, 102.0, track_y + 0.5)
top.shapes(layout.layer(67, 22)).insert(box)
print(f"placed a Metal5 fill box {box} on the track at y = {track_y:.2f} um")
