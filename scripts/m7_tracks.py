"""M7 track plan of the block: reserved and own tracks, wire width and spacing, read from the layout's sources."""

import re

M7 = "M7"


def read_settings(path):
    """The reserved-track settings of the layout, as {name: number}."""
    names = ("m7_pitch", "m7_period_tracks", "m7_reserved_tracks")
    found = {}
    with open(path) as settings:
        for line in settings:
            match = re.match(r"\s*set\s+(\w+)\s+([-0-9.]+)\s*$", line)
            if match and match.group(1) in names:
                found[match.group(1)] = float(match.group(2))
    missing = [name for name in names if name not in found]
    if missing:
        raise ValueError(f"{path} does not set {', '.join(missing)}")
    return found


def read_layer_rules(path, layer=M7):
    """Width and spacing table {width above: spacing} of one routing layer of a technology LEF, in um."""
    width = None
    table = {}
    inside = False
    in_table = False
    quoted = False
    with open(path) as lef:
        for line in lef:
            # Rules in PROPERTY strings, which may run over several lines, are not read.
            starts_quoted = quoted
            quoted ^= line.count('"') % 2 == 1
            if starts_quoted or '"' in line:
                continue
            words = line.split()
            if not words or words[0] == "PROPERTY":
                continue
            if words[:2] == ["LAYER", layer] and not inside:
                inside = True
                continue
            if not inside:
                continue
            if words[:2] == ["END", layer]:
                break
            if words[0] == "WIDTH" and not in_table:
                width = float(words[1])
            elif words[0] == "SPACING" and len(words) == 3:
                table[0.0] = max(table.get(0.0, 0.0), float(words[1]))
            elif words[0] == "SPACINGTABLE":
                in_table = True
            elif in_table and words[0] == "WIDTH":
                values = [float(word) for word in words[1:] if word != ";"]
                table[values[0]] = max(table.get(values[0], 0.0), max(values[1:]))
            if in_table and words[-1] == ";" and words[0] != "SPACINGTABLE":
                in_table = False
    if width is None or not table:
        raise ValueError(f"{path} gives no width or spacing for {layer}")
    return width, table


def spacing_for(table, width):
    """Spacing that a shape of this width keeps from a neighbour, by the largest table row that it exceeds."""
    rows = [above for above in table if width > above or above == 0.0]
    return table[max(rows)]


def read_def_header(path, layer=M7):
    """Database units, die {x0 y0 x1 y1} and the layer's vertical track centres, from a DEF's header."""
    units = die = tracks = None
    with open(path) as design:
        for line in design:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif words[0] == "TRACKS" and words[1] == "X" and words[-2] == layer:
                start, count, step = int(words[2]), int(words[4]), int(words[6])
                tracks = [start + step * index for index in range(count)]
            elif words[0] == "COMPONENTS":
                break
    if units is None or die is None or tracks is None:
        raise ValueError(f"{path} lacks UNITS, DIEAREA or the {layer} X tracks")
    return units, die, tracks


class TrackPlan:
    """Reserved zones as the floorplan draws them (the first third of every period from the die's west edge)
    and the tracks inside and outside them, all in database units."""

    def __init__(self, settings_path, tech_lef_path, def_path):
        settings = read_settings(settings_path)
        self.units, self.die, self.tracks = read_def_header(def_path)
        width, table = read_layer_rules(tech_lef_path)
        self.width = round(width * self.units)
        self.table = {round(above * self.units): round(spacing * self.units) for above, spacing in table.items()}
        self.spacing = spacing_for(self.table, self.width)
        self.wide_spacing = max(self.table.values())
        pitch = settings["m7_pitch"]
        self.period = round(settings["m7_period_tracks"] * pitch * self.units)
        self.reserved_span = round(settings["m7_reserved_tracks"] * pitch * self.units)
        x0, _, x1, _ = self.die
        self.zones = []
        for start in range(x0, x1, self.period):
            self.zones.append((start, min(start + self.reserved_span, x1)))
        self.reserved = [x for x in self.tracks if self.in_zone(x)]
        self.own = [x for x in self.tracks if not self.in_zone(x)]

    def in_zone(self, x):
        return any(start <= x < end for start, end in self.zones)

    def shape_spacing(self, rect, rule_width=None):
        """Spacing that a min-width wire keeps from this shape, from the wider of the two."""
        x0, y0, x1, y1 = rect
        width = rule_width if rule_width is not None else min(x1 - x0, y1 - y0)
        return spacing_for(self.table, max(width, self.width))
