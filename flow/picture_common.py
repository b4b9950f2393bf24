# ============================================================================
# picture_common.py
# DEF reading and drawing for the layout pictures
# ============================================================================

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

SRAMS = ("RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_1P_512x16_c2_bm_bist")

# Macro labels, long and short
MACRO_NAMES = (
    (re.compile(r"^u_profile_mem[./]u_ram(\d+)[./]u_macro$"), "profile {}", "prof {}"),
    (re.compile(r"^u_capture_mem[./]u_ram(\d+)[./]u_macro$"), "capture {}", "capt {}"),
    (re.compile(r"^u_ref_mem[./]u_ram(\d+)[./]u_macro$"), "reference {}", "ref {}"),
)


def fail(message):
    print("ERROR:", message, file=sys.stderr)
    sys.exit(1)


def run_file_name(stem, run):
    if not re.fullmatch(r"[A-Za-z0-9_]+", run):
        fail(f"run name {run!r} must be letters, digits or underscores")
    return f"{stem}_run{run}.png"


# ============================================================================
# LEF
# ============================================================================

class Master:
    def __init__(self, name):
        self.name = name
        self.width = 0.0
        self.height = 0.0
        self.block = False
        self.directions = {}
        self.pin_centres = {}


def platform_dir():
    return os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")


def layer_directions():
    """Preferred direction of each routing layer of the technology LEF."""
    directions = {}
    layer = None
    with open(os.path.join(platform_dir(), "lef", "sg13g2_tech.lef")) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "LAYER":
                layer = words[1]
            elif layer and len(words) >= 2 and words[0] == "DIRECTION":
                directions[layer] = words[1]
            elif layer and words[:2] == ["END", layer]:
                layer = None
    return directions


def lef_files():
    platform = platform_dir()
    sram_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    files = [os.path.join(platform, "lef", "sg13g2_stdcell.lef")]
    files += [os.path.join(sram_dir, sram + ".lef") for sram in SRAMS]
    return files


def read_lef(files=None):
    masters = {}
    for path in files or lef_files():
        master = pin = None
        in_port = False
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                keyword = words[0]
                if keyword == "MACRO":
                    master = masters[words[1]] = Master(words[1])
                elif master is None:
                    continue
                elif keyword == "CLASS" and pin is None:
                    master.block = words[1] == "BLOCK"
                elif keyword == "SIZE":
                    master.width, master.height = float(words[1]), float(words[3])
                elif keyword == "PIN":
                    pin = words[1]
                elif keyword == "DIRECTION" and pin:
                    master.directions[pin] = words[1]
                elif keyword == "PORT":
                    in_port = True
                elif keyword == "RECT" and in_port and pin not in master.pin_centres:
                    x1, y1, x2, y2 = (float(word) for word in words[1:5])
                    master.pin_centres[pin] = ((x1 + x2) / 2, (y1 + y2) / 2)
                elif keyword == "END" and len(words) == 1:
                    in_port = False
                elif keyword == "END" and words[1] == pin:
                    pin = None
                elif keyword == "END" and words[1] == master.name:
                    master = None
    return masters


# ============================================================================
# DEF
# ============================================================================

class Component:
    __slots__ = ("name", "master", "x", "y", "orient")

    def __init__(self, name, master, x, y, orient):
        self.name, self.master, self.x, self.y, self.orient = name, master, x, y, orient


class Net:
    __slots__ = ("name", "pins", "use", "segments")

    def __init__(self, name, pins, use):
        self.name, self.pins, self.use, self.segments = name, pins, use, []


class Design:
    def __init__(self, masters):
        self.masters = masters
        self.dbu = 1000.0
        self.die = None
        self.components = {}
        self.ports = {}
        self.nets = {}

    def box(self, component):
        """Placed outline in um."""
        master = self.masters[component.master]
        width, height = master.width, master.height
        if component.orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return db.DBox(component.x, component.y, component.x + width, component.y + height)

    def pin_point(self, component, pin):
        """Centre of a pin's first shape in um, or the cell centre."""
        master = self.masters[component.master]
        if pin not in master.pin_centres:
            return self.box(component).center()
        px, py = master.pin_centres[pin]
        width, height = master.width, master.height
        flips = {"N": (px, py), "FS": (px, height - py), "S": (width - px, height - py), "FN": (width - px, py)}
        if component.orient not in flips:
            return self.box(component).center()
        dx, dy = flips[component.orient]
        return db.DPoint(component.x + dx, component.y + dy)


