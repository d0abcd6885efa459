#!/usr/bin/env python3
"""Wiring edits of the spare-cell ECO on DEF text: trim and splice."""

import argparse
import collections
import re
import sys

NET_START = re.compile(r"^    - (\S+) ")


def read_def(path):
    """Split a DEF into the text before NETS, the nets in order, and the text after them."""
    lines = open(path).read().split("\n")
    start = next(i for i, line in enumerate(lines) if re.match(r"^NETS \d+ ;", line))
    end = next(i for i, line in enumerate(lines) if line.startswith("END NETS"))
    nets = collections.OrderedDict()
    name = None
    for line in lines[start + 1:end]:
        match = NET_START.match(line)
        if match:
            name = match.group(1)
            nets[name] = []
        nets[name].append(line)
    return lines[:start + 1], nets, lines[end:]


def write_def(path, head, nets, tail):
    head = head[:-1] + [re.sub(r"\d+", str(len(nets)), head[-1], count=1)]
    with open(path, "w") as out:
        out.write("\n".join(head + [line for lines in nets.values() for line in lines] + tail))


def split_net(lines):
    """Split a net into its header lines and its routing statements, each as (layer, tokens)."""
    text = "\n".join(lines)
    at = text.find("+ ROUTED")
    if at < 0:
        return (text.rstrip().rstrip(";").rstrip(), ""), []
    header = text[:at].rstrip()
    body = text[at + len("+ ROUTED"):].rstrip()
    if not body.endswith(";"):
        sys.exit("spare-wires: a net's routing does not end with ';'")
    body = body[:-1]
    tail = ""
    plus = re.search(r"\n\s*\+ (?!ROUTED)", body)
    if plus:
        tail = body[plus.start():]
        body = body[:plus.start()]
    statements = []
    for part in re.split(r"\bNEW\b", body):
        tokens = part.replace("(", " ( ").replace(")", " ) ").split()
        if tokens:
            statements.append(tokens)
    return (header, tail), statements


def parse_statement(tokens):
    """Points, vias and patches of one routing statement."""
    layer = tokens[0]
    points = []
    vias = []
    rects = []
    i = 1
    while i < len(tokens):
        token = tokens[i]
        if token == "(":
            close = tokens.index(")", i)
            values = tokens[i + 1:close]
            x = points[-1][0] if values[0] == "*" else int(values[0])
            y = points[-1][1] if values[1] == "*" else int(values[1])
            points.append((x, y))
            i = close + 1
        elif token == "RECT":
            close = tokens.index(")", i)
            rects.append(tuple(int(v) for v in tokens[i + 2:close]))
            i = close + 1
        elif token in ("MASK", "TAPERRULE", "STYLE"):
            i += 2
        elif token in ("TAPER", "VIRTUAL"):
            if token == "VIRTUAL":
                sys.exit("spare-wires: virtual wiring is not handled")
            i += 1
        else:
            vias.append((token, points[-1]))
            i += 1
    return layer, points, vias, rects


def via_layers(name):
    match = re.match(r"^VIA(\d)(\d)", name)
    if not match:
        sys.exit(f"spare-wires: via {name} is not a VIAab via")
    return f"M{match.group(1)}", f"M{match.group(2)}"


def build_graph(statements):
    """Edges of the wiring between (layer, x, y) nodes, each tagged with its statement."""
    nodes = collections.defaultdict(set)
    segments = []
    parsed = [parse_statement(tokens) for tokens in statements]
    for index, (layer, points, vias, rects) in enumerate(parsed):
        for point in points:
            nodes[(layer, point)].add(index)
        if len(points) == 2:
            segments.append((index, layer, points[0], points[1]))
        for name, point in vias:
            low, high = via_layers(name)
            nodes[(low, point)].add(index)
            nodes[(high, point)].add(index)
    # A node that lies inside another statement's segment joins it
    by_layer = collections.defaultdict(list)
    for node in nodes:
        by_layer[node[0]].append(node[1])
    for index, layer, first, second in segments:
        (x1, y1), (x2, y2) = first, second
        for x, y in by_layer[layer]:
            if (x, y) in (first, second):
                continue
            if (x1 == x2 == x and min(y1, y2) < y < max(y1, y2)) or (y1 == y2 == y and min(x1, x2) < x < max(x1, x2)):
                nodes[(layer, (x, y))].add(index)
    return parsed, nodes


