import argparse
import random
import sys
from pathlib import Path

import numpy as np

from block import BlockModel, Config
from casefile import write_case
from fabric import Fabric

MAX_CASE_BYTES = 1_000_000
CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"


# SCENES
def texture(seed, height, width, low=60, high=960, passes=4):
    """Smooth integer noise, so that a shift of a quarter sample already costs SAD."""
    generator = random.Random(seed)
    field = np.array([[generator.randrange(1024) for _ in range(width)] for _ in range(height)], dtype=np.int64)
    for _ in range(passes):
        padded = np.pad(field, 1, mode="edge")
        field = padded[1:-1, :-2] + 2 * padded[1:-1, 1:-1] + padded[1:-1, 2:]
        padded = np.pad(field, 1, mode="edge")
        field = padded[:-2, 1:-1] + 2 * padded[1:-1, 1:-1] + padded[2:, 1:-1]
    span = int(field.max() - field.min())
    return low + (field - field.min()) * (high - low) // span


def warp(previous, vectors):
    """Current frame whose block (row, column) is the previous frame moved by that block's vector."""
    height, width = previous.shape
    current = np.zeros_like(previous)
    for (row, column), (vx, vy) in vectors.items():
        ys = np.arange(16 * row, 16 * row + 16)[:, None]
        xs = np.arange(16 * column, 16 * column + 16)[None, :]
        qx = 4 * xs + vx
        qy = 4 * ys + vy
        ix = qx >> 2
        fx = qx & 3
        iy = qy >> 2
        fy = qy & 3
        x0 = np.clip(ix, 0, width - 1)
        x1 = np.clip(ix + 1, 0, width - 1)
        y0 = np.clip(iy, 0, height - 1)
        y1 = np.clip(iy + 1, 0, height - 1)
        total = ((4 - fx) * (4 - fy) * previous[y0, x0] + fx * (4 - fy) * previous[y0, x1]
                 + (4 - fx) * fy * previous[y1, x0] + fx * fy * previous[y1, x1])
        current[16 * row:16 * row + 16, 16 * column:16 * column + 16] = (total + 8) >> 4
    return current


def add_noise(frame, seed, amplitudes):
    """Add uniform noise of a given amplitude to each block (row, column)."""
    generator = random.Random(seed)
    noisy = frame.copy()
    for (row, column), amplitude in sorted(amplitudes.items()):
        if amplitude == 0:
            continue
        for y in range(16 * row, 16 * row + 16):
            for x in range(16 * column, 16 * column + 16):
                noisy[y, x] += generator.randint(-amplitude, amplitude)
    return np.clip(noisy, 0, 1023)


def upscale(frame):
    return np.repeat(np.repeat(frame, 2, axis=0), 2, axis=1)


def grid(rows, columns, function):
    return {(row, column): function(row, column) for row in range(rows) for column in range(columns)}


def uniform_history(frame, seed, weight_low, weight_high, spread):
    generator = random.Random(seed)
    value = upscale(frame)
    noise = np.array([[generator.randint(-spread, spread) for _ in range(value.shape[1])]
                      for _ in range(value.shape[0])], dtype=np.int64)
    weight = np.array([[generator.randint(weight_low, weight_high) for _ in range(value.shape[1])]
                       for _ in range(value.shape[0])], dtype=np.int64)
    return np.clip(value + noise, 0, 1023), weight


def empty_history(seed, rows, columns):
    """Random prior values of weight 0 for a frame of rows x columns blocks."""
    shape = (32 * rows, 32 * columns)
    return random_plane(seed, shape, 1023), np.zeros(shape, dtype=np.int64)


def random_plane(seed, shape, high):
    generator = random.Random(seed)
    return np.array([[generator.randint(0, high) for _ in range(shape[1])] for _ in range(shape[0])],
                    dtype=np.int64)


# CASES
class Case:
    def __init__(self, name, summary, width, rows, configs, first, history, check_vectors=True, lanes=2):
        self.name = name
        self.summary = summary
        self.width = width
        self.rows = rows
        self.configs = configs
        self.first = first
        self.history = history
        self.check_vectors = check_vectors
        self.lanes = lanes
        self.columns = lanes * width

    def scene(self, frame, previous, centre):
        """Return the current frame and the intended absolute vector of every block, or None."""
        raise NotImplementedError


