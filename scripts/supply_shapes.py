#!/usr/bin/env python3
import argparse
import collections
import re
import sys

NETS = ("VDD", "VSS")
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
NET_KEYWORDS = {"USE": 1, "SOURCE": 1, "PATTERN": 1, "ESTCAP": 1, "WEIGHT": 1, "VOLTAGE": 1,
                "ORIGINAL": 1, "FIXEDBUMP": 0, "FREQUENCY": 1}
LEF_TOKEN = re.compile(r'"[^"]*"|#[^\n]*|;|[^\s;]+')


class InputError(Exception):
    pass


# TECHNOLOGY LEF
def read_lef(path):
    """Routing and cut layers in stack order, and the LEF vias as raw statements."""
    try:
        with open(path, errors="replace") as handle:
            tokens = [token for token in LEF_TOKEN.findall(handle.read()) if not token.startswith("#")]
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}") from None

    layers = {}
    vias = {}
    position = 0

    def skip_block(name):
        nonlocal position
        while position + 1 < len(tokens) and not (tokens[position] == "END" and tokens[position + 1] == name):
            position += 1
        if position + 1 >= len(tokens):
            raise InputError(f"{path}: no END {name}")
        position += 2

    while position < len(tokens):
        keyword = tokens[position]
        if keyword == "END" and position + 1 < len(tokens) and tokens[position + 1] == "LIBRARY":
            break
        if keyword in ("LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE"):
            name = tokens[position + 1]
            start = position + 2
            skip_block(name)
            body = tokens[start:position - 2]
            if keyword == "LAYER":
                kinds = [body[i + 1] for i, token in enumerate(body[:-1]) if token == "TYPE"]
                if kinds and kinds[0] in ("ROUTING", "CUT"):
                    layers[name] = (len(layers), kinds[0])
            elif keyword == "VIA":
                if body and body[0].upper() in ("DEFAULT", "GENERATED"):
                    body = body[1:]
                vias[name] = statements(body)
        elif keyword in ("UNITS", "PROPERTYDEFINITIONS", "SPACING", "BEGINEXT"):
            skip_block(keyword)
        else:
            while position < len(tokens) and tokens[position] != ";":
                position += 1
            position += 1
    if not layers:
        raise InputError(f"{path}: no routing or cut layers")
    return layers, vias


def statements(tokens):
    result = []
    current = []
    for token in tokens:
        if token == ";":
            result.append(current)
            current = []
        else:
            current.append(token)
    if current:
        result.append(current)
    return result


# VIA GEOMETRY
# A generated via is known by its parameters, a fixed one by its rectangles, so a via
# that keeps its geometry under a new name compares equal.
def generated_via(fields, name):
    values = {"ORIGIN": (0, 0), "OFFSET": (0, 0, 0, 0), "PATTERN": ("",)}
    for keyword, arguments in fields:
        values[keyword] = tuple(arguments)
    for keyword in ("CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL"):
        if keyword not in values:
            raise InputError(f"via {name} has VIARULE but no {keyword}")
    try:
        numbers = [tuple(int(round(float(value))) for value in values[keyword])
                   for keyword in ("CUTSIZE", "CUTSPACING", "ENCLOSURE", "ROWCOL", "ORIGIN", "OFFSET")]
    except ValueError:
        raise InputError(f"via {name} has a parameter that is not a number") from None
    return ("rule", values["LAYERS"], *numbers, values["PATTERN"])


def fixed_via(shapes, name):
    if not shapes:
        raise InputError(f"via {name} has no shapes")
    return ("fixed", tuple(sorted(shapes)))


def def_via(tokens, name):
    """Geometry of a via of the DEF's VIAS section from its '+ KEYWORD values' fields."""
    fields = []
    for token in tokens:
        if token == "+":
            fields.append([None, []])
        elif not fields:
            raise InputError(f"via {name}: unexpected {token!r}")
        elif fields[-1][0] is None:
            fields[-1][0] = token
        elif token not in ("(", ")"):
            fields[-1][1].append(token)
    if any(keyword == "VIARULE" for keyword, _ in fields):
        return generated_via([(k, v) for k, v in fields if k != "VIARULE"], name)
    shapes = []
    for keyword, arguments in fields:
        if keyword == "MASK" and shapes:
            shapes[-1] = shapes[-1] + (arguments[0],)
            continue
        if keyword not in ("RECT", "POLYGON"):
            raise InputError(f"via {name}: unknown field {keyword}")
        try:
            points = tuple(int(value) for value in arguments[1:])
        except ValueError:
            raise InputError(f"via {name}: {keyword} {' '.join(arguments)}") from None
        if keyword == "RECT":
            if len(points) != 4:
                raise InputError(f"via {name}: RECT {' '.join(arguments)}")
            x1, y1, x2, y2 = points
            points = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
        shapes.append((arguments[0], keyword, points))
    return fixed_via(shapes, name)


