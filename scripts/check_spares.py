#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_spares.py: spare cells, their ties and spread in a DEF
# ----------------------------------------------------------------------

import argparse
import collections
import gzip
import os
import re
import subprocess
import sys

SETTINGS = ("spare_mix", "spare_tie_master", "spare_distance")

# The DEF carries no pin directions. Q and QN0 to QN3 are added to the
# usual output names because the kit's Q flops and multi-bit flops
# drive on them.
OUTPUT_PINS = frozenset(
    ("Y", "QN", "L", "H", "CON", "SN", "GCLK",
     "Q", "QN0", "QN1", "QN2", "QN3"))
CLOCK_PIN = "CLK"

# A spare flop sits in a scan chain: its scan input and enable come from
# the chain, and its output feeds the next scan input, maybe through the
# hold buffers of the shift path.
SCAN_PINS = frozenset(("SI", "SE"))
SCAN_LOAD_PIN = "SI"
BUFFER_PREFIXES = ("BUF", "HB")

STANDARD_SUFFIX = re.compile(r"_ASAP7_75t_(L|R|SL)$")
EXCLUDED_PREFIXES = ("TAPCELL", "FILLER", "DECAP")
TIE_PREFIXES = ("TIELO", "TIEHI")
FUNCTION = re.compile(r"^(.+?)x(?=p?\d)")

# input pins by cell function, from the kit's LEF
INPUT_PINS = {
    "INV":    ("A",),
    "BUF":    ("A",),
    "NAND2":  ("A", "B"),
    "NOR2":   ("A", "B"),
    "AND2":   ("A", "B"),
    "OR2":    ("A", "B"),
    "XOR2":   ("A", "B"),
    "XNOR2":  ("A", "B"),
    "NAND3":  ("A", "B", "C"),
    "NOR3":   ("A", "B", "C"),
    "AO21":   ("A1", "A2", "B"),
    "OA21":   ("A1", "A2", "B"),
    "AOI21":  ("A1", "A2", "B"),
    "OAI21":  ("A1", "A2", "B"),
    "AO22":   ("A1", "A2", "B1", "B2"),
    "OA22":   ("A1", "A2", "B1", "B2"),
    "AOI22":  ("A1", "A2", "B1", "B2"),
    "OAI22":  ("A1", "A2", "B1", "B2"),
    "SDFH":   ("CLK", "D", "SE", "SI"),
    "SDFL":   ("CLK", "D", "SE", "SI"),
    "DFFHQN": ("CLK", "D"),
}

SPARE_NAME = re.compile(r"^spare_(\d+)_(\d+)_(.+)$")
SHOWN = 5


class InputError(Exception):
    pass


def function_of(master):
    """Cell function of a kit master, INVx2_ASAP7_75t_L giving INV."""
    base = STANDARD_SUFFIX.sub("", master)
    match = FUNCTION.match(base)
    return match.group(1) if match else base


def is_tie(master):
    return master.startswith(TIE_PREFIXES)


def um(value, units):
    return "%.3f" % (value / units)


def listing(items):
    items = list(items)
    text = ", ".join(items[:SHOWN])
    if len(items) > SHOWN:
        text += " and %d more" % (len(items) - SHOWN)
    return text


# ======================================================================
# Settings
# ======================================================================

SETTINGS_DUMP = r"""
proc dump_settings {path names} {
    cd [file dirname $path]
    uplevel #0 [list source [file tail $path]]
    foreach name $names {
        if {![info exists ::$name]} {
            puts "missing $name"
            continue
        }
        set value [set ::$name]
        puts "begin $name [llength $value]"
        foreach item $value {
            puts "item $item"
        }
    }
}
dump_settings [lindex $argv 0] [lrange $argv 1 end]
"""