class SpillCase(Case):
    def scene(self, frame, previous, centre):
        vectors = grid(self.rows, self.columns, lambda r, c: (9 if c % 2 else -9, 6 if r % 2 == 0 else -6))
        noise = grid(self.rows, self.columns, lambda r, c: (r + 2 * c) % 3)
        return add_noise(warp(previous, vectors), 11, noise), vectors


class FallbackCase(Case):
    def scene(self, frame, previous, centre):
        pattern = [[(0, 0), (5, -3), (-6, 2), (0, 0)], [(1, 1), (0, 0), (-13, 9), (11, -14)]]
        vectors = grid(self.rows, self.columns, lambda r, c: pattern[r][c])
        noise = grid(self.rows, self.columns, lambda r, c: 0 if (r, c) in ((0, 1), (1, 2)) else 6)
        return add_noise(warp(previous, vectors), 21, noise), vectors


class ExtremeCase(Case):
    def scene(self, frame, previous, centre):
        vectors = grid(self.rows, self.columns,
                       lambda r, c: (-15 if c % 2 == 0 else 15, -15 if r == 0 else 15))
        return warp(previous, vectors), vectors


class StillCase(Case):
    def scene(self, frame, previous, centre):
        vectors = grid(self.rows, self.columns, lambda r, c: (0, 0))
        noise = grid(self.rows, self.columns, lambda r, c: (r + c + frame) % 2)
        return add_noise(self.first, 30 + frame, noise), vectors


class DivergentCase(Case):
    def scene(self, frame, previous, centre):
        vectors = grid(self.rows, self.columns,
                       lambda r, c: (15 if c % 2 == 0 else -15, 15 if r % 2 == 0 else -15))
        return warp(previous, vectors), vectors


class MovingCase(Case):
    motion = {1: (10, -7), 2: (18, -2), 3: (14, 5)}

    def scene(self, frame, previous, centre):
        generator = random.Random(90 + frame)
        base = self.motion[frame]
        vectors = grid(self.rows, self.columns,
                       lambda r, c: (base[0] + generator.randint(-2, 2), base[1] + generator.randint(-2, 2)))
        if frame == 3:
            noise = grid(self.rows, self.columns, lambda r, c: 1 + (r + c) % 2)
        else:
            noise = grid(self.rows, self.columns, lambda r, c: 3 * ((r + 2 * c + frame) % 3 == 0))
        return add_noise(warp(previous, vectors), 95 + frame, noise), vectors


class RandomCase(Case):
    def scene(self, frame, previous, centre):
        generator = random.Random(700 + frame)
        columns = self.columns
        vectors = grid(self.rows, columns, lambda r, c: (4 * centre[0] + generator.randint(-15, 15),
                                                         4 * centre[1] + generator.randint(-15, 15)))
        noise = grid(self.rows, columns, lambda r, c: generator.choice((0, 0, 1, 2, 4, 8)))
        current = add_noise(warp(previous, vectors), 710 + frame, noise)
        unrelated = texture(720 + frame, *previous.shape)
        for _ in range(2):
            row = generator.randrange(self.rows)
            column = generator.randrange(columns)
            current[16 * row:16 * row + 16, 16 * column:16 * column + 16] = \
                unrelated[16 * row:16 * row + 16, 16 * column:16 * column + 16]
            vectors.pop((row, column), None)
        return current, vectors


def random_case(name, summary, lanes, width, rows, seed):
    """Two frames of random registers over random prior values, a fifth of their weights 0."""
    first = texture(seed, 16 * rows, 16 * lanes * width)
    shape = (32 * rows, 32 * lanes * width)
    weight = random_plane(seed + 3, shape, 255)
    weight[random_plane(seed + 4, shape, 4) == 0] = 0
    history = (random_plane(seed + 2, shape, 1023), weight)
    generator = random.Random(seed + 5)
    configs = [Config(width, rows, generator.randint(4, 7), generator.randint(1, 15), generator.randint(0, 7),
                      generator.randint(0, 1023)) for _ in range(2)]
    return RandomCase(name, summary, width, rows, configs, first, history, check_vectors=False, lanes=lanes)


