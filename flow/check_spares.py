#!/usr/bin/env python3
"""Spare cells of a layout, held kind by kind to the plan's rules; the report states each rule."""

import argparse
import os
import re
import sys
import time

# The plan: kind, master, spares per cluster. Delay spares stand only near an SRAM's pin edge.
KINDS = [
    ("inv", "sg13g2_inv_1", 2),
    ("nand2", "sg13g2_nand2_1", 2),
    ("nor2", "sg13g2_nor2_1", 2),
    ("and2", "sg13g2_and2_1", 1),
    ("or2", "sg13g2_or2_1", 1),
    ("xnor2", "sg13g2_xnor2_1", 1),
    ("mux2", "sg13g2_mux2_1", 1),
    ("aoi21", "sg13g2_a21oi_1", 1),
    ("oai21", "sg13g2_o21ai_1", 1),
    ("dff", "sg13g2_sdfrbpq_1", 2),
    ("tielo", "sg13g2_tielo", 4),
    ("tiehi", "sg13g2_tiehi", 1),
    ("dly", "sg13g2_dlygate4sd3_1", 2),
]
KIND_NAMES = [kind for kind, _, _ in KINDS]
MASTER = {kind: master for kind, master, _ in KINDS}
PER_CLUSTER = {kind: count for kind, _, count in KINDS}
LOGIC_KINDS = ("inv", "nand2", "nor2", "and2", "or2", "xnor2", "mux2", "aoi21", "oai21", "dly")
TIE_KINDS = ("tielo", "tiehi")
TIE_FANOUT = 8            # max_fanout of the tie cells in the cell Liberty
DLY_REACH = 200.0         # um, Manhattan, from a cluster's centre to an SRAM's pin edge
COVER_REACH = 200.0       # um, Manhattan, from a cell's centre to a cluster's centre
SPARE_NAME = re.compile(r"spare_(\d+)_(%s)_(\d+)$" % "|".join(KIND_NAMES))

# Clock domains: clock port -> (reset synchronizer's instance prefix, reset port)
DOMAINS = {
    "clk_core": ("u_core_reset.", "rst_core_n"),
    "clk_fe": ("u_fe_reset.", "rst_fe_n"),
}
SCAN_ENABLE = "scan_en"
TEST_MODE = "test_mode"
SCAN_OUT = re.compile(r"scan_out(\[\d+\])?$")
SCAN_IN = re.compile(r"scan_in(\[\d+\])?$")

# cells by master
BUFFER = re.compile(r"sg13g2_(buf_\d+|dlygate4sd\d_1)$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_\d+$")
SCAN_FLOP = re.compile(r"sg13g2_sdf")
FLOP_OR_LATCH = re.compile(r"sg13g2_(s?df|dl[hl])")
TIE = re.compile(r"sg13g2_tie(lo|hi)$")
MUX2 = re.compile(r"sg13g2_mux2_\d+$")
NOT_A_CELL = re.compile(r"fill|decap|tap|antenna", re.IGNORECASE)
NOT_A_CELL_CLASS = ("SPACER", "ANTENNACELL", "WELLTAP", "ENDCAP")


class ParseError(Exception):
    pass


# LEF

class Macro:
    def __init__(self, name):
        self.name = name
        self.cls = ""
        self.width = None
        self.height = None
        self.pins = {}       # pin -> (direction, use)
        self.rects = {}      # pin -> [(x0, y0, x1, y1)]

    def inputs(self):
        return sorted(pin for pin, (direction, use) in self.pins.items()
                      if direction == "INPUT" and use not in ("POWER", "GROUND"))

    def outputs(self):
        return sorted(pin for pin, (direction, use) in self.pins.items()
                      if direction == "OUTPUT" and use not in ("POWER", "GROUND"))


def read_lef(path, macros):
    """Adds the LEF's macros, with class, size, pin directions and pin shapes, to macros."""
    try:
        handle = open(path, errors="replace")
    except OSError as error:
        raise ParseError(f"cannot read LEF {path}: {error.strerror}")
    macro = pin = None
    skip_to = None   # the END line that closes a block of no interest
    in_port = in_obs = False
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if skip_to:
                if words[0] == "END" and words[1:2] == [skip_to]:
                    skip_to = None
                continue
            key = words[0]
            if macro is None:
                if key == "PROPERTYDEFINITIONS":
                    skip_to = "PROPERTYDEFINITIONS"
                elif key == "MACRO" and len(words) >= 2:
                    macro = Macro(words[1])
                continue
            if pin is not None:
                if in_port:
                    if key == "END" and len(words) == 1:
                        in_port = False
                    elif key == "RECT" and len(words) >= 5:
                        nums = [float(word) for word in words[1:5] if word != ";"]
                        if len(nums) == 4:
                            x0, y0, x1, y1 = nums
                            pin_rects = macro.rects.setdefault(pin, [])
                            pin_rects.append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
                    continue
                if key == "PORT":
                    in_port = True
                elif key == "DIRECTION" and len(words) >= 2:
                    direction, use = macro.pins[pin]
                    macro.pins[pin] = (words[1].rstrip(";"), use)
                elif key == "USE" and len(words) >= 2:
                    direction, use = macro.pins[pin]
                    macro.pins[pin] = (direction, words[1].rstrip(";"))
                elif key == "END" and words[1:2] == [pin]:
                    pin = None
                continue
            if in_obs:
                if key == "END" and len(words) == 1:
                    in_obs = False
                continue
            if key == "CLASS":
                macro.cls = " ".join(word for word in words[1:] if word != ";")
            elif key == "SIZE" and len(words) >= 4:
                try:
                    macro.width, macro.height = float(words[1]), float(words[3])
                except ValueError:
                    raise ParseError(f"{path}:{number}: bad SIZE of {macro.name}")
            elif key == "PIN" and len(words) >= 2:
                pin = words[1]
                macro.pins[pin] = ("", "SIGNAL")
            elif key == "OBS":
                in_obs = True
            elif key == "END" and words[1:2] == [macro.name]:
                if macro.width is None:
                    raise ParseError(f"{path}: macro {macro.name} has no SIZE")
                macros[macro.name] = macro
                macro = None
    if macro is not None:
        raise ParseError(f"{path}: macro {macro.name} has no END")


# DEF

class Design:
    def __init__(self):
        self.name = None
        self.units = None
        self.die = None
        self.comps = {}        # inst -> (master, x, y, orient, status), x and y in DEF units
        self.ports = {}        # port -> (net, direction)
        self.nets = {}         # net -> [(inst, pin)], inst "PIN" for a port
        self.inst_pins = {}    # inst -> {pin: net}
        self.sections = set()
        self.counts = {}       # section -> (declared, found)


SECTION_END = {"COMPONENTS", "PINS", "NETS", "SPECIALNETS", "VIAS", "NONDEFAULTRULES", "BLOCKAGES", "REGIONS",
               "GROUPS", "FILLS", "PINPROPERTIES", "PROPERTYDEFINITIONS", "SCANCHAINS", "STYLES", "SLOTS",
               "GCELLGRID", "TRACKS"}


