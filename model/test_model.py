import filecmp
import random
import sys
import tempfile
import unittest
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

import gen_cases
from block import (ERROR_LR, BlockModel, Config, Vector, axis_taps, bilinear, centre_word, fuse_cell, match,
                   next_centre, prior_rejected, scatter)
from casefile import write_case
from check_case import check
from fabric import Fabric
from registers import CENTRE, CTRL, GEOM, ID, STATS, STATUS, Registers


def small_frame(seed, lanes=2, width=2, rows=2):
    """Previous and current frames with random vectors, and a fabric with a random history."""
    generator = random.Random(seed)
    columns = lanes * width
    previous = gen_cases.texture(seed, 16 * rows, 16 * columns)
    vectors = {(row, column): (generator.randint(-15, 15), generator.randint(-15, 15))
               for row in range(rows) for column in range(columns)}
    current = gen_cases.warp(previous, vectors)
    shape = (32 * rows, 32 * columns)
    fabric = Fabric(lanes, width, rows, gen_cases.random_plane(seed + 1, shape, 1023),
                    gen_cases.random_plane(seed + 2, shape, 255))
    return fabric, previous, current, vectors


class Fusion(unittest.TestCase):
    def test_prior_kept(self):
        # Wd = 200 - 50 = 150, |31200 - 30000| = 1200 <= 3840, (212400 + 210) // 420 = 506
        self.assertEqual(fuse_cell(31200, 60, 500, 200, 2, 64), (506, 210))

    def test_prior_rejected(self):
        # 1200 > 10 x 60, so only the current mean 520 remains
        self.assertEqual(fuse_cell(31200, 60, 500, 200, 2, 10), (520, 60))

    def test_rejection_limit_is_kept(self):
        # |564 - 500| = 64 is not above 64 x 1; (2 x (564 + 500 x 3) + 4) // 8 = 516
        self.assertEqual(fuse_cell(564, 1, 500, 4, 2, 64), (516, 4))

    def test_mean_rounds_half_up(self):
        self.assertEqual(fuse_cell(1041, 2, 0, 0, 2, 64), (521, 2))
        self.assertEqual(fuse_cell(1039, 2, 0, 0, 2, 64), (520, 2))

    def test_weight_saturates(self):
        # Wd = 255 - 1 = 254, D = 494
        self.assertEqual(fuse_cell(240000, 240, 1000, 255, 7, 64), (1000, 255))

    def test_decay_shift_zero_drops_prior(self):
        self.assertEqual(fuse_cell(600, 2, 900, 200, 0, 1023), (300, 2))
        self.assertIsNone(fuse_cell(0, 0, 900, 200, 0, 1023))

    def test_zero_current_weight_keeps_prior(self):
        # Wd = 9 - 4 = 5
        self.assertEqual(fuse_cell(0, 0, 300, 9, 1, 0), (300, 5))

    def test_no_weight_takes_fallback(self):
        self.assertIsNone(fuse_cell(0, 0, 700, 0, 2, 64))


class Rejection(unittest.TestCase):
    def test_cells(self):
        self.assertTrue(prior_rejected(31200, 60, 500, 200, 2, 10))
        self.assertFalse(prior_rejected(31200, 60, 500, 200, 2, 64))
        self.assertFalse(prior_rejected(564, 1, 500, 4, 2, 64))       # on the limit, kept
        # Wp0 = 1 decays to 1 at any shift above 0, so the drop counts
        self.assertTrue(prior_rejected(600, 2, 900, 1, 7, 0))

    def test_zero_decayed_weight_is_not_counted(self):
        # both fail the test, but Wd = 0: weight 0, or a decay shift of 0
        self.assertFalse(prior_rejected(31200, 60, 500, 0, 2, 10))
        self.assertFalse(prior_rejected(31200, 60, 500, 200, 0, 10))
        self.assertFalse(prior_rejected(0, 0, 300, 9, 1, 0))

    def test_frame_count(self):
        """The count of a frame against a recount of both lanes from the history and the splat sums."""
        for lanes in (1, 2):
            for decay_shift, threshold in ((2, 0), (3, 40), (0, 0), (2, 1023)):
                fabric, previous, current, _ = small_frame(70 + lanes, lanes=lanes)
                history_weight = fabric.history_weight.copy()
                history_value = fabric.history_value.copy()
                packets = fabric.packets(previous, current, (0, 0))
                config = Config(2, 2, decay_shift=decay_shift, threshold=threshold)
                result = BlockModel(lanes).run_frame(config, packets.lr, packets.win, packets.pri)
                counted = 0
                failing_with_zero = 0
                for key, (value_sum, weight_sum) in result.sums.items():
                    row, column = result.positions[key]
                    cells = np.s_[32 * row:32 * row + 32, 32 * column:32 * column + 32]
                    prior = history_value[cells]
                    decayed = history_weight[cells] - (history_weight[cells] >> decay_shift)
                    failing = (weight_sum > 0) & (np.abs(value_sum - prior * weight_sum) > threshold * weight_sum)
                    counted += int((failing & (decayed > 0)).sum())
                    failing_with_zero += int((failing & (decayed == 0)).sum())
                name = f"lanes {lanes}, decay_shift {decay_shift}, threshold {threshold}"
                self.assertEqual(result.rejected, counted, name)
                if threshold == 0:
                    self.assertGreater(failing_with_zero, 0, f"{name}: no cell with Wd = 0 fails the test")
                if decay_shift == 0 or threshold == 1023:
                    self.assertEqual(result.rejected, 0, name)
                else:
                    self.assertGreater(result.rejected, 0, name)


