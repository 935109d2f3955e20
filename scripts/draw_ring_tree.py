#!/usr/bin/env python3
"""Draw the ring_clk trees of both layouts as an ImageMagick MVG file and render it to PNG."""
import subprocess
import sys

FONT = "/usr/share/fonts/truetype/dejavu/DejaVuSans.ttf"
LEVEL_COLOURS = ["#000000", "#fdd49e", "#fdbb84", "#fc8d59", "#e34a33", "#b30000", "#7a0177", "#49006a", "#25003a"]
GROUP_COLOURS = {"ring": "#1060ff", "config": "#00a040", "status": "#00c8d8", "reset": "#000000", "spare": "#ff00ff", "other": "#808080"}


def read_layout(folder):
    geometry = {"macros": []}
    for line in open(f"{folder}/geometry.txt"):
        words = line.split()
        if words[0] in ("die", "core"):
            geometry[words[0]] = [float(value) for value in words[1:5]]
        elif words[0] == "macro":
            geometry["macros"].append([float(value) for value in words[3:7]])
        elif words[0] == "port":
            geometry[words[1]] = (float(words[2]), float(words[3]))
    nets = []
    for line in open(f"{folder}/nets.txt"):
        if line.startswith("#"):
            continue
        words = line.split()
        level = int(words[0])
        driver = (float(words[6]), float(words[7]))
        loads = [float(value) for value in words[8:]]
        nets.append((level, words[2], driver, list(zip(loads[0::2], loads[1::2]))))
    nodes = []
    for line in open(f"{folder}/nodes.txt"):
        if line.startswith("#"):
            continue
        words = line.split()
        nodes.append((words[1], words[2], float(words[3]), float(words[4])))
    sinks = []
    for line in open(f"{folder}/sinks.txt"):
        if line.startswith("#"):
            continue
        words = line.split()
        sinks.append((words[2], float(words[3]), float(words[4])))
    return geometry, nets, nodes, sinks


def panel(draw, layout, window, origin, scale, title, detail):
    geometry, nets, nodes, sinks = layout
    x0, y0, x1, y1 = window
    left, top = origin

    def point(x, y):
        return left + (x - x0) * scale, top + (y1 - y) * scale

    width = (x1 - x0) * scale
    height = (y1 - y0) * scale
    draw.append(f"push graphic-context")
    draw.append(f"viewbox 0 0 10000 10000")
    draw.append(f"clip-path panel{int(left)}")
    draw.append("pop graphic-context")
    draw.append(f"stroke none fill '#f4f4f4' rectangle {left},{top} {left + width},{top + height}")
    core = geometry["core"]
    cx0, cy1 = point(max(core[0], x0), min(core[3], y1))
    cx1, cy0 = point(min(core[2], x1), max(core[1], y0))
    draw.append(f"stroke '#606060' stroke-width 1 fill white rectangle {cx0},{cy1} {cx1},{cy0}")
    for mx0, my0, mx1, my1 in geometry["macros"]:
        if mx1 < x0 or mx0 > x1 or my1 < y0 or my0 > y1:
            continue
        px0, py1 = point(max(mx0, x0), min(my1, y1))
        px1, py0 = point(min(mx1, x1), max(my0, y0))
        draw.append(f"stroke '#909090' stroke-width 1 fill '#d8d8d8' rectangle {px0},{py1} {px1},{py0}")

    def inside(x, y):
        return x0 <= x <= x1 and y0 <= y <= y1

    # Draw the nets from driver to loads, the gated branches thin
    for level, driver_name, driver, loads in sorted(nets, key=lambda net: net[0]):
        colour = LEVEL_COLOURS[min(level, len(LEVEL_COLOURS) - 1)]
        thin = "branch" in driver_name or "_gate" in driver_name
        stroke = 0.6 if thin else (1.2 if detail else 0.8)
        for load in loads:
            if not (inside(*driver) or inside(*load)):
                continue
            ax, ay = point(*driver)
            bx, by = point(*load)
            draw.append(f"stroke '{colour}' stroke-width {stroke} line {ax:.1f},{ay:.1f} {bx:.1f},{by:.1f}")
    for group, x, y in sinks:
        if inside(x, y):
            px, py = point(x, y)
            radius = 2.0 if detail else 1.0
            draw.append(f"stroke none fill '{GROUP_COLOURS[group]}' circle {px:.1f},{py:.1f} {px + radius:.1f},{py:.1f}")
    for name, master, x, y in nodes:
        if not inside(x, y) or "antenna" in master:
            continue
        px, py = point(x, y)
        size = {"sg13g2_buf_2": 1.5, "sg13g2_buf_4": 2.0, "sg13g2_buf_8": 3.0, "sg13g2_buf_16": 4.0}.get(master, 2.0)
        if not detail:
            size *= 0.6
        fill = "white" if master == "sg13g2_slgcp_1" else "black"
        if "branch" in name:
            continue
        draw.append(f"stroke black stroke-width 0.8 fill {fill} rectangle {px - size:.1f},{py - size:.1f} {px + size:.1f},{py + size:.1f}")
    port_x, port_y = geometry["ring_clk"]
    px, py = point(port_x, min(port_y, y1))
    draw.append(f"stroke black stroke-width 1 fill yellow polygon {px - 6:.1f},{py - 2:.1f} {px + 6:.1f},{py - 2:.1f} {px:.1f},{py + 9:.1f}")
    draw.append(f"stroke none fill black font '{FONT}' font-size 13 text {left},{top - 6} '{title}'")
    draw.append(f"stroke '#404040' stroke-width 1 fill none rectangle {left},{top} {left + width},{top + height}")


