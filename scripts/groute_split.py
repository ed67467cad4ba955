#!/usr/bin/env python3
"""Split the global-route capacitance error into length, capacitance per um and fan-out terms, net by net."""

import argparse
import os
import subprocess
import sys
from pathlib import Path

import numpy as np

from groute_cap import read_groute_caps, write_groute_caps
from rc_fit import CheckError, clean_name, find_spef, open_text, read_flow_rc, read_spef

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow" / "lib"))
from groute_density import ROUTED, DensityError, Guides, guide_use, read_table

FANOUTS = [(1, 1), (2, 3), (4, 7), (8, 15), (16, 10**6)]
# raster step along a track, dbu
STEP = 9


def numbers(rows, columns, path):
    try:
        return np.array([[int(row[i]) for i in columns] for row in rows], dtype=np.int64).reshape(-1, len(columns))
    except ValueError:
        raise CheckError(f"{path}: a coordinate is not an integer") from None


class Geometry:
    def __init__(self, database, folder):
        folder = Path(folder)
        if not (folder / "wires.tsv").exists():
            if not Path(database).exists():
                raise CheckError(f"no database {database}")
            folder.mkdir(parents=True, exist_ok=True)
            script = Path(__file__).with_name("net_geometry.tcl")
            run = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "1", str(script)],
                                 env=dict(os.environ, GEOMETRY_DB=str(database), GEOMETRY_OUT=str(folder)),
                                 capture_output=True, text=True)
            if run.returncode != 0 or not (folder / "wires.tsv").exists():
                raise CheckError(f"net geometry of {database} failed: {(run.stdout + run.stderr).strip()[-500:]}")

        self.guides = Guides(folder)
        self.gcell = self.guides.gcell
        self.tracks = self.guides.tracks
        self.guide_net = self.guides.net
        self.guide_layer = self.guides.layer
        self.guide_box = self.guides.box

        pins = read_table(folder / "pins.tsv", ["net", "type", "pins"])
        self.type = {row[0]: row[1] for row in pins}
        self.pins = {row[0]: row[2] for row in pins}

        path = folder / "wires.tsv"
        rows = read_table(path, ["net", "layer", "x1", "y1", "x2", "y2"])
        self.wire_net = [row[0] for row in rows]
        self.wire_layer = np.array([row[1] for row in rows])
        self.wire_points = numbers(rows, [2, 3, 4, 5], path)

    def guide_signatures(self):
        found = {}
        for net, layer, box in zip(self.guide_net, self.guide_layer, self.guide_box):
            found.setdefault(net, []).append((layer, *box))
        return {net: sorted(boxes) for net, boxes in found.items()}


def per_net_layer(names, layers, values, net_index):
    table = np.zeros((len(net_index), len(ROUTED)))
    columns = {layer: i for i, layer in enumerate(ROUTED)}
    for name, layer, value in zip(names, layers, values):
        if layer in columns and name in net_index:
            table[net_index[name], columns[layer]] += value
    return table