def _statements(handle, section, first_tokens_ok=True):
    """Yields the ';'-ended statements of a section as token lists, up to END section."""
    tokens = []
    for line in handle:
        words = line.split()
        if not words:
            continue
        if not tokens and words[0] == "END":
            if words[1:2] == [section]:
                return
            raise ParseError(f"unexpected '{line.strip()}' in {section}")
        tokens.extend(words)
        if words[-1] == ";" or words[-1].endswith(";"):
            if tokens[-1] != ";":
                tokens[-1] = tokens[-1][:-1]
                tokens.append(";")
            yield tokens
            tokens = []
    raise ParseError(f"{section} section has no END {section}")


def _read_components(handle, design):
    orients = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
    for tokens in _statements(handle, "COMPONENTS"):
        if tokens[0] != "-" or len(tokens) < 3:
            raise ParseError(f"bad component statement: {' '.join(tokens[:8])}")
        inst, master = tokens[1], tokens[2]
        status, x, y, orient = "UNPLACED", None, None, None
        for index, token in enumerate(tokens):
            if token in ("PLACED", "FIXED", "COVER") and index + 5 < len(tokens) and tokens[index + 1] == "(":
                try:
                    x, y = int(tokens[index + 2]), int(tokens[index + 3])
                except ValueError:
                    raise ParseError(f"bad location of component {inst}")
                orient = tokens[index + 5]
                if orient not in orients:
                    raise ParseError(f"bad orientation {orient} of component {inst}")
                status = token
                break
        if inst in design.comps:
            raise ParseError(f"component {inst} appears twice")
        design.comps[inst] = (master, x, y, orient, status)


def _read_pins(handle, design):
    for tokens in _statements(handle, "PINS"):
        if tokens[0] != "-" or len(tokens) < 2:
            raise ParseError(f"bad pin statement: {' '.join(tokens[:8])}")
        name = tokens[1]
        net = direction = None
        special = False
        for index, token in enumerate(tokens[:-1]):
            if token == "+":
                key = tokens[index + 1]
                if key == "NET":
                    net = tokens[index + 2]
                elif key == "DIRECTION":
                    direction = tokens[index + 2]
                elif key == "SPECIAL":
                    special = True
        if net is None:
            raise ParseError(f"pin {name} has no NET")
        design.ports[name] = (net, direction or "INPUT", special)


def _read_nets(handle, design):
    """Connections only: each net's wiring (after its first '+') is skipped line by line."""
    nets = design.nets
    inst_pins = design.inst_pins
    name = None
    conns = None
    skipping = False
    for line in handle:
        if skipping:
            stripped = line.rstrip()
            if stripped.endswith(";"):
                skipping = False
                name = None
            continue
        words = line.split()
        if not words:
            continue
        if name is None:
            if words[0] == "END":
                if words[1:2] == ["NETS"]:
                    return
                raise ParseError(f"unexpected '{line.strip()}' in NETS")
            if words[0] != "-" or len(words) < 2:
                raise ParseError(f"bad net statement: {line.strip()[:80]}")
            name = words[1]
            if name in nets:
                raise ParseError(f"net {name} appears twice")
            conns = nets[name] = []
            words = words[2:]
        index = 0
        count = len(words)
        while index < count:
            word = words[index]
            if word == "(":
                if index + 3 >= count or words[index + 3] != ")":
                    raise ParseError(f"bad connection in net {name}")
                inst, pin = words[index + 1], words[index + 2]
                if inst == "*" or inst == "MUSTJOIN":
                    index += 4
                    continue
                conns.append((inst, pin))
                if inst != "PIN":
                    pins = inst_pins.get(inst)
                    if pins is None:
                        pins = inst_pins[inst] = {}
                    if pin in pins:
                        raise ParseError(f"pin {inst} {pin} is on nets {pins[pin]} and {name}")
                    pins[pin] = name
                index += 4
            elif word == ";":
                name = None
                break
            elif word.startswith("+"):
                if words[-1].endswith(";"):
                    name = None
                else:
                    skipping = True
                break
            else:
                raise ParseError(f"unexpected '{word}' in the connections of net {name}")
    raise ParseError("NETS section has no END NETS")


def _skip_section(handle, section):
    for line in handle:
        words = line.split()
        if words[:2] == ["END", section]:
            return
    raise ParseError(f"{section} section has no END {section}")


def read_def(path):
    design = Design()
    try:
        handle = open(path, errors="replace")
    except OSError as error:
        raise ParseError(f"cannot read DEF {path}: {error.strerror}")
    ended = False
    with handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            key = words[0]
            if key == "DESIGN" and len(words) >= 2:
                design.name = words[1]
            elif key == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"] and len(words) >= 4:
                design.units = int(words[3])
            elif key == "DIEAREA":
                nums = [int(word) for word in words[1:] if re.fullmatch(r"-?\d+", word)]
                if len(nums) < 4:
                    raise ParseError("bad DIEAREA")
                xs, ys = nums[0::2], nums[1::2]
                design.die = (min(xs), min(ys), max(xs), max(ys))
            elif key == "END" and words[1:2] == ["DESIGN"]:
                ended = True
                break
            elif key in ("COMPONENTS", "PINS", "NETS") and len(words) >= 2:
                try:
                    declared = int(words[1])
                except ValueError:
                    raise ParseError(f"bad count in '{line.strip()}'")
                if key in design.sections:
                    raise ParseError(f"two {key} sections")
                design.sections.add(key)
                if key == "COMPONENTS":
                    _read_components(handle, design)
                    found = len(design.comps)
                elif key == "PINS":
                    _read_pins(handle, design)
                    found = len(design.ports)
                else:
                    _read_nets(handle, design)
                    found = len(design.nets)
                design.counts[key] = (declared, found)
                if declared != found:
                    raise ParseError(f"{key} declares {declared} and holds {found}")
            elif key in SECTION_END and key not in ("TRACKS", "GCELLGRID"):
                _skip_section(handle, key)
    if not ended:
        raise ParseError("no END DESIGN (the file is cut short)")
    for key in ("COMPONENTS", "PINS", "NETS"):
        if key not in design.sections:
            raise ParseError(f"no {key} section")
    if design.units is None:
        raise ParseError("no UNITS DISTANCE MICRONS")
    if design.die is None:
        raise ParseError("no DIEAREA")
    return design


# geometry

def oriented(x, y, width, height, orient):
    """A point of a macro, in its own coordinates, placed with orient (the origin at the box's lower left)."""
    if orient in (None, "N"):
        return x, y
    if orient == "S":
        return width - x, height - y
    if orient == "FN":
        return width - x, y
    if orient == "FS":
        return x, height - y
    if orient == "W":
        return height - y, x
    if orient == "E":
        return y, width - x
    if orient == "FW":
        return y, x
    if orient == "FE":
        return height - y, width - x
    raise ValueError(orient)


def to_segment(px, py, segment):
    """Manhattan distance from a point to an axis-parallel segment."""
    (x0, y0), (x1, y1) = segment
    dx = max(min(x0, x1) - px, 0.0, px - max(x0, x1))
    dy = max(min(y0, y1) - py, 0.0, py - max(y0, y1))
    return dx + dy


