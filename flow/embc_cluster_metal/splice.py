"""Release 1.3 splice of the routed nets into the changed design"""

import argparse
import re
import sys

ALLOWED_LAYERS = {"M1", "M2", "M3", "M4", "M5"}


def read_blocks(path, names):
    """Return each named net's DEF block from the NETS section, as text."""
    blocks = {}
    with open(path) as source:
        inside = False
        name = None
        lines = []
        for line in source:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            if line.startswith("    - "):
                name = line.split()[1]
                lines = [line]
            else:
                lines.append(line)
            if name is not None and line.rstrip().endswith(";"):
                if name in names:
                    blocks[name] = "".join(lines)
                name = None
    return blocks


def read_vias(path):
    """Return the layers of each via that the design's VIAS section defines."""
    vias = {}
    with open(path) as source:
        inside = False
        name = None
        for line in source:
            if line.startswith("VIAS "):
                inside = True
                continue
            if line.startswith("END VIAS"):
                break
            if not inside:
                continue
            match = re.match(r"\s*- (\S+)", line)
            if match:
                name = match.group(1)
                vias[name] = set()
            for layer in re.findall(r"\+ (?:RECT|LAYERS)\s+(\w+)(?:\s+(\w+)\s+(\w+))?", line):
                vias[name].update(item for item in layer if item)
    return vias


def routing(block):
    """Split a net's block into its head and its routing statements."""
    match = re.search(r"\n\s*\+ ROUTED ", block)
    if not match:
        return block.rstrip().rstrip(";").rstrip(), ""
    head = block[: match.start()]
    body = block[match.end():].rstrip().rstrip(";").rstrip()
    if re.search(r"\n\s*\+ ", body):
        raise SystemExit(f"metal_splice: a net's routing is followed by other attributes:\n{block}")
    return head, body


def statements(body):
    return [part.strip() for part in re.split(r"\bNEW\b", body) if part.strip()]


def segments(body):
    """Return the two-point wire statements of a net as (layer, x1, y1, x2, y2)."""
    found = []
    for statement in statements(body):
        plain = re.sub(r"RECT\s*\([^)]*\)", " ", statement)
        points = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)\s*\)", plain)
        if len(points) != 2:
            continue
        (x1, y1), (x2, y2) = points
        x2 = x1 if x2 == "*" else x2
        y2 = y1 if y2 == "*" else y2
        found.append((plain.split()[0], int(x1), int(y1), int(x2), int(y2)))
    return found


def trim_overlaps(old, new):
    """Cut the parts of new wire statements that run along old wire of the net.

    The router may draw a branch along the segment that anchors it. Such a
    stretch adds no connection and leaves two wires on one line, so it is cut
    back to where the old segment ends, or dropped if nothing is left. Vias
    and patches are kept as they are.
    """
    old_segments = segments(old)
    kept = []
    trimmed = 0
    for statement in statements(new):
        pieces = segments(statement)
        if len(pieces) != 1 or re.sub(r"\([^)]*\)", " ", statement).split()[1:]:
            kept.append(statement)
            continue
        layer, x1, y1, x2, y2 = pieces[0]
        horizontal = y1 == y2
        low, high = (min(x1, x2), max(x1, x2)) if horizontal else (min(y1, y2), max(y1, y2))
        line = y1 if horizontal else x1
        spans = [(low, high)]
        for other_layer, a1, b1, a2, b2 in old_segments:
            if other_layer != layer:
                continue
            if horizontal and b1 == b2 == line:
                cut = (min(a1, a2), max(a1, a2))
            elif not horizontal and a1 == a2 == line:
                cut = (min(b1, b2), max(b1, b2))
            else:
                continue
            remaining = []
            for start, end in spans:
                if cut[1] <= start or cut[0] >= end:
                    remaining.append((start, end))
                    continue
                if start < cut[0]:
                    remaining.append((start, cut[0]))
                if cut[1] < end:
                    remaining.append((cut[1], end))
            spans = remaining
        if spans == [(low, high)]:
            kept.append(statement)
            continue
        trimmed += 1
        for start, end in spans:
            if horizontal:
                kept.append(f"{layer} ( {start} {line} ) ( {end} * )")
            else:
                kept.append(f"{layer} ( {line} {start} ) ( * {end} )")
    return kept, trimmed