def statement_nodes(parsed_statement):
    layer, points, vias, rects = parsed_statement
    found = {(layer, point) for point in points}
    for name, point in vias:
        low, high = via_layers(name)
        found |= {(low, point), (high, point)}
    return found


def inside(box, point):
    x1, y1, x2, y2 = box
    return x1 <= point[0] <= x2 and y1 <= point[1] <= y2


def layer_number(name):
    return int(name[1:])


def trim(statements, removed_pins, kept_boxes, net, top_layer):
    """Drop the wiring that served only the removed pins, below the masks that stay, and check that the
    kept pins stay joined."""
    parsed, nodes = build_graph(statements)
    alive = set(range(len(parsed)))
    members = collections.defaultdict(set)
    for index, entry in enumerate(parsed):
        for node in statement_nodes(entry):
            members[index].add(node)
    for node, indexes in nodes.items():
        for index in indexes:
            members[index].add(node)

    def on_pin(node, boxes):
        return node[0] == "M1" and any(inside(box, node[1]) for box in boxes)

    # Patches fill a minimum area and join nothing, so they never hold a branch
    joining = {index for index, (layer, points, vias, rects) in enumerate(parsed) if len(points) == 2 or vias}

    # Wiring on a layer that must stay is never dropped, so a pruned branch can end at such a via
    def changeable(index):
        return highest_metal(parsed[index]) <= top_layer

    # A segment that runs through a node counts twice there, once for each side
    def ends(node):
        count = 0
        for index in nodes[node] & alive & joining:
            layer, points, vias, rects = parsed[index]
            through = len(points) == 2 and node[0] == layer and node[1] not in points
            count += 2 if through else 1
        return count

    # Cut every statement that touches a removed pin
    removed_boxes = [box for pin, box in removed_pins]
    queue = []
    for node in list(nodes):
        if on_pin(node, removed_boxes):
            for index in list(nodes[node] & alive):
                alive.discard(index)
                queue.extend(members[index])

    # Prune the branches left hanging, up to a junction, a kept pin or wiring that must stay
    while queue:
        node = queue.pop()
        if on_pin(node, kept_boxes) or ends(node) != 1:
            continue
        (index,) = nodes[node] & alive & joining
        if not changeable(index):
            continue
        alive.discard(index)
        queue.extend(members[index])

    # Keep the top changeable layer's segment under each via that stays, so that no via is left without the
    # metal that gives its lower layer its minimum area; the branch then ends as a stub of old wiring
    kept_vias = [index for index in alive & joining if not changeable(index) and parsed[index][2]]
    for index in kept_vias:
        for name, point in parsed[index][2]:
            low = via_layers(name)[0]
            if layer_number(low) != top_layer:
                continue
            node = (low, point)
            if nodes[node] & alive & joining - {index}:
                continue
            for other in nodes[node] - alive:
                if len(parsed[other][1]) == 2 or (parsed[other][3] and not parsed[other][2]):
                    alive.add(other)

    # Drop patches whose node has no wire left
    for index in list(alive - joining):
        layer, points, vias, rects = parsed[index]
        if not nodes[(layer, points[0])] & alive & joining and changeable(index):
            alive.discard(index)

    # Check that the kept pins' wiring is one piece
    adjacency = collections.defaultdict(set)
    for index in alive & joining:
        for node in members[index]:
            adjacency[node].add(index)
    pin_nodes = [node for node in adjacency if on_pin(node, kept_boxes)]
    if pin_nodes:
        seen = {pin_nodes[0]}
        stack = [pin_nodes[0]]
        while stack:
            node = stack.pop()
            for index in adjacency[node]:
                for other in members[index]:
                    if other not in seen:
                        seen.add(other)
                        stack.append(other)
        missing = [node for node in pin_nodes if node not in seen]
        if missing:
            sys.exit(f"spare-wires: trimming {net} parts its kept pins at {missing[:3]}")
    dropped = [parsed[index] for index in range(len(parsed)) if index not in alive]
    kept_nodes = set(adjacency)
    return [statements[index] for index in sorted(alive)], dropped, kept_nodes