def read_settings(path):
    if not os.path.isfile(path):
        raise InputError("settings file %s not found" % path)
    try:
        result = subprocess.run(
            ["tclsh", "/dev/stdin", os.path.abspath(path)] + list(SETTINGS),
            input=SETTINGS_DUMP, capture_output=True, text=True, check=False)
    except FileNotFoundError:
        raise InputError("tclsh not found, so the settings can't be read")
    if result.returncode != 0:
        message = (result.stderr.strip().splitlines() or ["no message"])[0]
        raise InputError("settings %s did not evaluate: %s" % (path, message))

    values = {}
    missing = []
    current = None
    for line in result.stdout.splitlines():
        word, _, rest = line.partition(" ")
        if word == "missing":
            missing.append(rest)
        elif word == "begin":
            current = rest.split()[0]
            values[current] = []
        elif word == "item" and current:
            values[current].append(rest)
    if missing:
        raise InputError("settings %s do not set %s"
                         % (path, ", ".join(missing)))

    mix = values["spare_mix"]
    if not mix or len(mix) % 3:
        raise InputError("spare_mix must be a list of kind, master and count "
                         "triples, not %d items" % len(mix))
    kinds = collections.OrderedDict()
    for index in range(0, len(mix), 3):
        kind, master, count = mix[index:index + 3]
        if not re.match(r"^[a-z][a-z0-9]*$", kind):
            raise InputError("spare_mix kind %r is not a plain lower-case name"
                             % kind)
        if kind in kinds:
            raise InputError("spare_mix names kind %s twice" % kind)
        if not count.isdigit() or int(count) < 1:
            raise InputError("spare_mix count of %s is %r, not a positive "
                             "integer" % (kind, count))
        kinds[kind] = (master, int(count))

    if len(values["spare_tie_master"]) != 1:
        raise InputError("spare_tie_master must be one master name")
    tie_master = values["spare_tie_master"][0]
    if not is_tie(tie_master):
        raise InputError("spare_tie_master %s is not a TIELO or TIEHI cell"
                         % tie_master)

    try:
        distance = float(" ".join(values["spare_distance"]))
    except ValueError:
        raise InputError("spare_distance %r is not a number"
                         % " ".join(values["spare_distance"]))
    if distance <= 0:
        raise InputError("spare_distance must be positive")
    return kinds, tie_master, distance


# ======================================================================
# DEF reader
# ======================================================================

class Spare:
    __slots__ = ("name", "cluster", "kind", "master", "position")

    def __init__(self, name, cluster, kind, master, position):
        self.name = name
        self.cluster = cluster
        self.kind = kind
        self.master = master
        self.position = position


class Design:
    def __init__(self):
        self.units = None
        self.masters = {}
        self.cells = []
        self.unplaced = 0
        self.spares = {}
        self.ties = {}
        self.duplicates = []
        self.nets = {}
        self.pins = {}
        self.component_count = 0
        self.net_count = 0


class SpareNames:
    """Spare and tie names by the convention of the spares stage."""

    def __init__(self, kinds):
        self.kinds = sorted(kinds, key=len, reverse=True)

    def parse(self, name):
        """(spare name, cluster, kind, is tie) or None for other cells."""
        match = SPARE_NAME.match(name)
        if not match:
            if name.startswith("spare_"):
                raise InputError("%s does not follow "
                                 "spare_<col>_<row>_<kind>_<n>" % name)
            return None
        rest = match.group(3)
        tie = rest.endswith("_tie")
        if tie:
            rest = rest[:-4]
        for kind in self.kinds:
            if rest.startswith(kind):
                index = rest[len(kind):]
                if index.startswith("_"):
                    index = index[1:]
                if index.isdigit():
                    spare = name[:-4] if tie else name
                    cluster = (int(match.group(1)), int(match.group(2)))
                    return spare, cluster, kind, tie
        kind = re.sub(r"_?\d+$", "", rest)
        raise InputError("%s is a spare of unknown kind %s (the mix has %s)"
                         % (name, kind, ", ".join(sorted(self.kinds))))


