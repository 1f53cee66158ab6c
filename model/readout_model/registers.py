# ============================================================================
# registers.py
# Register map, defaults and counter keys
# ============================================================================

from . import constants as c

# ----------------------------------------------------------------------------
# Counter names
# ----------------------------------------------------------------------------
RX_COUNTERS = {
    "CODE_ERRORS":      0x08,
    "DISPARITY_ERRORS": 0x09,
    "PROTOCOL_ERRORS":  0x0A,
    "SYNC_LOSSES":      0x0B,
    "FRAMES":           0x0C,
    "HIT_ERRORS":       0x0D,
    "PRE_RESET":        0x0E,
    "LATE":             0x0F,
    "EARLY":            0x10,
    "LOST":             0x11,
    "HITS":             0x12,
    "LOST_FRAMES":      0x13,
}
RX_WRAPPING = {"FRAMES", "HITS"}
RX_WIDE = {"LOST_FRAMES"}

LANE_COUNTERS = {
    "WRITES":   0x00,
    "EPOCH":    0x01,
    "EARLY":    0x02,
    "LATE":     0x03,
    "BUSY":     0x04,
    "OVERFLOW": 0x05,
    "RETIRE":   0x06,
    "FLUSH":    0x07,
}
IMAGE_COUNTERS = {
    "MERGED":      0x3400,
    "OUT_FULL":    0x3401,
    "OUT_REFUSED": 0x3402,
    "FILTER_A":    0x3403,
    "FILTER_B":    0x3404,
}
TX_COUNTERS = {
    "SENT":     0x4000,
    "DEADLINE": 0x4001,
    "EPOCH":    0x4002,
    "FLUSH":    0x4003,
    "FRAMES":   0x4004,
}
REF_COUNTERS = {
    "RC_COMMANDS": 0x010,
    "RC_ERRORS":   0x011,
    "RC_RESETS":   0x012,
    "BUS_ERRORS":  0x013,
}
SNAPSHOT_OFFSET = 0x20

# ----------------------------------------------------------------------------
# Global registers
# ----------------------------------------------------------------------------
ID_VALUE       = 0x52444F31
VERSION_VALUE  = 0x00020006
ADDR_ID        = 0x000
ADDR_VERSION   = 0x001
ADDR_BUILD_ID    = 0x009
ADDR_BUILD_STATE = 0x00A
ADDR_STATUS    = 0x002
ADDR_SOFT      = 0x003
ADDR_TIME_LOW  = 0x004
ADDR_TIME_HIGH = 0x005
ADDR_SCRATCH   = 0x006
ADDR_SNAPSHOT  = 0x007
ADDR_CLEAR     = 0x008

SOFT_BITS = {"ref": 0, "rx_l": 1, "rx_r": 2, "sort": 3, "tx": 4}
STATUS_RESET_BITS = {"rx_l": 4, "rx_r": 5, "sort": 6, "tx": 7}

ADDR_SORT_CLEAR   = 0x3800
ADDR_FIBER_WINDOW = 0x3801
ADDR_FIBER_ENABLE = 0x3802
ADDR_SORT_STATUS  = 0x3803
ADDR_TX_CLEAR     = 0x4010

STATUS_OK         = 0x80
STATUS_DECODE     = 0x08
STATUS_BUSY       = 0x04
STATUS_TIMEOUT    = 0x02
STATUS_IN_RESET   = 0x01


def rx_base(link):
    return 0x1000 if link < 18 else 0x2000


def rx_index(link):
    return link if link < 18 else link - 18


def rx_link_address(link, offset):
    return rx_base(link) + 0x80 * rx_index(link) + offset


def rx_domain_address(domain, offset):
    return (0x1000 if domain == "rx_l" else 0x2000) + 0x80 * 31 + offset


def train_step_address(domain):
    return rx_domain_address(domain, 0x00)


def train_dwell_address(domain):
    return rx_domain_address(domain, 0x01)


def walk_address(link, tot):
    return rx_link_address(link, 0x60 + tot)


def link_status_address(link):
    return rx_link_address(link, 0x00)


def link_control_address(link):
    return rx_link_address(link, 0x01)


# ----------------------------------------------------------------------------
# Counter keys and their addresses
# ----------------------------------------------------------------------------
def counter_address(key):
    parts = key.split(".")
    if parts[0] == "rx":
        return rx_link_address(int(parts[1]), RX_COUNTERS[parts[2]])
    if parts[0] == "lane":
        return 0x3000 + 0x100 * int(parts[1]) + LANE_COUNTERS[parts[2]]
    if parts[0] == "discard":
        link = int(parts[1])
        return 0x3000 + 0x100 * c.lane_of(link) + 0x10 + link % c.LINKS_PER_LANE
    if parts[0] == "sort":
        return IMAGE_COUNTERS[parts[1]]
    if parts[0] == "tx":
        return TX_COUNTERS[parts[1]]
    if parts[0] == "ref":
        return REF_COUNTERS[parts[1]]
    if parts[0] == "hist":
        return 0x5000 + 32 * int(parts[1]) + int(parts[2])
    raise KeyError(key)


