#!/usr/bin/env python3
"""Hold a placed DEF to the floorplan and scan targets of its block."""

import argparse
import fnmatch
import glob
import os
import re
import sys
import tomllib

QUARTER_TURNS = {"E", "W", "FE", "FW"}
PASS_THROUGH = ("BUF", "INV", "HB")


def read_settings(path):
    settings = {}
    with open(path) as source:
        for line in source:
            match = re.match(r"\s*set\s+(\w+)\s+(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2).strip("{}").split()
    return settings


def read_lefs(paths):
    masters = {}
    name = None
    pin = None
    for path in paths:
        with open(path) as source:
            for line in source:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "block": False, "pins": {}}
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "CLASS" and pin is None:
                    masters[name]["block"] = words[1] == "BLOCK"
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION":
                    masters[name]["pins"][pin] = words[1]
                elif name and pin and words[0] == "END" and words[1:2] == [pin]:
                    pin = None
    return masters


def sections(path):
    found = {}
    current = None
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES") and current is None:
                current = words[0]
                found[current] = []
            elif words[0] == "END" and words[1:2] == [current]:
                current = None
            elif current:
                found[current].append(line)
            elif words[0] in ("DIEAREA", "UNITS"):
                found[words[0]] = words
    return found


def statements(lines):
    text = " ".join(line.strip() for line in lines)
    for part in text.split(";"):
        words = part.split()
        if words and words[0] == "-":
            yield words[1:]


class Layout:
    def __init__(self, path):
        found = sections(path)
        self.unit = float(found["UNITS"][3])
        die = [float(word) / self.unit for word in found["DIEAREA"] if re.fullmatch(r"-?\d+", word)]
        self.die = (die[0], die[1], die[2], die[3])

        self.components = {}
        for words in statements(found.get("COMPONENTS", [])):
            name, master = words[0], words[1]
            place = None
            for status in ("PLACED", "FIXED"):
                if status in words:
                    at = words.index(status)
                    place = (float(words[at + 2]) / self.unit, float(words[at + 3]) / self.unit, words[at + 5])
            self.components[name] = (master, place)

        self.pins = {}
        self.layers = set()
        for words in statements(found.get("PINS", [])):
            name = words[0]
            layers = [words[i + 1] for i, word in enumerate(words) if word == "LAYER"]
            self.layers.update(layers)
            place = None
            for status in ("PLACED", "FIXED"):
                if status in words:
                    at = words.index(status)
                    place = (float(words[at + 2]) / self.unit, float(words[at + 3]) / self.unit)
            use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
            self.pins[name] = (place, layers, use)

        for words in statements(found.get("SPECIALNETS", []) + found.get("NETS", [])):
            for i, word in enumerate(words):
                if word in ("ROUTED", "NEW", "FIXED", "COVER") and i + 1 < len(words):
                    self.layers.add(words[i + 1])

        self.nets = {}
        self.net_of = {}
        for words in statements(found.get("NETS", [])):
            name = words[0]
            members = []
            connections = " ".join(words[1:]).split(" + ")[0]
            for match in re.finditer(r"\( (\S+) (\S+) \)", connections):
                members.append((match.group(1), match.group(2)))
                self.net_of[(match.group(1), match.group(2))] = name
            self.nets[name] = members


def side_of(layout, point):
    x0, y0, x1, y1 = layout.die
    distances = {"west": point[0] - x0, "east": x1 - point[0], "south": point[1] - y0, "north": y1 - point[1]}
    return min(distances, key=distances.get)


def check_utilization(layout, masters, settings, faults, figures):
    margin = float(settings["core_margin"][0])
    x0, y0, x1, y1 = layout.die
    core = (x1 - x0 - 2 * margin) * (y1 - y0 - 2 * margin)
    used = 0.0
    for master, _ in layout.components.values():
        if master.startswith(("FILLER", "DECAP")):
            continue
        width, height = masters[master]["size"]
        used += width * height
    utilization = 100.0 * used / core
    target = float(settings["utilization_target"][0])
    figures["utilization_pct"] = round(utilization, 2)
    if utilization > target:
        faults.append(("utilization", f"{utilization:.2f}% of the core is used, the target is {target:g}%"))


def check_keepout(layout, masters, settings, faults):
    if "keepout" not in settings:
        return
    kx0, ky0, kx1, ky1 = (float(value) for value in settings["keepout"])
    for name, (master, place) in layout.components.items():
        if place is None:
            continue
        width, height = masters[master]["size"]
        if place[2] in QUARTER_TURNS:
            width, height = height, width
        if place[0] < kx1 and place[0] + width > kx0 and place[1] < ky1 and place[1] + height > ky0:
            faults.append(("keepout", f"{name} ({master}) lies in the keep-out"))