def open_def(path):
    if not os.path.isfile(path):
        raise InputError("DEF %s not found" % path)
    if path.endswith(".gz"):
        return gzip.open(path, "rt", encoding="latin-1")
    return open(path, "r", encoding="latin-1")


def read_components(lines, design, names, path):
    pending = []
    first = 0
    for number, line in lines:
        tokens = line.split()
        if not tokens:
            continue
        if tokens[0] == "END" and tokens[1:2] == ["COMPONENTS"]:
            if pending:
                raise InputError("%s:%d: COMPONENTS statement not closed"
                                 % (path, first))
            return
        if not pending:
            first = number
        if tokens[-1] != ";" or pending:
            pending.extend(tokens)
            if tokens[-1] != ";":
                continue
            tokens, pending = pending, []
        add_component(tokens, design, names, path, first)
    raise InputError("%s: COMPONENTS section not closed" % path)


def add_component(tokens, design, names, path, number):
    if tokens[0] != "-" or len(tokens) < 4:
        raise InputError("%s:%d: unparsed COMPONENTS line: %s"
                         % (path, number, " ".join(tokens)[:120]))
    design.component_count += 1
    name = tokens[1]
    master = tokens[2]
    if master.startswith(EXCLUDED_PREFIXES):
        return

    position = None
    for index in range(3, len(tokens)):
        if tokens[index] in ("PLACED", "FIXED", "COVER") \
                and tokens[index - 1] == "+":
            try:
                if tokens[index + 1] != "(" or tokens[index + 4] != ")":
                    raise ValueError
                position = (int(tokens[index + 2]), int(tokens[index + 3]))
            except (IndexError, ValueError):
                raise InputError("%s:%d: unparsed COMPONENTS placement: %s"
                                 % (path, number, " ".join(tokens)[:120]))
            break

    if name in design.masters:
        design.duplicates.append(name)
    design.masters[name] = master

    spare = names.parse(name)
    if spare:
        spare_name, cluster, kind, tie = spare
        if tie:
            design.ties[spare_name] = (name, master, position)
        else:
            design.spares[name] = Spare(name, cluster, kind, master, position)
        return

    if STANDARD_SUFFIX.search(master):
        if position:
            design.cells.append((name, position[0], position[1]))
        else:
            design.unplaced += 1


def read_nets(lines, design, path):
    """Connections of the nets that reach a spare, by net name."""
    net = None
    expect_name = False
    skipping = False
    inside = None
    connections = []
    number = 0
    for number, line in lines:
        if skipping and ";" not in line:
            continue
        tokens = line.split()
        if net is None and not expect_name and tokens[:2] == ["END", "NETS"]:
            return
        for token in tokens:
            if skipping:
                if token == ";":
                    finish_net(design, net, connections)
                    net = None
                    skipping = False
                continue
            if expect_name:
                net = token
                expect_name = False
                connections = []
                continue
            if net is None:
                if token != "-":
                    raise InputError("%s:%d: unparsed NETS line: %s"
                                     % (path, number, line.strip()[:120]))
                expect_name = True
                continue
            if inside is not None:
                if token == ")":
                    connections.append(connection(inside, path, number))
                    inside = None
                else:
                    inside.append(token)
                continue
            if token == "(":
                inside = []
            elif token == "+":
                skipping = True
            elif token == ";":
                finish_net(design, net, connections)
                net = None
            else:
                raise InputError("%s:%d: unparsed NETS line: %s"
                                 % (path, number, line.strip()[:120]))
    raise InputError("%s: NETS section not closed at the end of the file "
                     "(line %d)" % (path, number))


def connection(tokens, path, number):
    if len(tokens) == 4 and tokens[2:] == ["+", "SYNTHESIZED"]:
        tokens = tokens[:2]
    if len(tokens) != 2 or tokens[0] in ("*", "MUSTJOIN"):
        raise InputError("%s:%d: unparsed NETS connection ( %s )"
                         % (path, number, " ".join(tokens)))
    return tokens[0], tokens[1]