def pin_edge(macro):
    """The macro edge that most signal pins touch, as (name, count of pins, end points in macro coordinates)."""
    touched = {"south": 0, "north": 0, "west": 0, "east": 0}
    tolerance = 0.005
    for pin, rects in macro.rects.items():
        if macro.pins.get(pin, ("", "SIGNAL"))[1] in ("POWER", "GROUND"):
            continue
        edges = set()
        for x0, y0, x1, y1 in rects:
            if y0 <= tolerance:
                edges.add("south")
            if y1 >= macro.height - tolerance:
                edges.add("north")
            if x0 <= tolerance:
                edges.add("west")
            if x1 >= macro.width - tolerance:
                edges.add("east")
        for edge in edges:
            touched[edge] += 1
    edge = max(touched, key=lambda name: touched[name])
    if not touched[edge]:
        return None
    width, height = macro.width, macro.height
    ends = {"south": ((0, 0), (width, 0)), "north": ((0, height), (width, height)),
            "west": ((0, 0), (0, height)), "east": ((width, 0), (width, height))}[edge]
    return edge, touched[edge], ends


# the check

class Check:
    def __init__(self, design, macros, used, placed):
        self.design = design
        self.macros = macros
        self.used = used
        self.placed = placed
        self.misses = []        # (rule, cluster or None, kind or None, text)
        self.checked = {}       # rule -> spares checked
        self.notes = []
        self.unit = float(design.units)
        self.expect_clusters = None
        self.domains = {}       # spare flop -> clock port
        self.flop_info = {}     # spare flop -> {what: text}
        self.worst = None
        self.worst_region = {}
        self.beyond = 0
        self.spares = {}
        self.clusters = {}
        self.columns = None

    # connectivity

    def macro(self, inst):
        return self.macros[self.design.comps[inst][0]]

    def direction(self, inst, pin):
        if inst == "PIN":
            direction = self.design.ports[pin][1]
            return "OUTPUT" if direction == "INPUT" else "INPUT" if direction == "OUTPUT" else direction
        return self.macro(inst).pins[pin][0]

    def drivers(self, net):
        return [(inst, pin) for inst, pin in self.design.nets.get(net, ()) if self.direction(inst, pin) == "OUTPUT"]

    def loads(self, net, but=None):
        return [(inst, pin) for inst, pin in self.design.nets.get(net, ())
                if (inst, pin) != but and self.direction(inst, pin) != "OUTPUT"]

    def net_of(self, inst, pin):
        return self.design.inst_pins.get(inst, {}).get(pin)

    def single_output(self, inst):
        outputs = self.macro(inst).outputs()
        return outputs[0] if len(outputs) == 1 else None

    def trace_back(self, net, through):
        """Sources of net, back through the cells for which through(inst, pin) gives (inputs to follow, polarity):
        polarity 1 for a buffer, -1 for an inverter, 0 where it is not known. Each source is (kind, name, pin,
        polarity of the path), kind port, cell, undriven, multiple or open."""
        sources = []
        seen = set()
        stack = [(net, 1)]
        while stack:
            net, polarity = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            drivers = self.drivers(net)
            if not drivers:
                sources.append(("undriven", net, None, polarity))
                continue
            if len(drivers) > 1:
                sources.append(("multiple", net, None, polarity))
                continue
            inst, pin = drivers[0]
            if inst == "PIN":
                sources.append(("port", pin, None, polarity))
                continue
            follow = through(inst, pin)
            if follow is None:
                sources.append(("cell", inst, pin, polarity))
                continue
            pins, sense = follow
            for input_pin in pins:
                input_net = self.net_of(inst, input_pin)
                if input_net is None:
                    sources.append(("open", inst, input_pin, polarity * sense))
                else:
                    stack.append((input_net, polarity * sense))
        return sources

    def trace_forward(self, net, source):
        """Loads of net, on through buffers, delay cells and inverters: (kind, name, pin, polarity of the path)
        with kind port, pin, open (a repeater's output unconnected) or loop."""
        loads = []
        seen = set()
        stack = [(net, source, 1)]
        while stack:
            net, driver, polarity = stack.pop()
            if net in seen:
                loads.append(("loop", net, None, polarity))
                continue
            seen.add(net)
            for inst, pin in self.loads(net, but=driver):
                if inst == "PIN":
                    loads.append(("port", pin, None, polarity))
                    continue
                master = self.design.comps[inst][0]
                output = self.single_output(inst)
                sense = 1 if BUFFER.match(master) else -1 if INVERTER.match(master) else 0
                if sense and output:
                    output_net = self.net_of(inst, output)
                    if output_net is None:
                        loads.append(("open", inst, output, polarity * sense))
                    else:
                        stack.append((output_net, (inst, output), polarity * sense))
                else:
                    loads.append(("pin", inst, pin, polarity))
        return loads

    def repeater(self, inst):
        """(inputs, polarity) of a buffer, delay cell or inverter, else None."""
        master = self.design.comps[inst][0]
        if BUFFER.match(master):
            return self.macro(inst).inputs(), 1
        if INVERTER.match(master):
            return self.macro(inst).inputs(), -1
        return None

    def through_repeaters(self, inst, pin):
        return self.repeater(inst)

    def through_clock_tree(self, inst, pin):
        master = self.design.comps[inst][0]
        if CLOCK_GATE.match(master) and "CLK" in self.macro(inst).pins:
            return ["CLK"], 1
        return self.repeater(inst)

    def from_test_mode(self, net):
        sources = self.trace_back(net, self.through_repeaters)
        return bool(sources) and all(source[:2] == ("port", TEST_MODE) for source in sources)

    def through_reset_logic(self, inst, pin):
        """Buffers and inverters, and the test-mode reset logic: a gate with an input from test_mode, which is
        followed on its other inputs (a two-input multiplexer keeps the polarity, another gate leaves it open)."""
        found = self.repeater(inst)
        if found:
            return found
        master = self.design.comps[inst][0]
        if FLOP_OR_LATCH.match(master) or TIE.match(master) or self.macro(inst).cls.startswith("BLOCK"):
            return None
        inputs = self.macro(inst).inputs()
        mode_inputs = [pin for pin in inputs if self.net_of(inst, pin) and self.from_test_mode(self.net_of(inst, pin))]
        if not mode_inputs:
            return None
        sense = 1 if MUX2.match(master) and mode_inputs == ["S"] else 0
        return [pin for pin in inputs if pin not in mode_inputs], sense

    def is_register(self, inst):
        if inst == "PIN":
            return False
        macro = self.macro(inst)
        return bool(FLOP_OR_LATCH.match(macro.name) or CLOCK_GATE.match(macro.name) or macro.cls.startswith("BLOCK"))

    # bookkeeping

    def miss(self, rule, inst, text, cluster=None):
        kind = None
        if inst in getattr(self, "spares", {}):
            cluster, kind = self.spares[inst][:2]
        self.misses.append((rule, cluster, kind, f"{inst}: {text}" if inst else text))

    def count(self, rule):
        self.checked[rule] = self.checked.get(rule, 0) + 1

    @staticmethod
    def describe(source):
        kind, name, pin = source[:3]
        inverted = " (inverted)" if len(source) > 3 and source[3] == -1 else ""
        if kind == "port":
            return f"port {name}{inverted}"
        if kind == "cell":
            return f"{name} {pin}{inverted}"
        if kind == "pin":
            return f"{name} {pin}{inverted}"
        if kind == "undriven":
            return f"undriven net {name}"
        if kind == "multiple":
            return f"net {name} with several drivers"
        if kind == "open":
            return f"{name} {pin} unconnected"
        if kind == "loop":
            return f"loop through net {name}"
        return str(source)

    # the rules

    def run(self):
        self.find_spares()
        if not self.spares:
            self.fatal = "no spare clusters"
            self.miss("clusters", None, "no spare clusters: no instance is named spare_CLUSTER_KIND_N")
            self.find_srams()
            self.cell_totals()
            return
        self.fatal = None
        self.find_srams()
        self.centres()
        self.check_clusters()
        for inst in sorted(self.spares, key=self.spare_order):
            cluster, kind, _ = self.spares[inst]
            if inst in self.used:
                continue
            if kind in LOGIC_KINDS:
                self.check_logic(inst, cluster, kind)
            elif kind in TIE_KINDS:
                self.check_tie(inst, cluster, kind)
            else:
                self.check_flop(inst, cluster)
        self.check_cover()
        self.cell_totals()

    def spare_order(self, inst):
        cluster, kind, index = self.spares[inst]
        return (cluster, KIND_NAMES.index(kind), index)

    def find_spares(self):
        self.spares = {}        # inst -> (cluster, kind, index)
        for inst, (master, x, y, orient, status) in self.design.comps.items():
            if not inst.startswith("spare_"):
                continue
            match = SPARE_NAME.match(inst)
            if not match:
                self.miss("names", None, f"{inst} ({master}) is named like a spare but not "
                                         f"spare_CLUSTER_KIND_N with a kind of the plan")
                continue
            cluster, kind, index = int(match.group(1)), match.group(2), int(match.group(3))
            self.spares[inst] = (cluster, kind, index)
            self.count("names")
            if master != MASTER[kind]:
                self.miss("names", inst, f"master {master}, the plan has {MASTER[kind]}")
            if status == "UNPLACED" or x is None:
                self.miss("names", inst, "not placed")
        for name in sorted(self.used):
            if name not in self.spares:
                self.miss("used", None, f"--used names {name}, which is no spare of the layout")
        self.clusters = {}
        for inst, (cluster, kind, index) in self.spares.items():
            self.clusters.setdefault(cluster, []).append(inst)

    def centre_of(self, inst):
        master, x, y, orient, status = self.design.comps[inst]
        macro = self.macros[master]
        width, height = (macro.height, macro.width) if orient in ("E", "W", "FE", "FW") else (macro.width, macro.height)
        return x / self.unit + width / 2, y / self.unit + height / 2

    def find_srams(self):
        self.edges = []         # (inst, edge name, segment in um)
        self.sram_boxes = []
        for inst, (master, x, y, orient, status) in self.design.comps.items():
            macro = self.macros[master]
            if not macro.cls.startswith("BLOCK"):
                continue
            if x is None:
                self.miss("clusters", None, f"SRAM {inst} is not placed")
                continue
            found = pin_edge(macro)
            rotated = orient in ("E", "W", "FE", "FW")
            width, height = (macro.height, macro.width) if rotated else (macro.width, macro.height)
            x0, y0 = x / self.unit, y / self.unit
            self.sram_boxes.append((inst, x0, y0, x0 + width, y0 + height))
            if not found:
                self.miss("clusters", None, f"SRAM {inst} ({master}): no signal pin on an edge in its LEF")
                continue
            edge, pins, ends = found
            long_edge = max(macro.width, macro.height)
            segment = tuple(oriented(px, py, macro.width, macro.height, orient) for px, py in ends)
            segment = tuple((x0 + px, y0 + py) for px, py in segment)
            length = abs(segment[0][0] - segment[1][0]) + abs(segment[0][1] - segment[1][1])
            if abs(length - long_edge) > 0.01:
                self.notes.append(f"SRAM {inst}: its pins lie on a short edge ({edge} in the LEF)")
            self.edges.append((inst, edge, segment))
        if not self.edges:
            self.miss("clusters", None, "no SRAM with a pin edge in the layout: the delay spares' rule "
                                        "cannot be judged")
        self.regions_from_srams()

    def regions_from_srams(self):
        """West strip, the west and east columns' bands A (north of mid-height) and B (south, with the southeast
        slot), and the central channel, from the SRAM columns."""
        columns = sorted({(round(box[1], 2), round(box[3], 2)) for box in self.sram_boxes})
        die = self.design.die
        self.mid_y = (die[1] + die[3]) / 2 / self.unit
        self.columns = columns if len(columns) == 2 and columns[0][1] <= columns[1][0] else None
        if self.columns is None and self.sram_boxes:
            self.notes.append("the SRAMs do not stand in two columns: no regions")

    REGIONS = ("west strip", "band A west", "band B west", "central channel", "band A east",
               "band B east + southeast slot")

    def region(self, x, y):
        if not self.columns:
            return "all"
        (west0, west1), (east0, east1) = self.columns
        if x < west0:
            return "west strip"
        if x < west1:
            return "band A west" if y >= self.mid_y else "band B west"
        if x < east0:
            return "central channel"
        return "band A east" if y >= self.mid_y else "band B east + southeast slot"

    def centres(self):
        self.centre = {}
        self.spread = {}
        for cluster, insts in self.clusters.items():
            points = [self.centre_of(inst) for inst in insts if self.design.comps[inst][1] is not None]
            if not points:
                continue
            cx = sum(point[0] for point in points) / len(points)
            cy = sum(point[1] for point in points) / len(points)
            self.centre[cluster] = (cx, cy)
            self.spread[cluster] = max(abs(px - cx) + abs(py - cy) for px, py in points)
        self.edge_distance = {}
        for cluster, (cx, cy) in self.centre.items():
            best = None
            for inst, edge, segment in self.edges:
                distance = to_segment(cx, cy, segment)
                if best is None or distance < best[0]:
                    best = (distance, inst)
            self.edge_distance[cluster] = best

    def expected(self, cluster, kind):
        if kind != "dly":
            return PER_CLUSTER[kind]
        best = self.edge_distance.get(cluster)
        return PER_CLUSTER[kind] if best is not None and best[0] <= DLY_REACH else 0

    def check_clusters(self):
        numbers = sorted(self.clusters)
        self.cluster_range = range(1, max(numbers) + 1)
        for number in self.cluster_range:
            self.count("clusters")
            if number not in self.clusters:
                self.miss("clusters", None, f"cluster {number} has no cells (clusters are numbered "
                                            f"1..{numbers[-1]})", cluster=number)
        for number in numbers:
            if number < 1:
                self.miss("clusters", None, f"cluster {number} is outside 1..N", cluster=number)
        if self.expect_clusters is not None and len(numbers) != self.expect_clusters:
            self.miss("clusters", None, f"{len(numbers)} clusters, the plan has {self.expect_clusters}")
        self.table = {}
        for number in numbers:
            counts = {kind: 0 for kind in KIND_NAMES}
            for inst in self.clusters[number]:
                counts[self.spares[inst][1]] += 1
            self.table[number] = counts
            for kind in KIND_NAMES:
                want = self.expected(number, kind)
                if counts[kind] != want:
                    extra = ""
                    if kind == "dly":
                        best = self.edge_distance.get(number)
                        extra = f" (centre {best[0]:.1f} um from {best[1]}'s pin edge)" if best else " (no SRAM)"
                    self.miss("clusters", None, f"cluster {number} has {counts[kind]} {kind}, the plan "
                                                f"{want}{extra}", cluster=number)
        # tie nets of clusters that have no cells
        for net in self.design.nets:
            match = re.match(r"spare_(\d+)_", net)
            if match and int(match.group(1)) not in self.clusters:
                self.miss("clusters", None, f"net {net} belongs to cluster {match.group(1)}, which has no cells",
                          cluster=int(match.group(1)))

    def tie_of_cluster(self, net, cluster):
        """The tie cell of this cluster that alone drives net, or None."""
        drivers = self.drivers(net)
        if len(drivers) != 1 or drivers[0][0] == "PIN":
            return None
        inst = drivers[0][0]
        spare = self.spares.get(inst)
        if spare and spare[0] == cluster and spare[1] in TIE_KINDS:
            return inst
        return None

    def check_logic(self, inst, cluster, kind):
        macro = self.macro(inst)
        self.count("logic inputs")
        for pin in macro.inputs():
            net = self.net_of(inst, pin)
            if net is None:
                self.miss("logic inputs", inst, f"input {pin} unconnected")
            elif not self.tie_of_cluster(net, cluster):
                drivers = ", ".join(self.describe(("cell", *driver)) if driver[0] != "PIN" else f"port {driver[1]}"
                                    for driver in self.drivers(net)) or "nothing"
                self.miss("logic inputs", inst, f"input {pin} on net {net}, driven by {drivers}, "
                                                f"not by a tie cell of cluster {cluster}")
        self.count("logic output")
        for pin in macro.outputs():
            net = self.net_of(inst, pin)
            if net is None:
                continue
            others = [conn for conn in self.design.nets[net] if conn != (inst, pin)]
            if others:
                shown = ", ".join(f"port {name}" if where == "PIN" else f"{where} {name}" for where, name in others[:4])
                more = f" and {len(others) - 4} more" if len(others) > 4 else ""
                self.miss("logic output", inst, f"output {pin} on net {net} with {shown}{more}")

    def check_tie(self, inst, cluster, kind):
        pin = self.single_output(inst)
        net = self.net_of(inst, pin) if pin else None
        self.count("tie loads")
        if kind == "tiehi":
            self.count("tie-high free")
        self.count("tie net name")
        if net is None:
            return
        if net != f"{inst}_net":
            self.miss("tie net name", inst, f"output on net {net}, the plan names it {inst}_net")
        drivers = self.drivers(net)
        if len(drivers) != 1:
            self.miss("tie loads", inst, f"net {net} has {len(drivers)} drivers")
        loads = self.loads(net)
        if len(loads) > TIE_FANOUT:
            self.miss("tie loads", inst, f"{len(loads)} loads, more than {TIE_FANOUT}")
        if kind == "tiehi" and len(loads) >= TIE_FANOUT:
            self.miss("tie-high free", inst, f"{len(loads)} loads, no free slot")
        for load_inst, load_pin in loads:
            spare = self.spares.get(load_inst)
            if load_inst == "PIN":
                self.miss("tie loads", inst, f"load port {load_pin}")
            elif not spare:
                self.miss("tie loads", inst, f"load {load_inst} {load_pin} is no spare")
            elif spare[0] != cluster:
                self.miss("tie loads", inst, f"load {load_inst} {load_pin} is a spare of cluster {spare[0]}")

    def check_flop(self, inst, cluster):
        macro = self.macro(inst)
        pins = self.design.inst_pins.get(inst, {})
        info = self.flop_info[inst] = {}
        # D
        self.count("dff D")
        net = pins.get("D")
        if net is None:
            self.miss("dff D", inst, "D unconnected")
        elif not self.tie_of_cluster(net, cluster):
            self.miss("dff D", inst, f"D on net {net}, not driven by a tie cell of cluster {cluster}")
        # Q
        self.count("dff Q")
        output = "Q" if "Q" in macro.pins else self.single_output(inst)
        net = pins.get(output)
        if net is None:
            self.miss("dff Q", inst, "Q unconnected: the spare flop is not on a scan chain")
        else:
            loads = self.trace_forward(net, (inst, output))
            info["Q"] = ", ".join(self.describe(load) for load in loads[:3]) + (" ..." if len(loads) > 3 else "")
            good = [load for load in loads if load[3] == 1 and (
                (load[0] == "pin" and load[2] == "SCD" and load[1] != inst and
                 SCAN_FLOP.match(self.design.comps[load[1]][0])) or (load[0] == "port" and SCAN_OUT.match(load[1])))]
            if len(loads) != 1 or len(good) != 1:
                shown = ", ".join(self.describe(load) for load in loads[:5]) or "nothing"
                more = f" and {len(loads) - 5} more" if len(loads) > 5 else ""
                self.miss("dff Q", inst, f"Q reaches {len(loads)} load{'s' if len(loads) != 1 else ''} through "
                                         f"repeaters ({shown}{more}), not exactly one scan flop SCD or scan_out "
                                         f"port, uninverted")
        # SCD
        self.count("dff SCD")
        net = pins.get("SCD")
        if net is None:
            self.miss("dff SCD", inst, "SCD unconnected")
        else:
            sources = self.trace_back(net, self.through_repeaters)
            info["SCD"] = ", ".join(self.describe(source) for source in sources[:3])
            good = [source for source in sources if source[3] == 1 and (
                (source[0] == "cell" and source[1] != inst and SCAN_FLOP.match(self.design.comps[source[1]][0]) and
                 source[2] == "Q") or (source[0] == "port" and SCAN_IN.match(source[1])))]
            if len(sources) != 1 or len(good) != 1:
                shown = ", ".join(self.describe(source) for source in sources[:5])
                self.miss("dff SCD", inst, f"SCD fed from {shown}, not from a scan flop's Q or a scan_in port, "
                                           f"uninverted")
        # SCE
        self.count("dff SCE")
        net = pins.get("SCE")
        if net is None:
            self.miss("dff SCE", inst, "SCE unconnected")
        else:
            sources = self.trace_back(net, self.through_repeaters)
            if sources != [("port", SCAN_ENABLE, None, 1)]:
                shown = ", ".join(self.describe(source) for source in sources[:5])
                self.miss("dff SCE", inst, f"SCE reaches back to {shown}, not to port {SCAN_ENABLE} alone, "
                                           f"uninverted")
        # CLK: domain, and leaf
        self.count("dff CLK domain")
        domain = None
        net = pins.get("CLK")
        if net is None:
            self.miss("dff CLK domain", inst, "CLK unconnected")
        else:
            sources = self.trace_back(net, self.through_clock_tree)
            info["CLK"] = net
            info["domain"] = ", ".join(self.describe(source) for source in sources[:3])
            if len(sources) == 1 and sources[0][0] == "port" and sources[0][1] in DOMAINS:
                domain = sources[0][1]
                self.domains[inst] = domain
                if sources[0][3] != 1:
                    self.miss("dff CLK domain", inst, f"CLK traces up to port {domain} through an odd number of "
                                                      f"inverters: inverted")
            else:
                shown = ", ".join(self.describe(source) for source in sources[:5])
                self.miss("dff CLK domain", inst, f"CLK traces up to {shown}, not to one of "
                                                  f"{' '.join(sorted(DOMAINS))}")
            if not self.placed:
                self.count("dff CLK leaf")
                self.check_leaf(inst, net)
        # RESET_B
        self.count("dff RESET_B")
        net = pins.get("RESET_B")
        if net is None:
            self.miss("dff RESET_B", inst, "RESET_B unconnected")
        elif domain is None:
            self.miss("dff RESET_B", inst, "RESET_B cannot be judged: the flop's clock domain is unknown")
        else:
            prefix, port = DOMAINS[domain]
            sources = self.trace_back(net, self.through_reset_logic)
            own = [source for source in sources if source[0] == "cell" and source[1].startswith(prefix)]
            others = [source for source in sources if source not in own and source[:2] != ("port", port)]
            inverted = [source for source in sources if source[3] == -1]
            if inverted and own and not others:
                shown = ", ".join(self.describe(source) for source in inverted[:4])
                self.miss("dff RESET_B", inst, f"RESET_B ({domain}) reaches back to {shown}: inverted")
            elif not own or others:
                foreign = [source for source in others if source[0] == "cell" and any(
                    source[1].startswith(other[0]) for name, other in DOMAINS.items() if name != domain)]
                shown = ", ".join(self.describe(source) for source in sources[:6])
                why = "the other domain's synchronizer" if foreign else \
                    f"not {prefix}* alone" if own else f"no {prefix}* synchronizer"
                self.miss("dff RESET_B", inst, f"RESET_B ({domain}) reaches back to {shown}: {why}")

    def check_leaf(self, inst, net):
        drivers = self.drivers(net)
        if len(drivers) != 1 or drivers[0][0] == "PIN":
            self.miss("dff CLK leaf", inst, f"CLK net {net} is not driven by a clock tree cell")
            return
        driver = drivers[0][0]
        master = self.design.comps[driver][0]
        if not (BUFFER.match(master) or INVERTER.match(master) or CLOCK_GATE.match(master)):
            self.miss("dff CLK leaf", inst, f"CLK net {net} is driven by {driver} ({master}), not by a clock tree "
                                            f"buffer, inverter or gate")
        registers = [(load, pin) for load, pin in self.loads(net) if self.is_register(load)]
        foreign = [(load, pin) for load, pin in registers
                   if not (self.spares.get(load, (0, ""))[1] == "dff" and pin == "CLK")]
        if foreign:
            shown = ", ".join(f"{load} {pin}" for load, pin in foreign[:4])
            more = f" and {len(foreign) - 4} more" if len(foreign) > 4 else ""
            self.miss("dff CLK leaf", inst, f"CLK leaf {net} also clocks {len(foreign)} registers that are no "
                                            f"spare flops: {shown}{more}")

    def is_cell(self, master):
        macro = self.macros[master]
        if macro.cls.startswith("BLOCK") or macro.cls.startswith("PAD"):
            return False
        if any(word in macro.cls.split() for word in NOT_A_CELL_CLASS):
            return False
        return not NOT_A_CELL.search(master)

    def check_cover(self):
        centres = sorted(self.centre.items())
        self.count("cover")
        self.worst = None
        self.worst_region = {}
        self.unplaced = 0
        if not centres:
            return
        for inst, (master, x, y, orient, status) in self.design.comps.items():
            if inst in self.spares or not self.is_cell(master):
                continue
            if x is None:
                self.unplaced += 1
                continue
            px, py = self.centre_of(inst)
            distance, cluster = min((abs(px - cx) + abs(py - cy), number) for number, (cx, cy) in centres)
            entry = (distance, inst, cluster, px, py)
            if distance > COVER_REACH:
                self.beyond += 1
            if self.worst is None or distance > self.worst[0]:
                self.worst = entry
            region = self.region(px, py)
            if region not in self.worst_region or distance > self.worst_region[region][0]:
                self.worst_region[region] = entry
        if self.unplaced:
            self.miss("cover", None, f"{self.unplaced} standard cells are not placed")
        if self.worst and self.worst[0] > COVER_REACH:
            distance, inst, cluster, px, py = self.worst
            regions = sorted(region for region, entry in self.worst_region.items() if entry[0] > COVER_REACH)
            self.miss("cover", None, f"{self.beyond} standard cells lie more than {COVER_REACH:.0f} um from every "
                                     f"cluster centre, the farthest {inst} at ({px:.1f}, {py:.1f}), {distance:.1f} um "
                                     f"from cluster {cluster}'s (regions: {', '.join(regions)})")

    def cell_totals(self):
        self.kind_totals = {kind: [0, 0.0] for kind in KIND_NAMES}
        for inst, (cluster, kind, index) in self.spares.items():
            macro = self.macro(inst)
            self.kind_totals[kind][0] += 1
            self.kind_totals[kind][1] += macro.width * macro.height
        self.cells = 0
        self.cell_area = 0.0
        self.srams = 0
        self.others = 0
        for inst, (master, x, y, orient, status) in self.design.comps.items():
            macro = self.macros[master]
            if macro.cls.startswith("BLOCK"):
                self.srams += 1
            elif self.is_cell(master):
                self.cells += 1
                self.cell_area += macro.width * macro.height
            else:
                self.others += 1


