#!/usr/bin/env python3
"""Setup slack change between two readings of the block, split into launch clock, capture clock, cell and wire delay."""

import argparse
import re
import statistics
import sys
from pathlib import Path

# placement estimate's signal wire, fF per um (kit's setRC.tcl)
PLACEMENT_CAP_PER_UM = 0.173323

PIN_LINE = re.compile(r"^([\^v])\s+(\S+)\s+\((.+)\)$")
NUMBERS = re.compile(r"^\s*((?:-?\d+\.\d+\s+)+)(.*?)\s*$")
PARTS = ["launch", "capture", "crpr", "cell", "wire"]


class CheckError(Exception):
    pass


def read_endpoints(folder):
    if Path(folder).is_file():
        slacks, starts, _ = read_signoff(folder)
        return slacks, starts
    path = Path(folder) / "endpoints.tsv"
    if not path.exists():
        raise CheckError(f"no {path}")
    slacks = {}
    starts = {}
    for line in path.read_text().splitlines()[1:]:
        end, slack, start, port = line.split("\t")
        slack = float(slack)
        if end not in slacks or slack < slacks[end]:
            slacks[end] = slack
            starts[end] = start
    if not slacks:
        raise CheckError(f"{path} lists no endpoint")
    return slacks, starts


def read_nets(folder):
    path = Path(folder) / "nets.tsv"
    nets = {}
    if path.exists():
        for line in path.read_text().splitlines()[1:]:
            name, wire, pins, routed, vias = line.split("\t")
            nets[name] = (float(wire), float(pins), float(routed) if routed else None, int(vias) if vias else None)
    return nets


def owner(name, cell):
    if cell in ("in", "out"):
        return "port:" + name
    return name.rsplit("/", 1)[0]


class ExpandedPath:
    """One expanded report_checks path, its delays summed by part."""

    def __init__(self, start, end, lines):
        self.start = start
        self.end = end
        self.sums = dict.fromkeys(["launch", "launch_wire", "capture", "capture_wire", "crpr", "cell", "wire",
                                   "setup", "other"], 0.0)
        self.arcs = []
        self.slack = None
        self.startpoint = None
        self.parse(lines)

    def parse(self, lines):
        for line in lines:
            if line.startswith("Startpoint:"):
                self.startpoint = line.split()[1]
        section = None
        launched = False
        previous = None
        arrival = required = None
        for line in lines:
            text = line.strip()
            if text.startswith("---") and section is None:
                section = "arrival"
                continue
            if section is None:
                continue
            match = NUMBERS.match(line)
            if not match:
                continue
            values = [float(value) for value in match.group(1).split()]
            label = match.group(2)
            if label.endswith("slack (MET)") or label.endswith("slack (VIOLATED)"):
                self.slack = values[-1]
                break
            if section == "done":
                continue
            if label == "data arrival time":
                arrival = values[-1]
                section = "required"
                previous = None
                continue
            if label == "data required time":
                required = values[-1]
                section = "done"
                continue
            delay = values[-2] if len(values) >= 2 else 0.0
            pin = PIN_LINE.match(label)
            if section == "arrival":
                if label.startswith("clock ") and label.endswith("edge)"):
                    self.sums["other"] += delay
                elif label.endswith("input external delay"):
                    self.sums["other"] += delay
                    launched = True
                    previous = None
                elif pin is None:
                    self.sums["other" if launched else "launch"] += delay
                else:
                    name, cell = pin.group(2), pin.group(3)
                    here = owner(name, cell)
                    wire = previous is not None and here != previous
                    if not launched:
                        self.sums["launch"] += delay
                        if wire:
                            self.sums["launch_wire"] += delay
                        if here == self.startpoint:
                            launched = True
                    else:
                        part = "wire" if wire else "cell"
                        self.sums[part] += delay
                        self.arcs.append((part, name, delay))
                    previous = here
            else:
                if label.startswith("clock ") and label.endswith("edge)") or label == "max_delay":
                    self.sums["other"] += delay
                elif label == "clock reconvergence pessimism":
                    self.sums["crpr"] += delay
                elif label == "library setup time":
                    self.sums["setup"] += delay
                elif label in ("clock uncertainty", "output external delay") or label.endswith("external delay"):
                    self.sums["other"] += delay
                elif pin is None:
                    self.sums["capture"] += delay
                else:
                    here = owner(pin.group(2), pin.group(3))
                    self.sums["capture"] += delay
                    if previous is not None and here != previous:
                        self.sums["capture_wire"] += delay
                    previous = here
        if self.slack is None or arrival is None or required is None:
            raise CheckError(f"path {self.start} to {self.end} has no slack, arrival or required time")
        self.arrival = arrival
        self.required = required

    def parts(self):
        """Slack by part, each as it adds to the slack (a later launch lowers it)."""
        s = self.sums
        return {"launch": -s["launch"], "capture": s["capture"], "crpr": s["crpr"],
                "cell": -s["cell"] + s["setup"], "wire": -s["wire"]}