def wire_by_layer(body, vias):
    """Wire length in microns by layer and via count by name of routing statements."""
    lengths = {}
    cuts = {}
    for statement in statements(body):
        statement = re.sub(r"RECT\s*\([^)]*\)", " RECT ", statement)
        tokens = statement.split()
        layer = tokens[0]
        points = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)[^)]*\)", statement)
        last = None
        for x, y in points:
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            if last is not None:
                lengths[layer] = lengths.get(layer, 0) + abs(x - last[0]) + abs(y - last[1])
            last = (x, y)
        rest = re.sub(r"\([^)]*\)", " ", statement).split()[1:]
        for word in rest:
            if word in ("RECT", "MASK") or re.match(r"^-?\d+$", word):
                continue
            cuts[word] = cuts.get(word, 0) + 1
            if word not in vias:
                raise SystemExit(f"metal_splice: unknown via {word} in {statement}")
        if layer not in ALLOWED_LAYERS:
            raise SystemExit(f"metal_splice: new wiring on {layer}: {statement}")
    for via in cuts:
        if not vias[via] <= ALLOWED_LAYERS | {"V1", "V2", "V3", "V4"}:
            raise SystemExit(f"metal_splice: via {via} joins {sorted(vias[via])}, above M5")
    return {layer: value / 1000.0 for layer, value in lengths.items()}, cuts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--changed", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    # Nets and how each is routed
    how = {}
    with open(arguments.nets) as source:
        for line in source:
            fields = line.split(" ")
            if len(fields) >= 2:
                how[fields[1].strip()] = fields[0]
    print(f"metal_splice: {len(how)} nets to splice")

    changed = read_blocks(arguments.changed, set(how))
    routed = read_blocks(arguments.routed, set(how))
    vias = read_vias(arguments.routed)
    vias.update({f"VIA{low}{low + 1}": {f"M{low}", f"V{low}", f"M{low + 1}"} for low in range(1, 9)})

    # New blocks: a whole net takes the routed wiring, a branch net gains it
    replaced = {}
    rows = []
    for name, kind in how.items():
        if name not in changed or name not in routed:
            raise SystemExit(f"metal_splice: {name} is missing from the changed or the routed design")
        head, old = routing(changed[name])
        _, new = routing(routed[name])
        if kind == "whole" and old:
            raise SystemExit(f"metal_splice: {name} is routed whole but kept wiring")
        if kind == "branch" and not old:
            raise SystemExit(f"metal_splice: {name} gets a branch but has no wiring")
        if not new and kind == "branch":
            raise SystemExit(f"metal_splice: the branch of {name} has no wiring")
        added, trimmed = trim_overlaps(old, new) if kind == "branch" else (statements(new), 0)
        if trimmed:
            print(f"metal_splice: {name}: {trimmed} branch wires cut back where they ran along old wire")
        lengths, cuts = wire_by_layer(" NEW ".join(added), vias) if added else ({}, {})
        parts = statements(old) + added
        if parts:
            text = head + "\n      + ROUTED " + "\n      NEW ".join(parts) + " ;\n"
        else:
            text = head + " ;\n"
        replaced[name] = text
        rows.append((name, kind, lengths, cuts))

    # Write the changed design with the spliced nets
    with open(arguments.changed) as source, open(arguments.output, "w") as output:
        inside = False
        skipping = False
        for line in source:
            if line.startswith("NETS "):
                inside = True
            elif line.startswith("END NETS"):
                inside = False
            if inside and line.startswith("    - "):
                name = line.split()[1]
                if name in replaced:
                    output.write(replaced.pop(name))
                    skipping = not line.rstrip().endswith(";")
                    continue
            if skipping:
                skipping = not line.rstrip().endswith(";")
                continue
            output.write(line)
    if replaced:
        raise SystemExit(f"metal_splice: not written: {sorted(replaced)}")

    # Report the new wiring of each net by layer
    layers = ["M1", "M2", "M3", "M4", "M5"]
    with open(arguments.report, "w") as report:
        report.write("net,routed," + ",".join(f"{layer}_um" for layer in layers) + ",vias\n")
        for name, kind, lengths, cuts in rows:
            report.write(f"{name},{kind}," + ",".join(f"{lengths.get(layer, 0.0):.3f}" for layer in layers)
                         + "," + " ".join(f"{via}:{count}" for via, count in sorted(cuts.items())) + "\n")
            print(f"metal_splice: {kind:6s} {name} " + " ".join(f"{layer}:{lengths[layer]:.2f}" for layer in sorted(lengths))
                  + " " + " ".join(f"{via}:{count}" for via, count in sorted(cuts.items())))
    print(f"metal_splice: wrote {arguments.output}")


if __name__ == "__main__":
    sys.exit(main())