def check_pin_sides(layout, settings, faults):
    for side in ("west", "east", "north", "south"):
        patterns = settings.get("pin_" + side, [])
        for name, (place, _, use) in layout.pins.items():
            if use in ("POWER", "GROUND") or not any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
                continue
            if place is None:
                faults.append(("pin_sides", f"pin {name} is not placed"))
            elif side_of(layout, place) != side:
                faults.append(("pin_sides", f"pin {name} is on the {side_of(layout, place)} edge, not the {side}"))


def check_macros(layout, masters, faults, figures):
    count = 0
    for name, (master, place) in layout.components.items():
        if not masters[master]["block"]:
            continue
        count += 1
        if place is None:
            faults.append(("macro_orientation", f"macro {name} is not placed"))
        elif place[2] in QUARTER_TURNS:
            faults.append(("macro_orientation", f"macro {name} is turned a quarter ({place[2]})"))
    figures["macros"] = count


def check_layers(layout, settings, limits, faults):
    routing = limits.get("routing", {})
    top = int(routing.get("top_layer", "M9")[1:])
    supply = int(routing.get("top_supply_layer", routing.get("top_layer", "M9"))[1:])
    highest = int(settings["signal_layers"][0].split("-")[1][1:])
    if highest > top:
        faults.append(("routing_layers", f"the flow routes signals up to M{highest}, the limit is M{top}"))
    for layer in sorted(layout.layers):
        match = re.fullmatch(r"[MV](\d+)", layer)
        if match and int(match.group(1)) > max(top, supply):
            faults.append(("routing_layers", f"shapes on {layer}, above M{max(top, supply)}"))
    for name, (_, layers, use) in layout.pins.items():
        limit = supply if use in ("POWER", "GROUND") else top
        for layer in layers:
            if re.fullmatch(r"M\d+", layer) and int(layer[1:]) > limit:
                faults.append(("routing_layers", f"pin {name} on {layer}, above M{limit}"))


class Netlist:
    def __init__(self, layout, masters):
        self.layout = layout
        self.masters = masters

    def master(self, inst):
        return self.layout.components[inst][0]

    def driver(self, net):
        for inst, pin in self.layout.nets.get(net, []):
            if inst == "PIN":
                return ("PIN", pin)
            if self.masters[self.master(inst)]["pins"].get(pin) == "OUTPUT":
                return (inst, pin)
        return None

    def clock_of(self, inst):
        member = (inst, "CLK")
        for _ in range(64):
            net = self.layout.net_of.get(member)
            source = self.driver(net) if net else None
            if source is None:
                return None
            if source[0] == "PIN":
                return source[1]
            driver = source[0]
            pins = self.masters[self.master(driver)]["pins"]
            member = (driver, "CLK") if "CLK" in pins else (driver, "A")
        return None

    def chain_targets(self, net, depth=0):
        targets = []
        for inst, pin in self.layout.nets.get(net, []):
            if inst == "PIN":
                if pin.startswith("scan_out"):
                    targets.append(("PIN", pin))
                continue
            master = self.master(inst)
            if pin == "SI" and master.startswith("SDF"):
                targets.append((inst, pin))
            elif pin == "A" and master.startswith(PASS_THROUGH) and depth < 64:
                out = self.layout.net_of.get((inst, "Y"))
                if out:
                    targets.extend(self.chain_targets(out, depth + 1))
        return targets


