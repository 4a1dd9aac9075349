#!/usr/bin/env python3
# ----------------------------------------------------------------------
# macro_clocks.py: rising edges on memory clock pins in a window
# ----------------------------------------------------------------------

import argparse
import re
import subprocess
import sys

MEMORY_PINS = {
    "fakeram_256x64": ("clk",),
    "fakeregfile_64x64": ("rclk", "wclk"),
}
MEMORIES = 15
CLOCK_PINS = 23


class InputError(Exception):
    pass


def plain(name):
    """Name without the escape of an escaped identifier."""
    return name[1:] if name.startswith("\\") else name


# ======================================================================
# Netlists
# ======================================================================

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{};:,.#=])
  | (?P<string>"[^"]*")
  | (?P<other>\S)
""", re.S | re.X)


def tokens(text, path):
    result = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "space":
            continue
        if kind == "other":
            line = text.count("\n", 0, match.start()) + 1
            raise InputError(f"{path}:{line}: unparsed character {match.group()!r}")
        result.append((kind, match.group()))
    return result


def net_of(expression):
    """One net of a pin connection: (name, bit or None), or a reason."""
    kinds = [kind for kind, _ in expression]
    texts = [text for _, text in expression]
    if kinds in (["name"], ["escaped"]):
        return (plain(texts[0]), None), None
    if len(texts) == 4 and kinds[0] in ("name", "escaped") and texts[1] == "[" and texts[3] == "]" \
            and kinds[2] == "constant" and texts[2].isdigit():
        return (plain(texts[0]), int(texts[2])), None
    if not expression:
        return None, "unconnected"
    return None, "driven by " + " ".join(texts)


def parse_modules(paths):
    """Instances of every module: {module: [(cell, instance, {pin: tokens})]}."""
    modules = {}
    for path in paths:
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise InputError(f"cannot read {path}: {error}")
        stream = tokens(text, path)
        position = 0
        module = None
        while position < len(stream):
            kind, text = stream[position]
            if text == "module" and module is None:
                module = plain(stream[position + 1][1])
                if module in modules:
                    raise InputError(f"{path}: module {module} is defined twice")
                modules[module] = []
                position = skip_statement(stream, position, path)
                continue
            if text == "endmodule":
                if module is None:
                    raise InputError(f"{path}: endmodule without module")
                module = None
                position += 1
                continue
            if module is None:
                raise InputError(f"{path}: {text} outside a module")
            if kind in ("name", "escaped") and text not in (
                    "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"):
                instance, position = parse_instance(stream, position, path)
                modules[module].append(instance)
                continue
            position = skip_statement(stream, position, path)
        if module is not None:
            raise InputError(f"{path}: module {module} has no endmodule")
    return modules


def skip_statement(stream, position, path):
    while position < len(stream) and stream[position][1] != ";":
        position += 1
    if position == len(stream):
        raise InputError(f"{path}: statement without ';' at the end of the file")
    return position + 1


def parse_instance(stream, position, path):
    cell = plain(stream[position][1])
    position += 1
    if stream[position][1] == "#":
        raise InputError(f"{path}: parameters on an instance of {cell} are not read")
    kind, name = stream[position]
    if kind not in ("name", "escaped") or stream[position + 1][1] != "(":
        raise InputError(f"{path}: unparsed statement at {cell} {name}")
    instance = plain(name)
    position += 2
    pins = {}
    while stream[position][1] != ")":
        if stream[position][1] == ",":
            position += 1
            continue
        if stream[position][1] != ".":
            raise InputError(f"{path}: instance {instance} of {cell} connects pins by order")
        pin = plain(stream[position + 1][1])
        if stream[position + 2][1] != "(":
            raise InputError(f"{path}: unparsed pin {pin} of {instance}")
        position += 3
        depth = 1
        expression = []
        while True:
            text = stream[position][1]
            if text == "(":
                depth += 1
            elif text == ")":
                depth -= 1
                if depth == 0:
                    break
            expression.append(stream[position])
            position += 1
        pins[pin] = expression
        position += 1
    if stream[position + 1][1] != ";":
        raise InputError(f"{path}: instance {instance} of {cell} does not end with ';'")
    return (cell, instance, pins), position + 2


def memory_clock_pins(modules, top, scope):
    """(instance path, cell, pin, scope of its net, net, bit) of every memory clock pin."""
    if top not in modules:
        raise InputError(f"no module {top} in the netlists")
    found = []
    memories = 0

    def walk(module, path, net_scope, depth):
        nonlocal memories
        if depth > 32:
            raise InputError(f"module {module} instantiates itself")
        for cell, instance, pins in modules[module]:
            if cell in MEMORY_PINS:
                memories += 1
                for pin in MEMORY_PINS[cell]:
                    if pin not in pins:
                        raise InputError(f"{cell} {path + instance} has no connection on {pin}")
                    net, reason = net_of(pins[pin])
                    if net is None:
                        raise InputError(f"{cell} {path + instance} pin {pin} is {reason}")
                    found.append((path + instance, cell, pin, net_scope, net[0], net[1]))
            elif cell in modules:
                walk(cell, path + instance + ".", net_scope + (instance,), depth + 1)

    walk(top, "", tuple(scope), 0)
    return found, memories


# ======================================================================
# Value dump
# ======================================================================

TICKS = {"s": 1e15, "ms": 1e12, "us": 1e9, "ns": 1e6, "ps": 1e3, "fs": 1.0}


def read_header(path):
    """Timescale in fs and {(scope, name): [(code, first bit, last bit or None)]} of every variable."""
    variables = {}
    scope = []
    timescale = None
    pending = ""
    with open(path, "rb") as handle:
        for raw in handle:
            line = raw.decode("latin-1").strip()
            if pending:
                pending += " " + line
                if "$end" not in line:
                    continue
                line, pending = pending, ""
            elif line.startswith("$") and "$end" not in line and not line.startswith("$enddefinitions"):
                pending = line
                continue
            words = line.split()
            if not words:
                continue
            if words[0] == "$enddefinitions":
                if timescale is None:
                    raise InputError(f"{path}: no $timescale")
                return timescale, variables
            if words[0] == "$timescale":
                text = "".join(words[1:-1])
                match = re.fullmatch(r"(1|10|100)(s|ms|us|ns|ps|fs)", text)
                if not match:
                    raise InputError(f"{path}: unparsed timescale {text}")
                timescale = int(match.group(1)) * TICKS[match.group(2)]
            elif words[0] == "$scope":
                if len(words) != 4:
                    raise InputError(f"{path}: unparsed scope line {line}")
                scope.append(plain(words[2]))
            elif words[0] == "$upscope":
                if not scope:
                    raise InputError(f"{path}: $upscope without a scope")
                scope.pop()
            elif words[0] == "$var":
                if len(words) not in (6, 7) or words[-1] != "$end":
                    raise InputError(f"{path}: unparsed variable line {line}")
                width, code, name = int(words[2]), words[3], plain(words[4])
                key = (tuple(scope), name)
                if len(words) == 7:
                    match = re.fullmatch(r"\[(\d+)(?::(\d+))?\]", words[5])
                    if not match:
                        raise InputError(f"{path}: unparsed range in {line}")
                    first = int(match.group(1))
                    last = int(match.group(2)) if match.group(2) is not None else first
                    if abs(first - last) + 1 != width:
                        raise InputError(f"{path}: range and width differ in {line}")
                    variables.setdefault(key, []).append((code, first, last))
                    continue
                if width != 1:
                    variables.setdefault(key, []).append((code, width - 1, 0))
                    continue

                # A one-bit name such as "bus[3]" is one bit of a vector,
                # or an escaped scalar that happens to end in brackets.
                variables.setdefault(key, []).append((code, None, None))
                match = re.fullmatch(r"(.*)\[(\d+)\]", name)
                if match:
                    bit = int(match.group(2))
                    variables.setdefault((tuple(scope), match.group(1)), []).append((code, bit, bit))
    raise InputError(f"{path}: the header has no $enddefinitions")


def find_code(variables, scope, net, bit):
    """(code, index of the bit in the value string from its right end, or None for a scalar)."""
    for code, first, last in variables.get((scope, net), []):
        if bit is None and first is None:
            return code, None
        if bit is None or first is None or not min(first, last) <= bit <= max(first, last):
            continue
        if first == last:
            return code, None
        return code, abs(bit - last)
    return None


ERE_SPECIAL = set(".[]{}()\\*+?^$|")


def ere(text):
    return "".join("\\" + char if char in ERE_SPECIAL else char for char in text)


def count_edges(path, codes, first_fs, last_fs, timescale):
    """Rising edges of each code inside [first, last], and the values at the start."""
    scalar = sorted({code for code, index in codes.values() if index is None})
    vector = sorted({code for code, index in codes.values() if index is not None})
    patterns = ["^#[0-9]+$"]
    if scalar:
        patterns.append("^[01xzXZ](" + "|".join(ere(code) for code in scalar) + ")$")
    if vector:
        patterns.append("^[bB][01xzXZ]+ (" + "|".join(ere(code) for code in vector) + ")$")

    # The value lines of the clock nets are picked out by grep, which reads
    # a dump of several GB some thirty times faster than a Python loop.
    command = ["grep", "-a", "-E"] + [item for pattern in patterns for item in ("-e", pattern)] + [path]
    process = subprocess.Popen(command, stdout=subprocess.PIPE, env={"LC_ALL": "C"})

    values = {code: "x" for code in scalar + vector}
    start_values = None
    edges = {key: 0 for key in codes}
    unknown = {key: 0 for key in codes}
    last_time = None
    reached_end = False
    by_code = {}
    for key, (code, index) in codes.items():
        by_code.setdefault(code, []).append((key, index))

    def bit_of(value, index):
        if index is None:
            return value
        return value[-1 - index] if index < len(value) else value[0] if value[0] in "xzXZ" else "0"

    for raw in process.stdout:
        line = raw.decode("latin-1").rstrip("\n")
        if line.startswith("#"):
            time = int(line[1:]) * timescale
            if last_time is not None and time < last_time:
                raise InputError(f"{path}: time goes back at {line}")
            last_time = time
            if start_values is None and time >= first_fs:
                start_values = dict(values)
            if time > last_fs:
                reached_end = True
                break
            continue
        if line[0] in "bB":
            value, code = line[1:].split(" ", 1)
        else:
            value, code = line[0], line[1:]
        inside = last_time is not None and first_fs <= last_time <= last_fs
        for key, index in by_code.get(code, []):
            old = bit_of(values[code], index)
            new = bit_of(value, index)
            if inside and new != old:
                if new == "1":
                    edges[key] += 1
                if new in "xzXZ":
                    unknown[key] += 1
        values[code] = value
    process.stdout.close()
    status = process.wait()
    if status not in (0, -13, 141) and not (status == 1 and last_time is None):
        raise InputError(f"grep on {path} failed with exit {status}")
    if last_time is None:
        raise InputError(f"{path}: no time stamp after the header")
    if not reached_end:
        if last_time < last_fs:
            raise InputError(f"{path}: the dump ends at {last_time / 1e6:.3f} ns, before the window ends")
    if start_values is None:
        start_values = dict(values)
    start = {key: bit_of(start_values[code], index) for key, (code, index) in codes.items()}
    return edges, unknown, start


# ======================================================================
# Check
# ======================================================================

def main():
    parser = argparse.ArgumentParser(description="rising edges on memory clock pins in a window")
    parser.add_argument("--design", required=True)
    parser.add_argument("--scope", required=True)
    parser.add_argument("--start-ns", type=float, required=True)
    parser.add_argument("--end-ns", type=float, required=True)
    parser.add_argument("--vcd", required=True)
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    try:
        modules = parse_modules(arguments.netlists)
        scope = tuple(part for part in re.split(r"[/.]", arguments.scope) if part)
        pins, memories = memory_clock_pins(modules, arguments.design, scope)
        kinds = {}
        for _, cell, _, _, _, _ in pins:
            kinds[cell] = kinds.get(cell, 0) + 1
        print(f"macro_clocks: {memories} memories, {len(pins)} clock pins, "
              + ", ".join(f"{count} on {cell}" for cell, count in sorted(kinds.items())))
        if memories == 0:
            raise InputError(f"no memory ({', '.join(MEMORY_PINS)}) in {arguments.design}")
        if memories != MEMORIES or len(pins) != CLOCK_PINS:
            raise InputError(f"{memories} memories with {len(pins)} clock pins, "
                             f"where the design has {MEMORIES} with {CLOCK_PINS}")

        timescale, variables = read_header(arguments.vcd)
        codes = {}
        missing = []
        for instance, cell, pin, net_scope, net, bit in pins:
            code = find_code(variables, net_scope, net, bit)
            key = (instance, pin, net + ("" if bit is None else f"[{bit}]"))
            if code is None:
                missing.append(f"{instance} {pin} net {key[2]} (scope {'.'.join(net_scope)})")
            else:
                codes[key] = code
        if missing:
            raise InputError("clock nets not in the dump: " + "; ".join(missing))

        first_fs = round(arguments.start_ns * 1e6)
        last_fs = round(arguments.end_ns * 1e6)
        edges, unknown, start = count_edges(arguments.vcd, codes, first_fs, last_fs, timescale)
    except InputError as error:
        print(f"macro_clocks: {error}", file=sys.stderr)
        return 2

    # A pin that is unknown in the window cannot be shown to be still.
    failed = 0
    for key in codes:
        instance, pin, net = key
        print(f"macro_clocks: {instance:<46} {pin:<4} {edges[key]:>6} rising edges"
              f" (net {net}, {start[key]} at the start, {unknown[key]} changes to x or z)")
        if edges[key] or unknown[key] or start[key] not in "01":
            failed += 1
    print(f"macro_clocks: {failed} of {len(codes)} clock pins have edges from "
          f"{arguments.start_ns} to {arguments.end_ns} ns")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
