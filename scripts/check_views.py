import bisect
import gzip
import os
import re
import sys
from pathlib import Path

import odb

ROOT = Path(__file__).resolve().parent.parent
TOP = "rosefinch_pfs"
CORNERS = {"SS": (0.63, 100.0), "FF": (0.77, 0.0)}   # kit corner: nominal volts, degrees C
RESERVED_LAYERS = {"M6": "y", "M7": "x"}
RESERVED_EVERY = 4
TOLERANCE_PS = 60.0                                   # Liberty arc against the sign-off figure
LISTED = 8                                            # failing items printed for each check

failures = 0


class ParseError(Exception):
    pass


def fail(message):
    global failures
    failures += 1
    print("FAIL " + message)


def passed(message):
    print("PASS " + message)


def listing(items):
    shown = "; ".join(items[:LISTED])
    return shown + ("; and %d more" % (len(items) - LISTED) if len(items) > LISTED else "")


def um(value, units):
    return "%.3f" % (value / units)


# DATABASE
class Database:
    def __init__(self, path):
        db = odb.dbDatabase.create()
        odb.read_db(db, str(path))
        if db.getChip() is None:
            raise ParseError("%s holds no design" % path)
        block = db.getChip().getBlock()
        self.block = block
        self.tech = db.getTech()
        self.units = block.getDbUnitsPerMicron()
        die = block.getDieArea()
        self.origin = (die.xMin(), die.yMin())
        self.size = (die.dx(), die.dy())
        self.pins = {}
        for bterm in block.getBTerms():
            shapes = []
            for bpin in bterm.getBPins():
                for box in bpin.getBoxes():
                    x, y = self.origin
                    shapes.append((box.getTechLayer().getName(), box.xMin() - x, box.yMin() - y,
                                   box.xMax() - x, box.yMax() - y))
            self.pins[bterm.getName()] = {"direction": bterm.getIoType(), "use": bterm.getSigType(),
                                          "shapes": sorted(shapes)}

    # Track centres across the layer's direction, from the die origin
    def tracks(self, layer_name, axis):
        layer = self.tech.findLayer(layer_name)
        grid = self.block.findTrackGrid(layer) if layer is not None else None
        if grid is None:
            raise ParseError("no %s track grid in the database" % layer_name)
        if axis == "y":
            origin, count, step = grid.getGridPatternY(0)
            offset = self.origin[1]
        else:
            origin, count, step = grid.getGridPatternX(0)
            offset = self.origin[0]
        positions = [origin - offset + index * step for index in range(count)]
        return positions, layer.getWidth(), layer.getSpacing()


def edges(shapes, size):
    found = set()
    for _, x1, y1, x2, y2 in shapes:
        if x1 <= 0:
            found.add("west")
        if x2 >= size[0]:
            found.add("east")
        if y1 <= 0:
            found.add("south")
        if y2 >= size[1]:
            found.add("north")
    return "/".join(sorted(found)) or "inside"


# LEF ABSTRACT
LEF_LINES = [
    ("skip", r"VERSION \S+ ;|BUSBITCHARS \"\S+\" ;|DIVIDERCHAR \"\S+\" ;|UNITS|END UNITS|FOREIGN \S+ \S+ \S+ ;"
             r"|CLASS \S+ ;|SYMMETRY [\w ]+ ;|SITE \S+ ;|END LIBRARY"),
    ("units", r"DATABASE MICRONS (\d+) ;"),
    ("macro", r"MACRO (\S+)"),
    ("origin", r"ORIGIN (\S+) (\S+) ;"),
    ("size", r"SIZE (\S+) BY (\S+) ;"),
    ("pin", r"PIN (\S+)"),
    ("direction", r"DIRECTION (\w+) ;"),
    ("use", r"USE (\w+) ;"),
    ("shape", r"SHAPE \w+ ;"),
    ("port", r"PORT"),
    ("obs", r"OBS"),
    ("layer", r"LAYER (\S+) ;"),
    ("rect", r"RECT (\S+) (\S+) (\S+) (\S+) ;"),
    ("end", r"END(?: (\S+))?"),
]