class Bilinear(unittest.TestCase):
    def test_whole_sample(self):
        samples = np.arange(36).reshape(6, 6)
        self.assertEqual(bilinear(samples, 1, 8, 4), samples[2, 3])

    def test_rounds_half_up(self):
        samples = np.zeros((2, 2), dtype=np.int64)
        samples[1, 1] = 8
        self.assertEqual(bilinear(samples, 0, 1, 1), 1)         # (8 + 8) >> 4
        samples[1, 1] = 7
        self.assertEqual(bilinear(samples, 0, 1, 1), 0)         # (7 + 8) >> 4

    def test_negative_position_floors(self):
        samples = np.zeros((3, 3), dtype=np.int64)
        samples[1, 0] = 102
        samples[1, 1] = 200
        # qx = -1 is sample -1 plus three quarters: (4 x 102 + 12 x 200 + 8) >> 4 = 176
        self.assertEqual(bilinear(samples, 1, -1, 0), 176)


class Matcher(unittest.TestCase):
    def test_quarter_vector(self):
        window = gen_cases.texture(5, 24, 24)
        steps = np.arange(16)
        current = bilinear(window, 4, 4 * steps[None, :] - 15, 4 * steps[:, None] + 7)
        self.assertEqual(match(current, window, 8), Vector(-15, 7, 0, 15))

    def test_tie_goes_to_earlier_candidate(self):
        # Columns repeat every 3 samples, so dx = -3, 0 and +3 all give SAD 0 at dy = 0.
        generator = random.Random(6)
        columns = [[generator.randrange(1024) for _ in range(24)] for _ in range(3)]
        window = np.array([[columns[x % 3][y] for x in range(24)] for y in range(24)], dtype=np.int64)
        current = window[4:20, 4:20]
        self.assertEqual(match(current, window, 8), Vector(-12, 0, 0, 15))

    def test_flat_block_takes_first_candidate(self):
        window = np.full((24, 24), 100, dtype=np.int64)
        current = np.full((16, 16), 103, dtype=np.int64)
        # every candidate costs 768, and 15 - (768 >> 6) = 3
        self.assertEqual(match(current, window, 6), Vector(-12, -12, 768, 3))


class Centre(unittest.TestCase):
    def test_negative_sums_round_half_up(self):
        self.assertEqual(next_centre((0, 0), -6, -2, 1), (-1, 0))      # -1.5 and -0.5 samples
        self.assertEqual(next_centre((0, 0), -10, -11, 1), (-2, -3))   # -2.5 and -2.75
        self.assertEqual(next_centre((0, 0), -5, 5, 2), (-1, 1))       # -0.625 and 0.625

    def test_saturates(self):
        self.assertEqual(next_centre((-63, 62), -40, 40, 2), (-64, 64))

    def test_no_reliable_block_keeps_centre(self):
        self.assertEqual(next_centre((7, -3), 0, 0, 0), (7, -3))

    def test_register_word(self):
        self.assertEqual(centre_word(3, (-1, -64)), 0x0003C0FF)


