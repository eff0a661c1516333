from dataclasses import dataclass, field

import numpy as np

# GEOMETRY
BLOCK = 16
MARGIN = 4
WINDOW = 24
REGION = 25
TILE = 32
SEARCH = 3
CENTRE_LIMIT = 64
MAX_WEIGHT_SUM = 240
MAX_VALUE_SUM = 245520
LAST_INNER = BLOCK + MARGIN - 1            # a fractional read here also takes sample 20

# STREAMS
LR_BITS = 80
WIN_BITS = 160
PRI_BITS = 144
FUS_BITS = 144
BLOCK_BEATS = 32
REGION_BEATS = 100
WINDOW_BEATS = 36
TILE_BEATS = 128

# ERROR BITS
ERROR_LR = 1
ERROR_WIN = 2
ERROR_PRI = 4


@dataclass(frozen=True)
class Config:
    width: int = 16
    rows: int = 8
    sad_shift: int = 8
    reliable_min: int = 8
    decay_shift: int = 2
    threshold: int = 64

    def clamped(self, lanes):
        max_width = 120 if lanes == 2 else 240
        return Config(max(1, min(self.width, max_width)), max(1, self.rows), self.sad_shift,
                      self.reliable_min, self.decay_shift, self.threshold)


@dataclass
class Vector:
    ux: int
    uy: int
    sad: int
    conf: int


@dataclass
class FrameResult:
    frame: int
    fused: list
    centre: tuple
    centre_word: int
    vectors: dict                      # (lane, block) to Vector
    positions: dict                    # (lane, block) to (row, physical column)
    sums: dict                         # (lane, tile) to the current value and weight sums
    counts: dict = field(default_factory=dict)
    rejected: int = 0                  # STATS.rejected of the frame, both lanes


def bilinear(samples, origin, qx, qy):
    ix = qx >> 2
    fx = qx & 3
    iy = qy >> 2
    fy = qy & 3
    column = ix + origin
    row = iy + origin
    if np.min(column) < 0 or np.min(row) < 0:
        raise IndexError("bilinear read outside the samples")
    total = ((4 - fx) * (4 - fy) * samples[row, column]
             + fx * (4 - fy) * samples[row, column + 1]
             + (4 - fx) * fy * samples[row + 1, column]
             + fx * fy * samples[row + 1, column + 1])
    return (total + 8) >> 4


def block_sad(current, window, ux, uy):
    steps = np.arange(BLOCK, dtype=np.int64)
    qx = 4 * steps[None, :] + ux
    qy = 4 * steps[:, None] + uy
    return int(np.abs(current - bilinear(window, MARGIN, qx, qy)).sum())


def match(current, window, sad_shift):
    current = np.asarray(current, dtype=np.int64)
    window = np.asarray(window, dtype=np.int64)

    # INTEGER PASS
    best = None
    best_sad = None
    for dy in range(-SEARCH, SEARCH + 1):
        for dx in range(-SEARCH, SEARCH + 1):
            cost = block_sad(current, window, 4 * dx, 4 * dy)
            if best_sad is None or cost < best_sad:
                best = (4 * dx, 4 * dy)
                best_sad = cost

    # HALF AND QUARTER PASSES
    for step in (2, 1):
        centre = best
        for ky in (-1, 0, 1):
            for kx in (-1, 0, 1):
                if kx == 0 and ky == 0:
                    continue
                candidate = (centre[0] + step * kx, centre[1] + step * ky)
                cost = block_sad(current, window, *candidate)
                if cost < best_sad:
                    best = candidate
                    best_sad = cost

    conf = max(0, 15 - (best_sad >> sad_shift))
    return Vector(best[0], best[1], best_sad, conf)