def counter_width(key):
    parts = key.split(".")
    if parts[0] == "rx" and parts[2] in RX_WIDE:
        return 32, True
    if parts[0] == "rx" and parts[2] not in RX_WRAPPING:
        return 16, True
    if parts[0] == "rx" or parts[-1] == "FRAMES":
        return 32, False
    return 32, True


def counter_domain(key):
    parts = key.split(".")
    if parts[0] == "rx":
        return c.rx_domain(int(parts[1]))
    if parts[0] in ("lane", "discard", "sort", "hist"):
        return "sort"
    return parts[0]


def all_counter_keys():
    keys = []
    for link in range(c.LINKS):
        keys += [f"rx.{link}.{name}" for name in RX_COUNTERS]
    for lane in range(c.LANES):
        keys += [f"lane.{lane}.{name}" for name in LANE_COUNTERS]
    keys += [f"discard.{link}" for link in range(c.LINKS)]
    keys += [f"sort.{name}" for name in IMAGE_COUNTERS]
    keys += [f"tx.{name}" for name in TX_COUNTERS]
    keys += [f"ref.{name}" for name in REF_COUNTERS]
    return keys


def _build_counter_map():
    table = {}
    for key in all_counter_keys():
        table[counter_address(key)] = key
    for link in range(c.LINKS):
        for tot in range(32):
            key = f"hist.{link}.{tot}"
            table[counter_address(key)] = key
    return table


COUNTER_AT = _build_counter_map()


# ----------------------------------------------------------------------------
# Address decode
# ----------------------------------------------------------------------------
def domain_of(address):
    block = (address >> 12) & 7
    if block == 0:
        return "ref"
    if block == 1:
        return "rx_l"
    if block == 2:
        return "rx_r"
    if block in (3, 5):
        return "sort"
    if block == 4:
        return "tx"
    return None


def decode(address):
    """Return (kind, detail) for an address.

    kind is one of counter, snapshot, config, const, build, status, time,
    write_only, link_status, sort_status or None for an address that no
    register decodes.
    """
    if address in COUNTER_AT:
        return "counter", COUNTER_AT[address]
    if address - SNAPSHOT_OFFSET in COUNTER_AT and (address >> 12) != 5:
        return "snapshot", COUNTER_AT[address - SNAPSHOT_OFFSET]
    if 0x5800 <= address < 0x5800 + 32 * c.LINKS:
        return "snapshot", COUNTER_AT[address - 0x800]
    if address == ADDR_ID:
        return "const", ID_VALUE
    if address == ADDR_VERSION:
        return "const", VERSION_VALUE
    if address == ADDR_BUILD_ID:
        return "build", "build_id"
    if address == ADDR_BUILD_STATE:
        return "build", "build_state"
    if address == ADDR_STATUS:
        return "status", None
    if address in (ADDR_SOFT, ADDR_SCRATCH):
        return "config", address
    if address in (ADDR_TIME_LOW, ADDR_TIME_HIGH):
        return "time", address
    if address in (ADDR_SNAPSHOT, ADDR_CLEAR, ADDR_SORT_CLEAR, ADDR_TX_CLEAR):
        return "write_only", address
    if address in (ADDR_FIBER_WINDOW, ADDR_FIBER_ENABLE):
        return "config", address
    if address == ADDR_SORT_STATUS:
        return "sort_status", None
    domain = domain_of(address)
    if domain in ("rx_l", "rx_r"):
        index = (address >> 7) & 31
        offset = address & 0x7F
        if index == 31:
            if offset in (0, 1, 2):
                return "config", address
            if offset == 3:
                return "write_only", address
            return None, None
        if index >= 18:
            return None, None
        if offset == 0:
            return "link_status", (0 if domain == "rx_l" else 18) + index
        if offset == 1 or 0x60 <= offset <= 0x7F:
            return "config", address
    return None, None


def is_writable(address):
    kind, _ = decode(address)
    return kind in ("config", "write_only")


def config_default(address):
    if address == ADDR_SOFT:
        return 0
    if address == ADDR_FIBER_WINDOW:
        return 2
    if address == ADDR_FIBER_ENABLE:
        return 1
    domain = domain_of(address)
    if domain in ("rx_l", "rx_r"):
        index = (address >> 7) & 31
        offset = address & 0x7F
        if index == 31:
            return {0: 4, 1: 10, 2: 16}[offset]
        if offset == 1:
            return 1
        return 0
    return None


def config_mask(address):
    if address == ADDR_SOFT:
        return 0x1E
    if address == ADDR_FIBER_WINDOW:
        return 0x3
    if address == ADDR_FIBER_ENABLE:
        return 0x1
    domain = domain_of(address)
    if domain in ("rx_l", "rx_r"):
        index = (address >> 7) & 31
        offset = address & 0x7F
        if index == 31:
            return {0: 0x1F, 1: 0xF, 2: 0x1FF}[offset]
        if offset == 1:
            return 0x1
        return 0x1F
    return 0xFFFFFFFF
