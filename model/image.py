"""Register port map and the description of one bench run."""

# Register port word addresses
DATA_BASE = 0x0000
CODE_BASE = 0x1000
CONTROL_BASE = 0x2000
STREAM_BASE = 0x3000
STATUS = 0x4000
BIST_STATUS = 0x4001

# Tile control registers
CORE_RUN, CORE_PC, ROUTER_RUN, ROUTER_PC = range(4)

# Stream engine registers
RD_BASE, RD_LEN, RD_CTL, WR_BASE, WR_LEN, WR_CTL, RD_COUNT, WR_COUNT = range(8)

# Edge link numbers in the vector files
EDGE_LINKS = {"w0_sn": 0, "w0_dn": 1, "w1_sn": 2, "w1_dn": 3, "e0_sn": 4, "e0_dn": 5, "e1_sn": 6, "e1_dn": 7}

# Figure numbers in figures.hex
FIGURES = {"hop_latency_cycles": 1, "link_words_per_kcycle": 2, "refill_overhead_cycles": 3}

STORE_DEPTH = 16
BANK_WORDS = 512
CODE_WORDS = 1024


def data_address(bank, word):
    return DATA_BASE + bank * BANK_WORDS + word


def data_byte_address(bank, word):
    """Byte address of a bank word in a tile's data space."""
    return bank * 2048 + word * 4


def code_address(row, word):
    return CODE_BASE + row * CODE_WORDS + word


def control_address(tile, register):
    return CONTROL_BASE + 16 * tile + register


def stream_address(bank, register):
    return STREAM_BASE + 16 * bank + register


def block_command(write, count, bank, word):
    """x31 command word for a block transfer of count words from a bank word."""
    if not 1 <= count <= 8:
        raise ValueError("a block holds 1 to 8 words")
    return (int(write) << 31) | ((count - 1) << 28) | data_byte_address(bank, word)


class Run:
    """Everything the bench does in one run, before the model fills in the results."""

    def __init__(self, name):
        self.name = name
        self.code = {}
        self.data = {}
        self.stream_writes = []
        self.start = []
        self.edge_in = {}
        self.checks = []
        self.expected = {}
        self.figures = []
        self.watchdog = 0
        self.window = (0, 0)
        self.extra_params = []
        self.edge_out_margin = 0
        self.description = ""

        # deeper processor FIFOs and more held results must not change a checked word
        self.variants = [{}, {"port_depth": 8, "result_slots": 8}]

    # Memory images
    def place(self, row, words):
        """Puts {word address: word} into the code bank of a row; overlaps are errors."""
        for address, value in words.items():
            key = (row, address % CODE_WORDS)
            if key in self.code and self.code[key] != value:
                raise ValueError(f"code word {address} of row {row} placed twice")
            self.code[key] = value

    def place_both_rows(self, words):
        self.place(0, words)
        self.place(1, words)

    def set_data(self, bank, word, value):
        self.data[(bank, word)] = value & 0xFFFFFFFF

    def stream(self, bank, register, value):
        self.stream_writes.append((bank, register, value))

    # Start order: routers first, then cores
    def start_router(self, tile, word):
        self.start.append((control_address(tile, ROUTER_PC), word))
        self.start.append((control_address(tile, ROUTER_RUN), 1))

    def start_core(self, tile, byte):
        self.start.append((control_address(tile, CORE_PC), byte))
        self.start.append((control_address(tile, CORE_RUN), 1))

    # Results
    def check(self, address, expected=None):
        """Reads address after the run; the model gives the value, which must equal expected if given."""
        self.checks.append(address)
        if expected is not None:
            self.expected[address] = expected & 0xFFFFFFFF

    def check_data(self, bank, word, expected=None):
        self.check(data_address(bank, word), expected)

    def figure(self, bank, word, name):
        self.figures.append((data_address(bank, word), FIGURES[name]))

    def load_writes(self):
        """Register port writes of load.hex, in order: code, data, then stream registers."""
        writes = [(code_address(row, word), value) for (row, word), value in sorted(self.code.items())]
        writes += [(data_address(bank, word), value) for (bank, word), value in sorted(self.data.items())]
        writes += [(stream_address(bank, register), value) for bank, register, value in self.stream_writes]
        return writes