def finish_net(design, net, connections):
    design.net_count += 1
    if not any(instance.startswith("spare_") for instance, _ in connections):
        return
    design.nets[net] = connections
    for instance, pin in connections:
        if instance != "PIN":
            design.pins[(instance, pin)] = net


def section_size(text, path, number):
    tokens = text.split()
    if len(tokens) != 3 or not tokens[1].isdigit() or tokens[2] != ";":
        raise InputError("%s:%d: unparsed section header: %s"
                         % (path, number, text.strip()))
    return int(tokens[1])


def read_def(path, names):
    design = Design()
    declared = {}
    with open_def(path) as handle:
        lines = enumerate(handle, 1)
        for number, line in lines:
            text = line.lstrip()
            if text.startswith("UNITS "):
                tokens = text.split()
                if tokens[1:3] != ["DISTANCE", "MICRONS"] \
                        or not tokens[3:4] or not tokens[3].isdigit():
                    raise InputError("%s:%d: unparsed UNITS line"
                                     % (path, number))
                design.units = int(tokens[3])
            elif text.startswith("COMPONENTS "):
                declared["COMPONENTS"] = section_size(text, path, number)
                read_components(lines, design, names, path)
                if not design.spares and not design.ties:
                    raise InputError("no spares found in %s" % path)
            elif text.startswith("NETS "):
                declared["NETS"] = section_size(text, path, number)
                read_nets(lines, design, path)
            elif text.startswith("END DESIGN"):
                break
        else:
            raise InputError("%s ends without END DESIGN" % path)

    if design.units is None:
        raise InputError("%s has no UNITS DISTANCE MICRONS line" % path)
    for section, found in (("COMPONENTS", design.component_count),
                           ("NETS", design.net_count)):
        if section not in declared:
            raise InputError("%s has no %s section" % (path, section))
        if declared[section] != found:
            raise InputError("%s declares %d %s and holds %d"
                             % (path, declared[section], section, found))
    return design


# ======================================================================
# Count by kind
# ======================================================================

def check_count(design, kinds, tie_master, used, report):
    failures = []
    clusters = sorted({spare.cluster for spare in design.spares.values()})
    by_kind = collections.defaultdict(list)
    for spare in design.spares.values():
        by_kind[spare.kind].append(spare)

    report.append("Spare count: %d clusters of %s" % (
        len(clusters), ", ".join("%d %s" % (count, kind)
                                 for kind, (_, count) in kinds.items())))
    report.append("")
    row = "  %-7s %-22s %8s %8s %6s %6s  %s"
    report.append(row % ("kind", "master", "expected", "found", "used",
                         "ties", "masters found"))
    for kind, (master, count) in kinds.items():
        spares = by_kind.get(kind, [])
        expected = count * len(clusters)
        found = collections.Counter(spare.master for spare in spares)
        report.append(row % (
            kind, master, expected, len(spares),
            sum(spare.name in used for spare in spares),
            sum(spare.name in design.ties for spare in spares),
            " ".join("%s:%d" % item for item in sorted(found.items()))))
        if len(spares) != expected:
            failures.append("count: %s found %d, expected %d (%d per cluster)"
                            % (kind, len(spares), expected, count))
        for spare in sorted(spares, key=lambda spare: spare.name):
            if spare.master != master:
                failures.append("master: %s is %s, expected %s"
                                % (spare.name, spare.master, master))
    report.append("")

    per_cluster = collections.Counter(
        (spare.cluster, spare.kind) for spare in design.spares.values())
    for cluster in clusters:
        for kind, (_, count) in kinds.items():
            if per_cluster[(cluster, kind)] != count:
                failures.append("cluster %d_%d: %d %s, expected %d" % (
                    cluster[0], cluster[1], per_cluster[(cluster, kind)],
                    kind, count))

    for name in sorted(design.spares):
        spare = design.spares[name]
        if spare.position is None:
            failures.append("placement: %s is not placed" % name)
        tie = design.ties.get(name)
        if tie is None:
            failures.append("tie: %s has no tie cell %s_tie" % (name, name))
            continue
        if tie[1] != tie_master:
            failures.append("tie: %s is %s, expected %s"
                            % (tie[0], tie[1], tie_master))
        if tie[2] is None:
            failures.append("placement: %s is not placed" % tie[0])
    for name in sorted(set(design.ties) - set(design.spares)):
        failures.append("tie: %s has no spare %s"
                        % (design.ties[name][0], name))
    for name in sorted(set(design.duplicates)):
        if name.startswith("spare_"):
            failures.append("count: %s appears more than once" % name)
    return failures