def lef_via(lines, name, units):
    if any(line and line[0] == "VIARULE" for line in lines):
        fields = [(line[0], line[1:]) for line in lines if line and line[0] not in ("VIARULE", "RESISTANCE")]
        fields = [(keyword, [str(float(value) * units) for value in arguments]
                   if keyword not in ("LAYERS", "ROWCOL", "PATTERN") else arguments) for keyword, arguments in fields]
        return generated_via(fields, name)
    shapes = []
    layer = None
    for line in lines:
        if not line:
            continue
        if line[0] == "LAYER":
            layer = line[1]
        elif line[0] in ("RECT", "POLYGON"):
            values = line[3:] if line[1] == "MASK" else line[1:]
            points = tuple(int(round(float(value) * units)) for value in values)
            if line[0] == "RECT":
                x1, y1, x2, y2 = points
                points = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
            shapes.append((layer, line[0], points))
    return fixed_via(shapes, name)


def via_metals(geometry, layers, name):
    """Bottom and top routing layer of a via."""
    if geometry[0] == "rule":
        names = [geometry[1][0], geometry[1][2]]
    else:
        names = {shape[0] for shape in geometry[1]}
    unknown = [layer for layer in names if layer not in layers]
    if unknown:
        raise InputError(f"via {name} uses layer {unknown[0]}, which the LEF does not define")
    metals = sorted((layer for layer in names if layers[layer][1] == "ROUTING"), key=lambda layer: layers[layer][0])
    if len(metals) != 2:
        raise InputError(f"via {name} joins {len(metals)} routing layers")
    return tuple(metals)


def via_cut(geometry, layers):
    if geometry[0] == "rule":
        return geometry[1][1]
    cuts = sorted({shape[0] for shape in geometry[1] if layers[shape[0]][1] == "CUT"})
    return "+".join(cuts) or "none"


# DEF
class Layout:
    def __init__(self, path, layers, lef_vias):
        self.path = path
        self.layers = layers
        self.lef_vias = lef_vias
        self.units = None
        self.vias = {}
        self.nets = {}

    def via(self, name):
        """Geometry, metals and cut layer of a via, from the DEF's VIAS or else the LEF."""
        if name not in self.vias:
            if name not in self.lef_vias:
                raise InputError(f"via {name} is defined neither in VIAS nor in the LEF")
            if self.units is None:
                raise InputError("no UNITS DISTANCE MICRONS before the first via")
            geometry = lef_via(self.lef_vias[name], name, self.units)
            self.vias[name] = (geometry, via_metals(geometry, self.layers, name), via_cut(geometry, self.layers))
        return self.vias[name]


def read_def(path, layers, lef_vias, nets):
    layout = Layout(path, layers, lef_vias)
    section = None
    statement = []
    start = 0
    declared = {}
    entries = collections.Counter()
    finished = False
    try:
        with open(path, errors="replace") as handle:
            for number, text in enumerate(handle, 1):
                tokens = text.replace(";", " ; ").split()
                if not tokens or tokens[0].startswith("#"):
                    continue
                if section is None:
                    if tokens[0] == "UNITS" and tokens[1:3] == ["DISTANCE", "MICRONS"]:
                        layout.units = int(tokens[3])
                    elif tokens[0] in ("VIAS", "SPECIALNETS"):
                        section = tokens[0]
                        declared[section] = int(tokens[1])
                    continue
                if tokens[0] == "END" and not statement:
                    if tokens[1:2] != [section]:
                        raise InputError(f"END {' '.join(tokens[1:2])} inside {section}")
                    if entries[section] != declared[section]:
                        raise InputError(f"{section} declares {declared[section]} entries and holds {entries[section]}")
                    if section == "SPECIALNETS":
                        finished = True
                        break
                    section = None
                    continue
                if not statement:
                    start = number
                for token in tokens:
                    if token == ";":
                        entries[section] += 1
                        if statement[:1] != ["-"] or len(statement) < 2:
                            raise InputError(f"{section} entry starts with {' '.join(statement[:2])!r}")
                        if section == "VIAS":
                            add_via(layout, statement)
                        elif statement[1] in nets:
                            add_net(layout, statement)
                        statement = []
                    else:
                        statement.append(token)
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}") from None
    except InputError as error:
        raise InputError(f"{path}:{start}: {error}") from None
    except (ValueError, IndexError):
        raise InputError(f"{path}:{start}: cannot read {' '.join(statement[:12])!r}") from None
    if layout.units is None:
        raise InputError(f"{path}: no UNITS DISTANCE MICRONS")
    if not finished:
        raise InputError(f"{path}: no complete SPECIALNETS section")
    for net in nets:
        if net not in layout.nets:
            raise InputError(f"{path}: no special net {net}")
    return layout