def read_paths(folder):
    path = Path(folder) / "paths.rpt"
    if not path.exists():
        raise CheckError(f"no {path}")
    paths = {}
    block = None
    key = None
    for line in path.read_text().splitlines() + ["### end"]:
        if line.startswith("### "):
            if key is not None and block is not None:
                paths[key] = ExpandedPath(key[0], key[1], block)
            words = line[4:].split("\t")
            key = (words[0], words[1]) if len(words) == 2 else None
            block = []
        elif block is not None:
            block.append(line)
    return paths


def mean(values):
    return sum(values) / len(values) if values else 0.0


def compare(args):
    early_slacks, _ = read_endpoints(args.early)
    late_slacks, late_starts = read_endpoints(args.late)
    early_paths = read_paths(args.early)
    late_paths = read_paths(args.late)
    early_nets = read_nets(args.early)
    late_nets = read_nets(args.late)

    common = [end for end in late_slacks if end in early_slacks]
    worst = sorted(common, key=lambda end: late_slacks[end])[:args.count]
    changes = [late_slacks[end] - early_slacks[end] for end in worst]
    every = [late_slacks[end] - early_slacks[end] for end in common]
    print(f"## {args.early_name} to {args.late_name}\n")
    print(f"Setup WNS {min(early_slacks.values()):.1f} ps at {args.early_name}, "
          f"{min(late_slacks.values()):.1f} ps at {args.late_name}; {len(common)} endpoints in both.\n")
    print("| endpoints | mean change | median | 10th percentile | 90th percentile |")
    print("|---|---:|---:|---:|---:|")
    for label, values in ((f"worst {len(worst)} at {args.late_name}", changes), ("all", every)):
        ordered = sorted(values)
        print(f"| {label} | {mean(values):+.1f} | {statistics.median(values):+.1f} | "
              f"{ordered[len(ordered) // 10]:+.1f} | {ordered[9 * len(ordered) // 10]:+.1f} |")
    print()

    # the same start and end in both readings
    pairs = []
    for end in worst:
        key = (late_starts[end], end)
        if key in early_paths and key in late_paths:
            pairs.append((early_paths[key], late_paths[key]))
    if not pairs:
        raise CheckError(f"no path of the worst {len(worst)} endpoints is expanded in both readings")
    groups = {"all": pairs,
              "from a register": [pair for pair in pairs if not is_port(pair[1].start)],
              "from an input port": [pair for pair in pairs if is_port(pair[1].start)],
              "through the same pins": [pair for pair in pairs
                                        if [arc[1] for arc in pair[0].arcs] == [arc[1] for arc in pair[1].arcs]]}
    print("Slack change of the same path (start and end) split by part, ps, mean over the paths; "
          "a negative figure is a loss.\n")
    print("| paths | count | slack | launch clock | capture clock | CRPR | cell | wire | "
          "clock wire (launch, capture) |")
    print("|---|---:|---:|---:|---:|---:|---:|---:|---:|")
    for label, group in groups.items():
        if not group:
            continue
        slack = mean([late.slack - early.slack for early, late in group])
        parts = {part: mean([late.parts()[part] - early.parts()[part] for early, late in group]) for part in PARTS}
        launch_wire = mean([late.sums["launch_wire"] - early.sums["launch_wire"] for early, late in group])
        capture_wire = mean([late.sums["capture_wire"] - early.sums["capture_wire"] for early, late in group])
        print(f"| {label} | {len(group)} | {slack:+.1f} | " + " | ".join(f"{parts[part]:+.1f}" for part in PARTS)
              + f" | {-launch_wire:+.1f}, {capture_wire:+.1f} |")
    residual = max(abs((late.slack - early.slack) - sum(late.parts()[p] - early.parts()[p] for p in PARTS))
                   for early, late in pairs)
    print(f"\nLargest gap between a path's slack change and the sum of its parts: {residual:.2f} ps.\n")

    worst_pair = min(pairs, key=lambda pair: pair[1].slack)
    early, late = worst_pair
    print(f"Worst path at {args.late_name}: {late.start} to {late.end}, {early.slack:.1f} to {late.slack:.1f} ps.\n")
    print("| part | " + args.early_name + " | " + args.late_name + " |")
    print("|---|---:|---:|")
    for part in ("launch", "cell", "wire", "capture", "crpr", "setup"):
        print(f"| {part} | {early.sums[part]:.1f} | {late.sums[part]:.1f} |")
    print()

    # data-path wire delay and capacitance of the nets along the paths
    if early_nets and late_nets:
        net_table(early_nets, late_nets, args)
    return 0