# ======================================================================
# Unused spares
# ======================================================================

def drivers_of(design, net):
    ports = []
    drivers = []
    for instance, pin in design.nets[net]:
        if instance == "PIN":
            ports.append(pin)
        elif pin in OUTPUT_PINS:
            drivers.append((instance, pin, design.masters.get(instance)))
    return ports, drivers


def is_flop(spare):
    return function_of(spare.master).startswith("SDF")


def check_input(design, spare, pin, net):
    where = "%s/%s" % (spare.name, pin)
    if net is None:
        return ["input: %s is not connected" % where]
    ports, drivers = drivers_of(design, net)
    if pin in SCAN_PINS and is_flop(spare):
        ties = ["%s/%s" % (instance, name) for instance, name, master
                in drivers if master and is_tie(master)]
        if ties:
            return ["scan: %s is on tie net %s, outside every chain"
                    % (where, net)]
        if not ports and not drivers:
            return ["scan: %s is on net %s, which has no driver"
                    % (where, net)]
        return []
    if pin == CLOCK_PIN:
        ties = ["%s/%s" % (instance, name) for instance, name, master
                in drivers if master and is_tie(master)]
        if ties:
            return ["clock: %s is on tie net %s (driven by %s)"
                    % (where, net, listing(ties))]
        if not ports and not drivers:
            return ["clock: %s is on net %s, which has no driver"
                    % (where, net)]
        return []

    failures = []
    ties = [(instance, name) for instance, name, master in drivers
            if master and is_tie(master)]
    others = ["%s/%s (%s)" % (instance, name, master or "not in COMPONENTS")
              for instance, name, master in drivers
              if not (master and is_tie(master))]
    if not ties:
        if others:
            failures.append("input: %s on net %s is driven by %s, not a "
                            "tie cell" % (where, net, listing(others)))
        else:
            failures.append("input: %s on net %s has no driver" % (where, net))
    elif others or len(ties) > 1:
        failures.append("input: %s on tie net %s has other drivers: %s"
                        % (where, net, listing(others + [
                            "%s/%s" % tie for tie in ties[1:]])))
    if ports:
        failures.append("input: %s on net %s reaches port %s"
                        % (where, net, listing(ports)))
    return failures


def chain_load(design, instance, name):
    if instance == "PIN":
        return False
    master = design.masters.get(instance) or ""
    return name == SCAN_LOAD_PIN or (master.startswith(BUFFER_PREFIXES)
                                     and name == "A")


def check_output(design, spare, pin, net):
    if is_flop(spare):
        if net is None:
            return ["scan: %s/%s feeds no scan input" % (spare.name, pin)]
        pins = [(instance, name) for instance, name in design.nets[net]
                if (instance, name) != (spare.name, pin)]
        others = ["%s/%s" % (instance, name) if instance != "PIN"
                  else "port %s" % name
                  for instance, name in pins
                  if not chain_load(design, instance, name)]
        if others or not pins:
            return ["output: %s/%s on net %s feeds more than its chain: %s"
                    % (spare.name, pin, net, listing(others) or "nothing")]
        return []
    if net is None:
        return []
    others = ["%s/%s" % (instance, name) if instance != "PIN"
              else "port %s" % name
              for instance, name in design.nets[net]
              if (instance, name) != (spare.name, pin)]
    if others:
        return ["output: %s/%s on net %s has other pins: %s"
                % (spare.name, pin, net, listing(others))]
    return []


