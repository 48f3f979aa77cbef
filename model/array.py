"""Model of the array: eight tiles, their static and dynamic networks, the banks and the edges.

The static network is modeled word by word with the link timing of the
specification (a word is usable two cycles after it is sent, a credit two
cycles after the word is taken), so rates and latencies come out close to the
hardware. The dynamic network is modeled by message, with a fixed latency per
path that keeps the order of requests from one tile to one bank.
"""

import heapq
from collections import deque

from .core import RESULT_SLOTS, Core
from .image import (
    BANK_WORDS, CODE_WORDS, CONTROL_BASE, CORE_PC, CORE_RUN, ROUTER_PC, ROUTER_RUN, STORE_DEPTH,
    RD_BASE, RD_LEN, RD_CTL, WR_BASE, WR_LEN, WR_CTL, RD_COUNT, WR_COUNT, STATUS, STREAM_BASE,
    CODE_BASE,
)

LINK_DEPTH = 4
PORT_DEPTH = 4
BLOCK_BUFFER_WORDS = 8
COMMAND_DEPTH = 2
COMPLETION_DEPTH = 2
STORES_OUTSTANDING = 4
REFILL_CYCLES = STORE_DEPTH + 8
REGISTER_PORT_CYCLES = 48
QUIET_CYCLES = 200

EDGES = ("N", "E", "S", "W")
ROUTE_SOURCES = {1: "N", 2: "E", 3: "S", 4: "W", 5: "P0", 6: "P1"}
ROUTE_DESTINATIONS = ("N", "E", "S", "W", "P0", "P1")


class Channel:
    """FIFO whose words show `latency` cycles after a push, and whose slots free `delay` cycles after a pop."""

    def __init__(self, capacity, latency, delay, name=""):
        self.capacity = capacity
        self.latency = latency
        self.delay = delay
        self.name = name
        self.entries = deque()
        self.freeing = deque()
        self.pushed = 0
        self.push_times = []

    def space(self, now):
        freeing = self.freeing
        while freeing and freeing[0] <= now:
            freeing.popleft()
        return self.capacity - len(self.entries) - len(freeing)

    def can_push(self, now):
        return self.space(now) > 0

    def push(self, value, now):
        self.entries.append((value, now + self.latency))
        self.pushed += 1

    def ready(self, now):
        return bool(self.entries) and self.entries[0][1] <= now

    def visible(self, now):
        return sum(1 for _, time in self.entries if time <= now)

    def peek(self):
        return self.entries[0][0]

    def pop(self, now):
        value = self.entries.popleft()[0]
        self.freeing.append(now + self.delay)
        return value


def link(name):
    return Channel(LINK_DEPTH, 2, 2, name)


def port_fifo(name, capacity=PORT_DEPTH):
    return Channel(capacity, 1, 1, name)


class LocalStore:
    """One aligned block of STORE_DEPTH code words with its tag."""

    def __init__(self, code_bank):
        self.code_bank = code_bank
        self.block = None
        self.words = []
        self.refill_cycles = REFILL_CYCLES

    def hit(self, word_address):
        return self.block is not None and word_address // STORE_DEPTH == self.block

    def fill(self, word_address):
        self.block = word_address // STORE_DEPTH
        base = self.block * STORE_DEPTH
        self.words = [self.code_bank[(base + i) % CODE_WORDS] for i in range(STORE_DEPTH)]

    def read(self, word_address):
        return self.words[word_address % STORE_DEPTH]


