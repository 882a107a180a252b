#!/usr/bin/env python3
# ============================================================================
# check_same_floorplan.py : final drop's floorplan against the base's
# ============================================================================

import argparse
import re
import sys
from collections import Counter

TOKEN_RE = re.compile(r'"(?:[^"\\]|\\.)*"|\S+')
STANDARD_CELL_RE = re.compile(r"_ASAP7_75t_(R|L|SL)$")
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
PLACEMENTS = {"FIXED", "PLACED", "COVER"}
WIRE_STATUS = {"ROUTED", "FIXED", "COVER", "SHIELD"}
SUPPLY_USES = {"POWER", "GROUND"}

HEADER_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "TECHNOLOGY", "HISTORY", "NAMESCASESENSITIVE",
                     "COMPONENTMASKSHIFT", "TRACKS", "GCELLGRID"}
READ_SECTIONS = {"VIAS", "COMPONENTS", "PINS", "SPECIALNETS"}
SKIPPED_SECTIONS = {"NETS", "NONDEFAULTRULES", "BLOCKAGES", "FILLS", "REGIONS", "GROUPS", "SCANCHAINS", "STYLES",
                    "SLOTS", "PINPROPERTIES", "PROPERTYDEFINITIONS"}


class Failure(Exception):
    pass


class Layout:
    def __init__(self):
        self.design = None
        self.units = None
        self.die = None
        self.rows = Counter()
        self.vias = {}
        self.macros = {}
        self.pins = {}
        self.special_nets = {}


# ----------------------------------------------------------------------------
# Statements
# ----------------------------------------------------------------------------
def tokenize(line):
    words = TOKEN_RE.findall(line)
    for index, word in enumerate(words):
        if word.startswith("#"):
            return words[:index]
    return words


def statements(lines, path, section):
    """Token lists of a section's statements, with their first lines, up to the END line."""
    tokens = []
    first = None
    for number, line in lines:
        words = tokenize(line)
        if not tokens and words[:2] == ["END", section]:
            return
        for word in words:
            if not tokens:
                first = number
            if word == ";":
                yield first, tokens
                tokens = []
            elif word.endswith(";") and not word.startswith('"'):
                tokens.append(word[:-1])
                yield first, tokens
                tokens = []
            else:
                tokens.append(word)
    raise Failure(f"{path}: ends inside {section}")


def point(tokens, position, previous, where):
    """One '( x y [extension] )' from position, with '*' taken from the point before."""
    end = position + 1
    while end < len(tokens) and tokens[end] != ")":
        end += 1
    values = tokens[position + 1:end]
    if end == len(tokens) or len(values) not in (2, 3):
        raise Failure(f"{where}: unread point {' '.join(tokens[position:end + 1])[:60]}")
    coordinates = []
    for axis, value in enumerate(values[:2]):
        if value == "*":
            if previous is None:
                raise Failure(f"{where}: '*' in a first point")
            coordinates.append(previous[axis])
        else:
            coordinates.append(integer(value, where))
    coordinates.extend(integer(value, where) for value in values[2:])
    return tuple(coordinates), end + 1


def integer(text, where):
    try:
        return int(text)
    except ValueError:
        raise Failure(f"{where}: '{text}' is not an integer")


def show_point(coordinates):
    return "( " + " ".join(str(value) for value in coordinates) + " )"


# ----------------------------------------------------------------------------
# Components
# ----------------------------------------------------------------------------
def read_component(layout, tokens, where):
    if len(tokens) < 3 or tokens[0] != "-":
        raise Failure(f"{where}: unread component {' '.join(tokens)[:80]}")
    name, master = tokens[1], tokens[2]

    # Macros are every master that is not one of the kit's standard cells
    if STANDARD_CELL_RE.search(master):
        return
    place = "UNPLACED"
    position = 3
    while position < len(tokens):
        if tokens[position] == "+" and position + 1 < len(tokens) and tokens[position + 1] in PLACEMENTS:
            status = tokens[position + 1]
            if position + 2 >= len(tokens) or tokens[position + 2] != "(":
                raise Failure(f"{where}: {name} has no location after {status}")
            location, position = point(tokens, position + 2, None, where)
            if position >= len(tokens) or tokens[position] not in ORIENTS:
                raise Failure(f"{where}: {name} has no orientation")
            place = f"{status} {show_point(location)} {tokens[position]}"
        position += 1
    layout.macros[name] = f"{master} + {place}"


# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
PIN_HEADER = {"NET": 1, "SPECIAL": 0, "DIRECTION": 1, "USE": 1, "NETEXPR": 1, "SUPPLYSENSITIVITY": 1,
              "GROUNDSENSITIVITY": 1}


def pin_items(tokens, where):
    """The '+' items of a pin, each as one string of its tokens."""
    items = []
    for token in tokens:
        if token == "+":
            items.append([])
        elif not items:
            raise Failure(f"{where}: '{token}' outside a pin item")
        else:
            items[-1].append(token)
    for item in items:
        if not item:
            raise Failure(f"{where}: empty pin item")
    return items


def read_pin(layout, tokens, where):
    if len(tokens) < 2 or tokens[0] != "-":
        raise Failure(f"{where}: unread pin {' '.join(tokens)[:80]}")
    name = tokens[1]
    header = {}
    ports = []
    shapes = 0
    for item in pin_items(tokens[2:], where):
        keyword = item[0]
        if keyword in PIN_HEADER:
            if len(item) != 1 + PIN_HEADER[keyword]:
                raise Failure(f"{where}: pin {name} unread item + {' '.join(item)}")
            header[keyword] = " ".join(item)
        elif keyword == "PORT":
            ports.append([])
        elif keyword in ("LAYER", "POLYGON", "VIA") or keyword in PLACEMENTS:
            if keyword in PLACEMENTS and (len(item) != 6 or item[1] != "(" or item[5] not in ORIENTS):
                raise Failure(f"{where}: pin {name} unread item + {' '.join(item)}")
            if keyword not in PLACEMENTS:
                shapes += 1
            if not ports:
                ports.append([])
            ports[-1].append("+ " + " ".join(item))
        elif keyword == "PROPERTY":
            header.setdefault("PROPERTY", []).append(" ".join(item))
        else:
            raise Failure(f"{where}: pin {name} unread item + {' '.join(item)}")
    net = header.get("NET", "").split()[1:]
    use = header.get("USE", "").split()[1:]
    layout.pins[name] = {
        "net": net[0] if net else None,
        "use": use[0] if use else "SIGNAL",
        "header": " + ".join(sorted(str(value) for value in header.values())),
        "ports": Counter(" ".join(sorted(port)) for port in ports),
        "shapes": shapes,
    }


# ----------------------------------------------------------------------------
# Special wiring
# ----------------------------------------------------------------------------
def read_points(tokens, position, where):
    """Routing points and vias of one wire, up to the next '+', NEW or the end."""
    shown = []
    previous = None
    while position < len(tokens) and tokens[position] not in ("+", "NEW"):
        token = tokens[position]
        if token == "(":
            previous, position = point(tokens, position, previous, where)
            shown.append(show_point(previous))
        elif token == "MASK":
            shown.append(f"MASK {tokens[position + 1]}")
            position += 2
        else:
            if previous is None:
                raise Failure(f"{where}: via {token} before a point")
            via = [token]
            position += 1
            if position < len(tokens) and tokens[position] in ORIENTS:
                via.append(tokens[position])
                position += 1
            if position < len(tokens) and tokens[position] == "DO":
                array = tokens[position:position + 7]
                if len(array) < 7 or array[2] != "BY" or array[4] != "STEP":
                    raise Failure(f"{where}: unread via array {' '.join(via + array)}")
                via.extend(array)
                position += 7
            shown.append(" ".join(via))
    if previous is None:
        raise Failure(f"{where}: a wire without points")
    return " ".join(shown), position


SHAPE_ITEMS = ("RECT", "POLYGON", "VIA")