def is_port(name):
    return "/" not in name


def net_table(early_nets, late_nets, args):
    names = [name for name in late_nets if name in early_nets]
    if not names:
        return
    rows = [(early_nets[name], late_nets[name]) for name in names]
    early_wire = sum(row[0][0] for row in rows)
    late_wire = sum(row[1][0] for row in rows)
    print(f"Wire capacitance of the {len(names)} data-path nets: {early_wire:.1f} fF at {args.early_name}, "
          f"{late_wire:.1f} fF at {args.late_name} ({100 * (late_wire / early_wire - 1):+.1f}%).\n")
    routed = [(early, late) for early, late in rows if late[2]]
    if routed and args.early_placement:
        steiner = sum(early[0] for early, late in routed) / PLACEMENT_CAP_PER_UM
        length = sum(late[2] for early, late in routed)
        vias = sum(late[3] for early, late in routed)
        cap = sum(late[0] for early, late in routed)
        print(f"Over the {len(routed)} routed nets: Steiner length {steiner:.0f} um from the estimate, routed "
              f"length {length:.0f} um ({length / steiner:.2f} times), {vias} vias, routed wire "
              f"{cap / length:.3f} fF/um against the estimate's {PLACEMENT_CAP_PER_UM:.3f}.\n")
    elif routed:
        length = sum(late[2] for early, late in routed)
        vias = sum(late[3] for early, late in routed)
        cap = sum(late[0] for early, late in routed)
        print(f"Over the {len(routed)} routed nets: routed length {length:.0f} um, {vias} vias "
              f"({vias / length:.2f} a um), routed wire {cap / length:.3f} fF/um.\n")


def read_signoff(path):
    path = Path(path)
    if not path.exists():
        raise CheckError(f"no sign-off timing table {path}")
    slacks = {}
    starts = {}
    sinks = {}
    for line in path.read_text().splitlines():
        words = line.split("\t")
        if words[0] == "slack" and words[1] == "max" and words[2] in ("setup", "output setup"):
            slacks[words[5]] = 1e3 * float(words[4])
            starts[words[5]] = words[6]
        elif words[0] == "sink":
            sinks[words[2]] = 1e3 * float(words[3])
    if not slacks:
        raise CheckError(f"{path} holds no setup slack")
    return slacks, starts, sinks


def read_sinks(folder):
    path = Path(folder) / "sinks.tsv"
    if not path.exists():
        raise CheckError(f"no {path}")
    return {words[1]: float(words[2]) for words in (line.split("\t") for line in path.read_text().splitlines()[1:])}


def clock_pin(name, sinks):
    """The register clock pin of a start or end pin."""
    instance = name.rsplit("/", 1)[0]
    for pin in ("CLK", "clk"):
        if f"{instance}/{pin}" in sinks:
            return f"{instance}/{pin}"
    return None