class Router:
    """Static router: one routing instruction at a time, each route firing on its own."""

    def __init__(self, tile):
        self.tile = tile
        self.running = False
        self.pc = 0
        self.groups = None
        self.next = 0
        self.stop_bit = False
        self.busy_until = 0
        self.refills = 0
        self.retired = 0

    def start(self, pc, now):
        self.pc = pc & 0x3FF
        self.groups = None
        self.running = True
        self.busy_until = now

    def stop(self):
        self.running = False
        self.groups = None

    def source(self, name):
        tile = self.tile
        if name == "P0":
            return tile.processor_out[0]
        if name == "P1":
            return tile.processor_out[1]
        return tile.link_in[name]

    def destination(self, name):
        tile = self.tile
        if name == "P0":
            return tile.processor_in[0]
        if name == "P1":
            return tile.processor_in[1]
        return tile.link_out[name]

    def load(self, now):
        store = self.tile.route_store
        if not store.hit(self.pc):
            store.fill(self.pc)
            self.refills += 1
            self.busy_until = now + store.refill_cycles
            return False
        word = store.read(self.pc)
        groups = {}
        for index, destination in enumerate(ROUTE_DESTINATIONS):
            code = (word >> (3 * index)) & 7
            if code == 7:
                raise ValueError(f"tile {self.tile.number}: reserved source in routing word {word:08x}")
            if code:
                groups.setdefault(ROUTE_SOURCES[code], []).append(destination)
        self.groups = [(self.source(source), [self.destination(d) for d in destinations])
                       for source, destinations in groups.items()]
        self.next = (word >> 18) & 0x3FF
        self.stop_bit = bool((word >> 28) & 1)
        return True

    def step(self, now):
        if not self.running or now < self.busy_until:
            return False
        if self.groups is None and not self.load(now):
            return True
        fired = False
        waiting = []
        for source, destinations in self.groups:
            if source.ready(now) and all(d.can_push(now) for d in destinations):
                value = source.pop(now)
                for destination in destinations:
                    destination.push(value, now)
                fired = True
            else:
                waiting.append((source, destinations))
        self.groups = waiting
        if not waiting:
            self.retired += 1
            self.groups = None
            if self.stop_bit:
                self.running = False
            else:
                self.pc = self.next
            return True
        return fired


class NetIf:
    """Loads, stores and block transfers of one tile, as whole messages."""

    def __init__(self, tile, array):
        self.tile = tile
        self.array = array
        self.block_buffer = port_fifo("x30 out", BLOCK_BUFFER_WORDS)
        self.commands = port_fifo("x31 out", COMMAND_DEPTH)
        self.block_data = port_fifo("x30 in", BLOCK_BUFFER_WORDS)
        self.completions = port_fifo("x31 in", COMPLETION_DEPTH)
        self.reserved_data = 0
        self.reserved_completions = 0
        self.stores_outstanding = 0
        self.load_outstanding = False
        self.block_outstanding = False

    def can_load(self):
        return not self.load_outstanding and not self.block_outstanding

    def can_store(self):
        return self.stores_outstanding < STORES_OUTSTANDING

    def load(self, address, now):
        self.load_outstanding = True
        self.array.request(self.tile, "load", address, None, now)

    def store(self, address, data, mask, now):
        self.stores_outstanding += 1
        self.array.request(self.tile, "store", address, (data, mask), now)

    def step(self, now):
        if not self.commands.ready(now) or not self.can_load():
            return False
        command = self.commands.peek()
        count = ((command >> 28) & 7) + 1
        address = command & 0x3FFC
        if self.completions.space(now) - self.reserved_completions < 1:
            return False
        if command >> 31:
            if self.block_buffer.visible(now) < count:
                return False
            words = [self.block_buffer.pop(now) for _ in range(count)]
            kind = "block_write"
        else:
            if self.block_data.space(now) - self.reserved_data < count:
                return False
            self.reserved_data += count
            words = count
            kind = "block_read"
        self.commands.pop(now)
        self.reserved_completions += 1
        self.block_outstanding = True
        self.array.request(self.tile, kind, address, (command, words), now)
        return True

    # Replies
    def load_reply(self, word, now):
        self.load_outstanding = False
        self.tile.core.load_reply(word, now)

    def store_ack(self, now):
        self.stores_outstanding -= 1

    def block_done(self, command, words, now):
        for word in words or ():
            self.block_data.push(word, now)
            self.reserved_data -= 1
        self.completions.push(command, now)
        self.reserved_completions -= 1
        self.block_outstanding = False


