#!/usr/bin/env python3
"""Global-route wire capacitance from the guides and the use of their gcells, written over the estimate's SPEF."""

import argparse
import gzip
import re
import sys
from pathlib import Path

import numpy as np

ROUTED = ["M2", "M3", "M4", "M5", "M6", "M7"]
COEFFICIENTS = ["layer", "base_ff_um", "same_ff_um", "beside_ff_um"]
CAP_UNITS = {"PF": 1e3, "FF": 1.0, "NF": 1e6, "UF": 1e9}


class DensityError(Exception):
    pass


def plain_name(name):
    return name.replace("\\", "")


def read_table(path, header):
    path = Path(path)
    if not path.exists():
        raise DensityError(f"no table {path}")
    rows = []
    with open(path) as handle:
        if handle.readline().rstrip("\n").split("\t") != header:
            raise DensityError(f"{path}: header is not {' '.join(header)}")
        for line in handle:
            words = line.rstrip("\n").split("\t")
            if len(words) != len(header):
                raise DensityError(f"{path}: unparsed line: {line.strip()}")
            rows.append(words)
    return rows


def integers(rows, columns, path):
    try:
        return np.array([[int(row[i]) for i in columns] for row in rows], dtype=np.int64).reshape(-1, len(columns))
    except ValueError:
        raise DensityError(f"{path}: a coordinate is not an integer") from None