def add_via(layout, tokens):
    name = tokens[1]
    geometry = def_via(tokens[2:], name)
    layout.vias[name] = (geometry, via_metals(geometry, layout.layers, name), via_cut(geometry, layout.layers))


def add_net(layout, tokens):
    """Every wire segment and via of a special net, keyed by its full geometry."""
    name = tokens[1]
    if name in layout.nets:
        raise InputError(f"special net {name} appears twice")
    shapes = layout.nets[name] = []
    position = 2

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def peek(offset=0):
        return tokens[position + offset] if position + offset < len(tokens) else ";"

    while peek() == "(":
        while take() != ")":
            pass

    def point(previous):
        if take() != "(":
            raise InputError(f"net {name}: point expected near {' '.join(tokens[position - 1:position + 4])}")
        values = []
        while peek() != ")":
            values.append(take())
        take()
        if len(values) not in (2, 3):
            raise InputError(f"net {name}: point ( {' '.join(values)} )")
        x = previous[0] if values[0] == "*" else int(values[0])
        y = previous[1] if values[1] == "*" else int(values[1])
        extension = int(values[2]) if len(values) == 3 else None
        return (x, y, extension)

    def wiring():
        layer = take()
        width = int(take())
        shape = style = None
        while peek() == "+" and peek(1) in ("SHAPE", "STYLE"):
            take()
            if take() == "SHAPE":
                shape = take()
            else:
                style = int(take())
        previous = point((None, None))
        mask = None
        pieces = 0
        while True:
            token = peek()
            if token == "MASK":
                take()
                mask = take()
            elif token == "(":
                current = point(previous)
                shapes.append(("wire", layer, (width, shape, style, mask, tuple(sorted((previous, current))))))
                previous = current
                mask = None
                pieces += 1
            elif token in ("+", ";", "NEW"):
                break
            else:
                via = take()
                geometry, metals, cut = layout.via(via)
                orient = take() if peek() in ORIENTS else "N"
                array = None
                if peek() == "DO":
                    take()
                    columns = int(take())
                    take()
                    rows = int(take())
                    take()
                    array = (columns, rows, int(take()), int(take()))
                shapes.append(("via", cut, (geometry, metals, previous[:2], orient, array, mask), via))
                if layer not in metals:
                    raise InputError(f"net {name}: via {via} placed on {layer}, which it does not reach")
                layer = metals[1] if layer == metals[0] else metals[0]
                mask = None
                pieces += 1
        if not pieces:
            shapes.append(("wire", layer, (width, shape, style, mask, (previous,))))

    def fields():
        nonlocal position
        while peek() == "+":
            take()
            keyword = take()
            if keyword in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                if keyword == "SHIELD":
                    take()
                wiring()
                while peek() == "NEW":
                    take()
                    wiring()
            elif keyword in ("RECT", "POLYGON"):
                layer = take()
                mask = None
                if peek() == "+" and peek(1) == "MASK":
                    take()
                    take()
                    mask = take()
                points = []
                while peek() == "(":
                    points.append(point(points[-1] if points else (None, None))[:2])
                if keyword == "RECT":
                    points = sorted(points)
                shapes.append(("wire", layer, (keyword, mask, tuple(points))))
            elif keyword == "VIA":
                via = take()
                geometry, metals, cut = layout.via(via)
                mask = None
                if peek() == "+" and peek(1) == "MASK":
                    take()
                    take()
                    mask = take()
                orient = take() if peek() in ORIENTS else "N"
                while peek() == "(":
                    location = point((None, None))[:2]
                    shapes.append(("via", cut, (geometry, metals, location, orient, None, mask), via))
            elif keyword in NET_KEYWORDS:
                position += NET_KEYWORDS[keyword]
            elif keyword == "PROPERTY":
                while peek() not in ("+", ";"):
                    take()
            else:
                raise InputError(f"net {name}: unknown keyword + {keyword}")
    try:
        fields()
    except (ValueError, IndexError):
        near = " ".join(tokens[max(position - 4, 0):position + 6])
        raise InputError(f"net {name}: cannot read near {near!r}") from None
    if position != len(tokens):
        raise InputError(f"net {name}: cannot read from {' '.join(tokens[position:position + 8])!r}")