def keyword_at(tokens, position):
    if position + 1 < len(tokens) and tokens[position] == "+":
        return tokens[position + 1]
    return None


def read_shapes(tokens, position, status, where):
    """RECT, POLYGON and VIA items of DEF 5.8 after a status."""
    wires = []
    while keyword_at(tokens, position) in ("SHAPE", "MASK") + SHAPE_ITEMS:
        options = []
        while keyword_at(tokens, position) in ("SHAPE", "MASK"):
            options.extend(tokens[position:position + 3])
            position += 3
        kind = keyword_at(tokens, position)
        if kind not in SHAPE_ITEMS or position + 2 >= len(tokens):
            raise Failure(f"{where}: unread wiring {' '.join(tokens[position:position + 4])}")
        target = [tokens[position + 2]]
        position += 3
        if kind == "VIA" and position < len(tokens) and tokens[position] in ORIENTS:
            target.append(tokens[position])
            position += 1
        points, position = read_points(tokens, position, where)
        wires.append((f"via {target[0]}" if kind == "VIA" else target[0],
                      " ".join([status] + options + ["+", kind] + target + [points])))
    return wires, position


def read_wires(tokens, position, status, where):
    """Wires after a status, as (layer, text) pairs, and the position after them."""
    if tokens[position:position + 1] == ["+"]:
        wires, position = read_shapes(tokens, position, status, where)
        if not wires:
            raise Failure(f"{where}: unread wiring {' '.join(tokens[position:position + 4])}")
        return wires, position

    wires = []
    while True:
        if position + 1 >= len(tokens):
            raise Failure(f"{where}: wiring ends after {status}")
        layer = tokens[position]
        width = str(integer(tokens[position + 1], where))
        options = []
        position += 2
        while keyword_at(tokens, position) in ("SHAPE", "STYLE", "MASK"):
            options.extend(tokens[position:position + 3])
            position += 3
        points, position = read_points(tokens, position, where)
        shown = [] if status == "ROUTED" else [status]
        wires.append((layer, " ".join(shown + [layer, width] + options + [points])))
        if position < len(tokens) and tokens[position] == "NEW":
            position += 1
            continue
        return wires, position


NET_ITEMS = {"USE": 1, "VOLTAGE": 1, "SOURCE": 1, "FIXEDBUMP": 0, "ORIGINAL": 1, "PATTERN": 1, "ESTCAP": 1,
             "WEIGHT": 1, "PROPERTY": 2}


def read_special_net(layout, tokens, where):
    if len(tokens) < 2 or tokens[0] != "-":
        raise Failure(f"{where}: unread special net {' '.join(tokens)[:80]}")
    name = tokens[1]
    where = f"{where} ({name})"
    position = 2

    # Connections
    while position < len(tokens) and tokens[position] == "(":
        try:
            position = tokens.index(")", position) + 1
        except ValueError:
            raise Failure(f"{where}: unclosed connection")

    use = "SIGNAL"
    wires = Counter()
    while position < len(tokens):
        if tokens[position] != "+" or position + 1 >= len(tokens):
            raise Failure(f"{where}: unread '{' '.join(tokens[position:position + 4])}'")
        keyword = tokens[position + 1]
        position += 2
        if keyword in WIRE_STATUS:
            status = keyword
            if keyword == "SHIELD":
                status = f"SHIELD {tokens[position]}"
                position += 1
            found, position = read_wires(tokens, position, status, where)
            wires.update(found)
        elif keyword in NET_ITEMS:
            if position + NET_ITEMS[keyword] > len(tokens):
                raise Failure(f"{where}: + {keyword} without its value")
            if keyword == "USE":
                use = tokens[position]
            position += NET_ITEMS[keyword]
        else:
            raise Failure(f"{where}: unread item + {keyword}")
    layout.special_nets[name] = {"use": use, "wires": wires}


# ----------------------------------------------------------------------------
# Vias of the design
# ----------------------------------------------------------------------------
def read_via(layout, tokens, where):
    if len(tokens) < 2 or tokens[0] != "-":
        raise Failure(f"{where}: unread via {' '.join(tokens)[:80]}")
    layout.vias[tokens[1]] = " ".join(tokens[2:])


# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
READERS = {"VIAS": read_via, "COMPONENTS": read_component, "PINS": read_pin, "SPECIALNETS": read_special_net}


def read_layout(path):
    layout = Layout()
    with open(path) as design:
        lines = enumerate(design, 1)
        ended = False
        for number, line in lines:
            words = tokenize(line)
            if not words:
                continue
            where = f"{path}:{number}"
            keyword = words[0]

            if keyword in SKIPPED_SECTIONS:
                for _number, skipped in lines:
                    if skipped.split()[:2] == ["END", keyword]:
                        break
                else:
                    raise Failure(f"{where}: ends inside {keyword}")
                continue

            if keyword in READ_SECTIONS:
                if len(words) != 3 or words[2] != ";":
                    raise Failure(f"{where}: unread section start {line.strip()[:60]}")
                declared = integer(words[1], where)
                read = 0
                for statement_number, tokens in statements(lines, path, keyword):
                    READERS[keyword](layout, tokens, f"{path}:{statement_number}")
                    read += 1
                if read != declared:
                    raise Failure(f"{where}: {declared} {keyword} declared, {read} read")
                continue

            if words[:2] == ["END", "DESIGN"]:
                ended = True
                break

            # Statements of the header, all ending on their own line
            if words[-1] != ";":
                raise Failure(f"{where}: unread statement {line.strip()[:60]}")
            words = words[:-1]
            if keyword == "DESIGN":
                layout.design = " ".join(words[1:])
            elif keyword == "UNITS":
                layout.units = " ".join(words[1:])
            elif keyword == "DIEAREA":
                points = []
                position = 1
                while position < len(words):
                    if words[position] != "(":
                        raise Failure(f"{where}: unread DIEAREA")
                    value, position = point(words, position, None, where)
                    points.append(show_point(value))
                if len(points) < 2:
                    raise Failure(f"{where}: DIEAREA with fewer than two points")
                layout.die = " ".join(points)
            elif keyword == "ROW":
                if len(words) < 6 or words[5] not in ORIENTS:
                    raise Failure(f"{where}: unread row {line.strip()[:60]}")
                layout.rows[" ".join(words[1:])] += 1
            elif keyword not in HEADER_STATEMENTS:
                raise Failure(f"{where}: unread statement {line.strip()[:60]}")
    if not ended:
        raise Failure(f"{path}: no END DESIGN")
    for name, what in ((layout.design, "DESIGN"), (layout.units, "UNITS"), (layout.die, "DIEAREA")):
        if name is None:
            raise Failure(f"{path}: no {what}")
    return layout


def supply_nets(layout):
    return {name: net for name, net in layout.special_nets.items() if net["use"] in SUPPLY_USES}


def supply_pins(layout, nets):
    return {name: pin for name, pin in layout.pins.items() if pin["use"] in SUPPLY_USES or pin["net"] in nets}


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
def compare_maps(kind, base, final, differences):
    for name in sorted(set(base) | set(final)):
        if name not in final:
            differences.append(f"{kind} {name} only in base")
        elif name not in base:
            differences.append(f"{kind} {name} only in final")
        elif base[name] != final[name]:
            differences.append(f"{kind} {name} {base[name]} in base, {final[name]} in final")


def compare_counters(kind, base, final, differences):
    for text, count in sorted((base - final).items()):
        differences.append(f"{kind} {text} only in base" + (f" ({count} times)" if count > 1 else ""))
    for text, count in sorted((final - base).items()):
        differences.append(f"{kind} {text} only in final" + (f" ({count} times)" if count > 1 else ""))


def wire_texts(net):
    texts = Counter()
    for (_layer, text), count in net["wires"].items():
        texts[text] += count
    return texts