class Guides:
    """Gcell grid, tracks and guides as flow/lib/geometry.tcl writes them."""

    def __init__(self, folder):
        folder = Path(folder)
        axes = {row[0]: row[1] for row in read_table(folder / "gcells.tsv", ["axis", "positions"])}
        if set(axes) != {"x", "y"}:
            raise DensityError(f"{folder / 'gcells.tsv'}: no gcell grid")
        lines = {axis: np.array([int(value) for value in text.split(",")]) for axis, text in axes.items()}
        steps = np.concatenate([np.diff(lines["x"]), np.diff(lines["y"])])
        if len(steps) == 0 or np.any(steps != steps[0]):
            raise DensityError(f"{folder / 'gcells.tsv'}: gcells are not square and even")
        self.gcell = int(steps[0])
        self.shape = (len(lines["x"]), len(lines["y"]))

        self.tracks = {}
        for layer, direction, count, extent in read_table(folder / "tracks.tsv", ["layer", "direction", "tracks", "extent"]):
            self.tracks[layer] = (direction, self.gcell * int(count) / int(extent))
        missing = [layer for layer in ROUTED if layer not in self.tracks]
        if missing:
            raise DensityError(f"{folder / 'tracks.tsv'}: no tracks on {' '.join(missing)}")

        path = folder / "guides.tsv"
        rows = read_table(path, ["net", "layer", "x_min", "y_min", "x_max", "y_max"])
        self.net = [row[0] for row in rows]
        self.layer = np.array([row[1] for row in rows])
        self.box = integers(rows, [2, 3, 4, 5], path)

    def paths(self):
        """Each guide as the path between its end gcells' centres, as the estimate reads it."""
        half = self.gcell // 2
        box = self.box
        # the last gcell row and column are wider, so a guide there is no square
        horizontal = box[:, 2] - box[:, 0] >= box[:, 3] - box[:, 1]
        middle_y = (box[:, 1] + box[:, 3]) // 2
        middle_x = (box[:, 0] + box[:, 2]) // 2
        return np.stack([np.where(horizontal, box[:, 0] + half, middle_x),
                         np.where(horizontal, middle_y, box[:, 1] + half),
                         np.where(horizontal, box[:, 2] - half, middle_x),
                         np.where(horizontal, middle_y, box[:, 3] - half)], axis=1)

    def split(self, points):
        """Pieces of horizontal and vertical segments per gcell: segment, x and y index, length in um."""
        x1, y1, x2, y2 = (points[:, i] for i in range(4))
        if np.any((x1 != x2) & (y1 != y2)):
            raise DensityError("a segment is neither horizontal nor vertical")
        horizontal = y1 == y2
        low = np.where(horizontal, np.minimum(x1, x2), np.minimum(y1, y2))
        high = np.where(horizontal, np.maximum(x1, x2), np.maximum(y1, y2))
        across = np.where(horizontal, y1, x1)
        limit = np.where(horizontal, self.shape[0], self.shape[1]) - 1
        first = np.minimum(low // self.gcell, limit)
        last = np.minimum(np.maximum(high - 1, low) // self.gcell, limit)
        count = last - first + 1
        segment = np.repeat(np.arange(len(points)), count)
        cell = first[segment] + np.arange(count.sum()) - np.repeat(np.cumsum(count) - count, count)
        start = np.maximum(low[segment], cell * self.gcell)
        end = np.where(cell == limit[segment], high[segment], np.minimum(high[segment], (cell + 1) * self.gcell))
        length = np.maximum(end - start, 0) / 1000.0
        other = np.minimum(across[segment] // self.gcell,
                           np.where(horizontal[segment], self.shape[1], self.shape[0]) - 1)
        return segment, np.where(horizontal[segment], cell, other), np.where(horizontal[segment], other, cell), length


def guide_use(guides):
    """Per net and layer: guide length, and that length times the other nets' use of the same gcell on the
    same layer and on the layers next to it, use being wire over track length."""
    paths = guides.paths()
    kept = np.isin(guides.layer, ROUTED) & ((paths[:, 2] > paths[:, 0]) | (paths[:, 3] > paths[:, 1]))
    names = sorted(set(guides.net))
    index = {name: i for i, name in enumerate(names)}
    owner_of_guide = np.array([index[name] for name in guides.net], dtype=np.int64)[kept]
    column_of_guide = np.searchsorted(ROUTED, guides.layer[kept])
    segment, x_index, y_index, length = guides.split(paths[kept])
    owner = owner_of_guide[segment]
    column = column_of_guide[segment]

    capacity = np.array([guides.tracks[layer][1] * guides.gcell / 1000.0 for layer in ROUTED])
    use = np.zeros((len(ROUTED),) + guides.shape)
    np.add.at(use, (column, x_index, y_index), length)
    use /= capacity[:, None, None]

    # a net's own guides are no neighbours of it
    key = ((owner * len(ROUTED) + column) * guides.shape[0] + x_index) * guides.shape[1] + y_index
    _, inverse = np.unique(key, return_inverse=True)
    own = np.bincount(inverse, weights=length)[inverse] / capacity[column]

    same = use[column, x_index, y_index] - own
    below = use[np.maximum(column - 1, 0), x_index, y_index]
    above = use[np.minimum(column + 1, len(ROUTED) - 1), x_index, y_index]
    beside = np.where(column == 0, above, np.where(column == len(ROUTED) - 1, below, (below + above) / 2))

    features = np.zeros((3, len(names), len(ROUTED)))
    for row, values in enumerate((length, length * same, length * beside)):
        np.add.at(features[row], (owner, column), values)
    return names, features


def read_coefficients(path):
    path = Path(path)
    if not path.exists():
        raise DensityError(f"no coefficients {path}")
    lines = [line for line in path.read_text().splitlines() if not line.startswith("#")]
    if not lines or lines[0].split("\t") != COEFFICIENTS:
        raise DensityError(f"{path}: header is not {' '.join(COEFFICIENTS)}")
    found = {}
    for line in lines[1:]:
        words = line.split("\t")
        try:
            if len(words) != len(COEFFICIENTS):
                raise ValueError
            found[words[0]] = [float(value) for value in words[1:]]
        except ValueError:
            raise DensityError(f"{path}: unparsed line: {line}") from None
    missing = [layer for layer in ROUTED if layer not in found]
    if missing:
        raise DensityError(f"{path}: no coefficients for {' '.join(missing)}")
    return np.array([found[layer] for layer in ROUTED])


def capacitance(features, coefficients):
    """Wire capacitance per net in fF."""
    return sum((features[row] * coefficients[:, row]).sum(axis=1) for row in range(3))


def open_text(path, mode="rt"):
    return gzip.open(path, mode) if str(path).endswith(".gz") else open(path, mode[0])


def rewrite_net(lines, source, cap_scale, names, wire_ff):
    """A net's SPEF lines with its capacitors scaled to the total that wire_ff gives, else to its own
    *D_NET total. The estimate's SPEF leaves the capacitance at the pin nodes out of the capacitors
    while its total counts it, so the capacitors are scaled to the total either way."""
    words = lines[0].split()
    if len(words) != 3:
        raise DensityError(f"{source}: unparsed net line: {lines[0].strip()}")
    name = plain_name(names.get(words[1], words[1]))
    total = float(words[2]) * cap_scale
    goal = wire_ff.get(name, total)
    section = None
    listed = 0.0
    capacitors = []
    for position, line in enumerate(lines[1:], start=1):
        keyword = line.split()[0] if line.split() else ""
        if keyword.startswith("*"):
            section = keyword
        elif section == "*CAP" and keyword:
            parts = line.split()
            try:
                if len(parts) not in (3, 4):
                    raise ValueError
                listed += float(parts[-1]) * cap_scale
            except ValueError:
                raise DensityError(f"{source}: unparsed capacitor line: {line.strip()}") from None
            capacitors.append(position)
    if listed <= 0:
        return lines, 0
    factor = goal / listed
    for position in capacitors:
        parts = lines[position].split()
        lines[position] = " ".join(parts[:-1] + [f"{float(parts[-1]) * factor:.6g}"]) + "\n"
    lines[0] = f"*D_NET {words[1]} {goal / cap_scale:.6g}\n"
    return lines, int(name in wire_ff)


def rewrite_spef(source, target, wire_ff):
    """Copy a SPEF, giving each net in wire_ff that wire capacitance in fF."""
    names = {}
    cap_scale = None
    in_map = False
    net = None
    scaled = 0
    with open_text(source) as reader, open_text(target, "wt") as writer:
        for line in reader:
            keyword = line.split()[0] if line.split() else ""
            if net is not None:
                net.append(line)
                if keyword == "*END":
                    lines, changed = rewrite_net(net, source, cap_scale, names, wire_ff)
                    writer.writelines(lines)
                    scaled += changed
                    net = None
                continue
            if keyword == "*C_UNIT":
                cap_scale = float(line.split()[1]) * CAP_UNITS[line.split()[2].upper()]
            elif keyword == "*NAME_MAP":
                in_map = True
            elif in_map and re.fullmatch(r"\*\d+", keyword):
                names[keyword] = line.split()[1]
            elif keyword.startswith("*"):
                in_map = False
            if keyword == "*D_NET":
                if cap_scale is None:
                    raise DensityError(f"{source}: *D_NET before *C_UNIT")
                net = [line]
                continue
            writer.write(line)
    if net is not None:
        raise DensityError(f"{source}: net without *END: {net[0].strip()}")
    return scaled


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--guides", required=True, help="folder from write_guides in flow/lib/geometry.tcl")
    parser.add_argument("--coefficients", required=True)
    parser.add_argument("--spef", required=True, action="append", help="SPEF from estimate_parasitics -global_routing")
    parser.add_argument("--out", required=True, action="append", help="one for each --spef")
    args = parser.parse_args()
    try:
        if len(args.spef) != len(args.out):
            raise DensityError("give one --out for each --spef")
        for path in args.spef:
            if not Path(path).exists():
                raise DensityError(f"no SPEF {path}")
        coefficients = read_coefficients(args.coefficients)
        names, features = guide_use(Guides(args.guides))
        wire = capacitance(features, coefficients)
        # nets without guide length keep the estimate's own figure
        wire_ff = {plain_name(name): value for name, value, length in zip(names, wire, features[0].sum(axis=1))
                   if length > 0}
        for source, target in zip(args.spef, args.out):
            scaled = rewrite_spef(source, target, wire_ff)
            print(f"groute_density: {scaled} nets of {source} given their capacitance from the guides, "
                  f"written to {target}")
    except (DensityError, OSError, KeyError, ValueError) as error:
        print(f"groute_density: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
