#!/usr/bin/env python3
# ============================================================================
# swc_rate.py
# Cycle model of the read pipeline and its rate
# ============================================================================

import argparse
import heapq
import json
import multiprocessing
import random
import sys
from collections import deque

sys.path.insert(0, __file__.rsplit("/", 2)[0])
from model.swc_mapping import addr_of, bank_of

# ----------------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------------
NUM_PORTS     = 8
NUM_BANKS     = 16
LATENCY       = 5
AREA_COLUMNS  = 6
COLUMN_ROWS   = 80
QUEUE_DEPTH   = 4

# Allocation in cycle a is seen by the issue select in a+1 and reaches the
# request register in a+2.  A deny captured in cycle 5 updates the entry
# state at the end of cycle 5, so its replay reaches the request register
# in cycle 7 at the earliest.
ALLOC_TO_REQUEST  = 2
DENY_TO_REQUEST   = LATENCY + 2
SCOREBOARD_DELAY  = 3
AREA_READY_DELAY  = 2
AXI_LATENCY_NS    = 100.0
NOC_PERIOD_NS     = 1.876
CDC_DELAY         = 4
BURSTS_OUTSTANDING = 4

FREE, PENDING, INFLIGHT, DATA = range(4)


# ----------------------------------------------------------------------------
# Bank mappings
# ----------------------------------------------------------------------------
# Each returns (bank, local address) for physical slot c, strip s of the
# column held there, column row r and half h.  Every mapping must place the
# 960 words of a port on 16 banks x 60 addresses one to one, whatever strips
# the slots hold.
def map_linear(c, s, r, h):
    linear = c * 160 + 2 * r + h
    return linear & 15, linear >> 4


def map_skew3(c, s, r, h):
    return (3 * r + 2 * c + h) & 15, 5 * (2 * c + h) + (r >> 4)


def map_strip(c, s, r, h):
    return bank_of(s & 7, r, h), addr_of(c, r, h)


MAPPINGS = {
    "linear": map_linear,
    "skew3":  map_skew3,
    "strip":  map_strip,
}


def check_mapping(mapping):
    for base in range(8):
        seen = set()
        for c in range(AREA_COLUMNS):
            strip = base + c
            for r in range(COLUMN_ROWS):
                for h in range(2):
                    bank, addr = mapping(c, strip, r, h)
                    assert 0 <= bank < NUM_BANKS and 0 <= addr < 64, (c, r, h)
                    seen.add((bank, addr))
        assert len(seen) == AREA_COLUMNS * COLUMN_ROWS * 2, "mapping not one to one"