def statements(lines):
    """DEF statements of a section as token lists, one per '- NAME ... ;'."""
    tokens = []
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "END":
            return
        tokens.extend(words)
        if words[-1] == ";":
            yield tokens
            tokens = []


def route_segments(tokens, scale):
    """Wire segments of a net's routing as (layer, x1, y1, x2, y2) in um."""
    segments = []
    layer = None
    last = None
    index = 0
    while index < len(tokens):
        word = tokens[index]
        if word in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"):
            layer = tokens[index + 1]
            last = None
            index += 2
            continue
        if word == "RECT":
            index += 7
            continue
        if word == "VIRTUAL":
            last = None
            index += 1
            continue
        if word == "(" and layer:
            end = tokens.index(")", index)
            x, y = tokens[index + 1], tokens[index + 2]
            x = last[0] if x == "*" else int(x) / scale
            y = last[1] if y == "*" else int(y) / scale
            if last is not None and (x, y) != last:
                segments.append((layer, last[0], last[1], x, y))
            last = (x, y)
            index = end + 1
            continue
        if word == "+":
            layer = None
        index += 1
    return segments


def read_def(path, masters, nets=False, routed=None):
    """Components and ports, and with nets the connections of every net.

    routed(name, use) tells which nets also get their wire segments.
    """
    design = Design(masters)
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "UNITS":
                design.dbu = float(words[3])
            elif keyword == "DIEAREA":
                numbers = [int(word) / design.dbu for word in words if re.fullmatch(r"-?\d+", word)]
                design.die = db.DBox(numbers[0], numbers[1], numbers[2], numbers[3])
            elif keyword == "COMPONENTS":
                for tokens in statements(lines):
                    for place in ("PLACED", "FIXED", "COVER"):
                        if place in tokens:
                            at = tokens.index(place)
                            x, y = int(tokens[at + 2]) / design.dbu, int(tokens[at + 3]) / design.dbu
                            design.components[tokens[1]] = Component(tokens[1], tokens[2], x, y, tokens[at + 5])
                            break
            elif keyword == "PINS":
                for tokens in statements(lines):
                    for place in ("PLACED", "FIXED", "COVER"):
                        if place in tokens:
                            at = tokens.index(place)
                            design.ports[tokens[1]] = db.DPoint(int(tokens[at + 2]) / design.dbu,
                                                                int(tokens[at + 3]) / design.dbu)
            elif keyword == "NETS" and nets:
                read_nets(design, lines, routed)
    if design.die is None:
        fail(f"{path} has no DIEAREA")
    if not design.components:
        fail(f"{path} has no placed components")
    missing = {component.master for component in design.components.values()} - set(masters)
    if missing:
        fail(f"{path} uses masters that the LEF files lack: {' '.join(sorted(missing))}")
    return design


def read_nets(design, lines, routed):
    for tokens in statements(lines):
        name = tokens[1]
        pins = []
        index = 2
        while index < len(tokens) and tokens[index] == "(":
            pins.append((tokens[index + 1], tokens[index + 2]))
            index += 4
        use = "SIGNAL"
        if "USE" in tokens[index:index + 40]:
            use = tokens[tokens.index("USE", index) + 1]
        net = design.nets[name] = Net(name, pins, use)
        if routed and routed(name, use):
            net.segments = route_segments(tokens[index:], design.dbu)


def macro_label(name, short=False):
    for pattern, label, short_label in MACRO_NAMES:
        match = pattern.match(name)
        if match:
            return (short_label if short else label).format(match.group(1))
    return name


# ============================================================================
# Drawing
# ============================================================================

# Pixel width of a character of the view's font at font size 1, rounded up
CHARACTER_WIDTH = 10