def axis_taps(half_cells):
    if half_cells % 2 == 0:
        return [(half_cells // 2, 2)]
    return [((half_cells - 1) // 2, 1), ((half_cells + 1) // 2, 1)]


def group_of(position):
    if position < 0:
        return -1
    if position >= BLOCK:
        return 1
    return 0


def scatter(region, groups, spill=None):
    """Accumulate the splat of a 25 x 25 region into one tile; groups maps (gx, gy) to Vector or None."""
    value_sum = np.zeros((TILE, TILE), dtype=np.int64)
    weight_sum = np.zeros((TILE, TILE), dtype=np.int64)
    for y in range(-MARGIN, BLOCK + MARGIN + 1):
        for x in range(-MARGIN, BLOCK + MARGIN + 1):
            group = (group_of(x), group_of(y))
            vector = groups.get(group)
            if vector is None:
                continue
            sample = int(region[y + MARGIN][x + MARGIN])
            for cell_y, weight_y in axis_taps(4 * y + vector.uy):
                if not 0 <= cell_y < TILE:
                    continue
                for cell_x, weight_x in axis_taps(4 * x + vector.ux):
                    if not 0 <= cell_x < TILE:
                        continue
                    weight = weight_x * weight_y * vector.conf
                    value_sum[cell_y, cell_x] += weight * sample
                    weight_sum[cell_y, cell_x] += weight
                    if spill is not None and weight:
                        spill[group] = spill.get(group, 0) + weight

    # Four overlapping groups bound the sums; a larger one would not fit the accumulator entry.
    if weight_sum.max() > MAX_WEIGHT_SUM or value_sum.max() > MAX_VALUE_SUM:
        raise ArithmeticError("accumulator sums exceed their stated bounds")
    return value_sum, weight_sum


def kept_weight(value_sum, weight_sum, prior_value, prior_weight, decay_shift, threshold):
    decayed = prior_weight - (prior_weight >> decay_shift)
    if abs(value_sum - prior_value * weight_sum) > threshold * weight_sum:
        return 0
    return decayed


def prior_rejected(value_sum, weight_sum, prior_value, prior_weight, decay_shift, threshold):
    """True where a prior with decayed weight above zero fails the rejection test; STATS counts these."""
    decayed = prior_weight - (prior_weight >> decay_shift)
    return decayed > 0 and kept_weight(value_sum, weight_sum, prior_value, prior_weight, decay_shift, threshold) == 0


def fuse_cell(value_sum, weight_sum, prior_value, prior_weight, decay_shift, threshold):
    """Return (value, weight), or None where the total weight is zero and the fallback applies."""
    kept = kept_weight(value_sum, weight_sum, prior_value, prior_weight, decay_shift, threshold)
    total = weight_sum + kept
    if total == 0:
        return None
    value = min(1023, (2 * (value_sum + prior_value * kept) + total) // (2 * total))
    return value, min(255, total)


def next_centre(centre, sum_x, sum_y, count):
    if count == 0:
        return centre
    moved = []
    for old, total in zip(centre, (sum_x, sum_y)):
        step = (total + 2 * count) // (4 * count)
        moved.append(max(-CENTRE_LIMIT, min(CENTRE_LIMIT, old + step)))
    return tuple(moved)


def centre_word(frame, centre):
    return ((frame & 0xFFFF) << 16) | ((centre[1] & 0xFF) << 8) | (centre[0] & 0xFF)


def unpack(word, count, bits):
    mask = (1 << bits) - 1
    return [(word >> (bits * index)) & mask for index in range(count)]


class Stream:
    """Beats of one input stream in pin order, taken by count per lane."""

    def __init__(self, name, beats, data_bits, lanes, error_bit):
        if len(beats) % lanes:
            raise ValueError(f"{name}: {len(beats)} beats do not split into {lanes} lanes")
        self.name = name
        self.data_bits = data_bits
        self.error_bit = error_bit
        self.lanes = [list(beats[lane::lanes]) for lane in range(lanes)]
        self.cursor = [0] * lanes
        self.error = 0

    def take(self, lane, count):
        start = self.cursor[lane]
        beats = self.lanes[lane][start:start + count]
        if len(beats) != count:
            raise ValueError(f"{self.name}: lane {lane} ran out of beats at beat {start}")
        self.cursor[lane] += count
        data = []
        for index, beat in enumerate(beats):
            last = beat >> self.data_bits
            if last > 1:
                raise ValueError(f"{self.name}: beat wider than {self.data_bits + 1} bits")
            if last != (index == count - 1):
                self.error |= self.error_bit
            data.append(beat & ((1 << self.data_bits) - 1))
        return data

    def finish(self):
        for lane, beats in enumerate(self.lanes):
            if self.cursor[lane] != len(beats):
                raise ValueError(f"{self.name}: lane {lane} has {len(beats) - self.cursor[lane]} beats left over")


class BlockModel:
    """The block as seen at its pins: packets and registers in, fused packets and status out."""

    def __init__(self, lanes=2):
        if lanes not in (1, 2):
            raise ValueError("lanes must be 1 or 2")
        self.lanes = lanes
        self.centre = (0, 0)
        self.frames = 0
        self.error = 0

    def position(self, lane, block, width):
        row = block // width
        walk = block % width
        column = walk if lane == 0 else 2 * width - 1 - walk
        return row, column

    def run_frame(self, config, lr_beats, win_beats, pri_beats):
        config = config.clamped(self.lanes)
        width = config.width
        rows = config.rows
        blocks = width * rows
        self.frames += 1

        # PACKETS BY STEP
        lr = Stream("low-res", lr_beats, LR_BITS, self.lanes, ERROR_LR)
        win = Stream("window", win_beats, WIN_BITS, self.lanes, ERROR_WIN)
        pri = Stream("prior", pri_beats, PRI_BITS, self.lanes, ERROR_PRI)
        current = {}
        region = {}
        window = {}
        prior = {}
        for step in range(blocks + width + 2):
            tile = step - width - 2
            for lane in range(self.lanes):
                lr_count = (BLOCK_BEATS if step < blocks else 0) + (REGION_BEATS if 0 <= tile < blocks else 0)
                if lr_count:
                    data = lr.take(lane, lr_count)
                    if step < blocks:
                        current[lane, step] = self.read_block(data[:BLOCK_BEATS])
                        data = data[BLOCK_BEATS:]
                    if 0 <= tile < blocks:
                        region[lane, tile] = self.read_region(data)
                if step < blocks:
                    window[lane, step] = self.read_window(win.take(lane, WINDOW_BEATS))
                if 0 <= tile < blocks:
                    prior[lane, tile] = self.read_prior(pri.take(lane, TILE_BEATS))
        for stream in (lr, win, pri):
            stream.finish()
            self.error |= stream.error

        # BLOCK MATCHER
        vectors = {}
        positions = {}
        by_position = {}
        for lane in range(self.lanes):
            for block in range(blocks):
                vectors[lane, block] = match(current[lane, block], window[lane, block], config.sad_shift)
                positions[lane, block] = self.position(lane, block, width)
                by_position[positions[lane, block]] = vectors[lane, block]

        # GLOBAL VECTOR
        reliable = [vector for vector in vectors.values() if vector.conf >= config.reliable_min]
        self.centre = next_centre(self.centre, sum(v.ux for v in reliable), sum(v.uy for v in reliable), len(reliable))

        # SCATTER AND FUSION
        counts = {"reliable": len(reliable), "fallback": 0, "fallback_reads_20": 0, "rejected": 0,
                  "kept": 0, "saturated": 0, "seam_weight": 0}
        spill = {}
        sums = {}
        fused = {}
        for lane in range(self.lanes):
            for tile in range(blocks):
                row, column = positions[lane, tile]
                groups = {}
                for gy in (-1, 0, 1):
                    for gx in (-1, 0, 1):
                        groups[gx, gy] = by_position.get((row + gy, column + gx))
                tile_spill = {}
                value_sum, weight_sum = scatter(region[lane, tile], groups, tile_spill)
                sums[lane, tile] = value_sum, weight_sum
                for group, weight in tile_spill.items():
                    spill[group] = spill.get(group, 0) + weight
                    if self.lanes == 2 and (column + group[0] >= width) != (column >= width):
                        counts["seam_weight"] += weight
                fused[lane, tile] = self.fuse_tile(config, value_sum, weight_sum, prior[lane, tile],
                                                   region[lane, tile], vectors[lane, tile], counts)
        counts["spill"] = spill

        # FUSED STREAM
        beats = []
        for tile in range(blocks):
            packets = [self.write_fused(*fused[lane, tile]) for lane in range(self.lanes)]
            for index in range(TILE_BEATS):
                for lane in range(self.lanes):
                    beats.append(packets[lane][index] | (int(index == TILE_BEATS - 1) << FUS_BITS))

        return FrameResult(self.frames, beats, self.centre, centre_word(self.frames, self.centre),
                           vectors, positions, sums, counts, counts["rejected"])

    def fuse_tile(self, config, value_sum, weight_sum, prior, region, own, counts):
        prior_value, prior_weight = prior
        value = np.zeros((TILE, TILE), dtype=np.int64)
        weight = np.zeros((TILE, TILE), dtype=np.int64)
        for cell_y in range(TILE):
            for cell_x in range(TILE):
                s = int(value_sum[cell_y, cell_x])
                w = int(weight_sum[cell_y, cell_x])
                p = int(prior_value[cell_y, cell_x])
                wp = int(prior_weight[cell_y, cell_x])
                result = fuse_cell(s, w, p, wp, config.decay_shift, config.threshold)
                if prior_rejected(s, w, p, wp, config.decay_shift, config.threshold):
                    counts["rejected"] += 1
                if result is None:
                    qx = 2 * cell_x - own.ux
                    qy = 2 * cell_y - own.uy
                    value[cell_y, cell_x] = bilinear(region, MARGIN, qx, qy)
                    counts["fallback"] += 1
                    if (qx >> 2 == LAST_INNER and qx & 3) or (qy >> 2 == LAST_INNER and qy & 3):
                        counts["fallback_reads_20"] += 1
                    continue
                value[cell_y, cell_x], weight[cell_y, cell_x] = result
                kept = kept_weight(s, w, p, wp, config.decay_shift, config.threshold)
                if w and kept:
                    counts["kept"] += 1
                if w + kept > 255:
                    counts["saturated"] += 1
        return value, weight

    # PACKET LAYOUT
    @staticmethod
    def read_block(data):
        rows = []
        for row in range(BLOCK):
            rows.append(unpack(data[2 * row], 8, 10) + unpack(data[2 * row + 1], 8, 10))
        return np.array(rows, dtype=np.int64)

    @staticmethod
    def read_region(data):
        region = np.zeros((REGION, REGION), dtype=np.int64)
        for row in range(REGION):
            samples = []
            for part in range(4):
                samples += unpack(data[4 * row + part], 8, 10)
            region[row] = samples[:REGION]
        return region

    @staticmethod
    def read_window(data):
        samples = []
        for beat in data:
            samples += unpack(beat, 16, 10)
        return np.array(samples, dtype=np.int64).reshape(WINDOW, WINDOW)

    @staticmethod
    def read_prior(data):
        value = np.zeros((TILE, TILE), dtype=np.int64)
        weight = np.zeros((TILE, TILE), dtype=np.int64)
        for index, beat in enumerate(data):
            band = index // 16
            for cell, word in enumerate(unpack(beat, 8, 18)):
                cell_x = 2 * (index % 16) + cell // 4
                cell_y = 4 * band + cell % 4
                value[cell_y, cell_x] = word & 0x3FF
                weight[cell_y, cell_x] = word >> 10
        return value, weight

    @staticmethod
    def write_fused(value, weight):
        beats = []
        for index in range(TILE_BEATS):
            band = index // 16
            beat = 0
            for cell in range(8):
                cell_x = 2 * (index % 16) + cell // 4
                cell_y = 4 * band + cell % 4
                word = int(value[cell_y, cell_x]) | (int(weight[cell_y, cell_x]) << 10)
                beat |= word << (18 * cell)
            beats.append(beat)
        return beats