def check_base(design, used, report):
    failures = []
    pins_seen = collections.defaultdict(set)
    for instance, pin in design.pins:
        if instance in design.spares:
            pins_seen[instance].add(pin)

    guessed = set()
    clocks = collections.Counter()
    checked = 0
    for name in sorted(design.spares):
        if name in used:
            continue
        spare = design.spares[name]
        known = INPUT_PINS.get(function_of(spare.master))
        if known is None:
            guessed.add(spare.master)
            inputs = set()
        else:
            inputs = set(known)
        inputs |= {pin for pin in pins_seen[name] if pin not in OUTPUT_PINS}
        outputs = {pin for pin in pins_seen[name] if pin in OUTPUT_PINS}
        if is_flop(spare):
            outputs.add("QN")
        for pin in sorted(inputs):
            net = design.pins.get((name, pin))
            failures += check_input(design, spare, pin, net)
            if pin == CLOCK_PIN and net is not None:
                clocks[net] += 1
        for pin in sorted(outputs):
            failures += check_output(design, spare, pin,
                                     design.pins.get((name, pin)))
        checked += 1

    report.append("Unused spares: %d checked for tied inputs, clock, chain "
                  "and free outputs" % checked)
    if clocks:
        report.append("  clock pins on %s" % listing(
            "%s (%d)" % (net, count) for net, count in sorted(clocks.items())))
    for master in sorted(guessed):
        report.append("  note: inputs of %s are taken from the nets alone, so "
                      "an input on no net goes unseen" % master)
    if used:
        report.append("Used spares (exempt): %d" % len(used))
        for name in sorted(used):
            report.append("  %s (%s)" % (name, design.spares[name].master))
    report.append("")
    return failures


# ======================================================================
# Distance to the nearest unused spare
# ======================================================================

class Grid:
    """Points in square buckets, for nearest-point search in Manhattan
    distance."""

    def __init__(self, points, extent):
        (low_x, low_y), (high_x, high_y) = extent
        area = max(high_x - low_x, 1) * max(high_y - low_y, 1)
        self.size = max(int((2.0 * area / len(points)) ** 0.5), 1)
        self.buckets = collections.defaultdict(list)
        for point in points:
            self.buckets[self.bucket(point[0], point[1])].append(point)
        keys = list(self.buckets)
        self.low = (min(key[0] for key in keys), min(key[1] for key in keys))
        self.high = (max(key[0] for key in keys), max(key[1] for key in keys))

    def bucket(self, x, y):
        return x // self.size, y // self.size

    def ring(self, column, row, radius):
        if radius == 0:
            yield column, row
            return
        for step in range(-radius, radius + 1):
            yield column + step, row - radius
            yield column + step, row + radius
        for step in range(-radius + 1, radius):
            yield column - radius, row + step
            yield column + radius, row + step

    def nearest(self, x, y):
        column, row = self.bucket(x, y)
        last = max(abs(column - self.low[0]), abs(column - self.high[0]),
                   abs(row - self.low[1]), abs(row - self.high[1]))
        best = None
        best_point = None
        buckets = self.buckets
        radius = 0
        while radius <= last:
            for key in self.ring(column, row, radius):
                for point in buckets.get(key, ()):
                    distance = abs(point[0] - x) + abs(point[1] - y)
                    if best is None or distance < best:
                        best = distance
                        best_point = point
            # a point beyond this ring is more than radius buckets away
            # along x or y
            if best is not None and best <= radius * self.size:
                break
            radius += 1
        return best, best_point


