#!/usr/bin/env python3
import argparse
import collections
import random
import sys

PORTS = 8
HOST = 8
REQUESTERS = 9
BANKS = 4
HOST_AGEING = 64
BOUND = 7

IMAGE_BYTES = 32768
AREA_BYTES = IMAGE_BYTES // PORTS

# receive stream: preamble, FCS and the inter-frame gap leave 24 idle cycles
FRAME_GAP = 24
ETHERNET_HEADER = 14
ETHERCAT_HEADER = 2
DATAGRAM_HEADER = 10
WORKING_COUNTER = 2
MIN_FRAME = 60

# a byte at the pins in cycle t is in the input register at t + 1, so its
# request register loads at t + 2
REQUEST_DELAY = 2

# latest response edges, counted from the byte that sets each deadline
DATAGRAM_LOOKUP_DEADLINE = 8
DEADLINE = 13

LOOKUP, READ, WRITE = 0, 1, 2
KIND_NAMES = ("lookup", "read", "write")
LRD, LWR, LRW = "LRD", "LWR", "LRW"

POSTED_CAPACITY = 2


class Request:
    __slots__ = ("requester", "kind", "bank", "word", "sram", "ready", "deadline", "order",
                 "datagram", "loaded", "queued", "waits", "granted", "answered")

    def __init__(self, requester, kind, bank, word, ready, deadline, order, datagram=None):
        self.requester = requester
        self.kind = kind
        self.bank = bank
        self.word = word
        self.sram = None if word is None else (word >> 2) & 1
        self.ready = ready
        self.deadline = deadline
        self.order = order
        self.datagram = datagram
        self.loaded = None
        self.queued = None
        self.waits = ()
        self.granted = False
        self.answered = None


class Datagram:
    __slots__ = ("command", "offset", "length", "lookup_ready", "lookup_deadline",
                 "data_start", "lookup_bank", "late")

    def __init__(self, command, offset, length, lookup_ready, lookup_deadline, data_start,
                 lookup_bank):
        self.command = command
        self.offset = offset
        self.length = length
        self.lookup_ready = lookup_ready
        self.lookup_deadline = lookup_deadline
        self.data_start = data_start
        self.lookup_bank = lookup_bank
        self.late = False


class Statistics:
    def __init__(self, warmup):
        self.warmup = warmup
        self.latency = {kind: collections.Counter() for kind in (LOOKUP, READ, WRITE)}
        self.late = collections.Counter()
        self.cancelled = collections.Counter()
        self.host_latency = collections.Counter()
        self.datagrams = []

    def measured(self, request):
        return request.loaded is not None and request.loaded >= self.warmup \
            or request.loaded is None and request.ready >= self.warmup

    def answer(self, request, edge):
        request.answered = edge
        if not self.measured(request):
            return
        if request.requester == HOST:
            self.host_latency[edge - request.loaded] += 1
            return
        self.latency[request.kind][edge - request.loaded] += 1
        if request.deadline is not None and edge > request.deadline:
            self.late[request.kind] += 1
            if request.datagram is not None:
                request.datagram.late = True

    def cancel(self, request):
        if self.measured(request):
            self.cancelled[request.kind] += 1
            if request.datagram is not None:
                request.datagram.late = True

    def datagram_started(self, datagram):
        if datagram.command is not None and datagram.lookup_ready >= self.warmup:
            self.datagrams.append(datagram)

    def late_datagrams(self):
        return sum(datagram.late for datagram in self.datagrams)


class Traffic:
    """Frames of one port, one byte per cycle at the receive pins."""

    def __init__(self, rng, area, start, profinet_share, commands, lookup_bank=None):
        self.rng = rng
        self.area = area
        self.next_start = start
        self.profinet_share = profinet_share
        self.commands = commands
        self.lookup_bank = lookup_bank

    def bank_of_key(self):
        if self.lookup_bank is not None:
            return self.lookup_bank
        return self.rng.randrange(BANKS)

    def next_frame(self):
        rng = self.rng
        start = self.next_start
        lookups = []

        if rng.random() < self.profinet_share:
            length = rng.randint(60, 200)
            frame_id_last = ETHERNET_HEADER + 1
            lookups.append(Datagram(None, 0, 0, start + frame_id_last + REQUEST_DELAY,
                                    start + length - 1 + DEADLINE, None, self.bank_of_key()))
        else:
            position = ETHERNET_HEADER + ETHERCAT_HEADER
            for _ in range(rng.randint(1, 4)):
                command = rng.choice(self.commands)
                data_length = rng.randint(1, 200)
                offset = self.area + rng.randint(0, AREA_BYTES - data_length)
                address_last = position + 5
                data_start = start + position + DATAGRAM_HEADER
                lookups.append(Datagram(command, offset, data_length,
                                        start + address_last + REQUEST_DELAY,
                                        data_start + DATAGRAM_LOOKUP_DEADLINE, data_start,
                                        self.bank_of_key()))
                position += DATAGRAM_HEADER + data_length + WORKING_COUNTER
            length = max(MIN_FRAME, position)

        self.next_start = start + length + FRAME_GAP
        return lookups


