"""Reference model of the ime search."""

SEARCH_RANGE = 8
COST_BITS = 19

LAMBDA_ADDR = 0x000
WINDOW_BASE_ADDR = 0x004
STATUS_ADDR = 0x008
LAMBDA_RESET = 0x0000
WINDOW_BASE_RESET = 0x20


def _partition_table():
    table = [(32, 32, 0, 0)]
    table += [(32, 16, 0, y) for y in (0, 16)]
    table += [(16, 32, x, 0) for x in (0, 16)]
    table += [(32, 16, 0, 8), (16, 32, 8, 0)]
    table += [(32, 8, 0, y) for y in (0, 8, 16, 24)]
    table += [(8, 32, x, 0) for x in (0, 8, 16, 24)]
    table += [(16, 16, x, y) for y in (0, 16) for x in (0, 16)]
    table += [(16, 8, x, y) for y in (0, 8, 16, 24) for x in (0, 16)]
    table += [(8, 16, x, y) for y in (0, 16) for x in (0, 8, 16, 24)]
    table += [(8, 8, x, y) for y in (0, 8, 16, 24) for x in (0, 8, 16, 24)]
    return table


# Partitions as (width, height, x, y) in pixels, index order of the result beats
PARTITIONS = _partition_table()


def cells_of(partition):
    """Raster indices (row * 4 + column) of the 8x8 cells that a partition covers."""
    width, height, x, y = partition
    return [row * 4 + column
            for row in range(y // 8, (y + height) // 8)
            for column in range(x // 8, (x + width) // 8)]


def exp_golomb_bins(value, k):
    """Bins of the k-th order Exp-Golomb code of a non-negative value.

    Follows the k-th order Exp-Golomb binarization process of ITU-T H.266,
    Versatile video coding, clause 9.3.3.5.
    """
    bins = ""
    while True:
        if value >= (1 << k):
            bins += "1"
            value -= 1 << k
            k += 1
        else:
            bins += "0"
            while k > 0:
                k -= 1
                bins += str((value >> k) & 1)
            return bins


def mvd_bins(value):
    """Bins that code one motion vector difference component.

    The syntax is the one of the motion vector difference syntax clause of
    ITU-T H.266, Versatile video coding: abs_mvd_greater0_flag,
    abs_mvd_greater1_flag, abs_mvd_minus2 as a first-order Exp-Golomb code
    and mvd_sign_flag.  Only the number of bins matters to the cost, so the
    order of the two components' flags is not kept.
    """
    magnitude = abs(value)
    bins = "1" if magnitude > 0 else "0"
    if magnitude == 0:
        return bins
    bins += "1" if magnitude > 1 else "0"
    if magnitude > 1:
        bins += exp_golomb_bins(magnitude - 2, 1)
    bins += "1" if value < 0 else "0"
    return bins


def bits(value):
    """Number of bins of one MVD component (closed form of mvd_bins)."""
    magnitude = abs(value)
    if magnitude == 0:
        return 1
    if magnitude == 1:
        return 3
    return 3 + 2 * (magnitude.bit_length() - 1)


def mv_cost(lam, mvd_x, mvd_y):
    return (lam * (bits(mvd_x) + bits(mvd_y))) >> 4


def clamp(value, low, high):
    return max(low, min(high, value))


def whole_samples(quarter):
    """Predictor component rounded to whole samples, halves toward plus infinity."""
    return (quarter + 2) >> 2


def search_center(px, py, pos, window_base):
    """Block position (bx, by) and clamped center (cx, cy) in the 96x128 region."""
    bx = 32
    by = window_base + 32 * (pos & 1)
    cx = clamp(bx + whole_samples(px), SEARCH_RANGE, 64 - SEARCH_RANGE)
    cy = clamp(by + whole_samples(py), SEARCH_RANGE, 96 - SEARCH_RANGE)
    return bx, by, cx, cy


def candidate_order():
    """Offsets (dx, dy) in raster order: dy outer, dx inner."""
    return [(dx, dy)
            for dy in range(-SEARCH_RANGE, SEARCH_RANGE + 1)
            for dx in range(-SEARCH_RANGE, SEARCH_RANGE + 1)]


class BlockResult:
    """Winning cost and motion vector (quarter samples) of each partition."""

    def __init__(self, center, costs, vectors, ties, margins):
        self.center = center
        self.costs = costs
        self.vectors = vectors
        self.ties = ties
        self.margins = margins


def search(cell_sads, px, py, pos, window_base, lam):
    """Full search of one block.

    cell_sads(mvx, mvy) gives the sixteen 8x8 SADs of the candidate at the
    integer motion vector (mvx, mvy), in raster order.  A partition keeps a
    candidate only when its cost is strictly lower than the best so far, so
    the earliest candidate in raster order wins a tie.  ties counts the
    candidates that reach the winning cost, margins gives the gap to the
    next higher cost (None if every candidate ties).
    """
    bx, by, cx, cy = search_center(px, py, pos, window_base)
    covers = [cells_of(partition) for partition in PARTITIONS]
    costs = [None] * len(PARTITIONS)
    vectors = [None] * len(PARTITIONS)
    every_cost = [[] for _ in PARTITIONS]
    for dx, dy in candidate_order():
        mvx = cx - bx + dx
        mvy = cy - by + dy
        cell = cell_sads(mvx, mvy).__getitem__
        extra = mv_cost(lam, 4 * mvx - px, 4 * mvy - py)
        for index, cover in enumerate(covers):
            cost = sum(map(cell, cover)) + extra
            every_cost[index].append(cost)
            if costs[index] is None or cost < costs[index]:
                costs[index] = cost
                vectors[index] = (4 * mvx, 4 * mvy)
    ties = []
    margins = []
    for index, values in enumerate(every_cost):
        ties.append(values.count(costs[index]))
        higher = [value for value in values if value > costs[index]]
        margins.append(min(higher) - costs[index] if higher else None)
    for cost in costs:
        if cost >= 1 << COST_BITS:
            raise ValueError("cost %d does not fit %d bits" % (cost, COST_BITS))
    return BlockResult((bx, by, cx, cy), costs, vectors, ties, margins)


def signed_field(value, width):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    if not low <= value <= high:
        raise ValueError("%d does not fit %d signed bits" % (value, width))
    return value & ((1 << width) - 1)


def signed_value(field, width):
    field &= (1 << width) - 1
    return field - (1 << width) if field >> (width - 1) else field


def pred_word(px, py, pos, last, first, spare=0):
    """pred_data: x [11:0], y [23:12], position [25:24], last [26], first [27]."""
    return (signed_field(px, 12)
            | signed_field(py, 12) << 12
            | (pos & 3) << 24
            | int(bool(last)) << 26
            | int(bool(first)) << 27
            | (spare & 0xF) << 28)


def unpack_pred(word):
    return {
        "px": signed_value(word, 12),
        "py": signed_value(word >> 12, 12),
        "pos": (word >> 24) & 3,
        "last": (word >> 26) & 1,
        "first": (word >> 27) & 1,
    }


def result_word(partition, pos, mvx, mvy, cost, number):
    """res_data of one partition, mvx and mvy in quarter samples."""
    return (partition
            | int(partition == len(PARTITIONS) - 1) << 6
            | (pos & 3) << 7
            | signed_field(mvx, 12) << 9
            | signed_field(mvy, 12) << 21
            | cost << 33
            | (number & 0xFFF) << 52)


def unpack_result(word):
    return {
        "partition": word & 0x3F,
        "last": (word >> 6) & 1,
        "pos": (word >> 7) & 3,
        "mvx": signed_value(word >> 9, 12),
        "mvy": signed_value(word >> 21, 12),
        "cost": (word >> 33) & ((1 << COST_BITS) - 1),
        "number": (word >> 52) & 0xFFF,
    }


def result_words(result, pos, number):
    return [result_word(index, pos, mvx, mvy, result.costs[index], number)
            for index, (mvx, mvy) in enumerate(result.vectors)]


class Registers:
    """LAMBDA and WINDOW_BASE as the fabric holds them and as the core copies them.

    A write to LAMBDA or WINDOW_BASE updates its field in the fabric and
    starts a crossing, which delivers both fabric fields to the core's next
    copy.  Bits outside a field are dropped, and writes to STATUS or to an
    unmapped offset change nothing.  A write made while a crossing is in
    flight completes at once and is marked for a second crossing, which
    starts when the first has ended, so the core ends with the last values
    written.  A fabric reset returns the fabric fields to their reset values,
    drops that mark and leaves both core copies alone.  The core takes next
    into its active copy at the first block of every CTU row.
    """

    def __init__(self, lam=LAMBDA_RESET, window_base=WINDOW_BASE_RESET):
        self.fabric = (lam, window_base)
        self.next = self.fabric
        self.active = self.fabric
        self.resend = False

    def write(self, addr, data, in_flight=False):
        lam, window_base = self.fabric
        if addr == LAMBDA_ADDR:
            lam = data & 0xFFFF
        elif addr == WINDOW_BASE_ADDR:
            window_base = data & 0x7F
        else:
            return
        self.fabric = (lam, window_base)
        if in_flight:
            self.resend = True
        else:
            self.next = self.fabric

    def crossing_done(self):
        if self.resend:
            self.resend = False
            self.next = self.fabric

    def fabric_reset(self):
        self.fabric = (LAMBDA_RESET, WINDOW_BASE_RESET)
        self.resend = False

    def core_reset(self):
        self.next = self.fabric
        self.active = self.fabric

    def row_start(self):
        self.active = self.next


def block_columns(preds):
    """Block columns of a predictor sequence in search order.

    Returns, for each block column, the number of window columns that it adds
    to the stream (three for the first of a CTU row, one otherwise) and the
    indexes of its blocks.
    """
    columns = []
    for index, word in enumerate(preds):
        fields = unpack_pred(word)
        if fields["first"]:
            columns.append([3, [index]])
        elif fields["pos"] in (0, 2) or not columns:
            columns.append([1, [index]])
        else:
            columns[-1][1].append(index)
    return columns


def stream_order_errors(beats, preds, limit=4):
    """Beats that break the beat order rule of the pixel stream.

    Window and current beats share one ready, so for each block column in
    search order the source must send the window columns that the block
    column still lacks, then its current blocks, and only then any beat of a
    later block column.  The engine does not detect a stream that breaks the
    rule.  It can fill the current slots while the window still lacks a
    column and then wait for ever.  beats are words as in beats.hex.
    """
    columns = block_columns(preds)
    window_owner = []
    block_owner = {}
    windows_through = []
    blocks_before = []
    windows = 0
    blocks = 0
    for number, (added, members) in enumerate(columns):
        window_owner += [number] * added
        windows += added
        windows_through.append(windows)
        blocks_before.append(blocks)
        blocks += len(members)
        for index in members:
            block_owner[index] = number
    errors = []
    window_beats = 0
    current_beats = 0
    for position, beat in enumerate(beats):
        if (beat >> 256) & 1:
            block = current_beats // 32
            if block not in block_owner:
                errors.append("beat %d: current block %d has no predictor" % (position, block))
            elif window_beats < 128 * windows_through[block_owner[block]]:
                errors.append("beat %d: current block %d before its window columns are complete"
                              % (position, block))
            current_beats += 1
        else:
            column = window_beats // 128
            if column >= len(window_owner):
                errors.append("beat %d: window column %d that no block needs" % (position, column))
            elif current_beats < 32 * blocks_before[window_owner[column]]:
                errors.append("beat %d: window column %d before the current blocks of the block "
                              "columns ahead of it" % (position, column))
            window_beats += 1
        if len(errors) >= limit:
            break
    return errors


def realign(beats, preds):
    """What the core keeps of the items presented after a core reset.

    The fill accepts and drops beats up to the first with pix_tuser set, and
    the search control accepts and drops predictors up to the first with
    bit 27 set, so items left at the ports from before the reset are never
    taken as new.
    """
    first_beat = next((i for i, beat in enumerate(beats) if (beat >> 257) & 1), len(beats))
    first_pred = next((i for i, word in enumerate(preds) if (word >> 27) & 1), len(preds))
    return beats[first_beat:], preds[first_pred:]