def format_statements(statements):
    lines = []
    for number, tokens in enumerate(statements):
        text = " ".join(tokens).replace("( ", "( ").replace(" )", " )")
        lines.append(("      + ROUTED " if number == 0 else "      NEW ") + text)
    return lines


def layers_of(entry):
    layer, points, vias, rects = entry
    found = set()
    if len(points) == 2 or rects:
        found.add(layer)
    for name, point in vias:
        low, high = via_layers(name)
        found.add("V" + low[1:])
    return found


def highest_metal(entry):
    layer, points, vias, rects = entry
    metals = [layer_number(layer)] if len(points) == 2 or rects else []
    metals += [layer_number(via_layers(name)[1]) for name, point in vias]
    return max(metals)


def rebuild(header, tail, statements):
    lines = header.split("\n")
    body = format_statements(statements)
    if tail:
        body += tail.strip("\n").split("\n")
    if body:
        body[-1] += " ;"
    else:
        lines[-1] += " ;"
    return lines + body


def read_edits(path):
    removed = collections.defaultdict(list)
    added = collections.defaultdict(list)
    pins = collections.defaultdict(list)
    new = []
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "new":
            new.append(fields[1])
            continue
        kind, net, pin = fields[:3]
        box = tuple(int(v) for v in fields[3:7])
        {"remove": removed, "add": added, "pin": pins}[kind][net].append((pin, box))
    return new, removed, added, pins