# report

RULES = [
    # rule, kinds it applies to, text
    ("names", KIND_NAMES, "named spare_CLUSTER_KIND_N, of the kind's master, placed"),
    ("clusters", KIND_NAMES, "clusters numbered 1..N without a gap, each with exactly the plan's kinds and counts "
                             "(dly 2 where the centre is within %.0f um of an SRAM pin edge, else 0)" % DLY_REACH),
    ("logic inputs", LOGIC_KINDS, "every input on a net driven by a tie cell of its own cluster"),
    ("logic output", LOGIC_KINDS, "output open: no net, or a net with no other pin"),
    ("tie loads", TIE_KINDS, "at most %d loads (Liberty fanout limit), all spare pins of its own cluster"
                             % TIE_FANOUT),
    ("tie-high free", ("tiehi",), "keeps free slots: fewer than %d loads (none allowed)" % TIE_FANOUT),
    ("tie net name", TIE_KINDS, "its net is named INSTANCE_net (spare_C_tielo_K_net)"),
    ("dff D", ("dff",), "D on a tie cell of its own cluster"),
    ("dff Q", ("dff",), "Q reaches, through repeaters only, exactly one load: a scan flop's SCD or a scan_out "
                        "port, uninverted"),
    ("dff SCD", ("dff",), "SCD fed, through repeaters only, from a scan flop's Q or a scan_in port, uninverted "
                          "(added here: no floating scan input)"),
    ("dff SCE", ("dff",), "SCE reaches back, through repeaters only, to port %s alone, uninverted" % SCAN_ENABLE),
    ("dff CLK domain", ("dff",), "CLK traces up through buffers, inverters and clock gates to %s (the domain), "
                                 "uninverted" % " or ".join(sorted(DOMAINS))),
    ("dff CLK leaf", ("dff",), "CLK from a leaf of its domain's clock tree whose every register load is a spare "
                               "flop (no SRAM clock pin, no DOUT capture register)"),
    ("dff RESET_B", ("dff",), "RESET_B reaches back through buffers, inverters and the test-mode reset logic to "
                              "its own domain's reset synchronizer (%s), not the other's, and not inverted "
                              "where the path's polarity is known"
                              % ", ".join(f"{clock}: {prefix}*" for clock, (prefix, _) in sorted(DOMAINS.items()))),
    ("cover", KIND_NAMES, "every standard cell (fill, decap, tap, antenna and spares aside) within %.0f um "
                          "Manhattan of a cluster's centre" % COVER_REACH),
    ("used", KIND_NAMES, "every --used name is a spare of the layout"),
]
MISSES_LISTED = 1000
EXEMPT = {"logic inputs", "logic output", "tie loads", "tie-high free", "tie net name", "dff D", "dff Q", "dff SCD",
          "dff SCE", "dff CLK domain", "dff CLK leaf", "dff RESET_B"}


