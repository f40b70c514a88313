"""Reference model of the shuffle scheduler as seen at its ports and registers."""

from collections import Counter, deque
from dataclasses import dataclass, field

LINKS = ("xp", "xm", "yp", "ym")
XP, XM, YP, YM = range(4)
HOST = 4
DROP = 5
OUTSIDE = 6
EXIT_NAMES = LINKS + ("host", "drop", "outside")

OPPOSITE = {XP: XM, XM: XP, YP: YM, YM: YP}
DESTINATIONS = 64
BUFFER_SLOTS = 64
ID_VALUE = 0x4154_5301
PHASE_LEN_MIN = 8


@dataclass(frozen=True)
class Node:
    x: int
    y: int
    size_x: int
    size_y: int

    @classmethod
    def from_register(cls, value):
        return cls(value & 0xF, (value >> 4) & 0xF, (value >> 8) & 0xF, (value >> 12) & 0xF)

    def register(self):
        return self.x | self.y << 4 | self.size_x << 8 | self.size_y << 12


def ring_direction(here, dest, size, tie_even):
    """+1, -1, or 0 when already there; a tie at half the ring goes positive when tie_even."""
    if dest == here:
        return 0
    distance = (dest - here) % size
    if 2 * distance < size:
        return 1
    if 2 * distance > size:
        return -1
    return 1 if tie_even else -1


def tie_even(dest_x, dest_y):
    return (dest_x + dest_y) % 2 == 0


def inside(node, dest_x, dest_y):
    return dest_x < node.size_x and dest_y < node.size_y


def host_route(node, dest_x, dest_y):
    """First hop of a host flit: a link, OUTSIDE past the torus, or DROP for the node itself."""
    if not inside(node, dest_x, dest_y):
        return OUTSIDE
    if dest_x == node.x and dest_y == node.y:
        return DROP
    even = tie_even(dest_x, dest_y)
    if dest_x != node.x:
        return XP if ring_direction(node.x, dest_x, node.size_x, even) > 0 else XM
    return YP if ring_direction(node.y, dest_y, node.size_y, even) > 0 else YM


def link_route(node, ingress, dest_x, dest_y):
    """Exit of a flit from a link, and whether it counts as a route error."""
    if not inside(node, dest_x, dest_y):
        return HOST, True
    if dest_x == node.x and dest_y == node.y:
        return HOST, False
    x_link = ingress in (XP, XM)
    if x_link and dest_x != node.x:
        return OPPOSITE[ingress], False
    if x_link:
        positive = ring_direction(node.y, dest_y, node.size_y, tie_even(dest_x, dest_y)) > 0
        return (YP if positive else YM), False
    if dest_x == node.x:
        return OPPOSITE[ingress], False
    return HOST, True


def queue_index(dest_x, dest_y):
    return dest_y * 8 + dest_x


# lanes inside a partition

STRAIGHT, TURN_PLUS_Y, TURN_MINUS_Y, EJECT = range(4)


def lane_of(ingress, exit_link):
    if exit_link == HOST:
        return EJECT
    if exit_link == OPPOSITE[ingress]:
        return STRAIGHT
    return TURN_PLUS_Y if exit_link == YP else TURN_MINUS_Y


# admission order of one egress in one cycle

@dataclass
class EgressState:
    credits: int = 0
    local_ready: bool = False
    budget_left: int = 0
    budget_limited: bool = False
    entry_enabled: bool = False
    straight_ready: bool = False
    turn_ready: bool = False
    last_transit: str = "turn"


def admit(state):
    """Kind of flit the egress sends this cycle: 'local', 'straight', 'turn' or None."""
    local_ok = (
        state.entry_enabled
        and state.local_ready
        and (not state.budget_limited or state.budget_left > 0)
        and state.credits >= 2
    )
    if local_ok:
        return "local"
    straight_ok = state.straight_ready and state.credits >= 1
    turn_ok = state.turn_ready and state.credits >= 2
    if straight_ok and turn_ok:
        choice = "straight" if state.last_transit == "turn" else "turn"
    elif straight_ok:
        choice = "straight"
    elif turn_ok:
        choice = "turn"
    else:
        return None
    state.last_transit = choice
    return choice


# ordering rules

