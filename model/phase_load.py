#!/usr/bin/env python3
"""Flits that each link of a node must carry in each phase of a schedule, local and transit."""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import shuffle_model as model

# every node runs the same table, so each link of a kind carries the same load
TRANSLATED = "translated"
# each neighbour is the node turned half about the middle of the link, as the
# bench's link peers model the torus; every hop turns the flit's frame once more
TURNED = "turned"
TORUS_MODELS = (TRANSLATED, TURNED)


def hop_links(node, dest, torus):
    """Links of this node's frame that one flit to dest loads, one a hop."""
    links = []
    for index, (_, link) in enumerate(model.travel((node.x, node.y), dest, node.size_x, node.size_y)):
        if torus == TURNED and index % 2 == 1:
            link = model.OPPOSITE[link]
        links.append(link)
    return links


def phase_loads(node, phases, torus):
    """Per phase, the flits of each link: phases is a list of {link: (dest, budget)}."""
    loads = []
    for phase in phases:
        load = [0, 0, 0, 0]
        for dest, budget in phase.values():
            for link in hop_links(node, dest, torus):
                load[link] += budget
        loads.append(load)
    return loads


def share(loads):
    """The load of a phase if every link carried its round evenly."""
    return sum(map(sum, loads)) / (4 * len(loads))


def backlog_swing(loads):
    """Per link, the range of the running excess of load over its share through one round."""
    swings = []
    for link in range(4):
        level = 0
        low = high = 0
        for load in loads:
            level += load[link] - share(loads)
            low = min(low, level)
            high = max(high, level)
        swings.append(round(high - low))
    return swings


def summary(loads):
    rows = []
    even = share(loads)
    for link in range(4):
        column = [load[link] for load in loads]
        over = sum(max(0, value - even) for value in column)
        under = sum(max(0, even - value) for value in column)
        exact = sum(1 for value in column if value == even)
        rows.append((model.LINKS[link], min(column), max(column), exact, round(over), round(under), sum(column)))
    return rows


def report(name, node, phases, phase_len, show_phases):
    print(f"schedule {name}: {len(phases)} phases of {phase_len} cycles, "
          f"{phase_len * len(phases)} slots a link a round")
    for torus in TORUS_MODELS:
        loads = phase_loads(node, phases, torus)
        swings = backlog_swing(loads)
        print(f"  {torus} torus, share {share(loads):g} flits a link and phase")
        print("    link  least  most  exact  over  under  round  swing")
        for (link, low, high, exact, over, under, total), swing in zip(summary(loads), swings):
            print(f"    {link:4}  {low:5}  {high:4}  {exact:5}  {over:4}  {under:5}  {total:5}  {swing:5}")
        if show_phases:
            print("    phase  " + "  ".join(f"{link:>4}" for link in model.LINKS) + "  entries")
            for index, (phase, load) in enumerate(zip(phases, loads)):
                entries = " ".join(f"{model.LINKS[link]}:{dest[0]},{dest[1]}/{budget}"
                                   for link, (dest, budget) in sorted(phase.items()))
                print(f"    {index:5}  " + "  ".join(f"{value:4}" for value in load) + "  " + entries)


def main():
    import make_cases

    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--phases", action="store_true", help="print every phase")
    args = parser.parse_args()
    node = make_cases.WORKLOAD_NODE
    for name, (phases, phase_len) in make_cases.schedules(node).items():
        report(name, node, phases, phase_len, args.phases)


if __name__ == "__main__":
    main()