def against_signoff(args):
    slacks, starts, signoff_sinks = read_signoff(args.signoff)
    reading, reading_starts = read_endpoints(args.late)
    sinks = read_sinks(args.late)
    common = [end for end in slacks if end in reading]
    worst = sorted(common, key=lambda end: slacks[end])[:args.count]
    print(f"## {args.late_name} against sign-off\n")
    print(f"Setup WNS {min(reading.values()):.1f} ps at {args.late_name}, {min(slacks.values()):.1f} ps at "
          f"sign-off; {len(common)} endpoints in both.\n")
    print("Sign-off's slack less this reading's, ps, over sign-off's worst endpoints. The clock parts come from "
          "each register's clock arrival (midway between early and late); the rest holds data path, CRPR "
          "and setup time.\n")
    print("| endpoints | count | slack | launch clock | capture clock | rest |")
    print("|---|---:|---:|---:|---:|---:|")
    groups = {"all": worst,
              "from a register": [end for end in worst if not is_port(starts[end])],
              "from an input port": [end for end in worst if is_port(starts[end])]}
    for label, ends in groups.items():
        if not ends:
            continue
        change = [slacks[end] - reading[end] for end in ends]
        launch = []
        capture = []
        for end in ends:
            start_clock = None if is_port(starts[end]) else clock_pin(starts[end], sinks)
            end_clock = clock_pin(end, sinks)
            launch.append(-(signoff_sinks[start_clock] - sinks[start_clock])
                          if start_clock and start_clock in signoff_sinks else 0.0)
            capture.append(signoff_sinks[end_clock] - sinks[end_clock]
                           if end_clock and end_clock in signoff_sinks else 0.0)
        rest = [c - l - p for c, l, p in zip(change, launch, capture)]
        print(f"| {label} | {len(ends)} | {mean(change):+.1f} | {mean(launch):+.1f} | {mean(capture):+.1f} | "
              f"{mean(rest):+.1f} |")
    print()
    same = [end for end in worst if reading_starts.get(end) == starts[end]]
    print(f"{len(same)} of the {len(worst)} endpoints have the same worst startpoint in both.\n")
    return 0


def step_name(folder):
    return "sign-off" if Path(folder).is_file() else Path(folder).name


def chain(args):
    """A stage's slack at each endpoint, moved by each later step's change on the same netlist."""
    base, base_starts = read_endpoints(args.stage)
    predicted = dict(base)
    steps = args.steps
    if len(steps) % 2:
        raise CheckError("steps come in pairs of an earlier and a later reading of one netlist")
    print(f"## {args.stage_name} carried to sign-off\n")
    print("| step | endpoints | WNS before | WNS after | change at the worst 200 (mean) |")
    print("|---|---:|---:|---:|---:|")
    for early_folder, late_folder in zip(steps[0::2], steps[1::2]):
        early, _ = read_endpoints(early_folder)
        late, _ = read_endpoints(late_folder)
        before = min(predicted.values())
        moved = {end: slack + late[end] - early[end] for end, slack in predicted.items() if end in early and end in late}
        worst = sorted(moved, key=moved.get)[:200]
        print(f"| {step_name(early_folder)} to {step_name(late_folder)} | {len(moved)} | {before:.1f} | "
              f"{min(moved.values()):.1f} | {mean([late[end] - early[end] for end in worst]):+.1f} |")
        predicted = moved
    internal = [slack for end, slack in predicted.items() if not is_port(base_starts[end])]
    ports = [slack for end, slack in predicted.items() if is_port(base_starts[end])]
    stage_internal = min(slack for end, slack in base.items() if not is_port(base_starts[end]))
    print(f"\n{args.stage_name} reads {min(base.values()):.1f} ps ({stage_internal:.1f} ps from registers); "
          f"carried to sign-off, {min(predicted.values()):.1f} ps ({min(internal):.1f} ps from registers, "
          f"{min(ports):.1f} ps from input ports). Optimism {min(base.values()) - min(predicted.values()):.1f} ps "
          f"({stage_internal - min(internal):.1f} ps from registers).\n")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    pair = commands.add_parser("compare", help="two readings of one netlist, split by part")
    pair.add_argument("early", help="folder of the earlier reading (scripts/stage_paths.tcl)")
    pair.add_argument("late", help="folder of the later reading")
    pair.add_argument("--early-name", default="earlier")
    pair.add_argument("--late-name", default="later")
    pair.add_argument("--early-placement", action="store_true",
                      help="the earlier reading is the placement estimate, so its wire gives the Steiner length")
    pair.add_argument("--count", type=int, default=200)

    signoff = commands.add_parser("signoff", help="a reading against sign-off's sta.tsv, endpoint by endpoint")
    signoff.add_argument("late", help="folder of the reading")
    signoff.add_argument("table", help="sign-off's timing table (timing/func/SS/sta.tsv)")
    signoff.add_argument("--late-name", default="reading")
    signoff.add_argument("--count", type=int, default=200)

    carried = commands.add_parser("chain", help="a stage's slacks carried through later steps on their netlists")
    carried.add_argument("stage", help="folder of the stage's reading")
    carried.add_argument("steps", nargs="+", help="earlier and later reading of each step, in pairs")
    carried.add_argument("--stage-name", default="stage")

    args = parser.parse_args()
    try:
        if args.command == "signoff":
            args.signoff = args.table
            return against_signoff(args)
        if args.command == "chain":
            return chain(args)
        return compare(args)
    except (CheckError, OSError, ValueError) as error:
        print(f"FAIL stage_paths: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
