# ============================================================================
# constants.py
# Rates, windows and sorter constants of the readout image
# ============================================================================

# ----------------------------------------------------------------------------
# Time base
# ----------------------------------------------------------------------------
TICK_NS          = 8.0
BUCKET_TICKS     = 2
RING_BUCKETS     = 256
FRAME_TICKS      = 128
SUBFRAME_TICKS   = 16
TIMESTAMP_BITS   = 48
LINK_TS_BITS     = 15
YOUNG_LIMIT      = 1 << LINK_TS_BITS

# ----------------------------------------------------------------------------
# Links
# ----------------------------------------------------------------------------
LINKS            = 36
LANES            = 4
LINKS_PER_LANE   = 9
FIBER_LINKS      = tuple(range(14, 18)) + tuple(range(32, 36))
LINK_BIT_PS      = 2500
LINK_SYMBOL_PS   = 10 * LINK_BIT_PS
FRAME_MAX_HITS   = 12
FRAME_MIN_GAP    = 16

# ----------------------------------------------------------------------------
# Arrival test
# ----------------------------------------------------------------------------
ARRIVAL_LATE     = 250
ARRIVAL_FUTURE   = 8
ARRIVAL_SLACK    = 6
PRE_RESET_FUTURE = 8
WALK_MAX         = 31

# ----------------------------------------------------------------------------
# Sorter
# ----------------------------------------------------------------------------
SORT_F           = 8
SORT_W           = 174
SORT_R           = 178
SORT_A           = 240
SLOTS            = 4
OUT_FIFO_WORDS   = 512
OUT_FIFO_GUARD   = 16
DEADLINE_TICKS   = 600
SWEEP_TICKS      = 590
OUTPUT_LIMIT_NS  = 5000.0

# ----------------------------------------------------------------------------
# Output lanes
# ----------------------------------------------------------------------------
OUT_LANES        = 3
OUT_BIT_PS       = 2000
OUT_SLOT_NS      = 20.0
OUT_BYTE_NS      = OUT_SLOT_NS / OUT_LANES
DESKEW_SLOTS     = 64
GAP_SLOTS        = 16

# ----------------------------------------------------------------------------
# Run control and SPI
# ----------------------------------------------------------------------------
RC_LATENCY       = 32
RC_HOLD_RISE     = 16
RC_HOLD_FALL     = 48
RC_SYMBOL_TICKS  = 10
SPI_PERIOD_NS    = 80.0
SPI_FRAME_BITS   = 64
SPI_GAP_NS       = 80.0
REF_SOFT_PULSE   = 16

RC_CODES = {
    "RUN_PREPARE": 0x10,
    "RUN_START":   0x12,
    "RUN_END":     0x13,
    "RESET":       0x30,
    "SNAPSHOT":    0x40,
}

# ----------------------------------------------------------------------------
# Timing freedom of the design
# ----------------------------------------------------------------------------
# Bounds used where the specification leaves a latency free. Each one is a
# stated figure (pins to write 500 ns, framer to pins 200 ns) or a small
# allowance for synchronizers and clock phases.
PINS_TO_RX_NS    = (0.0, 200.0)
PINS_TO_WRITE_NS = (30.0, 500.0)
SORT_LAG_NS      = (0.0, 40.0)
READ_PIPE_NS     = (0.0, 120.0)
MERGE_HIT_NS     = 12.0
MERGE_BUCKET_NS  = (0.0, 12.0)
MERGE_TREE_NS    = 200.0
FIFO_TRANSIT_NS  = (10.0, 80.0)
FRAMER_TO_PINS_NS = (20.0, 200.0)
# A taken hit needs at least 11 tx_clk cycles to its last bit at the pins
# (96 ns seen in burst_one_lane). The deadline-drop check keeps a margin.
TAKE_TO_PINS_MIN_NS = 80.0
AGE_SLACK_TICKS  = 24
SYNC_DELAY_NS    = (0.0, 120.0)
SPI_ISSUE_NS     = (8.0, 64.0)
RESET_SETTLE_NS  = 400.0
SETTING_NS       = 150.0
DISCARD_NS       = 100.0
FILTER_INPUT_NS  = 160.0
FILTER_RELEASE_NS = 300.0

# ----------------------------------------------------------------------------
# PLL lock
# ----------------------------------------------------------------------------
# A lock loss resets the domains behind its PLL. The sort reset follows the
# lock directly. The rx and tx resets follow the start sequencer on ref_clk,
# which counts 32 cycles after the synchronized lock and then holds the edge
# clock for 16 more, so they release some 430 ns after the lock returns.
PLL_DOMAINS      = {"PLL_RX_L": ("rx_l",), "PLL_RX_R": ("rx_r",), "PLL_CORE": ("sort", "tx")}
PLL_INDEX        = {"PLL_RX_L": 0, "PLL_RX_R": 1, "PLL_CORE": 2}
LOCK_ASSERT_NS   = {"rx_l": (0.0, 40.0), "rx_r": (0.0, 40.0), "sort": (0.0, 10.0), "tx": (0.0, 40.0)}
LOCK_RELEASE_NS  = {"rx_l": (400.0, 450.0), "rx_r": (400.0, 450.0), "sort": (0.0, 40.0),
                    "tx": (390.0, 450.0)}
LOCK_STATUS_NS   = (0.0, 40.0)


def lane_of(link):
    return link // LINKS_PER_LANE


def is_fiber(link):
    return link in FIBER_LINKS


def fiber_module(link):
    if 14 <= link <= 17:
        return "A"
    if 32 <= link <= 35:
        return "B"
    return None


def rx_domain(link):
    return "rx_l" if link < 18 else "rx_r"