class Bank:
    def __init__(self, index, depth, posted, write_ageing):
        self.index = index
        self.depth = depth
        self.posted = posted
        self.write_ageing = write_ageing
        self.queues = [collections.deque() for _ in range(REQUESTERS)]
        self.head_since = [0] * REQUESTERS
        self.writeback = {}
        self.pending_writebacks = ([], [])

    def sram_reserved(self, sram, edge):
        if not self.posted:
            return self.writeback.get(edge) == sram
        waiting = self.pending_writebacks[sram]
        return len(waiting) == POSTED_CAPACITY and waiting[0] <= edge

    def eligible(self, head, edge):
        if any(not older.granted for older in head.waits):
            return False
        if head.kind == LOOKUP:
            return True
        if self.sram_reserved(head.sram, edge):
            return False
        if self.posted and head.kind == WRITE \
                and len(self.pending_writebacks[head.sram]) == POSTED_CAPACITY:
            return False
        return True

    def arbitrate(self, edge):
        best = None
        for requester in range(PORTS):
            queue = self.queues[requester]
            if not queue or not self.eligible(queue[0], edge):
                continue
            head = queue[0]
            waiting = self.write_ageing is None or edge - head.queued < self.write_ageing
            key = (head.kind == WRITE and waiting, head.queued, requester)
            if best is None or key < best[0]:
                best = (key, head)

        host = self.queues[HOST]
        if host and self.eligible(host[0], edge):
            if best is None or edge - self.head_since[HOST] >= HOST_AGEING:
                return host[0]
        return None if best is None else best[1]

    def enqueue(self, request, edge):
        queue = self.queues[request.requester]
        if len(queue) >= self.depth:
            raise AssertionError("bank %d: request of requester %d without credit"
                                 % (self.index, request.requester))
        request.queued = edge
        if request.kind != LOOKUP:
            request.waits = tuple(older for other in self.queues for older in other
                                  if older.word == request.word)
        if not queue:
            self.head_since[request.requester] = edge
        queue.append(request)

    def clock(self, head, edge):
        # grant at this edge, if any, then the SRAMs' write-backs
        if head is not None:
            assert all(older.granted for older in head.waits)
            queue = self.queues[head.requester]
            queue.popleft()
            head.granted = True
            if queue:
                self.head_since[head.requester] = edge
        used = None if head is None or head.kind == LOOKUP else head.sram

        if not self.posted:
            written = self.writeback.pop(edge, None)
            assert written is None or written != used
            if head is not None and head.kind == WRITE:
                self.writeback[edge + 2] = head.sram
            return

        for sram, waiting in enumerate(self.pending_writebacks):
            if waiting and waiting[0] <= edge and sram != used:
                waiting.pop(0)
        if head is not None and head.kind == WRITE:
            self.pending_writebacks[head.sram].append(edge + 2)
            assert len(self.pending_writebacks[head.sram]) <= POSTED_CAPACITY

    def busy(self):
        return any(self.queues) or self.writeback or any(self.pending_writebacks)