class StreamEngine:
    """The read and write streams of one bank, on its tile's N static link."""

    def __init__(self, bank):
        self.bank = bank
        self.registers = [0] * 8
        self.read_position = 0
        self.write_position = 0
        self.to_tile = None
        self.from_tile = None

    def write_register(self, register, value):
        if register == RD_CTL and value & 1 and not self.registers[RD_CTL] & 1:
            self.registers[RD_COUNT] = 0
        if register == WR_CTL and value & 1 and not self.registers[WR_CTL] & 1:
            self.registers[WR_COUNT] = 0
        if register < RD_COUNT:
            self.registers[register] = value & 0xFFFFFFFF

    def follows(self):
        return bool(self.registers[RD_CTL] & 2)

    def step(self, now, words):
        moved = False
        registers = self.registers

        # write stream: one word a cycle, held back while a followed region is full
        if registers[WR_CTL] & 1 and self.from_tile.ready(now):
            length = registers[WR_LEN]
            full = self.follows() and registers[WR_COUNT] - registers[RD_COUNT] >= length
            if not full:
                value = self.from_tile.pop(now)
                position = registers[WR_BASE] + registers[WR_COUNT] % length
                words[position % BANK_WORDS] = value
                registers[WR_COUNT] += 1
                moved = True

        # read stream: one word a cycle, waiting for written words when it follows
        if registers[RD_CTL] & 1 and self.to_tile.can_push(now):
            if self.follows():
                available = registers[WR_COUNT] > registers[RD_COUNT]
                base, length = registers[WR_BASE], registers[WR_LEN]
            else:
                available = True
                base, length = registers[RD_BASE], registers[RD_LEN]
            if available:
                position = base + registers[RD_COUNT] % length
                self.to_tile.push(words[position % BANK_WORDS], now)
                registers[RD_COUNT] += 1
                moved = True
        return moved


class Edge:
    """A boundary relay and the bench's end of one static edge link."""

    def __init__(self, name, words):
        self.name = name
        self.to_relay = link(name + " in")
        self.to_array = None
        self.from_array = None
        self.to_bench = link(name + " out")
        self.waiting = deque(words)
        self.sent_times = []
        self.received = []
        self.received_times = []

    def step(self, now):
        moved = False
        if self.waiting and self.to_relay.can_push(now):
            self.to_relay.push(self.waiting.popleft(), now)
            self.sent_times.append(now)
            moved = True
        if self.to_relay.ready(now) and self.to_array.can_push(now):
            self.to_array.push(self.to_relay.pop(now), now)
            moved = True
        if self.from_array.ready(now) and self.to_bench.can_push(now):
            self.to_bench.push(self.from_array.pop(now), now)
            moved = True
        if self.to_bench.ready(now):
            self.received.append(self.to_bench.pop(now))
            self.received_times.append(now)
            moved = True
        return moved


class Tile:
    def __init__(self, array, number, port_depth, result_slots):
        self.array = array
        self.number = number
        self.x = number % 4
        self.y = number // 4
        self.core_pc = 0
        self.router_pc = 0
        self.processor_in = [port_fifo(f"t{number} p{i} in", port_depth) for i in range(2)]
        self.processor_out = [port_fifo(f"t{number} p{i} out", port_depth) for i in range(2)]
        self.link_in = {}
        self.link_out = {}
        self.instruction_store = LocalStore(array.code[self.y])
        self.route_store = LocalStore(array.code[self.y])
        self.net_if = NetIf(self, array)
        self.core = Core(self, result_slots)
        self.router = Router(self)


def neighbor(tile, edge):
    """(tile number, edge) across a tile's edge, or an edge link name, or 'bank'."""
    x, y = tile % 4, tile // 4
    if edge == "N":
        return "bank"
    if edge == "S":
        return (x + 4 * (1 - y), "S")
    east = (edge == "E") == (y == 0)
    column = x + 1 if east else x - 1
    if 0 <= column < 4:
        return (column + 4 * y, "W" if edge == "E" else "E")
    return ("e" if east else "w") + f"{y}_sn"