SHORT_REGION = {"west strip": "west strip", "band A west": "band A west", "band B west": "band B west",
                "central channel": "channel", "band A east": "band A east",
                "band B east + southeast slot": "band B east/SE", "all": "all"}


def rule_state(check, rule, misses):
    if check.fatal and rule not in ("clusters", "used"):
        return "NOT CHECKED (no spares)"
    if rule == "dff CLK leaf" and check.placed:
        return "NOT CHECKED (--placed: no clock tree at placement)"
    if misses:
        return f"MISSED ({misses})"
    if not check.checked.get(rule) and rule not in ("used", "cover"):
        return "nothing to check"
    return "met"


def write_report(path, lines):
    directory = os.path.dirname(path)
    if directory:
        os.makedirs(directory, exist_ok=True)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def report(check, args):
    design = check.design
    lines = [f"Spare cells of {design.name}: {args.def_file}",
             f"LEFs: {' '.join(args.lef)}",
             f"mode: " + ("placed (--placed): the CLK leaf rule is NOT CHECKED, there is no clock tree yet"
                          if check.placed else "all rules, the clock tree built"),
             f"used spares (--used): {len(check.used)}" + (f" from {args.used}" if args.used else ", none given"),
             ""]
    miss_count = {}
    for rule, cluster, kind, text in check.misses:
        miss_count[(rule, kind)] = miss_count.get((rule, kind), 0) + 1

    # rules by kind
    lines.append("Rules by kind")
    lines.append(f"  {'kind':<6} {'master':<22} {'plan':>5} {'spares':>6} {'used':>5} {'misses':>6}  verdict")
    totals = check.kind_totals
    for kind in KIND_NAMES:
        spares = totals[kind][0]
        used = sum(1 for inst in check.used if check.spares.get(inst, (0, ""))[1] == kind)
        misses = sum(count for (rule, miss_kind), count in miss_count.items() if miss_kind == kind)
        plan = "2/0" if kind == "dly" else str(PER_CLUSTER[kind])
        verdict = "as planned" if not misses and spares else "MISSED" if misses else "MISSED: none found"
        if kind == "dff" and check.placed and not misses and spares:
            verdict += ", CLK leaf not checked"
        lines.append(f"  {kind:<6} {MASTER[kind]:<22} {plan:>5} {spares:>6} {used:>5} {misses:>6}  {verdict}")
    lines.append("")
    groups = [("logic spares (" + " ".join(LOGIC_KINDS) + ")", LOGIC_KINDS), ("tie cells (tielo tiehi)", TIE_KINDS),
              ("spare flops (dff)", ("dff",)), ("every kind", KIND_NAMES)]
    for title, kinds in groups:
        lines.append(f"  {title}:")
        for rule, applies, text in RULES:
            if title != "every kind" and applies is KIND_NAMES:
                continue
            if title == "every kind" and applies is not KIND_NAMES:
                continue
            if title != "every kind" and not set(applies) <= set(kinds):
                continue
            misses = sum(count for (miss_rule, _), count in miss_count.items() if miss_rule == rule)
            only = " (tiehi)" if applies == ("tiehi",) else ""
            checked = check.checked.get(rule, 0)
            counted = f", {checked} checked" if checked and rule not in ("cover",) else ""
            lines.append(f"    [{rule_state(check, rule, misses)}{counted}] {text}{only}")
    lines.append("  repeaters: buffers and delay cells, and inverters, which timing repair puts in pairs on the scan "
                 "enable tree and scan links; the path's inverters must be even in number (uninverted)")
    if check.used:
        lines.append("  spares in --used are exempt from: " + ", ".join(rule for rule, _, _ in RULES if rule in EXEMPT))
    lines.append("")

    # clusters
    if check.spares:
        lines.append("Clusters (x, y: centre, the centroid of the cluster's spares, um; edge: Manhattan distance from "
                     "the centre to the nearest SRAM pin edge; spread: farthest spare from the centre)")
        short = {"inv": "inv", "nand2": "nd2", "nor2": "nr2", "and2": "an2", "or2": "or2", "xnor2": "xn2",
                 "mux2": "mx2", "aoi21": "ao21", "oai21": "oa21", "dff": "dff", "tielo": "tlo", "tiehi": "thi",
                 "dly": "dly"}
        head = f"  {'#':>3} {'x':>8} {'y':>8} {'region':<16} {'edge':>6} {'spread':>6} " + \
            " ".join(f"{short[kind]:>4}" for kind in KIND_NAMES) + f" {'cells':>5} {'misses':>6}"
        lines.append(head)
        plan = f"  {'plan':>3} {'':>8} {'':>8} {'':<16} {'':>6} {'':>6} " + \
            " ".join(f"{('2/0' if kind == 'dly' else PER_CLUSTER[kind]):>4}" for kind in KIND_NAMES)
        lines.append(plan)
        per_cluster = {}
        for rule, cluster, kind, text in check.misses:
            per_cluster[cluster] = per_cluster.get(cluster, 0) + 1
        for number in check.cluster_range:
            if number not in check.clusters:
                lines.append(f"  {number:>3} {'-':>8} {'-':>8} {'(no cells)':<16}" + " " * 14 +
                             " ".join(f"{0:>4}" for _ in KIND_NAMES) + f" {0:>5} {per_cluster.get(number, 0):>6}")
                continue
            counts = check.table[number]
            if number in check.centre:
                cx, cy = check.centre[number]
                where = f"{cx:>8.1f} {cy:>8.1f} {SHORT_REGION.get(check.region(cx, cy), '?'):<16}"
            else:
                where = f"{'-':>8} {'-':>8} {'(unplaced)':<16}"
            edge = check.edge_distance.get(number)
            edge = f"{edge[0]:>6.1f}" if edge else f"{'-':>6}"
            spread = f"{check.spread[number]:>6.1f}" if number in check.spread else f"{'-':>6}"
            cells = []
            for kind in KIND_NAMES:
                mark = "" if counts[kind] == check.expected(number, kind) else "!"
                cells.append(f"{str(counts[kind]) + mark:>4}")
            lines.append(f"  {number:>3} {where} {edge} {spread} " + " ".join(cells) +
                         f" {sum(counts.values()):>5} {per_cluster.get(number, 0):>6}")
        lines.append("  (! marks a count that differs from the plan)")
        near = [number for number in check.edge_distance
                if check.edge_distance[number] and abs(check.edge_distance[number][0] - DLY_REACH) < 10.0]
        if near:
            lines.append("  clusters within 10 um of the delay spares' %.0f um reach (placement decides): %s" % (
                DLY_REACH, ", ".join(f"{number} ({check.edge_distance[number][0]:.1f} um)" for number in sorted(near))))
        lines.append("")

    # spare flops
    if check.flop_info:
        lines.append("Spare flops (domain: the clock port that CLK traces up to; SCD from and Q to: through "
                     "repeaters)")
        lines.append(f"  {'flop':<18} {'domain':<10} {'CLK net':<42} SCD from -> Q to")
        for inst in sorted(check.flop_info, key=check.spare_order):
            info = check.flop_info[inst]
            domain = info.get("domain", "-").replace("port ", "")
            lines.append(f"  {inst:<18} {domain:<10} {info.get('CLK', '-'):<42} {info.get('SCD', '-')} -> "
                         f"{info.get('Q', '-')}")
        lines.append("")

    # totals
    lines.append("Spares by kind")
    lines.append(f"  {'kind':<6} {'count':>6} {'area um2':>10}")
    count = area = 0
    for kind in KIND_NAMES:
        kind_count, kind_area = totals[kind]
        count += kind_count
        area += kind_area
        lines.append(f"  {kind:<6} {kind_count:>6} {kind_area:>10.1f}")
    lines.append(f"  {'total':<6} {count:>6} {area:>10.1f}")
    lines.append(f"cells of the layout (standard cells, spares included; fill, decap, tap and antenna cells aside): "
                 f"{check.cells}, {check.cell_area:.1f} um2; besides {check.srams} SRAMs and {check.others} fill, "
                 f"decap, tap and antenna cells ({len(design.comps)} components)")
    if check.cells:
        lines.append(f"spares' share: {100.0 * count / check.cells:.2f}% of cells, "
                     f"{100.0 * area / check.cell_area:.2f}% of cell area")
    check.share = (count, area)
    lines.append("")

    # distance
    if check.spares and getattr(check, "worst", None):
        distance, inst, cluster, px, py = check.worst
        lines.append("Distance from each standard cell (fill, decap, tap, antenna and spares aside) to the nearest "
                     "cluster centre, Manhattan, cell centre to centroid")
        lines.append(f"  largest: {distance:.1f} um, {inst} ({design.comps[inst][0]}) at ({px:.1f}, {py:.1f}), "
                     f"cluster {cluster}, {check.region(px, py)}; limit {COVER_REACH:.0f} um")
        lines.append(f"  cells beyond {COVER_REACH:.0f} um: {check.beyond}")
        if check.columns:
            (west0, west1), (east0, east1) = check.columns
            lines.append(f"  regions from the SRAM columns: west strip x < {west0:.2f}, west column {west0:.2f}.."
                         f"{west1:.2f}, central channel ..{east0:.2f}, east column from {east0:.2f}; band A north "
                         f"of y = {check.mid_y:.2f}, band B south of it (the southeast slot with band B east)")
        lines.append(f"  {'region':<30} {'largest um':>10}  cell, cluster")
        for region in Check.REGIONS + ("all",):
            if region in check.worst_region:
                distance, inst, cluster, px, py = check.worst_region[region]
                lines.append(f"  {region:<30} {distance:>10.1f}  {inst} ({design.comps[inst][0]}) at "
                             f"({px:.1f}, {py:.1f}), cluster {cluster}")
        lines.append("")

    for note in check.notes:
        lines.append(f"note: {note}")
    if check.notes:
        lines.append("")

    lines.append(f"Misses: {len(check.misses)}")
    for rule, cluster, kind, text in check.misses[:MISSES_LISTED]:
        lines.append(f"  [{rule}] {text}")
    if len(check.misses) > MISSES_LISTED:
        lines.append(f"  ... and {len(check.misses) - MISSES_LISTED} more")
    return lines