def compare(base, final):
    differences = []

    # Macros
    compare_maps("macro", base.macros, final.macros, differences)

    # Supply wiring and the design vias that it uses
    base_nets = supply_nets(base)
    final_nets = supply_nets(final)
    used_vias = set()
    for name in sorted(set(base_nets) | set(final_nets)):
        if name not in final_nets or name not in base_nets:
            differences.append(f"supply net {name} only in {'base' if name in base_nets else 'final'}")
            continue
        compare_counters(name, wire_texts(base_nets[name]), wire_texts(final_nets[name]), differences)
        for wires in (base_nets[name]["wires"], final_nets[name]["wires"]):
            for _layer, text in wires:
                used_vias.update(word for word in text.split() if word in base.vias or word in final.vias)
    compare_maps("via", {name: base.vias[name] for name in used_vias if name in base.vias},
                 {name: final.vias[name] for name in used_vias if name in final.vias}, differences)

    # Supply pins
    base_pins = supply_pins(base, base_nets)
    final_pins = supply_pins(final, final_nets)
    compare_maps("supply pin", {name: pin["header"] for name, pin in base_pins.items()},
                 {name: pin["header"] for name, pin in final_pins.items()}, differences)
    for name in sorted(set(base_pins) & set(final_pins)):
        compare_counters(f"supply pin {name} port", base_pins[name]["ports"], final_pins[name]["ports"], differences)

    # Die and rows
    for what, base_value, final_value in (("design", base.design, final.design), ("units", base.units, final.units),
                                          ("die area", base.die, final.die)):
        if base_value != final_value:
            differences.append(f"{what} {base_value} in base, {final_value} in final")
    compare_counters("row", base.rows, final.rows, differences)
    return differences


def summary(layout):
    nets = supply_nets(layout)
    pins = supply_pins(layout, nets)
    layers = Counter()
    for net in nets.values():
        for (layer, _text), count in net["wires"].items():
            layers[layer] += count
    shapes = sum(layers.values())
    per_layer = ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items()))
    pin_shapes = sum(pin["shapes"] for pin in pins.values())
    return (f"{len(layout.macros)} macros, {len(nets)} supply nets of {shapes} shapes"
            f"{f' ({per_layer})' if per_layer else ''}, "
            f"{len(pins)} supply pins of {pin_shapes} shapes, die and {sum(layout.rows.values())} rows")


def empty(layout, revision):
    nets = supply_nets(layout)
    pins = supply_pins(layout, nets)
    gaps = []
    if not layout.macros:
        gaps.append("no macros")
    if not any(net["wires"] for net in nets.values()):
        gaps.append("no supply wiring")
    if not any(pin["shapes"] for pin in pins.values()):
        gaps.append("no supply pin shapes")
    if not layout.rows:
        gaps.append("no rows")
    return [f"{revision} has {gap}" for gap in gaps]


def main():
    parser = argparse.ArgumentParser(description="compare the floorplan of two routed DEF files")
    parser.add_argument("--level", required=True)
    parser.add_argument("--limit", type=int, default=12, help="differences listed")
    parser.add_argument("base", help="DEF of the base revision")
    parser.add_argument("final", help="DEF of the final drop")
    args = parser.parse_args()

    try:
        base = read_layout(args.base)
        final = read_layout(args.final)
    except (Failure, OSError, UnicodeDecodeError) as error:
        print(f"frozen: {args.level} FAIL cannot compare: {error}")
        return 1

    differences = compare(base, final)
    gaps = empty(base, "base") + empty(final, "final")
    line = f"frozen: {args.level} {summary(base)}"
    if summary(final) != summary(base):
        line = f"{line} in base, {summary(final)} in final"
    if gaps:
        print(f"{line}: FAIL empty comparison, {', '.join(gaps)}")
        return 1
    if not differences:
        print(f"{line}: PASS")
        return 0
    plural = "s" if len(differences) > 1 else ""
    print(f"{line}: FAIL {len(differences)} difference{plural}")
    for difference in differences[:args.limit]:
        print(f"frozen:   {difference}")
    if len(differences) > args.limit:
        print(f"frozen:   and {len(differences) - args.limit} more")
    return 1


if __name__ == "__main__":
    sys.exit(main())