def check_chains(layout, masters, settings, faults, figures):
    wanted = settings.get("scan_chains", [])
    wanted = dict(zip(wanted[0::2], (int(count) for count in wanted[1::2])))
    first_stages = settings.get("scan_sync_first_stages", [])
    netlist = Netlist(layout, masters)
    scan_flops = {name for name, (master, _) in layout.components.items()
                  if master.startswith("SDF") and not name.startswith("spare_")}
    on_chains = set()
    per_clock = {}
    lengths = []
    offset = int(settings.get("scan_port_offset", ["0"])[0])
    inputs = [f"scan_in[{index}]" for index in range(offset, offset + sum(wanted.values()))]
    for port in inputs:
        if port not in layout.pins:
            faults.append(("scan_chains", f"there is no port {port}"))
            continue
        net = layout.net_of.get(("PIN", port))
        chain = []
        clocks = set()
        end = None
        while net:
            targets = netlist.chain_targets(net)
            if len(targets) != 1:
                faults.append(("scan_chains", f"chain from {port} forks or stops after {len(chain)} flops"))
                break
            inst, pin = targets[0]
            if inst == "PIN":
                end = pin
                break
            if inst in on_chains:
                faults.append(("scan_chains", f"chain from {port} loops at {inst}"))
                break
            chain.append(inst)
            on_chains.add(inst)
            clocks.add(netlist.clock_of(inst))
            net = layout.net_of.get((inst, "QN"))
        if end is None:
            faults.append(("scan_chains", f"chain from {port} reaches no scan output"))
            continue
        if chain and any(fnmatch.fnmatchcase(chain[-1], pattern) for pattern in first_stages):
            faults.append(("scan_chains", f"chain from {port} ends on the synchronizer stage {chain[-1]}"))
        if len(clocks) != 1:
            faults.append(("scan_chains", f"chain from {port} mixes clocks {sorted(map(str, clocks))}"))
            continue
        clock = clocks.pop()
        per_clock.setdefault(clock, []).append(len(chain))
        lengths.append(len(chain))
    for clock, count in wanted.items():
        have = len(per_clock.get(clock, []))
        if have != count:
            faults.append(("scan_chains", f"clock {clock} has {have} chains, {count} are planned"))
        elif max(per_clock[clock]) - min(per_clock[clock]) > 1:
            faults.append(("scan_chains", f"chains of clock {clock} are unbalanced: {per_clock[clock]}"))
    for clock in per_clock:
        if clock not in wanted:
            faults.append(("scan_chains", f"chains of clock {clock}, which has none planned"))
    left = scan_flops - on_chains
    if left:
        faults.append(("scan_chains", f"{len(left)} scan flops are on no chain, such as {sorted(left)[0]}"))
    figures["chain_lengths"] = lengths


# the top's pins, by edge, half of the die along it (None for the spine's span) and layers
TOP_PINS = (
    ("link_xm_*", "west", "north", ("M4", "M6")),
    ("link_ym_*", "west", "south", ("M4", "M6")),
    ("link_xp_*", "east", "north", ("M4", "M6")),
    ("link_yp_*", "east", "south", ("M4", "M6")),
    ("host_*", "north", None, ("M5", "M7")),
    ("apb_*", "south", None, ("M5", "M7")),
    ("scan_*", "south", None, ("M5", "M7")),
    ("clk", "south", None, ("M5", "M7")),
    ("pclk", "south", None, ("M5", "M7")),
    ("rst_n", "south", None, ("M5", "M7")),
    ("presetn", "south", None, ("M5", "M7")),
    ("test_mode", "south", None, ("M5", "M7")),
)
TOLERANCE = 0.3


def top_spine(layout, masters):
    def partition(name):
        master, place = layout.components[name]
        return place[0], place[0] + masters[master]["size"][0]

    return partition("u_link_xm")[1], partition("u_link_xp")[0]


def top_keepout(layout, masters, settings):
    west, east = top_spine(layout, masters)
    width, height = (float(value) for value in settings["keepout_size"])
    center = (west + east) / 2 + float(settings["keepout_east_of_center"][0])
    top = layout.die[3] - float(settings["keepout_below_top"][0])
    return (center - width / 2, top - height, center + width / 2, top)


def overlaps(box, other, shrink=TOLERANCE):
    return (box[0] + shrink < other[2] and other[0] + shrink < box[2]
            and box[1] + shrink < other[3] and other[1] + shrink < box[3])


def route_segments(words, unit):
    layer = None
    last = None
    index = 0
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "NEW", "FIXED", "COVER") and index + 1 < len(words):
            layer = words[index + 1]
            last = None
            index += 2
            continue
        if word == "RECT":
            index = words.index(")", index) + 1
            last = None
            continue
        if word == "(" and layer:
            end = words.index(")", index)
            values = words[index + 1:end]
            if len(values) >= 2:
                x = last[0] if values[0] == "*" else float(values[0]) / unit
                y = last[1] if values[1] == "*" else float(values[1]) / unit
                if last is not None:
                    yield layer, (min(x, last[0]), min(y, last[1]), max(x, last[0]), max(y, last[1]))
                last = (x, y)
            index = end + 1
            continue
        index += 1