def order_stream(source, exit_link, dest_x, dest_y):
    """Key of the stream in which a flit must keep its arrival order."""
    if source == HOST:
        return ("host", queue_index(dest_x, dest_y))
    return ("link", source, exit_link)


class OrderChecker:
    def __init__(self):
        self.pending = {}

    def arrive(self, key, flit_id):
        self.pending.setdefault(key, deque()).append(flit_id)

    def leave(self, key, flit_id):
        queue = self.pending.get(key)
        if not queue or queue[0] != flit_id:
            return False
        queue.popleft()
        return True


# registers

PHASE_ENTRY_BASE = 0x400
LINK_BASE = 0x100


def phase_entry(dest_x, dest_y, enable, budget):
    return dest_x | dest_y << 4 | int(enable) << 8 | budget << 9


@dataclass
class Registers:
    run: int = 0
    node: int = 0
    phase_len: int = 64
    phase_count: int = 64
    self_drops: int = 0
    outside_drops: int = 0
    phase_now: int = 0
    up: int = 0
    peer_up: int = 0
    tx_flits: list = field(default_factory=lambda: [0] * 4)
    rx_flits: list = field(default_factory=lambda: [0] * 4)
    route_errors: list = field(default_factory=lambda: [0] * 4)
    credits: list = field(default_factory=lambda: [0] * 4)
    owed: list = field(default_factory=lambda: [0] * 4)
    entries: list = field(default_factory=lambda: [[0] * 64 for _ in range(4)])

    def reset_core(self):
        keep_peer = self.peer_up
        self.__init__()
        self.peer_up = keep_peer

    @staticmethod
    def decode(address):
        address &= 0xFFC
        fixed = {0x000: "ID", 0x004: "CTRL", 0x008: "NODE", 0x00C: "PHASE_LEN",
                 0x010: "PHASE_COUNT", 0x014: "STATUS", 0x018: "PHASE_NOW", 0x01C: "SELF_DROPS",
                 0x020: "OUTSIDE_DROPS"}
        if address in fixed:
            return fixed[address], None
        if LINK_BASE <= address < LINK_BASE + 4 * 0x40:
            link, offset = divmod(address - LINK_BASE, 0x40)
            names = {0x0: "TX_FLITS", 0x4: "RX_FLITS", 0x8: "ROUTE_ERRORS", 0xC: "CREDITS"}
            if offset in names:
                return names[offset], link
        if PHASE_ENTRY_BASE <= address < PHASE_ENTRY_BASE + 4 * 0x100:
            link, offset = divmod(address - PHASE_ENTRY_BASE, 0x100)
            return "PHASE_ENTRY", (link, offset // 4)
        return None, None

    def read(self, address, core_in_reset=False):
        """(data, pslverr)"""
        name, index = self.decode(address)
        if name == "ID":
            return ID_VALUE, False
        if name is None:
            return 0, False
        if core_in_reset:
            return 0, True
        value = {
            "CTRL": lambda: self.run,
            "NODE": lambda: self.node,
            "PHASE_LEN": lambda: self.phase_len,
            "PHASE_COUNT": lambda: self.phase_count,
            "STATUS": lambda: self.up | self.peer_up << 4,
            "PHASE_NOW": lambda: self.phase_now,
            "SELF_DROPS": lambda: self.self_drops,
            "OUTSIDE_DROPS": lambda: self.outside_drops,
            "TX_FLITS": lambda: self.tx_flits[index] & 0xFFFF_FFFF,
            "RX_FLITS": lambda: self.rx_flits[index] & 0xFFFF_FFFF,
            "ROUTE_ERRORS": lambda: self.route_errors[index],
            "CREDITS": lambda: self.credits[index] | self.owed[index] << 8,
            "PHASE_ENTRY": lambda: self.entries[index[0]][index[1]],
        }[name]()
        return value, False

    def write(self, address, data, core_in_reset=False):
        """pslverr; a refused write changes nothing."""
        name, index = self.decode(address)
        if name is None:
            return False
        if name == "ID":
            return False
        if core_in_reset:
            return True
        if name == "CTRL":
            self.run = data & 1
            return False
        if name == "NODE":
            size_x = (data >> 8) & 0xF
            size_y = (data >> 12) & 0xF
            if self.run or not 1 <= size_x <= 8 or not 1 <= size_y <= 8:
                return True
            self.node = data & 0xFFFF
            return False
        if name == "PHASE_LEN":
            if data & 0xFFFF < PHASE_LEN_MIN:
                return True
            self.phase_len = data & 0xFFFF
            return False
        if name == "PHASE_COUNT":
            if not 1 <= data <= 64:
                return True
            self.phase_count = data
            return False
        if name == "PHASE_ENTRY":
            self.entries[index[0]][index[1]] = data & 0x1F_FFFF
            return False
        return False

    def count_self_drop(self):
        self.self_drops = min(self.self_drops + 1, 0xFFFF)

    def count_outside_drop(self):
        self.outside_drops = min(self.outside_drops + 1, 0xFFFF)

    def count_route_error(self, link):
        self.route_errors[link] = min(self.route_errors[link] + 1, 0xFFFF)


# phase sequencer

def phase_at(cycle, phase_len, phase_count):
    """Phase index in a cycle counted from the first phase start."""
    return (cycle // phase_len) % phase_count


# uniform all-to-all on a torus, seen from one node

def travel(source, dest, size_x, size_y):
    """Hops of a flit as (node, direction) pairs; direction is the link it leaves on."""
    x, y = source
    hops = []
    even = tie_even(*dest)
    while (x, y) != dest:
        if x != dest[0]:
            step = ring_direction(x, dest[0], size_x, even)
            link = XP if step > 0 else XM
            hops.append(((x, y), link))
            x = (x + step) % size_x
        else:
            step = ring_direction(y, dest[1], size_y, even)
            link = YP if step > 0 else YM
            hops.append(((x, y), link))
            y = (y + step) % size_y
    return hops


def all_to_all_mix(node, size_x=8, size_y=8):
    """Per ingress link, the destinations that reach the node in one round of all-to-all."""
    arriving = {link: Counter() for link in LINKS}
    local = Counter()
    for sx in range(size_x):
        for sy in range(size_y):
            for dx in range(size_x):
                for dy in range(size_y):
                    if (sx, sy) == (dx, dy):
                        continue
                    hops = travel((sx, sy), (dx, dy), size_x, size_y)
                    if (sx, sy) == node:
                        local[(dx, dy)] += 1
                    for (hop_node, link) in hops:
                        step_x = {XP: 1, XM: -1}.get(link, 0)
                        step_y = {YP: 1, YM: -1}.get(link, 0)
                        reached = ((hop_node[0] + step_x) % size_x, (hop_node[1] + step_y) % size_y)
                        if reached == node:
                            arriving[LINKS[OPPOSITE[link]]][(dx, dy)] += 1
    return arriving, local


def egress_load(node, arriving, local):
    """Flits per round on each egress, split into local and transit."""
    load = {link: Counter() for link in LINKS + ("host",)}
    for ingress_name, dests in arriving.items():
        ingress = LINKS.index(ingress_name)
        for (dx, dy), count in dests.items():
            exit_link, _ = link_route(node, ingress, dx, dy)
            load[EXIT_NAMES[exit_link]]["transit"] += count
    for (dx, dy), count in local.items():
        load[EXIT_NAMES[host_route(node, dx, dy)]]["local"] += count
    return load


def spread(counts):
    """Order a multiset so that each value is spread evenly over the sequence."""
    total = sum(counts.values())
    keys = sorted(counts)
    credit = {key: 0.0 for key in keys}
    order = []
    for _ in range(total):
        for key in keys:
            credit[key] += counts[key] / total
        pick = max(keys, key=lambda key: (credit[key], -keys.index(key)))
        credit[pick] -= 1.0
        order.append(pick)
    return order


if __name__ == "__main__":
    workload_node = Node(2, 5, 8, 8)
    arriving, local = all_to_all_mix((workload_node.x, workload_node.y))
    for link in LINKS:
        kinds = Counter()
        for (dx, dy), count in arriving[link].items():
            exit_link, _ = link_route(workload_node, LINKS.index(link), dx, dy)
            kinds[EXIT_NAMES[exit_link]] += count
        print(f"ingress {link}: {sum(arriving[link].values())} flits per round, exits {dict(kinds)}")
    for name, split in egress_load(workload_node, arriving, local).items():
        print(f"egress {name}: {dict(split)}")