class Canvas:
    """A picture drawn as shapes on layers and saved through a layout view.

    Coordinates are in um. Layers are painted in the order of style() calls,
    so a later style lies on top, and text lies above them all.
    """

    def __init__(self, frame, width):
        self.frame = frame
        self.width = width
        self.height = int(round(width * frame.height() / frame.width()))
        self.um_per_px = frame.width() / width
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("PICTURE")
        self.styles = {}
        self.order = []
        self.texts = self.top.shapes(self.layout.layer(0, 0))

    def style(self, name, fill, frame=None, pattern=0, line=1):
        layer = self.layout.layer(len(self.order) + 1, 0)
        self.styles[name] = layer
        self.order.append((layer, fill, fill if frame is None else frame, pattern, line))
        return name

    def shapes(self, style):
        return self.top.shapes(self.styles[style])

    def box(self, style, box):
        self.shapes(style).insert(box)

    def region(self, style, boxes):
        region = db.Region()
        for box in boxes:
            region.insert(box.to_itype(self.layout.dbu))
        region.merge()
        self.shapes(style).insert(region)

    def line(self, style, points, width_px=1.0):
        width = width_px * self.um_per_px
        self.shapes(style).insert(db.DPath([db.DPoint(*point) for point in points], width))

    def text(self, x, y, string, align="left"):
        text = db.DText(string, db.DTrans(db.DVector(x, y)))
        text.halign = {"left": db.HAlign.HAlignLeft, "center": db.HAlign.HAlignCenter}[align]
        text.valign = db.VAlign.VAlignCenter
        self.texts.insert(text)

    def px(self, pixels):
        return pixels * self.um_per_px

    def save(self, path):
        view = lay.LayoutView()
        view.show_layout(self.layout, False)
        view.clear_layers()
        for layer, fill, frame, pattern, line in self.order:
            properties = lay.LayerProperties()
            properties.source_layer_index = layer
            properties.source_cellview = 0
            properties.fill_color = fill
            properties.frame_color = frame
            properties.dither_pattern = pattern
            properties.width = line
            view.insert_layer(view.end_layers(), properties)

        # Text takes the view's text colour. Its layer is drawn in white,
        # because the view marks every text origin with a dot in the layer's
        # frame colour.
        properties = lay.LayerProperties()
        properties.source_layer_index = self.layout.layer(0, 0)
        properties.source_cellview = 0
        properties.fill_color = properties.frame_color = 0xffffff
        properties.dither_pattern = 1
        view.insert_layer(view.end_layers(), properties)
        view.set_config("text-color", "#000000")
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "true")
        view.set_config("default-font-size", "1")
        view.max_hier()
        os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
        view.save_image_with_options(path, self.width, self.height, 0, 2, 0, self.frame, False)
        if not os.path.exists(path) or os.path.getsize(path) == 0:
            fail(f"no picture written to {path}")
        print(f"wrote {path} ({self.width} x {self.height} px, {os.path.getsize(path) // 1024} kB)")


def draw_outline(canvas, design, filled=True):
    """Die outline and the macros as labelled boxes, on top of what is drawn before."""
    canvas.style("die", 0xffffff, 0x000000, pattern=1)
    if filled:
        canvas.style("macro", 0xe4e4e4, 0x404040)
    else:
        canvas.style("macro", 0xffffff, 0x000000, pattern=1, line=2)
    canvas.box("die", design.die)
    for component in design.components.values():
        if not design.masters[component.master].block:
            continue
        box = design.box(component)
        canvas.box("macro", box)
        text = macro_label(component.name)
        if canvas.px(CHARACTER_WIDTH * len(text)) > box.width():
            text = macro_label(component.name, short=True)
        centre = box.center()
        canvas.text(centre.x, centre.y, text, "center")


def legend_swatch(canvas, style, x, y, label):
    """A swatch of a style and its label, with (x, y) the swatch's lower left."""
    size = canvas.px(11)
    if "swatch_frame" not in canvas.styles:
        canvas.style("swatch_frame", 0xffffff, 0x808080, pattern=1)
    canvas.box(style, db.DBox(x, y, x + size, y + size))
    canvas.box("swatch_frame", db.DBox(x, y, x + size, y + size))
    canvas.text(x + size + canvas.px(6), y + size / 2, label)
