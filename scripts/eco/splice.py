"""Routed nets of the scratch session spliced into the patched DEF, and the layers that changed."""

import argparse
import re
import sys


def net_blocks(text):
    """Each net's text in the NETS section, by name."""
    section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, flags=re.S | re.M)
    if not section:
        raise ValueError("no NETS section")
    blocks = {}
    for block in re.split(r"(?m)^(?=\s*- )", section.group(1)):
        match = re.match(r"\s*-\s+(\S+)", block)
        if match:
            blocks[match.group(1)] = block
    return section, blocks


def layers_of(block):
    """Metal layers and vias that a net's routing uses."""
    layers = set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(M\d+)", block))
    for via in re.findall(r"\)\s+(\w*VIA\w*|V\d\w*)", block):
        layers.add(via)
    return layers


def via_layer(name):
    match = re.match(r"VIA(\d)(\d)", name)
    if match:
        return f"V{match.group(1)}"
    match = re.match(r"^V(\d)", name)
    if match:
        return f"V{match.group(1)}"
    return name


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--base", required=True, help="DEF before the patch, for the changed layers")
    parser.add_argument("--changed", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    changed = [line.strip() for line in open(args.changed) if line.strip()]
    patched_text = open(args.patched).read()
    section, patched = net_blocks(patched_text)
    _, routed = net_blocks(open(args.routed).read())
    _, base = net_blocks(open(args.base).read())

    layers = set()
    unrouted = []
    dangling = []
    for name in changed:
        key = name.replace("[", "\\[").replace("]", "\\]") if name not in patched else name
        if key not in patched or key not in routed:
            print(f"error: changed net {name} is missing from a DEF", file=sys.stderr)
            return 1
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", routed[key].split("+")[0])
        if "ROUTED" not in routed[key]:
            if len(pins) < 2:
                dangling.append(name)
            else:
                unrouted.append(name)
        layers |= layers_of(routed[key])
        if key in base:
            layers |= layers_of(base[key])
        patched[key] = routed[key] if routed[key].endswith("\n") else routed[key] + "\n"

    body = "".join(patched.values())
    text = patched_text[: section.start(1)] + body + patched_text[section.end(1):]
    with open(args.out, "w") as handle:
        handle.write(text)

    metals = sorted({layer for layer in layers if re.match(r"^M\d$", layer)}, key=lambda x: int(x[1:]))
    vias = sorted({via_layer(layer) for layer in layers if not re.match(r"^M\d$", layer)})
    lines = [
        f"nets rerouted: {len(changed)}",
        f"nets left without routing: {len(unrouted)}",
        f"nets left with one pin and no wire: {len(dangling)}",
        f"metal layers changed: {' '.join(metals)}",
        f"via layers changed: {' '.join(vias)}",
    ]
    lines += [f"  unrouted: {name}" for name in unrouted]
    lines += [f"  one pin: {name}" for name in dangling]
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if unrouted else 0


if __name__ == "__main__":
    sys.exit(main())