def read_lef(path):
    lef = {"macro": None, "size": None, "origin": (0.0, 0.0), "pins": {}, "obstructions": {}}
    units = None
    pin = None
    section = None
    layer = None
    for number, raw in enumerate(path.read_text().splitlines(), 1):
        line = " ".join(raw.split())
        if not line:
            continue
        for kind, pattern in LEF_LINES:
            match = re.fullmatch(pattern, line)
            if match:
                break
        else:
            raise ParseError("%s:%d: unparsed line '%s'" % (path, number, line[:60]))
        if kind == "units":
            units = int(match.group(1))
        elif kind == "macro":
            lef["macro"] = match.group(1)
        elif kind == "origin":
            lef["origin"] = (float(match.group(1)), float(match.group(2)))
        elif kind == "size" and units is None:
            raise ParseError("%s:%d: SIZE before UNITS" % (path, number))
        elif kind == "size":
            lef["size"] = (round(float(match.group(1)) * units), round(float(match.group(2)) * units))
        elif kind == "pin":
            pin = {"direction": None, "use": None, "shapes": []}
            lef["pins"][match.group(1)] = pin
        elif kind in ("direction", "use", "port") and pin is None:
            raise ParseError("%s:%d: %s outside a PIN" % (path, number, line))
        elif kind == "direction":
            pin["direction"] = match.group(1)
        elif kind == "use":
            pin["use"] = match.group(1)
        elif kind in ("port", "obs"):
            section = kind
            layer = None
        elif kind == "layer":
            layer = match.group(1)
        elif kind == "rect":
            if section is None or layer is None or units is None:
                raise ParseError("%s:%d: RECT outside a PORT or OBS layer" % (path, number))
            box = tuple(round(float(value) * units) for value in match.groups())
            if section == "port":
                pin["shapes"].append((layer,) + box)
            else:
                lef["obstructions"].setdefault(layer, []).append(box)
        elif kind == "end":
            if section is not None and match.group(1) is None:
                section = None
            elif pin is not None and match.group(1) is not None:
                pin = None
    if lef["macro"] is None or lef["size"] is None or units is None:
        raise ParseError("%s: no MACRO with UNITS and SIZE" % path)
    if lef["origin"] != (0.0, 0.0):
        raise ParseError("%s: ORIGIN %s, expected 0 0" % (path, lef["origin"]))
    lef["units"] = units
    return lef