def check_top(layout, masters, settings, found, faults, figures):
    """Keep-out, pin sides and layers of the top, which holds the four partitions around the spine."""
    keepout = top_keepout(layout, masters, settings)
    figures["keepout_um"] = tuple(round(value, 2) for value in keepout)
    metal = [f"M{level}" for level in range(1, 8)]

    covered = set()
    for words in statements(found.get("BLOCKAGES", [])):
        if words[0] == "LAYER" and "RECT" in words:
            at = words.index("RECT")
            box = [float(word) / layout.unit for word in words[at + 1:at + 9] if re.fullmatch(r"-?\d+", word)]
            if (box[0] <= keepout[0] + TOLERANCE and box[1] <= keepout[1] + TOLERANCE
                    and box[2] >= keepout[2] - TOLERANCE and box[3] >= keepout[3] - TOLERANCE):
                covered.add(words[1])
    for layer in metal:
        if layer not in covered:
            faults.append(("keepout", f"no {layer} blockage covers the keep-out"))

    for name, (master, place) in layout.components.items():
        if place is None:
            continue
        width, height = masters[master]["size"]
        if overlaps((place[0], place[1], place[0] + width, place[1] + height), keepout):
            faults.append(("keepout", f"{name} ({master}) lies in the keep-out"))

    for words in statements(found.get("NETS", [])):
        for layer, box in route_segments(words, layout.unit):
            if layer in metal and overlaps(box, keepout):
                faults.append(("keepout", f"net {words[0]} runs on {layer} through the keep-out"))
                break

    west, east = top_spine(layout, masters)
    middle = (layout.die[1] + layout.die[3]) / 2
    for name, (place, layers, use) in layout.pins.items():
        if use in ("POWER", "GROUND"):
            if any(re.fullmatch(r"M\d+", layer) and int(layer[1:]) < 8 for layer in layers):
                faults.append(("routing_layers", f"supply pin {name} on {layers}, below M8"))
            continue
        rule = next((rule for rule in TOP_PINS if fnmatch.fnmatchcase(name, rule[0])), None)
        if rule is None:
            faults.append(("pin_sides", f"pin {name} has no place in the top's pin plan"))
            continue
        _, edge, half, allowed = rule
        if place is None:
            faults.append(("pin_sides", f"pin {name} is not placed"))
            continue
        if side_of(layout, place) != edge:
            faults.append(("pin_sides", f"pin {name} is on the {side_of(layout, place)} edge, not the {edge}"))
        elif half == "north" and place[1] < middle or half == "south" and place[1] > middle:
            faults.append(("pin_sides", f"pin {name} is not in the {half} half of the {edge} edge"))
        elif half is None and not west - TOLERANCE <= place[0] <= east + TOLERANCE:
            faults.append(("pin_sides", f"pin {name} lies outside the spine's span"))
        if any(layer not in allowed for layer in layers):
            faults.append(("routing_layers", f"pin {name} on {layers}, not {'/'.join(allowed)}"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--block", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--setup", help="flow settings, by default flow/BLOCK/setup.tcl")
    parser.add_argument("--limits", help="by default signoff/BLOCK.limits.toml")
    parser.add_argument("--expect-failures", help="file of the rules that must fail, one a line")
    parser.add_argument("--lef", nargs="*", default=[], help="LEFs of blocks besides the kit's")
    args = parser.parse_args()

    settings = read_settings(args.setup or f"flow/{args.block}/setup.tcl")
    with open(args.limits or f"signoff/{args.block}.limits.toml", "rb") as source:
        limits = tomllib.load(source)
    kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    masters = read_lefs(sorted(glob.glob(os.path.join(kit, "*.lef"))) + args.lef)
    layout = Layout(args.layout)
    for master, _ in layout.components.values():
        if master not in masters:
            sys.exit(f"{master} is in no LEF given")

    faults = []
    figures = {}
    if args.block == "shuffle_top":
        check_top(layout, masters, settings, sections(args.layout), faults, figures)
    else:
        check_utilization(layout, masters, settings, faults, figures)
        check_keepout(layout, masters, settings, faults)
        check_pin_sides(layout, settings, faults)
    check_macros(layout, masters, faults, figures)
    check_layers(layout, settings, limits, faults)
    check_chains(layout, masters, settings, faults, figures)

    for name, value in figures.items():
        print(f"{name}: {value}")
    rules = {}
    for rule, text in faults:
        rules.setdefault(rule, []).append(text)
    for rule, texts in rules.items():
        for text in texts[:10]:
            print(f"FAIL {rule}: {text}")
        if len(texts) > 10:
            print(f"FAIL {rule}: and {len(texts) - 10} more")

    if args.expect_failures:
        with open(args.expect_failures) as source:
            expected = {line.strip() for line in source if line.strip()}
        if set(rules) != expected:
            print(f"expected failures {sorted(expected)}, found {sorted(rules)}")
            return 1
        print(f"the check caught every planted fault: {', '.join(sorted(expected))}")
        return 0
    print("floorplan check " + ("failed" if rules else "passed"))
    return 1 if rules else 0


if __name__ == "__main__":
    sys.exit(main())
