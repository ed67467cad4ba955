#!/usr/bin/env python3
"""Fit the global-route wire capacitance per layer and gcell use to sign-off extraction."""

import argparse
import sys
from pathlib import Path

import numpy as np

from groute_split import Geometry, fit, routed_lengths, unchanged_nets, within
from rc_fit import CheckError, clean_name, find_spef, read_spef

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow" / "lib"))
from groute_density import COEFFICIENTS, ROUTED, DensityError, guide_use


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--groute-db", default="build/jmd/7_groute.odb")
    parser.add_argument("--db", default="build/jmd/final.odb", help="routed database")
    parser.add_argument("--groute-geometry", help="tables from scripts/net_geometry.tcl for --groute-db")
    parser.add_argument("--geometry", help="tables from scripts/net_geometry.tcl for --db")
    parser.add_argument("--spef", help="SPEF file; default CORNER.spef in --parasitics")
    parser.add_argument("--parasitics", default="build/signoff/jmd/parasitics")
    parser.add_argument("--corner", default="TT")
    parser.add_argument("--work", default="build/rcfit")
    parser.add_argument("--min-length", type=float, default=10.0, help="um of routed wire a net needs")
    parser.add_argument("--check-length", type=float, default=20.0, help="um of routed wire in groute_cap")
    parser.add_argument("--min-nets", type=int, default=300,
                        help="nets with 1 um of guide on a layer to fit its gcell use terms")
    parser.add_argument("--tolerance", type=float, default=10.0, help="percent")
    parser.add_argument("--out", default="build/rcfit/groute_density.tsv")
    args = parser.parse_args()

    try:
        spef = find_spef(args.spef, args.parasitics, args.corner)
        work = Path(args.work) / "geometry"
        planned = Geometry(args.groute_db, args.groute_geometry or work / Path(args.groute_db).stem)
        routed = Geometry(args.db, args.geometry or work / Path(args.db).stem)
        extracted = read_spef(spef)
        used_names, use = guide_use(planned.guides)
    except (CheckError, DensityError, OSError, ValueError, KeyError) as error:
        print(f"FAIL density_fit: {error}")
        return 1

    used = {name: i for i, name in enumerate(used_names)}
    _, _, names = unchanged_nets(planned, routed, lambda key: key in extracted, args.min_length)
    names = [name for name in names if name in used and use[0][used[name]].sum() > 0]
    if not names:
        print("FAIL density_fit: no net to fit")
        return 1
    rows = np.array([used[name] for name in names])
    matrix = np.hstack([use[part][rows] for part in range(3)])
    reference = np.array([extracted[clean_name(name)]["ground"] + extracted[clean_name(name)]["coupling"]
                          for name in names])
    carried = (use[0][rows] > 1.0).sum(axis=0)
    if np.any(carried == 0):
        print(f"FAIL density_fit: no net carries guides on {' '.join(np.array(ROUTED)[carried == 0])}")
        return 1

    # A layer that few nets use gets one capacitance per um: its use terms
    # fitted on a hundred nets came out below zero.
    terms = np.concatenate([np.ones(len(ROUTED), dtype=bool), carried >= args.min_nets, carried >= args.min_nets])
    weights = 1.0 / reference
    fitted, _, _, _ = np.linalg.lstsq(matrix[:, terms] * weights[:, None], reference * weights, rcond=None)
    coefficients = np.zeros(len(terms))
    coefficients[terms] = fitted
    table = coefficients.reshape(3, len(ROUTED)).T
    folds = np.random.default_rng(7).integers(0, 2, len(names))
    predicted, crossed = fit(matrix[:, terms], reference, folds)
    lengths = routed_lengths(routed)
    checked = np.array([lengths[name] > args.check_length for name in names])

    print(f"SPEF {spef}, guides of {args.groute_db}, wires of {args.db}")
    print(f"{len(names)} nets over {args.min_length:g} um routed, unchanged after global route, with guides")
    print(f"{'layer':6} {'base':>8} {'same':>8} {'beside':>8} {'nets':>6}")
    print(f"{'':6} {'fF/um':>8} {'fF/um':>8} {'fF/um':>8}")
    for layer, values, count in zip(ROUTED, table, carried):
        print(f"{layer:6} {values[0]:8.4f} {values[1]:8.4f} {values[2]:8.4f} {count:6d}")
    for label, chosen in ((f"over {args.min_length:g} um", np.ones(len(names), dtype=bool)),
                          (f"over {args.check_length:g} um", checked)):
        print(f"nets {label}: {within(predicted[chosen], reference[chosen], args.tolerance):.1f}% within "
              f"{args.tolerance:g}% in-sample, {within(crossed[chosen], reference[chosen], args.tolerance):.1f}% two-fold")

    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    with open(out, "w") as handle:
        handle.write(f"# fitted by scripts/density_fit.py to {spef.name} over {len(names)} nets of at least "
                     f"{args.min_length:g} um; regenerate rather than edit\n")
        handle.write("\t".join(COEFFICIENTS) + "\n")
        for layer, values in zip(ROUTED, table):
            handle.write("\t".join([layer] + [f"{value:.5E}" for value in values]) + "\n")
    print(f"coefficients written to {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