class Port:
    def __init__(self, index, traffic, statistics):
        self.index = index
        self.traffic = traffic
        self.statistics = statistics
        self.pending = ([], [], [])
        self.by_word = collections.defaultdict(list)
        self.order = 0
        self.upcoming = collections.deque()

    def new_order(self):
        self.order += 1
        return self.order

    def add(self, request):
        self.pending[request.kind].append(request)
        if request.word is not None:
            self.by_word[request.word].append(request)

    def remove(self, request):
        self.pending[request.kind].remove(request)
        if request.word is not None:
            self.by_word[request.word].remove(request)
            if not self.by_word[request.word]:
                del self.by_word[request.word]

    def idle(self):
        return not any(self.pending)

    def refill(self, edge, accepting):
        while accepting and (not self.upcoming or self.upcoming[-1].lookup_ready <= edge + 64):
            self.upcoming.extend(self.traffic.next_frame())
        while self.upcoming and self.upcoming[0].lookup_ready <= edge:
            datagram = self.upcoming.popleft()
            if accepting:
                self.statistics.datagram_started(datagram)
                self.add(Request(self.index, LOOKUP, datagram.lookup_bank, None,
                                 datagram.lookup_ready, datagram.lookup_deadline,
                                 self.new_order(), datagram))

    def answered(self, request, edge):
        if request.kind != LOOKUP or request.datagram.command is None:
            return
        datagram = request.datagram
        if edge > request.deadline:
            return
        first = datagram.offset // 8
        last = (datagram.offset + datagram.length - 1) // 8
        end = datagram.data_start + datagram.length
        if datagram.command in (LRD, LRW):
            for word in range(first, last + 1):
                first_byte = max(word * 8, datagram.offset)
                deadline = datagram.data_start + first_byte - datagram.offset + DEADLINE
                self.add(Request(self.index, READ, word & 3, word, edge + 1, deadline,
                                 self.new_order(), datagram))
        if datagram.command in (LWR, LRW):
            for word in range(first, last + 1):
                last_byte = min(word * 8 + 7, datagram.offset + datagram.length - 1)
                arrived = datagram.data_start + last_byte - datagram.offset + REQUEST_DELAY
                self.add(Request(self.index, WRITE, word & 3, word, max(edge + 1, arrived),
                                 end + DEADLINE, self.new_order(), datagram))

    def held(self, request):
        # a read and a write of one word leave the port in the order they arose
        for older in self.by_word[request.word]:
            if older is request:
                return False
            if WRITE in (older.kind, request.kind):
                return True
        return False

    def choose(self, edge, credit):
        # lookups, then reads, then writes, each in the order they arose
        for requests in self.pending:
            for request in list(requests):
                if request.deadline is not None and edge > request.deadline:
                    self.remove(request)
                    self.statistics.cancel(request)
                    continue
                if request.ready > edge or credit[request.bank] == 0:
                    continue
                if request.kind != LOOKUP and self.held(request):
                    continue
                self.remove(request)
                return request
        return None


class ScriptedPort(Port):
    def __init__(self, index, script, statistics):
        super().__init__(index, None, statistics)
        for ready, kind, bank, word in script:
            self.add(Request(index, kind, bank, word, ready, None, self.new_order()))

    def refill(self, edge, accepting):
        pass

    def answered(self, request, edge):
        pass