class RegisterFile(unittest.TestCase):
    def ready(self):
        registers = Registers()
        registers.status_arrives(busy=0, frames=3, centre=0x0003_02FE, rejected=517)
        return registers

    def test_id(self):
        self.assertEqual(Registers().read(ID | 3), (0x7452_1302, False))
        self.assertEqual(Registers(lanes=1).read(ID), (0x7452_1301, False))
        self.assertTrue(Registers().write(ID, 0))

    def test_status_in_core_reset_reads_zero(self):
        registers = self.ready()
        self.assertEqual(registers.read(STATUS), (0x0003_0001, False))
        registers.core_reset()
        self.assertEqual(registers.read(STATUS), (0, False))
        self.assertTrue(registers.write(STATUS, 0xFFFF_FFFF))

    def test_other_accesses_in_core_reset_fail(self):
        registers = self.ready()
        registers.write(CTRL, 1)
        registers.core_reset()
        self.assertEqual(registers.read(CENTRE), (0, True))
        self.assertEqual(registers.read(STATS), (0, True))
        self.assertTrue(registers.write(CTRL, 1))
        self.assertEqual(registers.read(CTRL), (0, False))
        self.assertEqual(registers.read(GEOM), (0x0810, False))

    def test_core_ready_rises_with_first_status(self):
        registers = self.ready()
        registers.core_reset()
        registers.core_release()
        self.assertEqual(registers.read(STATUS), (0, False))
        self.assertEqual(registers.read(CENTRE), (0, False))
        self.assertEqual(registers.read(STATS), (0, False))
        registers.status_arrives(busy=0, frames=0, centre=0, rejected=0)
        self.assertEqual(registers.read(STATUS), (1, False))

    def test_apb_reset_drops_copies(self):
        registers = self.ready()
        registers.write(GEOM, 0x0305)
        registers.apb_reset()
        self.assertEqual(registers.read(GEOM), (0x0810, False))
        self.assertEqual(registers.read(STATUS), (0, False))
        self.assertEqual(registers.read(CENTRE), (0, False))

    def test_unmapped_offsets_fail(self):
        self.assertEqual(Registers().read(0x24), (0, True))
        self.assertTrue(Registers().write(0xFFC, 0))


class Scatter(unittest.TestCase):
    def test_axis_taps(self):
        self.assertEqual(axis_taps(13), [(6, 1), (7, 1)])
        self.assertEqual(axis_taps(12), [(6, 2)])
        self.assertEqual(axis_taps(-1), [(-1, 1), (0, 1)])

    def test_single_sample(self):
        region = np.zeros((25, 25), dtype=np.int64)
        region[5 + 4, 3 + 4] = 100
        value, weight = scatter(region, {(0, 0): Vector(1, 2, 0, 15)})
        # hx = 13 gives cells 6 and 7, hy = 22 gives cell 11 with weight 2
        self.assertEqual(value[11, 6], 3000)
        self.assertEqual(value[11, 7], 3000)
        self.assertEqual(int(value.sum()), 100 * 4 * 15)
        # every own sample lands on cells 2x and 2x + 1 of row 2y + 1, so even rows stay empty
        self.assertEqual(weight[11, 6], 30)
        self.assertEqual(int(weight[11].sum()), 32 * 30)
        self.assertEqual(int(weight[10].sum()), 0)

    def test_neighbour_sample_enters_first_column(self):
        region = np.zeros((25, 25), dtype=np.int64)
        region[0 + 4, -4 + 4] = 50
        value, weight = scatter(region, {(-1, 0): Vector(15, 0, 0, 2)})
        # hx = -1 splits onto cells -1 (dropped) and 0
        self.assertEqual(weight[0, 0], 1 * 2 * 2)
        self.assertEqual(int(value.sum()), 4 * 50)
        self.assertEqual(int(weight[:, 0].sum()), 16 * 4)

    def test_tiles_match_a_global_splat(self):
        """Every sample inside the frame deposits its full weight, in whichever tile it lands."""
        for lanes in (1, 2):
            fabric, previous, current, _ = small_frame(40 + lanes, lanes=lanes)
            packets = fabric.packets(previous, current, (0, 0))
            result = BlockModel(lanes).run_frame(Config(2, 2), packets.lr, packets.win, packets.pri)
            height, width = 2 * current.shape[0], 2 * current.shape[1]
            value = np.zeros((height, width), dtype=np.int64)
            weight = np.zeros((height, width), dtype=np.int64)
            for key, vector in result.vectors.items():
                row, column = result.positions[key]
                for y in range(16 * row, 16 * row + 16):
                    for x in range(16 * column, 16 * column + 16):
                        for cell_y, weight_y in axis_taps(4 * y + vector.uy):
                            for cell_x, weight_x in axis_taps(4 * x + vector.ux):
                                if 0 <= cell_y < height and 0 <= cell_x < width:
                                    tap = weight_x * weight_y * vector.conf
                                    weight[cell_y, cell_x] += tap
                                    value[cell_y, cell_x] += tap * int(current[y, x])
            for key, (tile_value, tile_weight) in result.sums.items():
                row, column = result.positions[key]
                cells = np.s_[32 * row:32 * row + 32, 32 * column:32 * column + 32]
                self.assertTrue(np.array_equal(tile_weight, weight[cells]), f"lanes {lanes} tile {key}")
                self.assertTrue(np.array_equal(tile_value, value[cells]), f"lanes {lanes} tile {key}")
            self.assertGreater(int(weight.sum()), 0)