def main():
    old = read_layout(sys.argv[1])
    new = read_layout(sys.argv[2])
    output = sys.argv[3]
    draw = []
    zoom = (0.0, 740.0, 300.0, 1342.0)
    whole = new[0]["die"]
    whole_scale = 0.26
    zoom_scale = 1.25
    margin = 24
    whole_width = (whole[2] - whole[0]) * whole_scale
    zoom_width = (zoom[2] - zoom[0]) * zoom_scale
    zoom_height = (zoom[3] - zoom[1]) * zoom_scale
    canvas_width = int(margin * 4 + whole_width + 2 * zoom_width)
    canvas_height = int(margin * 2 + zoom_height + 10)
    panel(draw, new, whole, (margin, margin), whole_scale, "release layout (r37), whole block", False)
    zx0, zy1 = margin + (zoom[0] - whole[0]) * whole_scale, margin + (whole[3] - zoom[3]) * whole_scale
    zx1, zy0 = margin + (zoom[2] - whole[0]) * whole_scale, margin + (whole[3] - zoom[1]) * whole_scale
    draw.append(f"stroke '#e08000' stroke-width 1.5 fill none rectangle {zx0:.1f},{zy1:.1f} {zx1:.1f},{zy0:.1f}")
    left = margin * 2 + whole_width
    panel(draw, old, zoom, (left, margin), zoom_scale, "groundwork base (r34), west strip", True)
    panel(draw, new, zoom, (left + zoom_width + margin, margin), zoom_scale, "release (r37), west strip", True)

    # Legend under the whole block
    y = margin + (whole[3] - whole[1]) * whole_scale + 30
    draw.append(f"stroke none fill black font '{FONT}' font-size 12 text {margin},{y} 'net colour: level from the port'")
    for level, colour in enumerate(LEVEL_COLOURS):
        x = margin + 10 + level * 40
        draw.append(f"stroke '{colour}' stroke-width 3 line {x},{y + 14} {x + 26},{y + 14}")
        draw.append(f"stroke none fill black font-size 11 text {x + 8},{y + 30} '{level}'")
    y += 56
    draw.append(f"stroke none fill black font-size 12 text {margin},{y} 'sinks:'")
    for index, (group, colour) in enumerate(list(GROUP_COLOURS.items())[:5]):
        x = margin + 50 + index * 80
        draw.append(f"stroke none fill '{colour}' circle {x},{y - 4} {x + 4},{y - 4}")
        draw.append(f"stroke none fill black font-size 12 text {x + 8},{y} '{group}'")
    y += 24
    draw.append(f"stroke none fill black font-size 12 text {margin},{y} 'black squares: tree buffers by size; white: clock gates;'")
    draw.append(f"stroke none fill black font-size 12 text {margin},{y + 18} 'yellow: ring_clk port; grey: macros'")
    draw = [line for line in draw if "clip-path" not in line and "viewbox" not in line and "graphic-context" not in line]
    mvg = output.replace(".png", ".mvg")
    with open(mvg, "w") as handle:
        handle.write(f"viewbox 0 0 {canvas_width} {canvas_height}\n")
        handle.write("\n".join(draw) + "\n")
    draw = [line.replace("font-size", f"font '{FONT}' font-size") if "font-size" in line and "font '" not in line else line
            for line in draw]
    arguments = []
    for start in range(0, len(draw), 400):
        arguments += ["-draw", "\n".join(draw[start:start + 400])]
    subprocess.run(["convert", "-size", f"{canvas_width}x{canvas_height}", "xc:white", *arguments,
                    "-colors", "32", "-strip", output], check=True)
    print(f"draw: wrote {output}")


main()