class Host:
    """One access at a time; the next packet follows three cycles after the reply."""

    def __init__(self, rng, enabled=True):
        self.rng = rng
        self.enabled = enabled
        self.next_edge = 0
        self.busy = False

    def choose(self, edge, credit, accepting):
        if not self.enabled or self.busy or edge < self.next_edge or not accepting:
            return None
        word = self.rng.randrange(IMAGE_BYTES // 8)
        if credit[word & 3] == 0:
            return None
        self.busy = True
        return Request(HOST, self.rng.choice((READ, WRITE)), word & 3, word, edge, None, 0)

    def answered(self, edge):
        self.busy = False
        self.next_edge = edge + 3


def run(depth, ports, host, statistics, cycles, posted=False, write_ageing=None,
        drain_limit=100000):
    banks = [Bank(index, depth, posted, write_ageing) for index in range(BANKS)]
    credit = [[depth] * BANKS for _ in range(REQUESTERS)]
    credit_due = collections.defaultdict(list)
    responses = collections.defaultdict(list)
    loaded = []

    # after the workload the ports take no new lookups and drain
    edge = 0
    while edge < cycles or loaded or responses or host.busy \
            or any(bank.busy() for bank in banks) or not all(port.idle() for port in ports):
        if edge >= cycles + drain_limit:
            raise AssertionError("depth %d: requests left after %d cycles of drain"
                                 % (depth, drain_limit))
        accepting = edge < cycles

        # grants, one per bank
        for bank in banks:
            head = bank.arbitrate(edge)
            bank.clock(head, edge)
            if head is not None:
                credit_due[edge + 1].append((head.requester, bank.index))
                responses[edge + 2].append(head)

        # queues capture the requests loaded one edge earlier, lowest requester first
        for request in loaded:
            banks[request.bank].enqueue(request, edge)
        loaded = []

        # request registers, with the credit counters as they were before this edge
        for port in ports:
            port.refill(edge, accepting)
            request = port.choose(edge, credit[port.index])
            if request is not None:
                credit[port.index][request.bank] -= 1
                request.loaded = edge
                loaded.append(request)
        request = host.choose(edge, credit[HOST], accepting)
        if request is not None:
            credit[HOST][request.bank] -= 1
            request.loaded = edge
            loaded.append(request)

        # credits and responses at this edge
        for requester, bank_index in credit_due.pop(edge, ()):
            credit[requester][bank_index] += 1
            assert credit[requester][bank_index] <= depth
        for answered in responses.pop(edge, ()):
            statistics.answer(answered, edge)
            if answered.requester == HOST:
                host.answered(edge)
            else:
                ports[answered.requester].answered(answered, edge)
        edge += 1


def workload(depth, cycles, seeds, in_step, posted, write_ageing, host_idle, warmup=2000):
    statistics = Statistics(warmup)
    for seed in seeds:
        rng = random.Random(seed)
        ports = []
        for index in range(PORTS):
            if in_step:
                traffic = Traffic(random.Random(seed + 1), 0, 100, 0.0, (LRW,), lookup_bank=0)
            else:
                traffic = Traffic(random.Random(rng.randrange(1 << 30)), index * AREA_BYTES,
                                  rng.randrange(2000), 0.5, (LRD, LWR, LRW))
            ports.append(Port(index, traffic, statistics))
        host = Host(random.Random(seed + 2), enabled=not host_idle)
        run(depth, ports, host, statistics, cycles, posted, write_ageing)
    return statistics


# directed cases: (requester, ready edge, kind, word or bank) and the edge
# at which each response must arrive, at depth 2 with the host idle
SELF_TEST = (
    ("lone lookup",
     [(0, 0, LOOKUP, 0)], [4]),
    ("credit loop of one port",
     [(0, 0, READ, 0), (0, 0, READ, 0), (0, 0, READ, 0), (0, 0, READ, 0)], [4, 5, 8, 9]),
    ("read one edge after a write takes the merged word, a read at the write-back waits",
     [(0, 0, WRITE, 0), (1, 1, READ, 0), (2, 2, READ, 8)], [4, 5, 7]),
    ("reads before writes, write-backs hold the SRAM",
     [(0, 0, WRITE, 0), (1, 0, WRITE, 8), (2, 0, WRITE, 16), (3, 0, READ, 24)], [5, 6, 9, 4]),
    ("younger write waits for an older read of its word",
     [(2, 0, WRITE, 0), (0, 1, READ, 0), (1, 1, READ, 0), (1, 2, READ, 4), (2, 2, WRITE, 4)],
     [4, 5, 7, 8, 9]),
    ("write and read of one word by one port on consecutive edges",
     [(1, 0, WRITE, 0), (1, 1, READ, 0)], [4, 5]),
    ("two writes of one word by one port on consecutive edges",
     [(1, 0, WRITE, 0), (1, 1, WRITE, 0)], [4, 5]),
    ("read of a word at the write-back edge of its write",
     [(1, 0, WRITE, 0), (1, 2, READ, 0)], [4, 7]),
    ("write and read of one word by two ports at one edge",
     [(0, 0, WRITE, 0), (1, 0, READ, 0)], [4, 5]),
    ("longest head wait of two ports",
     [(0, 0, WRITE, 0), (1, 0, LOOKUP, 0), (0, 1, WRITE, 0), (1, 1, WRITE, 0),
      (0, 5, LOOKUP, 0), (0, 6, LOOKUP, 0)], [5, 4, 6, 11, 9, 10]),
)


def self_test(posted):
    failures = 0
    for name, script, expected in SELF_TEST:
        statistics = Statistics(0)
        requests = {requester: [] for requester in range(PORTS)}
        for requester, ready, kind, target in script:
            word = None if kind == LOOKUP else target
            bank = target if kind == LOOKUP else target & 3
            requests[requester].append((ready, kind, bank, word))
        ports = [ScriptedPort(index, requests[index], statistics) for index in range(PORTS)]
        sent = {index: list(port.pending[READ] + port.pending[WRITE] + port.pending[LOOKUP])
                for index, port in enumerate(ports)}
        run(2, ports, Host(random.Random(0), enabled=False), statistics, 20, posted)

        order = {index: sorted(sent[index], key=lambda request: request.order)
                 for index in sent}
        measured = []
        position = {index: 0 for index in order}
        for requester, _, _, _ in script:
            request = order[requester][position[requester]]
            position[requester] += 1
            measured.append(request.answered)
        status = "pass" if measured == expected else "FAIL"
        failures += status == "FAIL"
        print("%s: %s, responses at %s, expected %s" % (name, status, measured, expected))
    return failures


def summary(counter):
    total = sum(counter.values())
    late = sum(count for value, count in counter.items() if value > BOUND)
    return total, max(counter) if counter else 0, late


def percent(part, whole):
    return "%.4f %%" % (100.0 * part / whole if whole else 0.0)


def print_table(header, rows):
    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)
    print()


