"""Layers and nets whose wiring differs between two DEF files of one design.

Every wire segment, via and patch of the NETS and SPECIALNETS sections is taken with absolute coordinates; a layer
has changed when a shape on it is in one file and not in the other. A via counts on each of its layers, as the
technology LEF or the DEF's VIAS section gives them. Components are compared by place, orientation and cell.
Exit status 1 when either file has no NETS section."""

import argparse
import collections
import re
import sys

TOKEN = re.compile(r"\S+")


def lef_via_layers(path):
    layers = {}
    name = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            keyword = words[0].upper()
            if keyword == "VIA" and len(words) >= 2:
                name = words[1]
                layers[name] = []
            elif keyword == "END" and name is not None and len(words) >= 2 and words[1] == name:
                name = None
            elif name is not None and keyword == "LAYER":
                layers[name].append(words[1].rstrip(";"))
    return layers


def sections(path):
    """The DEF's statements of VIAS, COMPONENTS, NETS and SPECIALNETS, each as one string up to its ';'."""
    found = collections.defaultdict(list)
    current = None
    statement = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if current is None:
                if words[0] in ("VIAS", "COMPONENTS", "NETS", "SPECIALNETS", "FILLS"):
                    current = words[0]
                    found[current]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == current:
                current = None
                continue
            statement.append(line.strip())
            if line.rstrip().endswith(";"):
                found[current].append(" ".join(statement))
                statement = []
    return found


def def_via_layers(statements):
    layers = {}
    for statement in statements:
        words = statement.split()
        if "LAYERS" in words:
            at = words.index("LAYERS")
            layers[words[1]] = words[at + 1:at + 4]
        else:
            layers[words[1]] = [words[i + 1] for i, word in enumerate(words) if word in ("RECT", "POLYGON")]
    return layers


def shapes(statement, special, via_layers):
    """(name, [(layer, shape)]) of one net statement."""
    words = TOKEN.findall(statement)
    name = words[1]
    result = []
    index = 0
    while index < len(words):
        if words[index] in ("ROUTED", "FIXED", "COVER", "NOSHIELD") and index > 0 and words[index - 1] == "+":
            index += 1
            break
        index += 1
    layer = None
    width = ""
    x = y = None
    while index < len(words):
        word = words[index]
        if word == ";":
            break
        if word == "+":
            if words[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                layer = None
                index += 2
            else:
                index += 3
            continue
        if word == "NEW":
            layer = words[index + 1]
            index += 2
            width = ""
            if special and index < len(words) and words[index].isdigit():
                width = words[index]
                index += 1
            x = y = None
            previous = None
            continue
        if layer is None:
            layer = word
            index += 1
            if special and index < len(words) and words[index].isdigit():
                width = words[index]
                index += 1
            x = y = None
            previous = None
            continue
        if word in ("MASK", "TAPERRULE", "STYLE"):
            index += 2
            continue
        if word == "TAPER":
            index += 1
            continue
        if word == "(":
            end = words.index(")", index)
            values = words[index + 1:end]
            x = x if values[0] == "*" else int(values[0])
            y = y if values[1] == "*" else int(values[1])
            point = (x, y) + tuple(values[2:])
            if previous is not None:
                result.append((layer, ("wire", width, previous, point)))
            previous = point
            index = end + 1
            continue
        if word == "RECT":
            end = words.index(")", index)
            result.append((layer, ("rect", x, y, tuple(words[index + 2:end]))))
            index = end + 1
            continue
        if word == "VIRTUAL":
            end = words.index(")", index)
            index = end + 1
            previous = None
            continue
        if word in via_layers:
            for via_layer in via_layers[word]:
                result.append((via_layer, ("via", word, x, y)))
            index += 1
            continue
        raise ValueError(f"{name}: cannot read '{word}'")
    return name, result


def net_shapes(found, via_layers):
    nets = {}
    for section, special in (("NETS", False), ("SPECIALNETS", True)):
        for statement in found.get(section, []):
            name, items = shapes(statement, special, via_layers)
            nets[(section, name)] = collections.Counter(items)
    return nets


def components(found):
    places = {}
    for statement in found.get("COMPONENTS", []):
        words = statement.split()
        places[words[1]] = " ".join(words[2:])
    return places


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--lef", required=True, help="technology LEF, for the layers of its vias")
    parser.add_argument("--nets", help="list of the nets whose pins the change touched")
    args = parser.parse_args()

    start = sections(args.start)
    final = sections(args.final)
    for path, found in ((args.start, start), (args.final, final)):
        if not found.get("NETS"):
            print(f"layer_changes: no NETS section in {path}")
            return 1
    via_layers = lef_via_layers(args.lef)
    via_layers.update(def_via_layers(start.get("VIAS", [])))
    via_layers.update(def_via_layers(final.get("VIAS", [])))
    touched = set()
    if args.nets:
        with open(args.nets) as listed:
            touched = {line.strip() for line in listed if line.strip()}

    # SHAPES
    before = net_shapes(start, via_layers)
    after = net_shapes(final, via_layers)
    added = collections.Counter()
    removed = collections.Counter()
    layer_nets = collections.defaultdict(set)
    changed = []
    for key in sorted(set(before) | set(after)):
        old = before.get(key, collections.Counter())
        new = after.get(key, collections.Counter())
        if old == new:
            continue
        changed.append(key)
        for (layer, shape), count in (new - old).items():
            added[layer] += count
            layer_nets[layer].add(key[1])
        for (layer, shape), count in (old - new).items():
            removed[layer] += count
            layer_nets[layer].add(key[1])

    print(f"start: {args.start}")
    print(f"final: {args.final}")
    print("layer        added  removed  nets")
    for layer in sorted(set(added) | set(removed)):
        print(f"{layer:<12} {added[layer]:>5}  {removed[layer]:>7}  {len(layer_nets[layer]):>4}")
    print(f"layers changed: {' '.join(sorted(set(added) | set(removed))) or 'none'}")
    others = [name for section, name in changed if name not in touched]
    print(f"nets whose wiring changed: {len(changed)}, of them not touched: {len(others)}")
    for section, name in changed:
        print(f"  {section:<11} {name}{'' if name in touched else '  (not touched)'}")

    # COMPONENTS
    old_places = components(start)
    new_places = components(final)
    moved = [name for name in old_places if name in new_places and old_places[name] != new_places[name]]
    print(f"components: {len(old_places)} and {len(new_places)}; added {len(set(new_places) - set(old_places))}, "
          f"removed {len(set(old_places) - set(new_places))}, moved or changed {len(moved)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