class Array:
    """The whole array, run from a Run's image and stimulus."""

    def __init__(self, run, port_depth=PORT_DEPTH, result_slots=RESULT_SLOTS):
        self.run_description = run
        self.code = [[0] * CODE_WORDS for _ in range(2)]
        self.banks = [[0] * BANK_WORDS for _ in range(8)]
        self.streams = [StreamEngine(b) for b in range(8)]
        self.now = 0
        self.events = []
        self.sequence = 0
        self.arrivals = {}
        self.dynamic_words = {}
        self.tiles = [Tile(self, t, port_depth, result_slots) for t in range(8)]
        self.edges = {name: Edge(name, run.edge_in.get(name, [])) for name in ("w0_sn", "w1_sn", "e0_sn", "e1_sn")}
        self.wire()

        # load.hex
        for address, value in run.load_writes():
            self.port_write(address, value)

        # start.hex, one register port access after another
        self.start_writes = list(run.start)
        self.start_cycle = REGISTER_PORT_CYCLES * len(self.start_writes)
        for index, (address, value) in enumerate(self.start_writes):
            self.schedule(REGISTER_PORT_CYCLES * (index + 1) - 1, self.port_write, address, value)

    def wire(self):
        for tile in self.tiles:
            for edge in EDGES:
                if edge in tile.link_out:
                    continue
                peer = neighbor(tile.number, edge)
                if peer == "bank":
                    engine = self.streams[tile.number]
                    tile.link_out["N"] = engine.from_tile = link(f"t{tile.number} N out")
                    tile.link_in["N"] = engine.to_tile = link(f"t{tile.number} N in")
                elif isinstance(peer, str):
                    relay = self.edges[peer]
                    tile.link_in[edge] = relay.to_array = link(peer + " relay in")
                    tile.link_out[edge] = relay.from_array = link(peer + " relay out")
                else:
                    other, other_edge = peer
                    outward = link(f"t{tile.number} {edge} out")
                    inward = link(f"t{other} {other_edge} out")
                    tile.link_out[edge] = outward
                    self.tiles[other].link_in[other_edge] = outward
                    tile.link_in[edge] = inward
                    self.tiles[other].link_out[other_edge] = inward

    # Events
    def schedule(self, time, function, *arguments):
        self.sequence += 1
        heapq.heappush(self.events, (time, self.sequence, function, arguments))

    # Register port
    def port_write(self, address, value):
        if address < CODE_BASE:
            self.banks[address // BANK_WORDS][address % BANK_WORDS] = value
        elif address < CONTROL_BASE:
            offset = address - CODE_BASE
            self.code[offset // CODE_WORDS][offset % CODE_WORDS] = value
        elif address < STREAM_BASE:
            offset = address - CONTROL_BASE
            self.control(offset // 16, offset % 16, value)
        elif address < STATUS:
            offset = address - STREAM_BASE
            self.streams[offset // 16].write_register(offset % 16, value)
        else:
            raise ValueError(f"register port write to {address:04x}")

    def port_read(self, address):
        if address < CODE_BASE:
            return self.banks[address // BANK_WORDS][address % BANK_WORDS]
        if address < CONTROL_BASE:
            offset = address - CODE_BASE
            return self.code[offset // CODE_WORDS][offset % CODE_WORDS]
        if STREAM_BASE <= address < STATUS:
            offset = address - STREAM_BASE
            return self.streams[offset // 16].registers[offset % 16]
        if address == STATUS:
            return self.status()
        raise ValueError(f"register port read of {address:04x}")

    def control(self, tile_number, register, value):
        tile = self.tiles[tile_number]
        if register == CORE_PC:
            tile.core_pc = value & 0xFFF
        elif register == ROUTER_PC:
            tile.router_pc = value & 0x3FF
        elif register == CORE_RUN:
            if value & 1:
                tile.core.start(tile.core_pc, self.now)
            else:
                tile.core.stop()
        elif register == ROUTER_RUN:
            if value & 1:
                tile.router.start(tile.router_pc, self.now)
            else:
                tile.router.stop()

    def status(self):
        running = sum(1 << t.number for t in self.tiles if t.core.running)
        fault = sum(1 << t.number for t in self.tiles if t.core.fault)
        return running | (fault << 8)

    # Dynamic network
    def latency(self, tile, bank, words):
        hops = abs(tile.x - bank % 4) + (tile.y != bank // 4) + 1
        return 2 + 2 * hops + words

    def count_path(self, tile, bank, words, reply):
        """Adds a message's words to every dynamic link on its path, X then Y."""
        x, y = tile.x, tile.y
        bank_x, bank_y = bank % 4, bank // 4
        start, end = ((bank_x, bank_y), (x, y)) if reply else ((x, y), (bank_x, bank_y))
        links = [f"bank {bank} to tile {bank}"] if reply else []
        column, row = start
        while column != end[0]:
            step = 1 if end[0] > column else -1
            links.append(f"row {row} {column} to {column + step}")
            column += step
        if row != end[1]:
            links.append(f"column {column} row {row} to {end[1]}")
        if not reply:
            links.append(f"tile {bank} to bank {bank}")
        for name in links:
            self.dynamic_words[name] = self.dynamic_words.get(name, 0) + words

    def request(self, tile, kind, address, payload, now):
        bank = (address >> 11) & 7
        words = {"load": 2, "store": 3, "block_read": 2}.get(kind) or 2 + len(payload[1])
        self.count_path(tile, bank, words, False)
        key = (tile.number, bank)
        arrival = max(now + self.latency(tile, bank, words), self.arrivals.get(key, 0) + 1)
        self.arrivals[key] = arrival
        self.schedule(arrival, self.serve, tile, kind, address, payload)

    def serve(self, tile, kind, address, payload):
        bank = (address >> 11) & 7
        word = (address >> 2) & 0x1FF
        memory = self.banks[bank]
        net_if = tile.net_if
        reply_key = (bank, tile.number)
        if kind == "load":
            words = 2
            callback, arguments = net_if.load_reply, (memory[word],)
        elif kind == "store":
            data, mask = payload
            lanes = sum(0xFF << (8 * i) for i in range(4) if mask >> i & 1)
            memory[word] = (memory[word] & ~lanes) | (data & lanes)
            words = 1
            callback, arguments = net_if.store_ack, ()
        elif kind == "block_write":
            command, values = payload
            for i, value in enumerate(values):
                memory[(word + i) % BANK_WORDS] = value
            words = 1
            callback, arguments = net_if.block_done, (command, None)
        else:
            command, count = payload
            values = [memory[(word + i) % BANK_WORDS] for i in range(count)]
            words = 1 + count
            callback, arguments = net_if.block_done, (command, values)
        self.count_path(tile, bank, words, True)
        arrival = max(self.now + self.latency(tile, bank, words), self.arrivals.get(reply_key, 0) + 1)
        self.arrivals[reply_key] = arrival
        self.schedule(arrival, lambda *a: callback(*a, arrival), *arguments)

    # Running
    def busy(self):
        for tile in self.tiles:
            core = tile.core
            if core.running and (core.busy_until > self.now or core.waiting_load is not None):
                return True
            if any(results and results[-1][0] > self.now for results in core.pending.values()):
                return True
            if tile.router.running and tile.router.busy_until > self.now:
                return True
        return bool(self.events)

    def step(self):
        now = self.now
        active = False
        events = self.events
        while events and events[0][0] <= now:
            _, _, function, arguments = heapq.heappop(events)
            function(*arguments)
            active = True
        for tile in self.tiles:
            if tile.core.running or any(tile.core.pending.values()):
                active |= bool(tile.core.step(now))
            if tile.router.running:
                active |= bool(tile.router.step(now))
            active |= tile.net_if.step(now)
        for engine in self.streams:
            if engine.registers[RD_CTL] & 1 or engine.registers[WR_CTL] & 1:
                active |= engine.step(now, self.banks[engine.bank])
        for edge in self.edges.values():
            active |= edge.step(now)
        self.now += 1
        return active

    def run(self, limit=400000):
        """Runs until nothing moves for QUIET_CYCLES cycles; returns the cycle count after start."""
        quiet = 0
        while quiet < QUIET_CYCLES:
            if self.now > self.start_cycle + limit:
                raise RuntimeError(f"run {self.run_description.name} still busy after {limit} cycles")
            if self.step() or self.busy() or self.now <= self.start_cycle:
                quiet = 0
            else:
                quiet += 1
        return self.now - QUIET_CYCLES - self.start_cycle

    def edge_rate(self, start, length):
        """Fewest words any driven edge link moved in [start, start + length) after start."""
        first = self.start_cycle + start
        last = first + length
        counts = []
        for edge in self.edges.values():
            if edge.sent_times:
                counts.append(sum(1 for t in edge.sent_times if first <= t < last))
            if edge.received_times:
                counts.append(sum(1 for t in edge.received_times if first <= t < last))
        return min(counts) if counts else 0