def verdict(check, args):
    design = check.design
    if check.fatal:
        return f"SPARES FAIL {design.name}: {check.fatal} in {args.def_file}"
    count, area = check.share
    clusters = len(check.clusters)
    skipped = "; CLK leaf rule not checked (--placed)" if check.placed else ""
    if not check.misses:
        worst = f"{check.worst[0]:.1f} um" if check.worst else "-"
        return (f"SPARES PASS {design.name}: {clusters} clusters, {count} spares ({100.0 * count / check.cells:.2f}% "
                f"of cells, {100.0 * area / check.cell_area:.2f}% of cell area), every kind as planned, "
                f"largest distance {worst}{skipped}")
    by_rule = {}
    for rule, cluster, kind, text in check.misses:
        by_rule[rule] = by_rule.get(rule, 0) + 1
    summary = ", ".join(f"{rule} {number}" for rule, number in by_rule.items())
    misses = f"{len(check.misses)} miss" + ("es" if len(check.misses) != 1 else "")
    return (f"SPARES FAIL {design.name}: {misses} ({summary}); first: {check.misses[0][3]}"
            f"{skipped}")


def read_used(path):
    used = set()
    with open(path) as handle:
        for line in handle:
            line = line.split("#", 1)[0].strip()
            if line:
                used.update(line.split())
    return used


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and SRAM LEFs")
    parser.add_argument("--used", help="spares taken by a metal fix, one name a line")
    parser.add_argument("--placed", action="store_true", help="a placed layout: skip the CLK leaf rule")
    parser.add_argument("--clusters", type=int, help="the plan's number of clusters, if known")
    parser.add_argument("--out", required=True, help="the report")
    args = parser.parse_args()

    started = time.time()
    name = os.path.basename(args.def_file)
    try:
        macros = {}
        for lef in args.lef:
            read_lef(lef, macros)
        used = read_used(args.used) if args.used else set()
        design = read_def(args.def_file)
        for inst, (master, x, y, orient, status) in design.comps.items():
            if master not in macros:
                raise ParseError(f"component {inst}: no LEF macro {master}")
        for inst, pins in design.inst_pins.items():
            if inst not in design.comps:
                raise ParseError(f"net {next(iter(pins.values()))} connects to {inst}, which is no component")
            macro = macros[design.comps[inst][0]]
            for pin, net in pins.items():
                if pin not in macro.pins:
                    raise ParseError(f"net {net} connects to {inst} {pin}, which {macro.name} does not have")
        for net, conns in design.nets.items():
            for inst, pin in conns:
                if inst == "PIN" and pin not in design.ports:
                    raise ParseError(f"net {net} connects to port {pin}, which is not in PINS")
    except (ParseError, OSError, ValueError, IndexError) as error:
        line = f"SPARES FAIL: cannot read {name}: {error}"
        write_report(args.out, [f"Spare cells: {args.def_file}", "", "MISS: the layout cannot be read, nothing "
                                f"was checked", f"  {error}", "", line])
        print(line)
        return 1

    check = Check(design, macros, used, args.placed)
    check.expect_clusters = args.clusters
    check.run()
    lines = report(check, args)
    line = verdict(check, args)
    lines += ["", f"read and checked in {time.time() - started:.1f} s", line]
    write_report(args.out, lines)
    print(line)
    return 1 if check.misses or check.fatal else 0


if __name__ == "__main__":
    sys.exit(main())