def build_cases():
    cases = []

    width, rows = 2, 3
    first = texture(10, 16 * rows, 32 * width)
    history = empty_history(12, rows, 2 * width)
    cases.append(SpillCase(
        "r1_spill", "Vectors of -9 or +9 on x by column and +6 or -6 on y by row, so left and right, upper "
        "and lower neighbours are opposite and spill reaches tiles from all eight directions and across "
        "the stripe seam; zero prior weight.",
        width, rows, [Config(width, rows, 5, 8, 2, 64)], first, history))

    width, rows = 2, 2
    ramp = np.array([[40 * (x % 16) + 3 * y for x in range(32 * width)] for y in range(16 * rows)], dtype=np.int64)
    first = np.clip(texture(20, 16 * rows, 32 * width, 0, 380) + ramp, 0, 1023)
    history = empty_history(22, rows, 2 * width)
    cases.append(FallbackCase(
        "r2_fallback", "First frame with zero prior weight; ramps of 40 a sample that jump at block edges; "
        "six of eight blocks have confidence 0, so most cells take the bilinear fallback.",
        width, rows, [Config(width, rows, 4, 8, 2, 64)], first, history))

    width, rows = 2, 2
    first = texture(25, 16 * rows, 32 * width)
    history = empty_history(26, rows, 2 * width)
    cases.append(ExtremeCase(
        "r2_extreme", "Own vectors of -15 on x, y or both, with east and south neighbours at +15, so the "
        "east and south cells of the tile are empty and the fallback reads region sample 20.",
        width, rows, [Config(width, rows, 8, 8, 2, 64)], first, history))

    width, rows = 4, 2
    first = texture(30, 16 * rows, 32 * width)
    history = uniform_history(first, 32, 0, 255, 100)
    cases.append(StillCase(
        "r3_still", "Still picture with light noise over 16 tiles and two frames; the prior is kept or "
        "rejected cell by cell, and the second frame fuses the first frame's output.",
        width, rows, [Config(width, rows, 6, 8, 2, 64), Config(width, rows, 6, 8, 2, 64)], first, history))

    width, rows = 3, 2
    first = texture(40, 16 * rows, 32 * width)
    history = uniform_history(first, 42, 0, 40, 30)
    cases.append(DivergentCase(
        "r4_divergent", "Columns alternate between +15 and -15 on x, rows on y, so each tile has +15 on its "
        "west and north and -15 of its own, also across the stripe seam.",
        width, rows, [Config(width, rows, 8, 8, 2, 64)], first, history))

    width, rows = 3, 2
    first = texture(50, 16 * rows, 32 * width)
    history = uniform_history(first, 52, 0, 255, 40)
    configs = [Config(width, rows, 8, 8, 2, 64), Config(width, rows, 5, 12, 1, 24),
               Config(width, rows, 6, 15, 0, 200)]
    cases.append(MovingCase(
        "r9_frames", "Three frames with global motion (10, -7), (18, -2) and (14, 5) quarter samples and "
        "new registers each frame; no block of frame 3 is reliable, so the centre is kept.",
        width, rows, configs, first, history))

    cases.append(random_case(
        "mixed_random", "Random vectors, noise and registers, two blocks a frame of unrelated content, "
        "random prior values and weights.", 2, 4, 3, 60))

    # ONE LANE
    # The one-lane block takes the whole width as one stripe, so the frame's east edge stands where
    # the two-lane block has its seam.
    width, rows = 4, 3
    first = texture(110, 16 * rows, 16 * width)
    history = empty_history(112, rows, width)
    cases.append(SpillCase(
        "one_lane/spill", "One lane: vectors of -9 or +9 on x by column and +6 or -6 on y by row, so spill "
        "reaches tiles from all eight directions; zero prior weight.",
        width, rows, [Config(width, rows, 5, 8, 2, 64)], first, history, lanes=1))

    width, rows = 4, 2
    ramp = np.array([[40 * (x % 16) + 3 * y for x in range(16 * width)] for y in range(16 * rows)], dtype=np.int64)
    first = np.clip(texture(120, 16 * rows, 16 * width, 0, 380) + ramp, 0, 1023)
    history = empty_history(122, rows, width)
    cases.append(FallbackCase(
        "one_lane/fallback", "One lane: ramps that jump at block edges and six of eight blocks with "
        "confidence 0, so most cells take the bilinear fallback, up to the frame's east edge.",
        width, rows, [Config(width, rows, 4, 8, 2, 64)], first, history, lanes=1))

    width, rows = 4, 2
    first = texture(125, 16 * rows, 16 * width)
    history = empty_history(126, rows, width)
    cases.append(ExtremeCase(
        "one_lane/extreme", "One lane: own vectors of -15 with east and south neighbours at +15, so the "
        "fallback reads region sample 20, and the east column has no neighbour beyond it.",
        width, rows, [Config(width, rows, 8, 8, 2, 64)], first, history, lanes=1))

    width, rows = 6, 2
    first = texture(150, 16 * rows, 16 * width)
    history = uniform_history(first, 152, 0, 255, 40)
    configs = [Config(width, rows, 8, 8, 2, 64), Config(width, rows, 5, 12, 1, 24),
               Config(width, rows, 6, 15, 0, 200)]
    cases.append(MovingCase(
        "one_lane/frames", "One lane: three frames of global motion with new registers each frame; no "
        "block of frame 3 is reliable, so the centre is kept.",
        width, rows, configs, first, history, lanes=1))

    cases.append(random_case(
        "one_lane/mixed_random", "One lane: random vectors, noise and registers, two blocks a frame of "
        "unrelated content, random prior values and weights.", 1, 8, 2, 160))
    return cases