def track_neighbours(geometry, net_index):
    """Per net and layer, um of routed wire with another net's wire on the next track, counted per side."""
    sides = np.zeros((len(net_index), len(ROUTED)))
    owners = np.array([net_index.get(name, -1) for name in geometry.wire_net])
    for column, layer in enumerate(ROUTED):
        chosen = geometry.wire_layer == layer
        if not chosen.any():
            continue
        points = geometry.wire_points[chosen]
        owner = owners[chosen] + 1
        horizontal = geometry.tracks[layer][0] == "H"
        along = points[:, [0, 2]] if horizontal else points[:, [1, 3]]
        track = points[:, 1] if horizontal else points[:, 0]
        keep = (points[:, 1] == points[:, 3]) if horizontal else (points[:, 0] == points[:, 2])
        along, track, owner = along[keep], track[keep], owner[keep]
        coordinates = np.unique(track)
        pitch = np.bincount(np.diff(coordinates)).argmax() if len(coordinates) > 1 else 0
        row = np.searchsorted(coordinates, track)
        first = along.min(axis=1) // STEP
        count = np.maximum(along.max(axis=1) // STEP - first, 0)
        raster = np.zeros((len(coordinates), int(along.max() // STEP) + 2), dtype=np.int32)
        segment = np.repeat(np.arange(len(first)), count)
        cells = first[segment] + np.arange(count.sum()) - np.repeat(np.cumsum(count) - count, count)
        raster[row[segment], cells] = owner[segment]
        below = np.r_[False, np.diff(coordinates) == pitch]
        above = np.r_[np.diff(coordinates) == pitch, False]
        rows = row[segment]
        mine = owner[segment]
        lower = np.where(below[rows], raster[np.maximum(rows - 1, 0), cells], 0)
        upper = np.where(above[rows], raster[np.minimum(rows + 1, len(coordinates) - 1), cells], 0)
        count_sides = ((lower != 0) & (lower != mine)).astype(float) + ((upper != 0) & (upper != mine))
        valid = mine > 0
        np.add.at(sides[:, column], mine[valid] - 1, count_sides[valid] * STEP / 1000.0)
    return sides


def within(estimate, reference, tolerance):
    return 100 * np.mean(np.abs(estimate / reference - 1) <= tolerance / 100)


def fit(matrix, target, folds):
    """Least squares on relative error: in-sample prediction, and each half predicted from a fit to the other."""
    weights = 1.0 / target
    coefficients, _, _, _ = np.linalg.lstsq(matrix * weights[:, None], target * weights, rcond=None)
    crossed = np.zeros(len(target))
    for fold in (0, 1):
        train = folds != fold
        part, _, _, _ = np.linalg.lstsq(matrix[train] * weights[train, None], target[train] * weights[train], rcond=None)
        crossed[~train] = matrix[~train] @ part
    return matrix @ coefficients, crossed


def spef_flow(path):
    with open_text(path) as handle:
        for line in handle:
            if line.startswith("*DESIGN_FLOW"):
                return line.split(None, 1)[1].strip()
            if line.startswith("*D_NET"):
                break
    raise CheckError(f"{path}: no *DESIGN_FLOW line before the first net")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--groute-db", default="build/jmd/7_groute.odb")
    parser.add_argument("--db", default="build/jmd/final.odb", help="routed database")
    parser.add_argument("--groute-caps", help="table from scripts/groute_cap.tcl; written from --groute-db when absent")
    parser.add_argument("--groute-geometry", help="tables from scripts/net_geometry.tcl for --groute-db")
    parser.add_argument("--geometry", help="tables from scripts/net_geometry.tcl for --db")
    parser.add_argument("--spef", help="SPEF file; default CORNER.spef in --parasitics")
    parser.add_argument("--parasitics", default="build/signoff/jmd/parasitics")
    parser.add_argument("--corner", default="TT")
    parser.add_argument("--rc", default="build/platform/rc.tcl")
    parser.add_argument("--work", default="build/rcfit")
    parser.add_argument("--min-length", type=float, default=20.0, help="um of routed wire")
    parser.add_argument("--tolerance", type=float, default=10.0, help="percent")
    args = parser.parse_args()

    try:
        spef = find_spef(args.spef, args.parasitics, args.corner)
        flow_rc = read_flow_rc(args.rc)
        missing = [layer for layer in ROUTED if "cap" not in flow_rc.get(layer, {})]
        if missing:
            raise CheckError(f"{args.rc} gives no capacitance for {' '.join(missing)}")
        layer_cap = np.array([flow_rc[layer]["cap"] for layer in ROUTED])
        caps_path = args.groute_caps or str(Path(args.work) / "groute_caps.tsv")
        if not args.groute_caps:
            write_groute_caps(args.groute_db, caps_path)
        estimated = read_groute_caps(caps_path)
        work = Path(args.work) / "geometry"
        planned = Geometry(args.groute_db, args.groute_geometry or work / Path(args.groute_db).stem)
        routed = Geometry(args.db, args.geometry or work / Path(args.db).stem)
        design_flow = spef_flow(spef)
        extracted = read_spef(spef)
    except (CheckError, DensityError, OSError, ValueError, KeyError) as error:
        print(f"FAIL groute_split: {error}")
        return 1
    try:
        report(args, spef, design_flow, layer_cap, caps_path, estimated, extracted, planned, routed)
    except (CheckError, DensityError, KeyError, ValueError) as error:
        print(f"FAIL groute_split: {error}")
        return 1
    return 0


def routed_lengths(routed):
    lengths = {}
    for points, name in zip(routed.wire_points, routed.wire_net):
        lengths[name] = lengths.get(name, 0.0) + (abs(points[2] - points[0]) + abs(points[3] - points[1])) / 1000.0
    return lengths


def unchanged_nets(planned, routed, known, min_length):
    """Signal and clock nets over min_length um routed and known on both sides, and of those the ones whose
    pins or guides changed after global route, which are set aside."""
    long_nets = [name for name, length in routed_lengths(routed).items()
                 if length > min_length and routed.type.get(name) not in ("POWER", "GROUND")]
    compared = [name for name in long_nets if known(clean_name(name))]
    guides_then = planned.guide_signatures()
    guides_now = routed.guide_signatures()
    changed = {name for name in compared
               if planned.pins.get(name) != routed.pins.get(name) or guides_then.get(name) != guides_now.get(name)}
    return long_nets, compared, [name for name in compared if name not in changed]


def report(args, spef, design_flow, layer_cap, caps_path, estimated, extracted, planned, routed):
    long_nets, compared, names = unchanged_nets(planned, routed, lambda key: key in estimated and key in extracted,
                                                args.min_length)
    changed = set(compared) - set(names)
    index = {name: i for i, name in enumerate(names)}

    estimate = np.array([estimated[clean_name(name)]["wire"] for name in names])
    reference = np.array([extracted[clean_name(name)]["ground"] + extracted[clean_name(name)]["coupling"] for name in names])
    totals = np.array([extracted[clean_name(name)]["total"] for name in names])
    guide = per_net_layer(planned.guide_net, planned.guide_layer,
                          (np.maximum(planned.guide_box[:, 2] - planned.guide_box[:, 0] - planned.gcell, 0)
                           + np.maximum(planned.guide_box[:, 3] - planned.guide_box[:, 1] - planned.gcell, 0)) / 1000.0,
                          index)
    wire = per_net_layer(routed.wire_net, routed.wire_layer,
                         (np.abs(routed.wire_points[:, 2] - routed.wire_points[:, 0])
                          + np.abs(routed.wire_points[:, 3] - routed.wire_points[:, 1])) / 1000.0, index)
    fanout = np.array([len(routed.pins[name].split()) - 1 for name in names])
    guide_cap = guide @ layer_cap
    stubs = estimate - guide_cap
    routed_cap = wire @ layer_cap
    tolerance = args.tolerance

    print(f"SPEF {spef}, estimate {caps_path}, guides of {args.groute_db}, wires of {args.db}")
    print(f"{len(long_nets)} nets over {args.min_length:g} um routed, {len(compared)} in both the estimate and the SPEF; "
          f"{len(changed)} changed after global route (pins or guides), set aside; {len(names)} compared")

    print("\nWhat each side counts")
    print(f"  SPEF *DESIGN_FLOW {design_flow}")
    gap = np.max(np.abs(totals / reference - 1))
    print(f"  SPEF net totals against ground plus coupling: largest difference {100 * gap:.4f}% "
          f"(coupling capacitance listed on both nets, counted to ground at full value)")
    print(f"  estimate = guide paths between gcell centres ({planned.gcell / 1000:g} um gcells) times the layer C, "
          f"median {100 * np.median(guide_cap / estimate):.1f}% of it; pin stubs the rest, median {np.median(stubs):.3f} fF, "
          f"{np.sum(stubs < -0.01)} nets below the guide part")

    error = estimate / reference
    length_term = estimate / routed_cap
    cap_term = routed_cap / reference
    print("\nError split (estimate E, extraction X, routed wire at the flow's layer C R)")
    print(f"  {'compared':44} {'within':>7}  median   p5     p95")
    for label, ratio in (("E against X (the check)", error),
                         ("E against R: length, layers, fan-out", length_term),
                         ("R against X: capacitance per um", cap_term),
                         ("guide part alone against R", guide_cap / routed_cap),
                         ("guide length, routed layer mix, against R",
                          (wire @ layer_cap) * guide.sum(1) / wire.sum(1) / routed_cap + stubs / routed_cap),
                         ("routed length, guide layer mix, against R",
                          (guide_cap * wire.sum(1) / np.maximum(guide.sum(1), 1e-9) + stubs) / routed_cap)):
        print(f"  {label:44} {within(ratio, 1, tolerance):6.1f}%  {100 * (np.median(ratio) - 1):+5.1f}%  "
              f"{100 * (np.percentile(ratio, 5) - 1):+5.1f}% {100 * (np.percentile(ratio, 95) - 1):+5.1f}%")
    spread = np.var(np.log(error))
    print(f"  variance of log(E/X) {spread:.4f}: length term {100 * np.var(np.log(length_term)) / spread:.0f}%, "
          f"capacitance term {100 * np.var(np.log(cap_term)) / spread:.0f}%, "
          f"together {100 * 2 * np.cov(np.log(length_term), np.log(cap_term))[0, 1] / spread:+.0f}%")

    print("\nLength by layer, um")
    print(f"  {'layer':6} {'guides':>9} {'routed':>9} {'ratio':>6} {'flow C':>7} {'nets g':>7} {'nets r':>7}")
    for column, layer in enumerate(ROUTED):
        print(f"  {layer:6} {guide[:, column].sum():9.0f} {wire[:, column].sum():9.0f} "
              f"{guide[:, column].sum() / max(wire[:, column].sum(), 1e-9):6.3f} {layer_cap[column]:7.4f} "
              f"{np.sum(guide[:, column] > 1):7d} {np.sum(wire[:, column] > 1):7d}")
    print(f"  {'all':6} {guide.sum():9.0f} {wire.sum():9.0f} {guide.sum() / wire.sum():6.3f}")
    matched = np.minimum(guide, wire).sum(1) / wire.sum(1)
    print(f"  routed length on the layer its guide gave: median {100 * np.median(matched):.1f}%, "
          f"10th percentile {100 * np.percentile(matched, 10):.1f}%")

    print("\nFan-out")
    print(f"  {'fan-out':8} {'nets':>5} {'guide/routed':>13} {'p5':>6} {'p95':>6} {'E/R in':>7} {'R/X in':>7} {'E/X in':>7}")
    ratio = guide.sum(1) / wire.sum(1)
    for low, high in FANOUTS:
        chosen = (fanout >= low) & (fanout <= high)
        if not chosen.any():
            continue
        label = f"{low}" if low == high else (f"{low}-{high}" if high < 10**6 else f"{low}+")
        print(f"  {label:8} {chosen.sum():5d} {np.median(ratio[chosen]):13.3f} {np.percentile(ratio[chosen], 5):6.3f} "
              f"{np.percentile(ratio[chosen], 95):6.3f} {within(length_term[chosen], 1, tolerance):6.1f}% "
              f"{within(cap_term[chosen], 1, tolerance):6.1f}% {within(error[chosen], 1, tolerance):6.1f}%")

    # neighbours
    used_names, use = guide_use(planned.guides)
    used = {name: i for i, name in enumerate(used_names)}
    rows = np.array([used.get(name, -1) for name in names])
    guide_lengths, guide_same, guide_beside = (np.where(rows[:, None] >= 0, use[part][rows], 0.0) for part in range(3))
    every = {name: i for i, name in enumerate(sorted(set(routed.wire_net)))}
    sides = track_neighbours(routed, every)[np.array([every[name] for name in names])]

    print("\nCapacitance per um against neighbours")
    side_share = sides.sum(1) / (2 * wire.sum(1))
    print(f"  {'next tracks taken':18} {'nets':>5} {'X/R median':>11} {'p5':>6} {'p95':>6}")
    for low, high in ((0, 0.2), (0.2, 0.35), (0.35, 0.5), (0.5, 0.65), (0.65, 1.01)):
        chosen = (side_share >= low) & (side_share < high)
        if chosen.any():
            print(f"  {f'{100 * low:.0f}-{min(100 * high, 100):.0f}%':18} {chosen.sum():5d} {np.median(cap_term[chosen] ** -1):11.3f} "
                  f"{np.percentile(cap_term[chosen] ** -1, 5):6.3f} {np.percentile(cap_term[chosen] ** -1, 95):6.3f}")
    use = guide_same.sum(1) / np.maximum(guide_lengths.sum(1), 1e-9)
    print(f"  {'guide use of gcell':18} {'nets':>5} {'X/R median':>11} {'p5':>6} {'p95':>6}")
    for low, high in ((0, 0.15), (0.15, 0.25), (0.25, 0.35), (0.35, 0.45), (0.45, 10)):
        chosen = (use >= low) & (use < high)
        if chosen.any():
            print(f"  {f'{100 * low:.0f}-{min(100 * high, 100):.0f}%':18} {chosen.sum():5d} {np.median(cap_term[chosen] ** -1):11.3f} "
                  f"{np.percentile(cap_term[chosen] ** -1, 5):6.3f} {np.percentile(cap_term[chosen] ** -1, 95):6.3f}")

    print("\nBest linear models of X (share within the tolerance; two-fold figures fit one half and judge the other)")
    folds = np.random.default_rng(7).integers(0, 2, len(names))
    models = (
        ("routed length, one C per layer", wire),
        ("routed length, C per layer and per taken next track", np.hstack([wire, sides])),
        ("guide length, one C per layer, pin stubs", np.hstack([guide, stubs[:, None]])),
        ("guide length, C per layer and gcell use", np.hstack([guide_lengths, guide_same, stubs[:, None]])),
        ("guide length, C per layer, gcell use here and next layers",
         np.hstack([guide_lengths, guide_same, guide_beside, stubs[:, None]])),
    )
    # The third attempt: capacitance per um as a non-linear function of the
    # guides' use, with the net's mean use and fan-out.
    use_here = np.where(guide_lengths > 0, guide_same / np.maximum(guide_lengths, 1e-9), 0.0)
    use_next = np.where(guide_lengths > 0, guide_beside / np.maximum(guide_lengths, 1e-9), 0.0)
    total = guide_lengths.sum(1)[:, None]
    mean_here = guide_same.sum(1)[:, None] / np.maximum(total, 1e-9)
    mean_next = guide_beside.sum(1)[:, None] / np.maximum(total, 1e-9)
    models += (
        ("the same, non-linear in use, with the net's mean use and fan-out",
         np.hstack([guide_lengths, guide_same, guide_beside, guide_lengths * np.sqrt(use_here),
                    guide_lengths * use_here ** 2, guide_lengths * use_next ** 2, guide_lengths * mean_here,
                    guide_lengths * mean_here ** 2, guide_lengths * mean_next, np.ones((len(names), 1)),
                    fanout[:, None], np.log1p(fanout)[:, None] * total, stubs[:, None]])),
    )
    taken = sides.sum(1) / (2 * wire.sum(1))
    correlation = np.corrcoef(mean_here[:, 0], taken)[0, 1]
    residual = taken - np.polyval(np.polyfit(mean_here[:, 0], taken, 1), mean_here[:, 0])
    print(f"  the net's mean gcell use against its share of next tracks taken: r2 {correlation ** 2:.2f}, "
          f"share SD {taken.std():.3f}, {residual.std():.3f} left after a straight line")
    for label, matrix in models:
        predicted, crossed = fit(matrix, reference, folds)
        print(f"  {label:58} {within(predicted, reference, tolerance):5.1f}% in-sample, "
              f"{within(crossed, reference, tolerance):5.1f}% two-fold")
    print(f"groute_split: {within(estimate, reference, tolerance):.1f}% of {len(names)} unchanged nets within "
          f"{tolerance:g}%; with capacitance per um exact {within(length_term, 1, tolerance):.1f}%, "
          f"with length exact {within(cap_term, 1, tolerance):.1f}%")


if __name__ == "__main__":
    sys.exit(main())
