"""Full load: every tile issues an FMA each cycle from network operands, every static link and bank busy.

Each tile's core runs a jal-closed loop of 15 ``fmadd.s x28, x28, x29, x5``
(the jal is folded, so one FMA issues every cycle). Its operands are the read
stream of its own bank (P0 from N) and the results of the tile in the same
column of the other row (P1 from S). Each result is multicast to the bank's
write stream (N) and to the other row (S). Words from the bench cross every
row in both directions as pass-through traffic (E from W and W from E), so
every static link carries a word in each direction on every cycle.

Steady-state rates. Every route of a routing instruction fires once per
instance, so all routes of a tile move in step, one instance per cycle. A link
sustains one word per cycle only if its receiver takes each word in the first
cycle it can, two cycles after it was sent: the credit for word w then returns
in time for word w + 4. So the route that receives over a link must run two
instances behind the route that sent the word. We get that by leaving routes
out of the first instances of each tile's program (the prologue):

- P0 from N and P1 from S start at instance 2, so a tile takes the other
  row's word k in its instance k + 2, two cycles after it was sent.
- Eastbound pass-through starts at instance 2x in column x, and westbound at
  instance 2(3 - x), so each tile forwards a word two instances after its
  western (or eastern) neighbor did.

With every receiver two instances behind its sender, all eight routers run in
step at one instance per cycle once the last one starts, and the bench's
links move 1,000 words per 1,000 cycles.

The loop between the rows: tile A's result k leaves in instance k, reaches
tile B's P1 in B's instance k + 2, so B's FMA k issues one cycle later and its
result is pushed four cycles after that. That result is B's output word
k + D, which B's router sends in instance k + D. So D >= 2 + 1 + 4 + 1 = 8,
and each core pushes D = 9 words before its loop (one cycle of slack). The
priming cannot deadlock: while a core primes, its router completes instances
0 to 5 and fires the multicast of instance 6, so the router takes 7 primed
words and the output FIFO holds the other 2 (at most 11 would fit).

The run ends when the bench's words run out: the routers then stop within a
few instances of each other and every core waits on its P1 port. Final bank
words are deterministic wherever the write stream wrote them well before the
end, and the edge outputs are the bench's own words in order.
"""

from ..encode import Program, RouteProgram
from ..image import Run, STORE_DEPTH, RD_BASE, RD_LEN, RD_CTL, WR_BASE, WR_LEN, WR_CTL, data_address
from .common import pattern, small_floats, f32

PRIMED = 9
EDGE_WORDS = 4000
READ_BASE, READ_LENGTH = 0, 16
WRITE_BASE, WRITE_LENGTH = 256, 256
CORE_WORD = 0
ROUTER_WORD = 64 + 16
WINDOW_START = 2500
WINDOW_LENGTH = 1000
CHECKS_PER_BANK = 16
END_MARGIN = 32
BANK_MARGIN = 128


def core_program():
    program = Program(CORE_WORD)

    # constants and primed outputs
    program.li(5, f32(1.0))
    for index in range(PRIMED):
        program.li(6, f32(0.5 + index / 16))
        program.mv(28, 6)
    program.j("loop")

    # fifteen FMAs closed by a folded jal, filling one store block
    program.align(STORE_DEPTH)
    program.label("loop")
    for _ in range(STORE_DEPTH - 1):
        program.fmadd_s(28, 28, 29, 5)
    program.j("loop")
    return program


def router_program(tile):
    x, y = tile % 4, tile // 4
    east, west = ("E", "W") if y == 0 else ("W", "E")
    program = RouteProgram(ROUTER_WORD + 16 * x)
    start = {"multicast": 0, "P0": 2, "P1": 2, "eastbound": 2 * x, "westbound": 2 * (3 - x)}
    prologue = max(start.values())
    for instance in range(prologue + 1):
        routes = {"N": "P0", "S": "P0"}
        if instance >= start["P0"]:
            routes["P0"] = "N"
        if instance >= start["P1"]:
            routes["P1"] = "S"
        if instance >= start["eastbound"]:
            routes[east] = west
        if instance >= start["westbound"]:
            routes[west] = east
        if instance == prologue:
            program.label("loop")
            program.route("loop", **routes)
        else:
            program.route(**routes)
    return program


def build():
    run = Run("workload")
    run.description = "every FPU, static link and bank busy each cycle"
    run.place_both_rows(core_program().words())
    for tile in range(8):
        run.place(tile // 4, router_program(tile).words())

    # read regions hold small values, so results stay bounded
    for bank in range(8):
        for index, value in enumerate(small_floats(100 + bank, READ_LENGTH)):
            run.set_data(bank, READ_BASE + index, value)
        run.stream(bank, RD_BASE, READ_BASE)
        run.stream(bank, RD_LEN, READ_LENGTH)
        run.stream(bank, RD_CTL, 1)
        run.stream(bank, WR_BASE, WRITE_BASE)
        run.stream(bank, WR_LEN, WRITE_LENGTH)
        run.stream(bank, WR_CTL, 1)

    for tile in range(8):
        run.start_router(tile, ROUTER_WORD + 16 * (tile % 4))
    for tile in range(8):
        run.start_core(tile, CORE_WORD * 4)

    for number, name in enumerate(("w0_sn", "w1_sn", "e0_sn", "e1_sn")):
        run.edge_in[name] = pattern(200 + number, EDGE_WORDS)
    run.edge_out_margin = END_MARGIN
    run.window = (WINDOW_START, WINDOW_LENGTH)
    run.watchdog = 40000
    run.variants = [{}, {"port_depth": 8, "result_slots": 8}, {"result_slots": 2}]
    return run


def finish(run, arrays):
    """Checks bank words that every variant's write streams wrote well before the end.

    The bench reads them as soon as the last listed edge word arrives, so they
    must have been written about a hundred cycles before that word left.
    """
    for bank in range(8):
        written = min(array.streams[bank].registers[7] for array in arrays)
        safe = [position for position in range(WRITE_LENGTH)
                if last_index(position, written) is not None
                and last_index(position, written) < written - BANK_MARGIN]
        step = max(1, len(safe) // CHECKS_PER_BANK)
        for position in safe[::step][:CHECKS_PER_BANK]:
            run.check(data_address(bank, WRITE_BASE + position))


def last_index(position, written):
    if written <= position:
        return None
    return position + (written - 1 - position) // WRITE_LENGTH * WRITE_LENGTH