# COMPARISON
def kept_shapes(layout, net, top_index):
    """Wires up to the top layer and vias whose upper metal is at most the top layer."""
    groups = collections.defaultdict(collections.Counter)
    names = {}
    touched = collections.Counter()
    for shape in layout.nets[net]:
        if shape[0] == "wire":
            layer = shape[1]
            if layer not in layout.layers:
                raise InputError(f"{layout.path}: net {net} has a wire on {layer}, which the LEF does not define")
            if layout.layers[layer][0] > top_index:
                continue
            groups[layer][shape[2]] += 1
            touched[layer] += 1
        else:
            metals = shape[2][1]
            if layout.layers[metals[1]][0] > top_index:
                continue
            groups[shape[1]][shape[2]] += 1
            names.setdefault(shape[2], shape[3])
            touched[metals[0]] += 1
            touched[metals[1]] += 1
    return groups, names, touched


def describe(key, names):
    if key in names:
        geometry, _, location, orient, array, mask = key
        text = f"via {names[key]} at ( {location[0]} {location[1]} )"
        if orient != "N":
            text += f" {orient}"
        if array:
            text += " DO {} BY {} STEP {} {}".format(*array)
        if geometry[0] == "rule":
            layers, cut, spacing, enclosure, rowcol = geometry[1:6]
            text += (f" [{'/'.join(layers)} cut {cut[0]}x{cut[1]} spacing {spacing[0]} {spacing[1]}"
                     f" enclosure {' '.join(map(str, enclosure))} rowcol {rowcol[0]}x{rowcol[1]}]")
        return text
    if isinstance(key[0], int):
        width, shape, style, mask, points = key
        words = ["wire width", str(width)]
        for label, value in (("", shape), ("style ", style), ("mask ", mask)):
            if value is not None:
                words.append(f"{label}{value}")
        words += [f"( {x} {y} )" if e is None else f"( {x} {y} {e} )" for x, y, e in points]
        return " ".join(words)
    return f"{key[0]} {' '.join(f'( {x} {y} )' for x, y in key[2])}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="DEF of the layout before the ECO")
    parser.add_argument("changed", help="DEF of the layout after the ECO")
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--top-layer", default="M7", help="highest routing layer compared")
    parser.add_argument("--show", type=int, default=10, help="differences printed")
    args = parser.parse_args()

    try:
        layers, lef_vias = read_lef(args.lef)
        if layers.get(args.top_layer, (0, ""))[1] != "ROUTING":
            raise InputError(f"{args.lef}: no routing layer {args.top_layer}")
        top_index = layers[args.top_layer][0]
        metals = [name for name, (index, kind) in sorted(layers.items(), key=lambda item: item[1][0])
                  if kind == "ROUTING" and index <= top_index]
        base = read_def(args.base, layers, lef_vias, NETS)
        changed = read_def(args.changed, layers, lef_vias, NETS)
        if base.units != changed.units:
            raise InputError(f"the DEFs use {base.units} and {changed.units} units per micron")
        kept = {}
        for layout in (base, changed):
            for net in NETS:
                kept[layout.path, net] = kept_shapes(layout, net, top_index)
                empty = [metal for metal in metals if not kept[layout.path, net][2][metal]]
                if empty:
                    raise InputError(f"{layout.path}: net {net} has no shape on {' '.join(empty)}")
    except InputError as error:
        print(f"FAIL  input  {error}")
        print("SUPPLY SHAPES FAIL")
        return 2

    print(f"A  {args.base}")
    print(f"B  {args.changed}")
    print(f"{'net':<4} {'layer':<6} {'A':>8} {'B':>8}")
    differences = []
    for net in NETS:
        groups_a, names_a, _ = kept[base.path, net]
        groups_b, names_b, _ = kept[changed.path, net]
        order = sorted(set(groups_a) | set(groups_b), key=lambda layer: layers.get(layer, (99,))[0])
        for layer in order:
            count_a = sum(groups_a[layer].values())
            count_b = sum(groups_b[layer].values())
            only_a = groups_a[layer] - groups_b[layer]
            only_b = groups_b[layer] - groups_a[layer]
            status = "differs" if only_a or only_b else ""
            print(f"{net:<4} {layer:<6} {count_a:>8} {count_b:>8}  {status}".rstrip())
            for key, count in sorted(only_a.items(), key=repr):
                differences.append(f"only in A: {net} {layer} {describe(key, names_a)}" + (f" x{count}" if count > 1 else ""))
            for key, count in sorted(only_b.items(), key=repr):
                differences.append(f"only in B: {net} {layer} {describe(key, names_b)}" + (f" x{count}" if count > 1 else ""))

    for line in differences[:args.show]:
        print(line)
    if len(differences) > args.show:
        print(f"... {len(differences) - args.show} more")
    noun = "difference" if len(differences) == 1 else "differences"
    print(f"{len(differences)} {noun} on {' '.join(metals)} and the vias between them")
    print("SUPPLY SHAPES FAIL" if differences else "SUPPLY SHAPES PASS")
    return 1 if differences else 0


if __name__ == "__main__":
    sys.exit(main())