def print_summary(title, results):
    print(title)
    print()
    header = ["depth", "access", "count", "max", "over %d" % BOUND, "share over %d" % BOUND,
              "late", "cancelled"]
    rows = []
    for depth, statistics in results.items():
        for kind in (LOOKUP, READ, WRITE):
            total, worst, over = summary(statistics.latency[kind])
            rows.append([str(depth), KIND_NAMES[kind], str(total), str(worst), str(over),
                         percent(over, total), str(statistics.late[kind]),
                         str(statistics.cancelled[kind])])
    print_table(header, rows)

    header = ["depth", "datagrams", "late datagrams", "host accesses", "host max"]
    rows = []
    for depth, statistics in results.items():
        host = statistics.host_latency
        rows.append([str(depth), str(len(statistics.datagrams)), str(statistics.late_datagrams()),
                     str(sum(host.values())), str(max(host) if host else 0)])
    print_table(header, rows)


def print_distribution(title, results, bins=None):
    print(title)
    print()
    combined = {}
    for depth, statistics in results.items():
        counter = collections.Counter()
        counter.update(statistics.latency[LOOKUP])
        counter.update(statistics.latency[READ])
        combined[depth] = counter
    worst = max(value for counter in combined.values() for value in counter)
    if bins is None:
        bins = [(value, value) for value in range(4, worst + 1)]
    else:
        bins = [(low, high) for low, high in bins if low <= worst]
    header = ["latency"] + ["depth %d" % depth for depth in combined]
    rows = []
    for low, high in bins:
        row = [str(low) if low == high else "%d to %d" % (low, high)]
        for counter in combined.values():
            count = sum(counter[value] for value in range(low, high + 1))
            row.append(percent(count, sum(counter.values())) if count else "0")
        rows.append(row)
    print_table(header, rows)


def main():
    parser = argparse.ArgumentParser(
        description="Cycle model of the bank arbiter under the sustained workload.")
    parser.add_argument("--cycles", type=int, default=200000, help="cycles per seed")
    parser.add_argument("--in-step-cycles", type=int, default=50000)
    parser.add_argument("--seeds", type=int, nargs="+", default=[1, 2, 3, 4, 5])
    parser.add_argument("--depths", type=int, nargs="+", default=[2, 3, 4])
    parser.add_argument("--posted-writeback", action="store_true",
                        help="merged words wait in a buffer for a free SRAM edge")
    parser.add_argument("--write-ageing", type=int, metavar="CYCLES",
                        help="a write queued this long is granted with the reads")
    parser.add_argument("--host-idle", action="store_true", help="the host sends nothing")
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()

    if arguments.self_test:
        return 1 if self_test(arguments.posted_writeback) else 0

    sustained = {}
    in_step = {}
    for depth in arguments.depths:
        sustained[depth] = workload(depth, arguments.cycles, arguments.seeds, False,
                                    arguments.posted_writeback, arguments.write_ageing,
                                    arguments.host_idle)
        in_step[depth] = workload(depth, arguments.in_step_cycles, arguments.seeds, True,
                                  arguments.posted_writeback, arguments.write_ageing,
                                  arguments.host_idle)

    seeds = " ".join(str(seed) for seed in arguments.seeds)
    write_back = ", posted write-back" if arguments.posted_writeback else ""
    if arguments.write_ageing is not None:
        write_back += ", write ageing %d" % arguments.write_ageing
    if arguments.host_idle:
        write_back += ", host idle"
    print_summary("Sustained workload, %d cycles for each of seeds %s%s"
                  % (arguments.cycles, seeds, write_back), sustained)
    print_distribution("Sustained workload, lookup and read latency", sustained)
    print_summary("All ports in step to one bank, %d cycles for each of seeds %s%s"
                  % (arguments.in_step_cycles, seeds, write_back), in_step)
    print_distribution("All ports in step to one bank, lookup and read latency", in_step,
                       [(4, 7), (8, 10), (11, 15), (16, 20), (21, 30), (31, 50), (51, 100)])
    return 0


if __name__ == "__main__":
    sys.exit(main())