# RUN
def vector_table(result, centre, intended, rows, columns):
    lines = []
    mismatches = 0
    cells = {}
    for key, vector in result.vectors.items():
        cells[result.positions[key]] = vector
    for row in range(rows):
        words = []
        for column in range(columns):
            vector = cells[row, column]
            mark = " "
            target = intended.get((row, column))
            if target is not None and (vector.ux, vector.uy) != (target[0] - 4 * centre[0], target[1] - 4 * centre[1]):
                mark = "*"
                mismatches += 1
            words.append(f"{vector.ux:+3d},{vector.uy:+3d} c{vector.conf:<2d}{mark}")
        lines.append("    " + "  ".join(words))
    return lines, mismatches


def run_case(case, folder, quiet=False):
    say = (lambda text: None) if quiet else print
    fabric = Fabric(case.lanes, case.width, case.rows, *case.history)
    block = BlockModel(case.lanes)
    streams = {"lr": [], "win": [], "pri": [], "fus": []}
    centres = []
    centre = (0, 0)
    previous = case.first
    failures = []
    say(f"{case.name}: W {case.width}, R {case.rows}, {len(case.configs)} frames")
    for frame, config in enumerate(case.configs, 1):
        current, intended = case.scene(frame, previous, centre)
        packets = fabric.packets(previous, current, centre)
        result = block.run_frame(config, packets.lr, packets.win, packets.pri)
        table, mismatches = vector_table(result, centre, intended, case.rows, case.columns)
        counts = result.counts
        say(f"  frame {frame}: centre in {centre}, out {result.centre}, reliable {counts['reliable']}, "
              f"fallback {counts['fallback']} (reading sample 20: {counts['fallback_reads_20']}), "
              f"kept {counts['kept']}, rejected {counts['rejected']}, saturated {counts['saturated']}, "
              f"seam weight {counts['seam_weight']}")
        spill = counts["spill"]
        say("    spill weight by group: " + ", ".join(f"{g[0]:+d}{g[1]:+d}:{spill.get(g, 0)}"
                                                       for g in sorted(spill) if g != (0, 0)))
        say("    local vectors found (ux, uy, confidence) by row and physical column, * where not intended:")
        say("\n".join(table))
        if mismatches and case.check_vectors:
            failures.append(f"{case.name} frame {frame}: {mismatches} vectors differ from the intended ones")
        if block.error:
            failures.append(f"{case.name} frame {frame}: ERROR bits {block.error:#x}")
        for name in ("lr", "win", "pri"):
            streams[name] += getattr(packets, name)
        streams["fus"] += result.fused
        centres.append(result.centre_word)
        fabric.write_back(result.fused, centre)
        centre = result.centre
        previous = current
    write_case(folder, case.lanes, case.configs, streams, centres)
    size = sum(path.stat().st_size for path in Path(folder).glob("*.hex"))
    say(f"  written {folder} ({size / 1e3:.0f} kB of hex)")
    if size > MAX_CASE_BYTES:
        failures.append(f"{case.name}: {size} bytes of hex, more than {MAX_CASE_BYTES}")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Regenerate the fixed cases in tests/cases.")
    parser.add_argument("names", nargs="*", help="cases to build (default: all)")
    parser.add_argument("--out", type=Path, default=CASES, help="folder of the cases")
    arguments = parser.parse_args()
    cases = [case for case in build_cases() if not arguments.names or case.name in arguments.names]
    failures = []
    for case in cases:
        failures += run_case(case, arguments.out / case.name)
    for failure in failures:
        print("FAIL " + failure)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