def check_distance(design, kinds, used, distance, report):
    failures = []
    units = design.units
    bound = distance * units
    cells = design.cells
    if not cells:
        raise InputError("no placed standard cells besides the spares")
    xs = [cell[1] for cell in cells]
    ys = [cell[2] for cell in cells]
    extent = ((min(xs), min(ys)), (max(xs), max(ys)))

    report.append("Distance from %d standard cells to the nearest unused "
                  "spare, bound %s um" % (len(cells), um(bound, units)))
    if design.unplaced:
        report.append("  note: %d standard cells are not placed and are "
                      "left out" % design.unplaced)
    report.append("")
    row = "  %-7s %7s %10s %7s  %-24s %s"
    report.append(row % ("kind", "unused", "worst um", "over", "nearest spare",
                         "at cell"))
    for kind in kinds:
        points = [spare.position + (spare.name,)
                  for spare in design.spares.values()
                  if spare.kind == kind and spare.name not in used
                  and spare.position is not None]
        if not points:
            report.append(row % (kind, 0, "-", len(cells), "-", "-"))
            failures.append("distance: no unused placed spare of kind %s"
                            % kind)
            continue
        grid = Grid(points, extent)
        worst = (-1, None, None)
        over = []
        for name, x, y in cells:
            nearest, point = grid.nearest(x, y)
            if nearest > worst[0]:
                worst = (nearest, name, point[2])
            if nearest > bound:
                over.append((nearest, name))
        report.append(row % (kind, len(points), um(worst[0], units), len(over),
                             worst[2], worst[1]))
        if over:
            over.sort(reverse=True)
            failures.append(
                "distance: %d of %d cells are farther than %s um from an "
                "unused %s spare, worst %s um at %s (%s)" % (
                    len(over), len(cells), um(bound, units), kind,
                    um(over[0][0], units), over[0][1],
                    listing(name for _, name in over)))
    report.append("")
    return failures


# ======================================================================
# Main
# ======================================================================

def run(arguments, report):
    kinds, tie_master, distance = read_settings(arguments.settings)
    names = SpareNames(kinds)
    design = read_def(arguments.def_file, names)
    if not design.spares:
        raise InputError("no spares found in %s (only tie cells)"
                         % arguments.def_file)

    used = set(arguments.used or ())
    unknown = sorted(used - set(design.spares))
    if unknown:
        raise InputError("--used names %s, not a spare in %s"
                         % (", ".join(unknown), arguments.def_file))

    report.append("Spares in %s, settings %s" % (arguments.def_file,
                                                arguments.settings))
    report.append("DEF: %d components, %d nets, %d units per um"
                  % (design.component_count, design.net_count, design.units))
    report.append("")
    failures = check_count(design, kinds, tie_master, used, report)
    failures += check_base(design, used, report)
    # After a change the distance rule is the base's: what the change took
    # is reported, not judged.
    spread = check_distance(design, kinds, used, distance, report)
    if used:
        for line in spread:
            report.append("note: after the change, " + line)
    else:
        failures += spread
    for failure in failures:
        report.append("FAIL " + failure)
    return not failures


def main():
    parser = argparse.ArgumentParser(
        description="Check the spare cells of a placed or routed DEF.")
    parser.add_argument("--settings", required=True,
                        help="spares settings (Tcl)")
    parser.add_argument("--def", dest="def_file", required=True,
                        help="DEF of the level")
    parser.add_argument("--used", nargs="+", action="extend", metavar="NAME",
                        help="spares connected by a metal-only change")
    parser.add_argument("--report", help="copy of the output")
    arguments = parser.parse_args()

    # open the report first, so that a bad path fails before any verdict
    handle = None
    if arguments.report:
        try:
            handle = open(arguments.report, "w")
        except OSError as error:
            sys.stdout.write("error: report not written: %s\nSPARES FAIL\n"
                             % error)
            return 2

    report = []
    status = 2
    try:
        status = 0 if run(arguments, report) else 1
    except InputError as error:
        report.append("error: %s" % error)
    report.append("SPARES PASS" if status == 0 else "SPARES FAIL")

    text = "\n".join(report) + "\n"
    sys.stdout.write(text)
    if handle:
        with handle:
            handle.write(text)
    return status


if __name__ == "__main__":
    sys.exit(main())
