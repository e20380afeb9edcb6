# ------------------------------------------------------------------
# placement_image.py   placement picture from a DEF, cells by unit
# ------------------------------------------------------------------

# Needs KLayout's Python module ($PYTHON_EXE on the team's machines).
#   placement_image.py DEF PNG LEF...

import re
import sys

import klayout.db as kdb
import klayout.lay as klay

# Unit colours, matched on the start of the instance name
UNITS = [
    ("u_front.u_ingress",        "#1f77b4"),
    ("u_front.u_sorter",         "#4a9be0"),
    ("u_front.u_merger",         "#17becf"),
    ("u_front.u_dedup",          "#aec7e8"),
    ("u_front.u_map",            "#9edae5"),
    ("u_front",                  "#6baed6"),
    ("u_back.u_translation",     "#ff7f0e"),
    ("u_back.u_staging",         "#bcbd22"),
    ("u_back.u_adder_array",     "#d62728"),
    ("u_back.u_drain",           "#2ca02c"),
    ("u_back.u_grad_ingress",    "#98df8a"),
    ("u_back",                   "#ff9896"),
    ("u_ahb_slave",              "#9467bd"),
    ("u_control",                "#8c564b"),
    ("u_status_xfer",            "#c5b0d5"),
]
CLOCK_COLOUR = "#000080"
HOLD_COLOUR = "#e377c2"
OTHER_COLOUR = "#7f7f7f"
MACRO_COLOUR = "#404040"
PIN_COLOUR = "#000000"
TAP_COLOUR = "#d0d0d0"


def macro_sizes(lef_paths):
    sizes, name = {}, None
    for path in lef_paths:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                elif name and words[:1] == ["CLASS"]:
                    sizes.setdefault(name + ":class", words[1])
    return sizes


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if components is None:
        raise SystemExit("placement_image: no COMPONENTS section")
    placed = []
    pattern = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.S)
    for entry in components.group(1).split(";"):
        match = pattern.search(entry)
        if match:
            name, master, x, y, orient = match.groups()
            placed.append((name.replace("\\", ""), master, int(x), int(y), orient))
    pins = []
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if section:
        for entry in section.group(1).split(";\n"):
            where = re.search(r"PLACED \( (-?\d+) (-?\d+) \)", entry)
            if where:
                pins.append((int(where.group(1)), int(where.group(2))))
    return units, die, placed, pins


def main():
    if len(sys.argv) < 4:
        raise SystemExit("usage: placement_image.py DEF PNG LEF...")
    def_path, png_path, lef_paths = sys.argv[1], sys.argv[2], sys.argv[3:]
    sizes = macro_sizes(lef_paths)
    units, die, placed, pins = read_def(def_path)

    layout = kdb.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("placement")
    layers = {}

    def layer(colour):
        if colour not in layers:
            layers[colour] = layout.layer(len(layers) + 1, 0)
        return layers[colour]

    top.shapes(layer("#ffffff")).insert(kdb.Box(*die))
    missing = set()
    for name, master, x, y, orient in placed:
        # Fill and decap cells would hide the logic under them
        if master.startswith(("FILLER", "DECAP")):
            continue
        if master not in sizes:
            missing.add(master)
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = kdb.Box(x, y, x + round(width * units), y + round(height * units))
        kind = sizes.get(master + ":class")
        if kind == "BLOCK":
            colour = MACRO_COLOUR
        elif master.startswith("TAPCELL"):
            colour = TAP_COLOUR
        elif name.startswith(("clkbuf", "clkload", "clock_root", "clock_tap")):
            colour = CLOCK_COLOUR
        elif name.startswith("hold"):
            colour = HOLD_COLOUR
        else:
            colour = next((c for prefix, c in UNITS if name.startswith(prefix)), OTHER_COLOUR)
        top.shapes(layer(colour)).insert(box)
    if missing:
        raise SystemExit(f"placement_image: no LEF size for {sorted(missing)[:5]}")
    # Legend east of the die
    step = round(4.0 * units)
    x0 = die[2] + round(6.0 * units)
    y0 = die[3] - step
    legend = UNITS + [("clock tree", CLOCK_COLOUR), ("hold buffers", HOLD_COLOUR), ("other", OTHER_COLOUR),
                      ("macro", MACRO_COLOUR), ("tap", TAP_COLOUR)]
    top.shapes(layer("#ffffff")).insert(kdb.Box(x0, die[1], x0 + round(50.0 * units), die[3]))
    for row, (label, colour) in enumerate(legend):
        y = y0 - row * step
        top.shapes(layer(colour)).insert(kdb.Box(x0, y, x0 + step * 3 // 4, y + step * 3 // 4))
        top.shapes(layer(PIN_COLOUR)).insert(kdb.Text(label, kdb.Trans(x0 + step, y)))

    pin_size = round(0.6 * units)
    for x, y in pins:
        top.shapes(layer(PIN_COLOUR)).insert(kdb.Box(x - pin_size, y - pin_size, x + pin_size, y + pin_size))

    view = klay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("default-text-size", "2.0")
    index = view.show_layout(layout, False)
    for colour, layer_index in layers.items():
        props = klay.LayerPropertiesNode()
        props.source_layer_index = layer_index
        props.source_cellview = index
        props.fill_color = int(colour[1:], 16)
        props.frame_color = int(colour[1:], 16) if colour != "#ffffff" else 0x000000
        props.dither_pattern = 0
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_fit()
    view.save_image(png_path, 2400, 1000)
    print(f"placement_image: {len(placed)} instances, {len(pins)} pins -> {png_path}")


main()