def command_trim(args):
    head, nets, tail = read_def(args.input)
    new, removed, added, pins = read_edits(args.edits)
    changed_layers = collections.Counter()
    report = []
    kept_wiring = {}
    for net, entries in sorted(removed.items()):
        (header, net_tail), statements = split_net(nets[net])
        kept_boxes = [box for pin, box in pins[net] if (pin, box) not in entries]
        kept, dropped, kept_nodes = trim(statements, entries, kept_boxes, net, layer_number(args.top_layer))
        kept_wiring[net] = kept_nodes
        for entry in dropped:
            for layer in layers_of(entry):
                changed_layers[layer] += 1
        nets[net] = rebuild(header, net_tail, kept)
        report.append(f"{net}: {len(entries)} pins off, {len(dropped)} of {len(statements)} wiring statements dropped")
    # Take each gaining net's wiring before the handed vias join it
    for net in added:
        if net not in new and net not in kept_wiring:
            (header, net_tail), statements = split_net(nets[net])
            parsed, graph = build_graph(statements)
            kept_wiring[net] = set(graph)

    # Anchor each net that gains pins at the node of its wiring nearest them, on a layer that may change
    anchors = []
    for net, entries in sorted(added.items()):
        if net in new:
            continue
        if net not in kept_wiring:
            (header, net_tail), statements = split_net(nets[net])
            parsed, graph = build_graph(statements)
            kept_wiring[net] = set(graph)
        centers = [((box[0] + box[2]) // 2, (box[1] + box[3]) // 2) for pin, box in entries]
        candidates = [node for node in kept_wiring[net] if node[0] in args.anchor_layers]
        if not candidates:
            sys.exit(f"spare-trim: {net} has no wiring on {' or '.join(args.anchor_layers)} to join")
        # The wiring is a set, whose order changes from run to run with Python's string hashing, so a tie in
        # distance, such as a via's two ends, goes by a fixed rule: the higher layer, then the lower x, then the lower y
        layer, (x, y) = min(candidates, key=lambda node: (
            sum(abs(node[1][0] - cx) + abs(node[1][1] - cy) for cx, cy in centers),
            -args.anchor_layers.index(node[0]), node[1][0], node[1][1]))
        distance = min(abs(x - cx) + abs(y - cy) for cx, cy in centers)
        anchors.append(f"anchor {net} {layer} {x} {y} {distance}")
    with open(args.anchors, "w") as out:
        out.write("\n".join(anchors) + "\n")
    print("\n".join(f"spare-trim: {line}" for line in anchors))

    write_def(args.output, head, nets, tail)
    with open(args.report, "w") as out:
        out.write("\n".join(report) + "\n")
        out.write("layers " + " ".join(f"{layer}:{count}" for layer, count in sorted(changed_layers.items())) + "\n")
    print("\n".join(f"spare-trim: {line}" for line in report))
    print("spare-trim: dropped wiring on " + " ".join(f"{layer} ({count})" for layer, count in sorted(changed_layers.items())))


def command_splice(args):
    head, nets, tail = read_def(args.input)
    routed_head, routed, routed_tail = read_def(args.routed)
    new, removed, added, pins = read_edits(args.edits)
    layers = collections.Counter()
    spliced = 0
    plain = {name.replace("\\", ""): name for name in nets}
    new = {name.replace("\\", "") for name in new}
    released = {line.strip().replace("\\", "") for line in open(args.released) if line.strip()}
    for name, lines in routed.items():
        target = name.replace("\\", "")
        if target.startswith(args.branch_prefix):
            target = target[len(args.branch_prefix):]
        elif target not in new and target not in released:
            continue
        target = plain[target]
        (routed_header, routed_net_tail), statements = split_net(lines)
        if not statements:
            sys.exit(f"spare-splice: {name} has no wiring in the routed scratch database")
        for tokens in statements:
            for layer in layers_of(parse_statement(tokens)):
                layers[layer] += 1
        (header, net_tail), old = split_net(nets[target])
        if target.replace("\\", "") in released:
            old = []
        nets[target] = rebuild(header, net_tail, old + statements)
        spliced += 1
    expected = len(new) + len({net.replace("\\", "") for net in added} - new) + len(released)
    if spliced != expected:
        sys.exit(f"spare-splice: {spliced} nets spliced, {expected} expected")
    write_def(args.output, head, nets, tail)
    with open(args.report, "w") as out:
        out.write("layers " + " ".join(f"{layer}:{count}" for layer, count in sorted(layers.items())) + "\n")

    # List every net whose wiring changed: trimmed, extended, new or routed again
    changed = {name.replace("\\", "") for name in list(removed) + list(added)} | new | released
    with open(args.rerouted, "w") as out:
        out.write("\n".join(sorted(plain[name] for name in changed)) + "\n")
    print(f"spare-splice: {spliced} nets spliced, new wiring on " + " ".join(f"{layer} ({count})" for layer, count in sorted(layers.items())))


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
trim_parser = commands.add_parser("trim")
trim_parser.add_argument("--input", required=True)
trim_parser.add_argument("--edits", required=True)
trim_parser.add_argument("--output", required=True)
trim_parser.add_argument("--report", required=True)
trim_parser.add_argument("--anchors", required=True)
trim_parser.add_argument("--top-layer", default="M3")
trim_parser.add_argument("--anchor-layers", nargs="+", default=["M2", "M3"])
splice_parser = commands.add_parser("splice")
splice_parser.add_argument("--input", required=True)
splice_parser.add_argument("--routed", required=True)
splice_parser.add_argument("--edits", required=True)
splice_parser.add_argument("--branch-prefix", default="branch__")
splice_parser.add_argument("--released", required=True)
splice_parser.add_argument("--rerouted", required=True)
splice_parser.add_argument("--output", required=True)
splice_parser.add_argument("--report", required=True)
args = parser.parse_args()
{"trim": command_trim, "splice": command_splice}[args.command](args)