# ----------------------------------------------------------------------------
# Refill engine
# ----------------------------------------------------------------------------
class Refill:
    """One column at a time, round robin over ports, 80 beats in 5 bursts."""

    def __init__(self, model):
        self.model = model
        self.queues = [deque() for _ in range(NUM_PORTS)]
        self.next_port = 0
        self.column = None
        self.bursts_issued = 0
        self.beats_written = 0
        self.arrivals = deque()
        self.noc_time = 0.0
        self.writes = 0

    def queue(self, port, slot, tag):
        self.queues[port].append((slot, tag))

    def drop_queued(self, port):
        self.queues[port].clear()

    def start(self, now):
        for i in range(NUM_PORTS):
            port = (self.next_port + i) % NUM_PORTS
            if self.queues[port]:
                slot, tag = self.queues[port].popleft()
                self.next_port = (port + 1) % NUM_PORTS
                self.column = (port, slot, tag)
                self.model.scoreboard_filling(port, slot, tag)
                self.bursts_issued = 0
                self.beats_written = 0
                self.noc_time = max(self.noc_time, float(now))
                return

    def step(self, now):
        if self.column is None:
            self.start(now)
            if self.column is None:
                return None

        # Burst issue with four bursts of FIFO credit
        in_fifo_or_flight = self.bursts_issued * 16 - self.beats_written
        while self.bursts_issued < 5 and in_fifo_or_flight + 16 <= BURSTS_OUTSTANDING * 16:
            first = max(self.noc_time, float(now)) + AXI_LATENCY_NS
            for beat in range(16):
                arrival = first + beat * NOC_PERIOD_NS
                self.arrivals.append(int(arrival) + 1 + CDC_DELAY)
            self.noc_time = first + 16 * NOC_PERIOD_NS - AXI_LATENCY_NS
            self.bursts_issued += 1
            in_fifo_or_flight += 16

        # Drain one beat a cycle into its two banks
        if self.arrivals and self.arrivals[0] <= now:
            self.arrivals.popleft()
            port, slot, tag = self.column
            row = self.beats_written
            self.beats_written += 1
            self.writes += 1
            strip = tag[1]
            bank0, _ = self.model.mapping(slot, strip, row, 0)
            bank1, _ = self.model.mapping(slot, strip, row, 1)
            if self.beats_written == COLUMN_ROWS:
                self.model.scoreboard_valid(port, slot, tag, now)
                self.column = None
            return (port // 4, bank0, bank1)
        return None


# ----------------------------------------------------------------------------
# Port
# ----------------------------------------------------------------------------
class Port:
    def __init__(self, index, depth, seed, tx, ty, first_move):
        self.index = index
        self.depth = depth
        self.random = random.Random(seed)
        self.tx = tx
        self.ty = ty
        self.blocks_to_move = first_move

        # Descriptor queue and core view
        self.queue = deque()
        self.queue_taken = 0
        self.area_ready = 0
        self.moving = False
        self.move_time = 0

        # Back half
        self.walk = None
        self.slot_base = None
        self.held = None
        self.column_valid = None
        self.held_sb = None
        self.issue_log = [None] * 4

        # Reorder buffer
        self.state = [FREE] * depth
        self.info = [None] * depth
        self.alloc_ptr = 0
        self.retire_ptr = 0
        self.used = 0
        self.seq = 0
        self.ready = [[] for _ in range(8)]
        self.waiting = deque()
        self.outstanding = 0

        # Front half
        self.rows = deque()
        self.row_done = 0

        # Figures
        self.issued = 0
        self.denied = 0
        self.idle_full = 0
        self.idle_replay = 0
        self.idle_walk = 0

    # Core side: keep up to four descriptors queued
    def core_step(self, now):
        if len(self.queue) >= QUEUE_DEPTH:
            return
        if self.blocks_to_move == 0:
            self.tx += 1
            self.queue.append(["position", self.tx, self.ty, False])
            self.blocks_to_move = 2000
            self.moving = True
            self.move_time = now
            return
        valid = self.area_ready
        if self.moving:
            if valid != 0x3F or now - self.move_time > 4000:
                if valid != 0x3F:
                    self.moving = False
            valid = 0x03 if self.moving else valid
        choices = [ax for ax in range(0, 81)
                   if all(valid >> k & 1 for k in range(ax // 16, (ax + 15) // 16 + 1))]
        if not choices:
            return
        ax = self.random.choice(choices)
        ay = self.random.randrange(0, 65)
        self.queue.append(["block", ax, ay, 16, 16, False])
        self.blocks_to_move -= 1


class RateModel:
    def __init__(self, mapping="linear", depth=24, seed=1, cycles=300000,
                 policy="oldest"):
        self.mapping = MAPPINGS[mapping]
        check_mapping(self.mapping)
        self.mapping_name = mapping
        self.depth = depth
        self.cycles = cycles
        self.policy = policy
        self.ports = [Port(p, depth, seed * 101 + p, 16 - 2 * p, p + 1, 2000 - 250 * p)
                      for p in range(NUM_PORTS)]
        self.refill = Refill(self)
        self.slots = [[[None, "EMPTY"] for _ in range(AREA_COLUMNS)] for _ in range(NUM_PORTS)]
        self.desired = [[None] * AREA_COLUMNS for _ in range(NUM_PORTS)]
        self.events = []
        self.pointer = [0] * NUM_BANKS
        self.bank_requests = [0] * NUM_BANKS
        self.bank_denies = [0] * NUM_BANKS
        self.bank_refill_denies = [0] * NUM_BANKS
        self.contenders = [0] * (NUM_PORTS + 1)
        self.grants_per_cycle = [0] * cycles

    # ------------------------------------------------------------------------
    # Scoreboard
    # ------------------------------------------------------------------------
    def schedule(self, time, action):
        heapq.heappush(self.events, (time, id(action), action))

    def scoreboard_position(self, port, tx, ty, now):
        pic = 0
        for k in range(AREA_COLUMNS):
            strip = 4 * tx + k
            slot = strip % AREA_COLUMNS
            tag = (pic, strip, ty)
            self.desired[port][slot] = tag
            if self.slots[port][slot][0] == tag:
                continue
            if self.slots[port][slot][1] == "FILLING":
                continue
            self.slots[port][slot] = [tag, "QUEUED"]
            self.refill.queue(port, slot, tag)
        self.publish(port, tx, now)

    def scoreboard_filling(self, port, slot, tag):
        self.slots[port][slot] = [tag, "FILLING"]

    def scoreboard_valid(self, port, slot, tag, now):
        self.slots[port][slot] = [tag, "VALID"]
        want = self.desired[port][slot]
        if want is not None and want != tag:
            self.slots[port][slot] = [want, "QUEUED"]
            self.refill.queue(port, slot, want)
        held = self.ports[port].held_sb
        if held is not None:
            self.publish(port, held, now)

    def publish(self, port, tx, now):
        self.ports[port].held_sb = tx
        mask = 0
        for k in range(AREA_COLUMNS):
            strip = 4 * tx + k
            slot = strip % AREA_COLUMNS
            tag, state = self.slots[port][slot]
            if tag == (0, strip, self.ports[port].ty) and state == "VALID":
                mask |= 1 << k
        target = self.ports[port]

        def deliver(now, target=target, tx=tx, mask=mask):
            target.column_valid = (tx, mask)

            def core(now, target=target, mask=mask):
                target.area_ready = mask
            self.schedule(now + AREA_READY_DELAY, core)
        self.schedule(now + SCOREBOARD_DELAY, deliver)

    # ------------------------------------------------------------------------
    # Back half: walk and allocation
    # ------------------------------------------------------------------------
    def walk_step(self, port, now):
        if port.walk is None:
            if port.queue_taken >= len(port.queue):
                return
            desc = port.queue[port.queue_taken]
            if desc[0] == "position":
                if port.outstanding:
                    return
                port.queue_taken += 1
                desc[3] = True
                port.held = desc[1]
                port.slot_base = (4 * desc[1]) % 6
                tx, ty = desc[1], desc[2]
                self.schedule(now + SCOREBOARD_DELAY,
                              lambda t, p=port.index, tx=tx, ty=ty: self.scoreboard_position(p, tx, ty, t))
                return
            ax, ay, width, height = desc[1:5]
            if port.held is None or port.column_valid is None:
                return
            tx, mask = port.column_valid
            if tx != port.held:
                return
            first, last = ax // 16, (ax + width - 1) // 16
            if any(not (mask >> k & 1) for k in range(first, last + 1)):
                return
            words = ((ax % 8) + width + 7) // 8
            port.walk = [ax, ay, width, height, words, 0, 0]
            port.queue_taken += 1
            port.rows.append((words, height, desc))

        if port.used >= port.depth:
            return
        ax, ay, width, height, words, row, word = port.walk
        aw = ax // 8 + word
        slot = (port.slot_base + aw // 2) % 6
        strip = 4 * port.held + aw // 2
        bank, _ = self.mapping(slot, strip, ay + row, aw & 1)
        entry = port.alloc_ptr
        port.alloc_ptr = (entry + 1) % port.depth
        port.used += 1
        port.outstanding += 1
        port.state[entry] = PENDING
        port.info[entry] = (port.seq, bank)
        port.waiting.append((now + ALLOC_TO_REQUEST, port.seq, entry))
        port.seq += 1
        word += 1
        if word == words:
            word = 0
            row += 1
        if row == height:
            port.walk = None
        else:
            port.walk[5] = row
            port.walk[6] = word

    # ------------------------------------------------------------------------
    # Cycle loop
    # ------------------------------------------------------------------------
    def run(self):
        cycles = self.cycles
        ring = [[] for _ in range(8)]
        for port in self.ports:
            port.queue.append(["position", port.tx, port.ty, False])
        window_start = None
        refill_before = 0

        for now in range(cycles):
            # Scoreboard and area events
            while self.events and self.events[0][0] <= now:
                _, _, action = heapq.heappop(self.events)
                action(now)

            # Responses in cycle 5
            for port, entry, granted in ring[now % 8]:
                if granted:
                    port.state[entry] = DATA
                    port.outstanding -= 1
                else:
                    port.state[entry] = PENDING
                    port.waiting.append((now + DENY_TO_REQUEST - LATENCY, port.info[entry][0], entry))
            ring[now % 8] = []

            # Refill write for this cycle's grant stage
            write = self.refill.step(now)

            # Bank grant in cycle 2 of requests issued two cycles ago
            requests = {}
            for port in self.ports:
                issue = port.issue_log[(now - 2) % 4]
                if issue is not None and issue[0] == now - 2:
                    requests.setdefault(issue[2], []).append((port, issue[1]))
            for bank, group in requests.items():
                self.bank_requests[bank] += len(group)
                self.contenders[len(group)] += 1
                blocked = None
                if write is not None and bank in (write[1], write[2]):
                    blocked = write[0]
                eligible = [g for g in group if blocked is None or g[0].index // 4 != blocked]
                winner = None
                if eligible:
                    start = self.pointer[bank]
                    winner = min(eligible, key=lambda g: (g[0].index - start) % NUM_PORTS)
                    self.pointer[bank] = (winner[0].index + 1) % NUM_PORTS
                for g in group:
                    granted = g is winner
                    if granted:
                        self.grants_per_cycle[now] += 1
                    else:
                        self.bank_denies[bank] += 1
                        g[0].denied += 1
                        if g not in eligible:
                            self.bank_refill_denies[bank] += 1
                    ring[(now + 3) % 8].append((g[0], g[1], granted))

            # Issue of the oldest pending entry
            for port in self.ports:
                while port.waiting and port.waiting[0][0] <= now:
                    _, seq, entry = port.waiting.popleft()
                    heapq.heappush(port.ready[port.info[entry][1] & 7], (seq, entry))
                if self.policy == "turn":
                    choice = port.ready[(now + port.index) & 7]
                else:
                    heads = [q for q in port.ready if q]
                    choice = min(heads, key=lambda q: q[0][0]) if heads else None
                if choice:
                    _, entry = heapq.heappop(choice)
                    port.state[entry] = INFLIGHT
                    port.issue_log[now % 4] = (now, entry, port.info[entry][1])
                    port.issued += 1
                else:
                    port.issue_log[now % 4] = None
                    if port.used >= port.depth:
                        port.idle_full += 1
                    elif port.outstanding:
                        port.idle_replay += 1
                    else:
                        port.idle_walk += 1

            # Walk and allocation
            for port in self.ports:
                self.walk_step(port, now)

            # Front half on the clk_core edge
            if now % 2 == 0:
                for port in self.ports:
                    self.front_step(port, now)
                    port.core_step(now)

            if window_start is None and all(p.area_ready == 0x3F for p in self.ports):
                window_start = now
                refill_before = self.refill.writes

        self.window_start = window_start
        self.refill_writes = self.refill.writes - refill_before
        return self.figures()

    def front_step(self, port, now):
        if not port.rows:
            return
        words, height, desc = port.rows[0]
        for i in range(words):
            if port.state[(port.retire_ptr + i) % port.depth] != DATA:
                return
        for i in range(words):
            port.state[(port.retire_ptr + i) % port.depth] = FREE
        port.retire_ptr = (port.retire_ptr + words) % port.depth
        port.used -= words
        port.row_done += 1
        if port.row_done == height:
            port.row_done = 0
            port.rows.popleft()
            desc[-1] = True
        while port.queue_taken and port.queue[0][-1]:
            port.queue.popleft()
            port.queue_taken -= 1

    # Both figures count granted bank reads, as READ_COUNT and READ_PEAK do.
    # The peak is the best aligned window of 32 cycles since cycle 0, the
    # release of rst_swc_n, warm-up included.
    def figures(self):
        start = self.window_start
        if start is None:
            raise RuntimeError("areas never became valid")
        grants = self.grants_per_cycle
        total = sum(grants[start:])
        best = max(sum(grants[i:i + 32]) for i in range(0, len(grants) - 31, 32))
        cycles = len(grants) - start
        issued = sum(p.issued for p in self.ports)
        return {
            "mapping": self.mapping_name,
            "policy": self.policy,
            "depth": self.depth,
            "window_start": start,
            "window_cycles": cycles,
            "port_reads_per_kcycle": round(total * 1000 / cycles),
            "peak_port_reads": round(best / 32),
            "deny_fraction": round(sum(self.bank_denies) / max(1, sum(self.bank_requests)), 4),
            "refill_deny_fraction": round(sum(self.bank_refill_denies) / max(1, sum(self.bank_requests)), 4),
            "issued": issued,
            "idle_full": sum(p.idle_full for p in self.ports),
            "idle_replay": sum(p.idle_replay for p in self.ports),
            "idle_walk": sum(p.idle_walk for p in self.ports),
            "bank_requests": self.bank_requests,
            "bank_denies": self.bank_denies,
            "contenders": self.contenders,
        }


def run_one(job):
    mapping, policy, depth, seed, cycles = job
    return RateModel(mapping, depth, seed, cycles, policy).run()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mapping", default=None, choices=sorted(MAPPINGS))
    parser.add_argument("--policy", default="turn", choices=["oldest", "turn"])
    parser.add_argument("--depth", type=int, nargs="+", default=[16, 20, 24, 28])
    parser.add_argument("--cycles", type=int, default=200000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--json", default=None)
    args = parser.parse_args()

    # Default run: first mapping against the chosen one
    if args.mapping is None:
        configs = [("linear", "oldest"), ("strip", "turn")]
    else:
        configs = [(args.mapping, args.policy)]
    jobs = [(m, p, d, args.seed, args.cycles) for m, p in configs for d in args.depth]
    with multiprocessing.Pool(args.threads) as pool:
        results = pool.map(run_one, jobs)

    print(f"{'mapping':8} {'policy':7} {'depth':>5} {'reads/kcycle':>12} {'peak':>5} {'deny':>7} {'refill deny':>11}")
    for r in results:
        print(f"{r['mapping']:8} {r['policy']:7} {r['depth']:5} {r['port_reads_per_kcycle']:12} "
              f"{r['peak_port_reads']:5} {r['deny_fraction']:7.4f} {r['refill_deny_fraction']:11.4f}")
    if args.json:
        with open(args.json, "w") as handle:
            json.dump(results, handle, indent=1)

    chosen = [r for r in results if r["mapping"] == "strip" and r["policy"] == "turn" and r["depth"] == 24]
    if args.mapping is None:
        if not chosen:
            print("rate: chosen configuration not run")
            return 1
        figure = chosen[0]
        print(f"FIGURE port_reads_per_kcycle {figure['port_reads_per_kcycle']}")
        print(f"FIGURE peak_port_reads {figure['peak_port_reads']}")
        if figure["port_reads_per_kcycle"] < 7000 or figure["peak_port_reads"] != 8:
            print("rate: sustained below 7000 or peak other than 8")
            return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