class Packets(unittest.TestCase):
    def test_region_layout(self):
        fabric, previous, current, _ = small_frame(50)
        beats = fabric.region_packet(current, 1, 2)
        left, top = fabric.origin(1, 2)
        self.assertEqual((left, top), (48, 16))
        # beat 4r + k holds x = 8k - 4 to 8k + 3 of row r - 4
        for beat_index, beat in enumerate(beats):
            row, part = divmod(beat_index, 4)
            for slot in range(8):
                x = min(max(left + 8 * part - 4 + slot, 0), 63)
                y = min(max(top + row - 4, 0), 31)
                self.assertEqual((beat >> (10 * slot)) & 0x3FF, current[y, x])
        region = BlockModel.read_region(beats)
        self.assertEqual(region[4 + 0, 4 + 20], current[16, 63])

    def test_prior_and_fused_order(self):
        value = np.arange(1024).reshape(32, 32) % 1024
        weight = (np.arange(1024).reshape(32, 32) * 7) % 256
        beats = BlockModel.write_fused(value, weight)
        # beat 17 is band 1, columns 2 and 3; cell 5 is row 5 of column 3
        self.assertEqual((beats[17] >> 90) & 0x3FF, value[5, 3])
        self.assertEqual((beats[17] >> 100) & 0xFF, weight[5, 3])
        self.assertTrue(all(np.array_equal(a, b) for a, b in zip(BlockModel.read_prior(beats), (value, weight))))


class BadInput(unittest.TestCase):
    def setUp(self):
        self.fabric, self.previous, self.current, _ = small_frame(60)
        self.packets = self.fabric.packets(self.previous, self.current, (0, 0))
        self.config = Config(2, 2)

    def test_misplaced_tlast_sets_error_only(self):
        clean = BlockModel(2).run_frame(self.config, self.packets.lr, self.packets.win, self.packets.pri)
        lr = list(self.packets.lr)
        lr[0] |= 1 << 80
        block = BlockModel(2)
        result = block.run_frame(self.config, lr, self.packets.win, self.packets.pri)
        self.assertEqual(block.error, ERROR_LR)
        self.assertEqual(result.fused, clean.fused)

    def test_missing_beat_fails(self):
        with self.assertRaises(ValueError):
            BlockModel(2).run_frame(self.config, self.packets.lr, self.packets.win[:-2], self.packets.pri)

    def test_checker_catches_one_wrong_bit(self):
        result = BlockModel(2).run_frame(self.config, self.packets.lr, self.packets.win, self.packets.pri)
        streams = {"lr": self.packets.lr, "win": self.packets.win, "pri": self.packets.pri, "fus": result.fused}
        with tempfile.TemporaryDirectory() as folder:
            write_case(folder, 2, [self.config], streams, [result.centre_word])
            self.assertEqual(check(folder), [])
            streams["fus"] = list(result.fused)
            streams["fus"][300] ^= 1 << 11
            write_case(folder, 2, [self.config], streams, [result.centre_word])
            problems = check(folder)
            self.assertEqual(len(problems), 1)
            self.assertIn("fused beat 300", problems[0])
            write_case(folder, 2, [self.config], streams | {"fus": result.fused}, [result.centre_word ^ 1])
            self.assertIn("centre of frame 1", check(folder)[0])


class Cases(unittest.TestCase):
    def test_committed_cases_are_current(self):
        with tempfile.TemporaryDirectory() as folder:
            for case in gen_cases.build_cases():
                self.assertEqual(gen_cases.run_case(case, Path(folder) / case.name, quiet=True), [])
                committed = gen_cases.CASES / case.name
                for path in sorted((Path(folder) / case.name).iterdir()):
                    self.assertTrue(filecmp.cmp(path, committed / path.name, shallow=False),
                                    f"{committed / path.name} differs from a fresh generation")


if __name__ == "__main__":
    unittest.main()
