#!/usr/bin/env python3
"""Extracted parasitics with the nets that a repair changed taken from an estimate."""

import argparse
import os
import sys


def read_names(path):
    names = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line:
                names.append(line.replace("\\", ""))
    return set(names)


SCALE = {"F": 1.0, "PF": 1e-12, "FF": 1e-15, "NF": 1e-9, "UF": 1e-6,
         "OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}


def read_units(path):
    units = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("*D_NET"):
                break
            words = line.split()
            if len(words) == 3 and words[0] in ("*C_UNIT", "*R_UNIT"):
                if words[2].upper() not in SCALE:
                    raise ValueError(f"{path}: unparsed line: {line.strip()}")
                units[words[0]] = float(words[1]) * SCALE[words[2].upper()]
    if set(units) != {"*C_UNIT", "*R_UNIT"}:
        raise ValueError(f"{path}: no *C_UNIT or *R_UNIT")
    return units


def rescale(block, capacitance, resistance):
    """A net's lines with capacitance and resistance values in other units."""
    lines = []
    section = None
    for line in block:
        words = line.split()
        if line.startswith("*D_NET"):
            words[2] = f"{float(words[2]) * capacitance:.6g}"
            line = " ".join(words) + "\n"
        elif line.startswith("*CAP"):
            section = "cap"
        elif line.startswith("*RES"):
            section = "res"
        elif line.startswith("*"):
            section = None
        elif section and len(words) >= 3:
            factor = capacitance if section == "cap" else resistance
            words[-1] = f"{float(words[-1]) * factor:.6g}"
            line = " ".join(words) + "\n"
        lines.append(line)
    return lines


def net_blocks(path):
    """Yield (name, lines) for each *D_NET, and (None, lines) for the rest."""
    name_map = {}
    section = "head"
    block = []
    name = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                if block:
                    yield name, block
                words = line.split()
                if len(words) < 3:
                    raise ValueError(f"{path}: unparsed line: {line.strip()}")
                name = name_map.get(words[1], words[1]).replace("\\", "")
                block = []
                section = "nets"
            elif section == "map" and line[:1] == "*" and line[1:2].isdigit():
                words = line.split(None, 1)
                if len(words) != 2:
                    raise ValueError(f"{path}: unparsed line: {line.strip()}")
                name_map[words[0]] = words[1].strip()
            elif section == "map" and line[:1] == "*":
                section = "head"
            block.append(line)
            if section == "nets" and line.startswith("*END"):
                yield name, block
                block = []
                name = None
        if block:
            yield name, block


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("extracted")
    parser.add_argument("estimate")
    parser.add_argument("changed", help="file with one net name a line")
    parser.add_argument("output")
    parser.add_argument("--fallback", help="a second estimate, for the changed nets that the first lacks")
    args = parser.parse_args()

    try:
        changed = read_names(args.changed)
        target = read_units(args.extracted)
        estimated = {}
        from_fallback = 0
        for path in [args.estimate] + ([args.fallback] if args.fallback else []):
            source = read_units(path)
            capacitance = source["*C_UNIT"] / target["*C_UNIT"]
            resistance = source["*R_UNIT"] / target["*R_UNIT"]
            for name, block in net_blocks(path):
                if name in changed and name not in estimated:
                    estimated[name] = rescale(block, capacitance, resistance)
                    from_fallback += path != args.estimate
        dropped = 0
        with open(args.output + ".tmp", "w") as out:
            for name, block in net_blocks(args.extracted):
                if name is not None and name in changed:
                    dropped += 1
                    continue
                out.writelines(block)
            out.write("\n")
            for name in sorted(estimated):
                out.writelines(estimated[name])
    except (OSError, ValueError) as error:
        print(f"merge_spef: {error}", file=sys.stderr)
        return 1

    # a changed net left without parasitics would time as a bare pin
    missing = sorted(changed - set(estimated))
    if missing:
        print(f"merge_spef: {len(missing)} changed nets have no estimate, first {missing[:5]}", file=sys.stderr)
        return 1
    os.replace(args.output + ".tmp", args.output)
    print(f"merge_spef: {len(changed)} changed nets estimated, {from_fallback} of them from the fallback, "
          f"{dropped} taken out of the extraction")
    return 0


if __name__ == "__main__":
    sys.exit(main())
