#!/usr/bin/env python3
import argparse
import re
import sys

# The detailed router misreads a stored path that turns at a point carrying
# a wire extension: it pairs the point before the turn with the point after
# it and stops (DRT-1010). Written with one segment or one via a path, the
# same wiring has no turn inside any path.

VIA_LAYERS = {"L1M1": ("li1", "met1"), "M1M2": ("met1", "met2"), "M2M3": ("met2", "met3"),
              "M3M4": ("met3", "met4"), "M4M5": ("met4", "met5")}
TOKEN = re.compile(r"\(\s*(-?\d+\s+-?\d+\s+-?\d+\s+-?\d+)\s*\)"
                   r"|\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+(-?\d+))?\s*\)|[^\s()]+")


def other_layer(via, layer):
    pair = VIA_LAYERS.get(via.split("_")[0])
    if pair is None or layer not in pair:
        sys.exit(f"def_segments: via {via} does not touch layer {layer}")
    return pair[1] if layer == pair[0] else pair[0]


def point_text(point):
    x, y, ext = point
    return f"( {x} {y} )" if ext is None else f"( {x} {y} {ext} )"


def split_routing(text, wire_type):
    """The paths of one net's routing, as one segment or one via each."""
    out = []
    counts = [0, 0]
    tokens = list(TOKEN.finditer(text))
    index = 0
    while index < len(tokens):
        word = tokens[index].group(0)
        if word in ("+", "ROUTED", "FIXED", "NEW", ";"):
            index += 1
            continue
        layer = word
        index += 1
        taper = ""
        if index < len(tokens) and tokens[index].group(0) == "TAPER":
            taper = " TAPER"
            index += 1
        previous = None
        while index < len(tokens) and tokens[index].group(0) not in ("NEW", ";", "+"):
            token = tokens[index]
            index += 1
            if token.group(0) == "RECT":
                if previous is None or index >= len(tokens) or tokens[index].group(1) is None:
                    sys.exit("def_segments: RECT without a point and a box")
                out.append(f"NEW {layer}{taper} ( {previous[0]} {previous[1]} ) RECT ( {tokens[index].group(1)} )")
                index += 1
                continue
            if token.group(2) is not None:
                x = previous[0] if token.group(2) == "*" else int(token.group(2))
                y = previous[1] if token.group(3) == "*" else int(token.group(3))
                ext = token.group(4)
                point = (x, y, ext)
                if previous is not None:
                    out.append(f"NEW {layer}{taper} {point_text(previous)} {point_text(point)}")
                    counts[0] += 1
                previous = point
            else:
                if previous is None:
                    sys.exit(f"def_segments: via {token.group(0)} before any point")
                out.append(f"NEW {layer}{taper} ( {previous[0]} {previous[1]} ) {token.group(0)}")
                counts[1] += 1
                layer = other_layer(token.group(0), layer)
                previous = (previous[0], previous[1], None)
        if previous is not None and not out:
            sys.exit("def_segments: a path with one point and no via")
    if out:
        out[0] = f"+ {wire_type}" + out[0][3:]
    return out, counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    totals = [0, 0, 0]
    with open(args.source) as source, open(args.target, "w") as target:
        in_nets = False
        statement = []
        for line in source:
            if not in_nets:
                target.write(line)
                in_nets = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                if statement:
                    sys.exit("def_segments: unterminated net statement")
                target.write(line)
                in_nets = False
                continue
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = "".join(statement)
            statement = []
            # The pre-routed clock trunk is FIXED (flow/trunk_preroute.py).
            # A net with both kinds of wiring is not expected.
            routed = text.find("+ ROUTED")
            fixed = text.find("+ FIXED")
            if routed >= 0 and fixed >= 0:
                sys.exit("def_segments: a net with both ROUTED and FIXED wiring")
            at = max(routed, fixed)
            if at < 0:
                target.write(text)
                continue
            paths, counts = split_routing(text[at:], "ROUTED" if routed >= 0 else "FIXED")
            totals[0] += 1
            totals[1] += counts[0]
            totals[2] += counts[1]
            target.write(text[:at].rstrip() + "\n      " + "\n      ".join(paths) + " ;\n")
    if totals[0] == 0:
        sys.exit(f"def_segments: no routed net in {args.source}")
    print(f"def_segments: {totals[0]} routed nets written as {totals[1]} segments and {totals[2]} vias")


if __name__ == "__main__":
    main()
