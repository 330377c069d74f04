#!/usr/bin/env python3
"""Print the frozen check's except list of a Rev B from Rev A's and Rev B's routed DEF.

The two layouts are compared net by net on the frozen layers (V0 and M1): the vias that reach them, which on ASAP7
are the V1 vias where a net lands on cell pins, and the net's own wires and patches there. A net is listed when it
has such a shape that the other layout lacks. A shape that only passes to another net at the same place is named
on stderr but not listed, because the check compares the layer's drawn shapes and not their net names.
"""
import argparse
import os
import re
import sys
import tomllib
from collections import defaultdict

WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"}
PATH_OPTIONS = {"SHAPE", "STYLE", "MASK"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
NEW_NET_PREFIX = "revb_"


class LayoutError(Exception):
    pass


def tech(path):
    """Routing and cut layers in order, and the layers of each fixed via."""
    layers, vias = [], {}
    layer = via = None
    with open(path) as lef:
        for line in lef:
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if words[0] == "LAYER" and ";" not in words:
                layer = words[1]
            elif words[0] == "TYPE" and layer and words[1] in ("ROUTING", "CUT"):
                layers.append(layer)
            elif words[0] == "VIA" and len(words) >= 2:
                via = words[1]
                vias[via] = []
            elif words[0] == "LAYER" and via:
                vias[via].append(words[1])
            elif words[0] == "END" and len(words) == 2 and words[1] in (layer, via):
                layer = via = None
    if not layers:
        raise LayoutError(f"{path} defines no routing or cut layer")
    return layers, vias


def span(names, order, via):
    known = [order.index(name) for name in names if name in order]
    if not known:
        raise LayoutError(f"via {via} has no routing or cut layer")
    return min(known), max(known)


def statements(text):
    """The statements of a DEF section, each as one string."""
    parts = []
    for line in text:
        if line.startswith("END "):
            return
        parts.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(parts)
            parts = []
    raise LayoutError("the file ends inside a section")


def point(tokens, at, last):
    if tokens[at] != "(":
        raise LayoutError(f"a point was expected, not '{tokens[at]}'")
    close = tokens.index(")", at)
    values = tokens[at + 1:close]
    if len(values) < 2:
        raise LayoutError("a point has fewer than two coordinates")
    x = last[0] if values[0] == "*" else int(values[0])
    y = last[1] if values[1] == "*" else int(values[1])
    return (x, y), close + 1


def plain(name):
    return name.replace("\\", "")


class Layout:
    def __init__(self, path, layers, vias, frozen):
        self.path = path
        self.layers = layers
        self.frozen = {layers.index(name) for name in frozen}
        self.vias = {name: span(names, layers, name) for name, names in vias.items()}
        self.design = self.units = self.die = None
        self.components = set()
        self.shapes = {}
        self.text = None

    def read(self, through_components):
        """Read on to the end of COMPONENTS, or to the end of the file."""
        if self.text is None:
            self.text = open(self.path)
        for line in self.text:
            words = line.split()
            if not words:
                continue
            head = words[0]
            if head == "DESIGN" and self.design is None:
                self.design = words[1]
            elif head == "UNITS":
                self.units = words[3]
            elif head == "DIEAREA":
                self.die = " ".join(words[1:]).rstrip(" ;")
            elif head == "VIAS":
                for statement in statements(self.text):
                    self.add_via(statement)
            elif head == "COMPONENTS":
                for statement in statements(self.text):
                    self.components.add(plain(statement.split()[1]))
                if through_components:
                    return
            elif head in ("NETS", "SPECIALNETS"):
                for statement in statements(self.text):
                    self.add_net(statement)
            elif head == "FILLS":
                for statement in statements(self.text):
                    layer = statement.split()[2]
                    if layer in self.layers and self.layers.index(layer) in self.frozen:
                        raise LayoutError(f"metal fill on {layer} is not compared")
        self.text.close()
        if self.design is None or self.die is None or not self.components:
            raise LayoutError("no DESIGN, DIEAREA or COMPONENTS section")

    def add_via(self, statement):
        name = statement.split()[1]
        layers = re.search(r"\+ LAYERS (\S+) \S+ (\S+)", statement)
        names = layers.groups() if layers else re.findall(r"\+ (?:RECT|POLYGON) (\S+)", statement)
        self.vias[name] = span(names, self.layers, name)

    def add_net(self, statement):
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        name = plain(tokens[1])
        own = self.shapes.setdefault(name, set())
        rule = tokens[tokens.index("NONDEFAULTRULE") + 1] if "NONDEFAULTRULE" in tokens else ""
        layer = last = None
        width = ""
        at = 2
        while at < len(tokens):
            word = tokens[at]
            if word == ";":
                break

            # net options, special wiring and the start of a wiring
            if word == "+":
                keyword = tokens[at + 1]
                at += 2
                if keyword in WIRING:
                    at += keyword == "SHIELD"
                    layer, width, last, at = self.path_start(tokens, at)
                elif keyword in PATH_OPTIONS and layer is not None:
                    at += 1
                elif keyword == "RECT":
                    on = tokens[at]
                    corner, at = point(tokens, at + 1, (0, 0))
                    other, at = point(tokens, at, corner)
                    if self.on_frozen(on):
                        own.add((on, "rect", *min(corner, other), *max(corner, other)))
                elif keyword in ("POLYGON", "VIA"):
                    raise LayoutError(f"net {name} has special wiring ({keyword}) that is not read")
                else:
                    layer = None
                continue
            if layer is None:
                at += 1
                continue

            # one path
            if word == "NEW":
                layer, width, last, at = self.path_start(tokens, at + 1)
            elif word == "(":
                now, at = point(tokens, at, last)
                if last is not None and self.on_frozen(layer):
                    own.add((layer, " ".join(filter(None, ("wire", width, rule))), *min(last, now), *max(last, now)))
                last = now
            elif word == "VIRTUAL":
                last, at = point(tokens, at + 1, last)
            elif word == "RECT":
                x1, y1, x2, y2 = (int(value) for value in tokens[at + 2:at + 6])
                at += 7
                if self.on_frozen(layer):
                    own.add((layer, "patch", last[0] + x1, last[1] + y1, last[0] + x2, last[1] + y2))
            elif word in ("MASK", "TAPERRULE", "STYLE"):
                at += 2
            elif word == "TAPER":
                at += 1
            elif word in self.vias:
                bottom, top = self.vias[word]
                if any(bottom <= index <= top for index in self.frozen):
                    own.add(("via", word, *last, *last))
                layer = self.layers[top if self.layers.index(layer) == bottom else bottom]
                at += 1
                if at < len(tokens) and tokens[at] in ORIENTS:
                    at += 1
            else:
                raise LayoutError(f"net {name}: cannot read '{word}' in its wiring")

    def on_frozen(self, layer):
        return layer in self.layers and self.layers.index(layer) in self.frozen

    def path_start(self, tokens, at):
        layer = tokens[at]
        if layer not in self.layers:
            raise LayoutError(f"wiring on {layer}, which is no routing or cut layer")
        at += 1
        width = ""
        if tokens[at].isdigit():
            width = tokens[at]
            at += 1
        return layer, width, None, at

    def joined(self):
        """Each net's shapes, with the wires that meet on one track made one."""
        result = {}
        for name, shapes in self.shapes.items():
            tracks = defaultdict(list)
            rest = set()
            for shape in shapes:
                on, kind, x1, y1, x2, y2 = shape
                if kind.startswith("wire") and (x1 == x2 or y1 == y2):
                    vertical = x1 == x2
                    tracks[on, kind, vertical, x1 if vertical else y1].append((y1, y2) if vertical else (x1, x2))
                else:
                    rest.add(shape)
            for (on, kind, vertical, across), spans in tracks.items():
                spans.sort()
                start, end = spans[0]
                for low, high in spans[1:] + [(None, None)]:
                    if low is not None and low <= end:
                        end = max(end, high)
                        continue
                    rest.add((on, kind, across, start, across, end) if vertical else (on, kind, start, across, end, across))
                    start, end = low, high
            result[name] = frozenset(rest)
        return result


def same_design(before, after):
    for what in ("design", "units", "die"):
        if getattr(before, what) != getattr(after, what):
            raise LayoutError(f"the layouts are of different designs: {what} {getattr(before, what)} "
                              f"against {getattr(after, what)}")
    for label, here, there in (("Rev A", before, after), ("Rev B", after, before)):
        extra = sorted(here.components - there.components)
        if extra:
            raise LayoutError(f"the layouts are of different designs: {len(extra)} components only in {label} "
                              f"({', '.join(extra[:5])})")


def changes(before, after):
    """(nets with a shape that the other layout lacks, nets whose shapes only passed to or from another net)."""
    was, now = before.joined(), after.joined()
    gone = sorted(was.keys() - now.keys())
    added = sorted(name for name in now.keys() - was.keys() if not name.startswith(NEW_NET_PREFIX))
    if gone or added:
        words = [f"{len(names)} nets only in {label} ({', '.join(names[:5])})"
                 for label, names in (("Rev A", gone), ("Rev B", added)) if names]
        raise LayoutError(" and ".join(words))
    drawn_before, drawn_after = set().union(*was.values()), set().union(*now.values())
    changed, passed = [], []
    for name in sorted(now):
        old, new = was.get(name, frozenset()), now[name]
        if old == new:
            continue
        if old - new - drawn_after or new - old - drawn_before:
            changed.append(name)
        else:
            passed.append(name)
    return changed, passed


def configured(path):
    with open(path, "rb") as handle:
        frozen = tomllib.load(handle).get("frozen", {})
    if "except" not in frozen:
        raise LayoutError(f"{path} has no frozen.except list")
    return frozen["except"]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("rev_a", help="Rev A's routed DEF")
    parser.add_argument("rev_b", help="Rev B's routed DEF")
    lef = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lef/asap7_tech_1x_201209.lef")
    parser.add_argument("--tech-lef", default=lef, help="the technology LEF with the layers and fixed vias")
    parser.add_argument("--layers", nargs="+", default=["V0", "M1"], help="the frozen layers")
    parser.add_argument("--compare", metavar="TOML", help="fail unless the configuration's frozen.except is this list")
    args = parser.parse_args()

    try:
        layers, vias = tech(args.tech_lef)
        unknown = [name for name in args.layers if name not in layers]
        if unknown:
            raise LayoutError(f"{', '.join(unknown)} is no routing or cut layer of {args.tech_lef}")
        expected = configured(args.compare) if args.compare else None
        layouts = [Layout(path, layers, vias, args.layers) for path in (args.rev_a, args.rev_b)]
        for through_components in (True, False):
            for layout in layouts:
                try:
                    layout.read(through_components)
                except (LayoutError, IndexError, ValueError) as error:
                    raise LayoutError(f"{layout.path}: {error}") from None
            if through_components:
                same_design(*layouts)
        changed, passed = changes(*layouts)
    except (LayoutError, OSError, tomllib.TOMLDecodeError) as error:
        sys.exit(f"frozen except: {error}")

    names = [name for name in changed if not name.startswith(NEW_NET_PREFIX)]
    new_nets = len(changed) - len(names)
    listed = ([NEW_NET_PREFIX + "*"] if new_nets else []) + names
    print("except = [")
    if new_nets:
        print(f'  "{NEW_NET_PREFIX}*",')
    line = " "
    for name in names:
        item = f' "{name}",'
        if len(line) + len(item) > 118:
            print(line)
            line = " "
        line += item
    if line.strip():
        print(line)
    print("]")
    layers_named = " and ".join(args.layers)
    print(f"frozen except: {len(changed)} nets changed on {layers_named}, {len(names)} by name and {new_nets} "
          f"as {NEW_NET_PREFIX}*", file=sys.stderr)
    if passed:
        print(f"frozen except: {len(passed)} nets not listed, whose {layers_named} shapes only passed to or from "
              f"another net at the same place: {', '.join(passed)}", file=sys.stderr)

    if expected is not None:
        missing = [name for name in listed if name not in expected]
        extra = [name for name in expected if name not in listed]
        twice = sorted({name for name in expected if expected.count(name) > 1})
        for words, found in (("not in", missing), ("only in", extra), ("twice in", twice)):
            if found:
                print(f"frozen except: {len(found)} {words} {args.compare}: {', '.join(found)}", file=sys.stderr)
        if missing or extra or twice:
            sys.exit(f"FROZEN EXCEPT DIFFERS from {args.compare}")
        print(f"FROZEN EXCEPT MATCHES {args.compare} ({len(listed)} entries)", file=sys.stderr)


if __name__ == "__main__":
    main()