def check_lef(lef, database):
    units = database.units
    if lef["units"] != units:
        fail("lef: %d database units per micron, the database has %d" % (lef["units"], units))
        return
    if lef["macro"] != TOP:
        fail("lef: macro %s, expected %s" % (lef["macro"], TOP))
    width, height = database.size
    if lef["size"] == database.size:
        passed("lef size %s x %s um equals the die" % (um(width, units), um(height, units)))
    else:
        fail("lef size %s x %s um, the die is %s x %s um" % (um(lef["size"][0], units), um(lef["size"][1], units),
                                                          um(width, units), um(height, units)))

    # Pins
    problems = []
    for name in sorted(set(database.pins) - set(lef["pins"])):
        problems.append("pin %s missing" % name)
    for name in sorted(set(lef["pins"]) - set(database.pins)):
        problems.append("pin %s is not in the database" % name)
    sides = {}
    supply = 0
    for name in sorted(set(lef["pins"]) & set(database.pins)):
        mine, theirs = lef["pins"][name], database.pins[name]
        if mine["direction"] != theirs["direction"]:
            problems.append("pin %s is %s, the database has %s" % (name, mine["direction"], theirs["direction"]))
        if theirs["use"] in ("POWER", "GROUND"):
            supply += 1
            if mine["use"] != theirs["use"]:
                problems.append("pin %s has use %s, the database has %s" % (name, mine["use"], theirs["use"]))
        else:
            side = edges(mine["shapes"], database.size)
            expected = edges(theirs["shapes"], database.size)
            if side != expected:
                problems.append("pin %s on the %s edge, the database has it on the %s edge" % (name, side, expected))
                continue
            sides[side] = sides.get(side, 0) + 1
        if sorted(mine["shapes"]) != theirs["shapes"]:
            layers = sorted({shape[0] for shape in mine["shapes"]})
            problems.append("pin %s: %d shapes on %s differ from the database's %d" % (
                name, len(mine["shapes"]), "/".join(layers) or "no layer", len(theirs["shapes"])))
    tally = ", ".join("%s %d" % (side, count) for side, count in sorted(sides.items()))
    if problems:
        fail("lef pins: %d of %d differ from the database: %s" % (len(problems), len(database.pins), listing(problems)))
    else:
        passed("lef pins: %d (%s, %d supply) match the database in direction, edge and shapes"
               % (len(lef["pins"]), tally, supply))

    # Reserved tracks
    for layer_name, axis in RESERVED_LAYERS.items():
        try:
            positions, width, spacing = database.tracks(layer_name, axis)
        except ParseError as error:
            fail("lef %s: %s" % (layer_name, error))
            continue
        across = 1 if axis == "y" else 0
        length = database.size[1 - across]
        keep = width // 2 + spacing
        shapes = [box for box in lef["obstructions"].get(layer_name, [])]
        shapes += [shape[1:] for pin in lef["pins"].values() for shape in pin["shapes"] if shape[0] == layer_name]
        reserved = positions[::RESERVED_EVERY]
        closed = [track for track in reserved
                  if any(box[across + 2] > track - keep and box[across] < track + keep for box in shapes)]
        if closed:
            fail("lef %s: %d of %d reserved tracks obstructed, the first at %s = %s um"
                 % (layer_name, len(closed), len(reserved), axis, um(closed[0], units)))
        else:
            passed("lef %s: %d reserved tracks open at %s = %s + %s k um, %s um each side of the centre"
                   % (layer_name, len(reserved), axis, um(reserved[0], units),
                      um(RESERVED_EVERY * (positions[1] - positions[0]), units), um(keep, units)))

        # The block's own tracks must stay covered over the whole die
        spans = sorted((box[across], box[across + 2]) for box in lef["obstructions"].get(layer_name, [])
                       if box[1 - across] <= 0 and box[3 - across] >= length)
        merged = []
        for low, high in spans:
            if merged and low <= merged[-1][1]:
                merged[-1][1] = max(merged[-1][1], high)
            else:
                merged.append([low, high])
        starts = [low for low, _ in merged]
        uncovered = []
        for index, track in enumerate(positions):
            if index % RESERVED_EVERY == 0:
                continue
            at = bisect.bisect_right(starts, track - width // 2) - 1
            if at < 0 or merged[at][1] < track + width // 2:
                uncovered.append(track)
        if uncovered:
            fail("lef %s: %d of the block's %d tracks not obstructed over the die, the first at %s = %s um"
                 % (layer_name, len(uncovered), len(positions) - len(reserved), axis, um(uncovered[0], units)))
        else:
            passed("lef %s: the block's other %d tracks obstructed over the die"
                   % (layer_name, len(positions) - len(reserved)))


# NETLIST PORTS
def read_ports(path):
    text = path.read_text()
    header = re.compile(r"\s*module\s+(\S+)\s*\(([^;]*)\)\s*;")
    match = header.match(text)
    if not match:
        raise ParseError("%s: no module header at the start" % path)
    if match.group(1) != TOP:
        raise ParseError("%s: module %s, expected %s" % (path, match.group(1), TOP))
    listed = [name.strip() for name in match.group(2).split(",")]
    declaration = re.compile(r"(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^\[\]\\]+)")
    wire = re.compile(r"wire\s.+")
    instance = re.compile(r"(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    ports = {}
    position = match.end()
    while True:
        end = text.find(";", position)
        if end < 0:
            raise ParseError("%s: no statement after the declarations" % path)
        statement = " ".join(text[position:end].split())
        found = declaration.fullmatch(statement)
        if found:
            kind, high, low, names = found.groups()
            for name in (word.strip() for word in names.split(",")):
                if high is None:
                    ports[name] = kind
                else:
                    step = -1 if int(high) >= int(low) else 1
                    for index in range(int(high), int(low) + step, step):
                        ports["%s[%d]" % (name, index)] = kind
        elif instance.match(statement) or statement.startswith("assign ") or statement == "endmodule":
            break
        elif not wire.fullmatch(statement):
            line = text.count("\n", 0, position) + 1
            raise ParseError("%s:%d: unparsed statement '%s'" % (path, line, statement[:60]))
        position = end + 1
    declared = {re.sub(r"\[\d+\]$", "", name) for name in ports}
    if set(listed) != declared:
        raise ParseError("%s: header lists %d ports and %d are declared" % (path, len(listed), len(declared)))
    return ports


# LIBERTY
LIBERTY_TOKEN = re.compile(r"""
    (?P<space>\s+|\\\r?\n)
  | (?P<comment>/\*.*?\*/)
  | (?P<string>"(?:[^"\\\n]|\\.)*")
  | (?P<symbol>[(){}:;,])
  | (?P<word>[^\s(){}:;,"\\]+)
""", re.X | re.S)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def value(self, name, default=None):
        return self.attributes.get(name, default)


class LibertyReader:
    def __init__(self, path):
        self.path = path
        self.text = gzip.open(path, "rt").read() if path.suffix == ".gz" else path.read_text()
        self.tokens = []
        self.line_starts = set()
        position = 0
        new_line = False
        for match in LIBERTY_TOKEN.finditer(self.text):
            if match.start() != position:
                break
            position = match.end()
            if match.lastgroup == "space":
                new_line = new_line or "\n" in match.group() and not match.group().startswith("\\")
            elif match.lastgroup != "comment":
                value = match.group()
                if match.lastgroup == "string":
                    value = value[1:-1]
                if new_line:
                    self.line_starts.add(len(self.tokens))
                new_line = False
                self.tokens.append((match.lastgroup, value, match.start()))
        if position != len(self.text):
            self.fail(position, "unparsed text '%s'" % self.text[position:position + 30].split("\n")[0])
        self.tokens.append(("end", "", len(self.text)))
        self.at = 0

    def fail(self, position, message):
        raise ParseError("%s:%d: %s" % (self.path, self.text.count("\n", 0, position) + 1, message))

    def look(self):
        return self.tokens[self.at]

    def take(self, value=None):
        token = self.tokens[self.at]
        if value is not None and token[1] != value:
            self.fail(token[2], "expected '%s', found '%s'" % (value, token[1]))
        self.at += 1
        return token

    def arguments(self):
        self.take("(")
        values = []
        while self.look()[1] != ")":
            kind, value, position = self.take()
            if kind not in ("word", "string"):
                self.fail(position, "unexpected '%s' in an argument list" % value)
            values.append(value)
            if self.look()[1] == ",":
                self.take()
        self.take(")")
        return values

    def group(self, kind, arguments):
        group = Group(kind, arguments)
        self.take("{")
        while self.look()[1] != "}":
            kind, name, position = self.take()
            if kind != "word":
                self.fail(position, "expected an attribute or group, found '%s'" % name)
            if self.look()[1] == ":":
                self.take()
                words = []
                # A simple attribute ends at its semicolon, or at the end of its line
                while self.look()[1] not in (";", "}") and self.look()[0] != "end" \
                        and not (words and self.at in self.line_starts):
                    words.append(self.take()[1])
                if not words:
                    self.fail(position, "attribute %s has no value" % name)
                if self.look()[1] == ";":
                    self.take()
                group.attributes[name] = " ".join(words)
            elif self.look()[1] == "(":
                values = self.arguments()
                if self.look()[1] == "{":
                    group.groups.append(self.group(name, values))
                else:
                    if self.look()[1] == ";":
                        self.take()
                    group.attributes[name] = values
            else:
                self.fail(position, "unparsed statement at '%s'" % name)
        self.take("}")
        return group

    def read(self):
        kind, name, position = self.take()
        if name != "library":
            self.fail(position, "expected a library group")
        library = self.group("library", self.arguments())
        if self.look()[0] != "end":
            self.fail(self.look()[2], "text after the library group")
        return library


def numbers(values):
    return [float(word) for value in values for word in value.replace(",", " ").split()]


# A library's time unit in ps and capacitance unit in fF
def library_units(library):
    match = re.fullmatch(r"(\d*\.?\d*)\s*(ps|ns)", library.value("time_unit", "1ns").strip().lower())
    load = library.value("capacitive_load_unit", ["1", "pf"])
    if not match or len(load) != 2 or load[1].lower() not in ("ff", "pf"):
        raise ParseError("library %s has units that are not read" % library.arguments)
    time = float(match.group(1) or 1) * {"ps": 1.0, "ns": 1000.0}[match.group(2)]
    return time, float(load[0]) * {"ff": 1.0, "pf": 1000.0}[load[1].lower()]


class Liberty:
    def __init__(self, path):
        library = LibertyReader(path).read()
        self.name = library.arguments[0] if library.arguments else ""
        self.time, self.capacitance = library_units(library)
        self.voltage = float(library.value("nom_voltage", "nan"))
        self.temperature = float(library.value("nom_temperature", "nan"))
        self.templates = {group.arguments[0]: group for group in library.find("lu_table_template")}
        types = {}
        for group in library.find("type"):
            types[group.arguments[0]] = (int(group.value("bit_from")), int(group.value("bit_to")))
        cells = [group for group in library.find("cell") if group.arguments == [TOP]]
        if len(cells) != 1:
            raise ParseError("%s: no cell %s" % (path, TOP))
        self.pins = {}
        self.capacitances = {}
        self.arcs = {}
        for group in cells[0].groups:
            if group.kind == "pin":
                self.add_pin(group.arguments[0], group, None)
            elif group.kind == "bus":
                bus_type = group.value("bus_type")
                if bus_type not in types:
                    raise ParseError("%s: bus %s has no type %s" % (path, group.arguments[0], bus_type))
                first, last = types[bus_type]
                step = -1 if first >= last else 1
                bits = {pin.arguments[0]: pin for pin in group.find("pin")}
                for index in range(first, last + step, step):
                    name = "%s[%d]" % (group.arguments[0], index)
                    self.add_pin(name, bits.get(name), group.value("direction"))

    def add_pin(self, name, group, direction):
        if group is not None:
            direction = group.value("direction", direction)
            self.capacitances[name] = float(group.value("capacitance", "0")) * self.capacitance
        self.pins[name] = direction
        for timing in group.find("timing") if group is not None else []:
            key = (timing.value("related_pin"), timing.value("timing_type", "combinational"))
            self.arcs.setdefault(name, {})[key] = timing

    # Worst of the tables, in ps, at load_ff where a table has a load axis
    def arc(self, pin, related, timing_type, load_ff=0.0,
            tables=("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")):
        timing = self.arcs.get(pin, {}).get((related, timing_type))
        if timing is None:
            return None
        values = []
        for table in timing.groups:
            if table.kind not in tables:
                continue
            values.append(lookup(table, self.templates, self.capacitance, load_ff) * self.time)
        return max(values) if values else None


def interpolate(axis, values, at):
    index = min(max(bisect.bisect_left(axis, at), 1), len(axis) - 1)
    low, high = axis[index - 1], axis[index]
    return values[index - 1] + (values[index] - values[index - 1]) * (at - low) / (high - low)


# A table's value at load_ff, in the library's time unit. A table over input
# slew is read at its first slew, the nearest to an ideal input.
def lookup(table, templates, capacitance, load_ff):
    values = numbers(table.value("values", []))
    if len(values) == 1:
        return values[0]
    template = templates.get(table.arguments[0] if table.arguments else "")
    axes = {}
    for number in ("1", "2"):
        variable = template.value("variable_" + number) if template else None
        index = table.value("index_" + number) or (template.value("index_" + number) if template else None)
        if variable and index:
            axes[variable] = numbers(index)
    load = axes.get("total_output_net_capacitance")
    slews = axes.get("input_net_transition", [0.0])
    if load is None or set(axes) - {"total_output_net_capacitance", "input_net_transition"} \
            or len(load) * len(slews) != len(values):
        raise ParseError("table %s is not over output load and input slew" % table.kind)
    if template.value("variable_1") == "input_net_transition":
        row = values[:len(load)]
    else:
        row = values[::len(slews)]
    return interpolate([value * capacitance for value in load], row, load_ff)


# The delay in ps of the sign-off's driving cell into a load, from the kit's
# slow-corner Liberty
class Driver:
    def __init__(self, cell, pin, folder):
        self.cell = cell
        paths = sorted(folder.glob("*_SS_*.lib*")) if folder.is_dir() else []
        found = []
        for path in paths:
            text = gzip.open(path, "rt").read() if path.suffix == ".gz" else path.read_text()
            if re.search(r"cell\s*\(\s*\"?%s\"?\s*\)" % re.escape(cell), text):
                found.append(path)
        if len(found) != 1:
            raise ParseError("%d slow-corner libraries in %s define %s" % (len(found), folder, cell))
        library = LibertyReader(found[0]).read()
        self.time, self.capacitance = library_units(library)
        self.templates = {group.arguments[0]: group for group in library.find("lu_table_template")}
        cells = [group for group in library.find("cell") if group.arguments == [cell]]
        pins = [group for group in cells[0].find("pin") if group.arguments == [pin]]
        self.tables = [table for pin_group in pins for timing in pin_group.find("timing")
                       for table in timing.groups if table.kind in ("cell_rise", "cell_fall")]
        if not self.tables:
            raise ParseError("%s has no delay tables to pin %s" % (cell, pin))

    def delay(self, load_ff):
        return max(lookup(table, self.templates, self.capacitance, load_ff) for table in self.tables) * self.time


# Each port's driving cell in sign-off, into the pin's capacitance and the
# port's own load
class PortDrive:
    def __init__(self, liberty, timing, folder):
        self.liberty = liberty
        self.timing = timing
        self.folder = folder
        self.drivers = {}

    def delay(self, port):
        if port not in self.timing["driver"]:
            return 0.0
        cell, pin = self.timing["driver"][port]
        if (cell, pin) not in self.drivers:
            self.drivers[(cell, pin)] = Driver(cell, pin, self.folder)
        load = self.liberty.capacitances.get(port, 0.0) + self.timing["load"].get(port, 0.0)
        return self.drivers[(cell, pin)].delay(load)


def check_liberty(corner, liberty, ports):
    volts, degrees = CORNERS[corner]
    if (liberty.voltage, liberty.temperature) == (volts, degrees) and liberty.name == "%s_%s" % (TOP, corner):
        passed("liberty %s: library %s at %g V and %g C" % (corner, liberty.name, volts, degrees))
    else:
        fail("liberty %s: library %s at %g V and %g C, expected %s_%s at %g V and %g C"
             % (corner, liberty.name, liberty.voltage, liberty.temperature, TOP, corner, volts, degrees))
    problems = []
    for name in sorted(set(ports) - set(liberty.pins)):
        problems.append("%s missing" % name)
    for name in sorted(set(liberty.pins) - set(ports)):
        problems.append("%s is no port of the netlist" % name)
    for name in sorted(set(ports) & set(liberty.pins)):
        if liberty.pins[name] != ports[name]:
            problems.append("%s is %s, the netlist has %s" % (name, liberty.pins[name], ports[name]))
    for name, arcs in sorted(liberty.arcs.items()):
        for related, _ in arcs:
            if related is not None and related not in ports:
                problems.append("%s has an arc from %s, which is no port" % (name, related))
    inputs = sum(direction == "input" for direction in ports.values())
    if problems:
        fail("liberty %s pins: %d differ from the netlist: %s" % (corner, len(problems), listing(problems)))
    else:
        passed("liberty %s pins: %d (%d inputs, %d outputs) match the netlist in name and direction, %d with arcs"
               % (corner, len(liberty.pins), inputs, len(ports) - inputs, len(liberty.arcs)))


# SIGN-OFF PORT TIMING
def read_port_timing(path):
    timing = {"period": {}, "source": {}, "uncertainty": {}, "reference": {}, "delay": {}, "load": {},
              "sinks": {}, "latency": {}, "derate": {}, "driver": {}, "slack": []}
    complete = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        kind = fields[0]
        where = "%s:%d" % (path, number)
        if not re.fullmatch(r"[a-z_-]+", kind):
            raise ParseError("%s: unparsed row '%s'" % (where, line[:60]))
        try:
            if kind == "end":
                complete = True
            elif kind == "clock":
                timing["period"][fields[1]] = float(fields[2]) * 1000
                timing["source"][fields[1]] = fields[4:]
            elif kind == "sink":
                timing["sinks"].setdefault(fields[1], []).append(float(fields[3]) * 1000)
                timing["latency"][fields[2].rsplit("/", 1)[0]] = float(fields[3]) * 1000
            elif kind == "sdc" and fields[1] == "set_driving_cell":
                words = fields[2:]
                cell, pin = words[words.index("-lib_cell") + 1], words[words.index("-pin") + 1]
                for port in words[-1].split():
                    timing["driver"][port.split(":", 1)[1]] = (cell, pin)
            elif kind == "sdc" and fields[1] == "set_timing_derate":
                read_derate(timing, fields[2:])
            elif kind == "reference":
                timing["reference"][(fields[1], fields[2])] = float(fields[3]) * 1000
            elif kind == "slack":
                side, role, at_port, slack, end, start = fields[1:7]
                timing["slack"].append((side, role, at_port == "1", float(slack) * 1000, end, start))
            elif kind == "sdc" and fields[1] in ("set_input_delay", "set_output_delay"):
                read_port_delay(timing, fields[1], fields[2:])
            elif kind == "sdc" and fields[1] == "set_clock_uncertainty":
                words = fields[2:]
                clock = words[-1].split(":")[-1]
                for flag in ("-setup", "-hold"):
                    if flag in words:
                        timing["uncertainty"][(clock, flag[1:])] = float(words[words.index(flag) + 1]) * 1000
            elif kind == "sdc" and fields[1] == "set_load":
                value = float([word for word in fields[2:-1] if not word.startswith("-")][0])
                for port in fields[-1].split():
                    timing["load"][port.split(":", 1)[1]] = value
        except (IndexError, ValueError) as error:
            raise ParseError("%s: unparsed %s row (%s)" % (where, kind, error))
    if not complete:
        raise ParseError("%s is cut off before its end row" % path)
    return timing


# Design-wide factors only; those on the SRAM cells do not reach a port path
def read_derate(timing, words):
    if ":" in words[-1]:
        return
    flags = [word for word in words[:-1] if word.startswith("-")]
    side = [flag[1:] for flag in flags if flag in ("-early", "-late")]
    if len(side) != 1 or set(flags) - {"-early", "-late", "-cell_delay", "-net_delay", "-clock", "-data"}:
        raise ValueError("derate %s" % " ".join(words))
    value = float(words[-1])
    if timing["derate"].setdefault(side[0], value) != value:
        raise ValueError("%s derates of %g and %g; one design-wide factor is expected"
                         % (side[0], timing["derate"][side[0]], value))


def read_port_delay(timing, command, words):
    options = {}
    values = []
    at = 0
    while at < len(words) - 1:
        word = words[at]
        if word in ("-clock", "-reference_pin"):
            options[word[1:]] = words[at + 1].split(":", 1)[-1]
            at += 2
            continue
        if word in ("-max", "-min", "-rise", "-fall", "-add_delay"):
            options[word[1:]] = True
        elif re.fullmatch(r"-?[\d.]+(e-?\d+)?", word):
            values.append(float(word) * 1000)
        else:
            raise ValueError("option %s" % word)
        at += 1
    if len(values) != 1 or "clock" not in options:
        raise ValueError("no single delay with a clock")
    sides = [side for side in ("max", "min") if options.get(side)] or ["max", "min"]
    for port in words[-1].split():
        kind, _, name = port.partition(":")
        if kind != "ports":
            raise ValueError("target %s" % port)
        for side in sides:
            key = (command, name, side)
            delay = (options["clock"], options.get("reference_pin"), values[0])
            if key not in timing["delay"] or timing["delay"][key][2] < values[0]:
                timing["delay"][key] = delay


# Sign-off's register latencies include the clock port's driving cell,
# which the model leaves to the parent.
def check_insertion(liberty, timing, drive):
    for clock, sources in sorted(timing["source"].items()):
        latencies = timing["sinks"].get(clock)
        if not latencies:
            fail("liberty SS insertion: sign-off gives no register latency on %s" % clock)
            continue
        port = sources[0]
        found = []
        driver = drive.delay(port)
        for timing_type, figure in (("min_clock_tree_path", min(latencies)), ("max_clock_tree_path", max(latencies))):
            value = liberty.arc(port, None, timing_type, tables=("cell_rise",))
            found.append((timing_type, value, figure - driver))
        wrong = [entry for entry in found if entry[1] is None or abs(entry[1] - entry[2]) > TOLERANCE_PS]
        text = ", ".join("%s %s ps against %.1f" % (timing_type, "none" if value is None else "%.1f" % value, figure)
                         for timing_type, value, figure in found)
        if wrong:
            fail("liberty SS insertion at %s: %s (%d registers)" % (port, text, len(latencies)))
        else:
            passed("liberty SS insertion at %s within %.0f ps of sign-off's register latencies: %s (%d registers)"
                   % (port, TOLERANCE_PS, text, len(latencies)))


# Sign-off times each port with OCV derates on clock and data, and with a
# driving cell on every input, clocks too. The Liberty is nominal and leaves
# the drivers to the parent. So sign-off's figure is taken back to nominal
# by the SDC's early and late factors and the latencies of the reference and
# capture registers, which sign-off gives midway between early and late, and
# the drivers' delays into the ports' loads are taken out.
def check_arcs(liberty, timing, drive):
    early, late = timing["derate"].get("early", 1.0), timing["derate"].get("late", 1.0)
    worst = {}
    for side, role, at_port, slack, end, start in timing["slack"]:
        key = (side, end if at_port else start, at_port)
        if key not in worst or slack < worst[key][0]:
            worst[key] = (slack, end)
    compared = []
    problems = []
    missing = []
    unknown = []
    hidden = 0
    for (command, port, side), (clock, reference, delay) in sorted(timing["delay"].items()):
        output = command == "set_output_delay"
        if output and side == "min":
            continue
        if (side, port, output) not in worst:
            hidden += 1
            continue
        slack, end = worst[(side, port, output)]
        period = timing["period"][clock]
        related = timing["source"][clock][0]
        reference_latency = timing["reference"].get((clock, reference), 0.0) if reference else 0.0
        capture_latency = timing["latency"].get(end.rsplit("/", 1)[0])
        clock_driver = drive.delay(related)
        if output:
            kind = "clock to output"
            uncertainty = timing["uncertainty"].get((clock, "setup"), 0.0)
            figure = (period + late * reference_latency - uncertainty - delay - slack) / late - clock_driver
            value = liberty.arc(port, related, "rising_edge", timing["load"].get(port, 0.0))
        elif capture_latency is None:
            unknown.append("%s to %s" % (port, end))
            continue
        elif side == "max":
            kind = "setup"
            uncertainty = timing["uncertainty"].get((clock, "setup"), 0.0)
            figure = ((period - uncertainty - delay - slack - late * reference_latency + early * capture_latency) / late
                      - capture_latency - drive.delay(port) + clock_driver)
            value = liberty.arc(port, related, "setup_rising")
        else:
            kind = "hold"
            uncertainty = timing["uncertainty"].get((clock, "hold"), 0.0)
            figure = (capture_latency - (slack - early * reference_latency - delay + late * capture_latency
                                         + uncertainty) / early + drive.delay(port) - clock_driver)
            value = liberty.arc(port, related, "hold_rising")
        if value is None:
            missing.append("%s %s from %s" % (port, kind, related))
            continue
        compared.append((abs(value - figure), port, kind, value, figure))
        if abs(value - figure) > TOLERANCE_PS:
            problems.append("%s %s %.1f ps, sign-off %.1f ps" % (port, kind, value, figure))
    # Sign-off lists the worst path of each endpoint alone
    print("liberty SS arcs: %d port checks with a port delay have no sign-off path of their own, since another "
          "start is worse at each of their endpoints" % hidden)
    if unknown:
        print("liberty SS arcs: %d input checks not compared, since they end at a clock gate or a macro, whose "
              "latency sign-off does not list: %s" % (len(unknown), listing(unknown)))
    if missing:
        fail("liberty SS arcs: no arc for %d check%s that sign-off times: %s" % (
            len(missing), "" if len(missing) == 1 else "s", listing(missing)))
    if not compared:
        fail("liberty SS arcs: no port timed by sign-off has an arc to compare")
        return
    counts = {}
    for _, _, kind, _, _ in compared:
        counts[kind] = counts.get(kind, 0) + 1
    tally = ", ".join("%d %s" % (count, kind) for kind, count in sorted(counts.items()))
    summary = "largest difference %.1f ps at %s %s (Liberty %.1f, sign-off %.1f)" % max(compared)
    mean = sum(value - figure for _, _, _, value, figure in compared) / len(compared)
    summary += ", mean Liberty minus sign-off %.1f ps" % mean
    if problems:
        fail("liberty SS arcs: %d of %d beyond %.0f ps of sign-off: %s" % (
            len(problems), len(compared), TOLERANCE_PS, listing(problems)))
        print("  " + summary)
    else:
        passed("liberty SS arcs: %d (%s) within %.0f ps of sign-off at derates %g and %g, %s" % (
            len(compared), tally, TOLERANCE_PS, early, late, summary))


# SDC
# Each mode's constraints must stand alone: no source command and no path
# into a tool's installation, both clocks defined, and every port that they
# name a port of the netlist.
MODES = ("func", "shift")


def check_sdc(mode, path, ports):
    text = path.read_text()
    problems = []
    commands = [line.strip() for line in text.splitlines() if line.strip() and not line.strip().startswith("#")]
    for line in commands:
        if line.split()[0] == "source" or "/opt/" in line:
            problems.append("depends on another file: %s" % line[:80])
    for clock in ("clk", "pclk"):
        if not any(line.startswith("create_clock") and "get_ports {%s}" % clock in line for line in commands):
            problems.append("no create_clock on port %s" % clock)
    named = set()
    for group in re.findall(r"get_ports \{([^}]*)\}", text):
        named.update(group.split())
    unknown = sorted(name for name in named if name not in ports)
    if unknown:
        problems.append("%d ports not in the netlist: %s" % (len(unknown), listing(unknown)))
    if problems:
        fail("sdc %s: %s" % (mode, listing(problems)))
    else:
        passed("sdc %s: %d commands, clocks clk and pclk, %d ports named, all in the netlist"
               % (mode, len(commands), len(named)))


# INPUTS
def main():
    views = Path(os.environ.get("VIEWS_DIR", ROOT / "build" / "views"))
    database_path = Path(os.environ.get("VIEWS_DB", ROOT / "build/flow/results/asap7/rosefinch_pfs/base/6_final.odb"))
    timing_path = Path(os.environ.get("VIEWS_PORT_TIMING",
                                      ROOT / "build/signoff/rosefinch_pfs/timing/func/SS/sta.tsv"))
    kit = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
    lef_path = views / ("%s.lef" % TOP)
    netlist_path = views / ("%s.v" % TOP)
    liberty_paths = {corner: views / ("%s_%s.lib" % (TOP, corner)) for corner in CORNERS}

    def load(reader, path, what):
        if not path.is_file():
            fail("%s missing: %s" % (what, path))
            return None
        try:
            return reader(path)
        except ParseError as error:
            fail("%s: %s" % (what, error))
        except (OSError, UnicodeDecodeError, ValueError, KeyError, TypeError, IndexError) as error:
            fail("%s unreadable: %s" % (what, error))
        return None

    print("views %s" % views)
    print("database %s" % database_path)
    print("sign-off port timing %s" % timing_path)
    database = load(Database, database_path, "database")
    lef = load(read_lef, lef_path, "lef")
    ports = load(read_ports, netlist_path, "netlist")
    if ports is not None:
        inputs = sum(direction == "input" for direction in ports.values())
        print("netlist %s: %d port bits, %d inputs and %d outputs" % (netlist_path.name, len(ports), inputs,
                                                                    len(ports) - inputs))
    libraries = {corner: load(Liberty, path, "liberty %s" % corner) for corner, path in liberty_paths.items()}
    timing = load(read_port_timing, timing_path, "sign-off port timing")
    if timing is not None:
        print("sign-off port timing: %d slack rows, %d port delays, %d register latencies, derates %s"
              % (len(timing["slack"]), len(timing["delay"]), len(timing["latency"]),
                 " and ".join("%s %g" % item for item in sorted(timing["derate"].items())) or "none"))

    if lef is not None and database is not None:
        check_lef(lef, database)
    for corner, liberty in libraries.items():
        if liberty is not None and ports is not None:
            check_liberty(corner, liberty, ports)
    for mode in MODES:
        sdc_path = views / ("%s_%s.sdc" % (TOP, mode))
        if not sdc_path.is_file():
            fail("sdc %s missing: %s" % (mode, sdc_path))
        elif ports is not None:
            try:
                check_sdc(mode, sdc_path, ports)
            except (OSError, UnicodeDecodeError, IndexError) as error:
                fail("sdc %s unreadable: %s" % (mode, error))
    if libraries["SS"] is not None and timing is not None:
        drive = PortDrive(libraries["SS"], timing, kit)
        try:
            check_insertion(libraries["SS"], timing, drive)
            check_arcs(libraries["SS"], timing, drive)
        except (ParseError, OSError, ValueError, KeyError, IndexError) as error:
            fail("sign-off port timing: %s" % error)

    if failures:
        print("VIEWS CHECK FAIL (%d)" % failures)
        return 1
    print("VIEWS CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
