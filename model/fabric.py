from dataclasses import dataclass

import numpy as np

# STREAM FORMATS
SAMPLE_BITS = 10
CELL_BITS = 18
LR_TLAST = 80
WIN_TLAST = 160
PRI_TLAST = 144
FUS_TLAST = 144


@dataclass
class Packets:
    lr: list
    win: list
    pri: list


def pack(words, bits):
    beat = 0
    for index, word in enumerate(words):
        beat |= int(word) << (bits * index)
    return beat


def interleave(per_lane, tlast_bit):
    """Alternate the lanes' packets beat by beat, lane 0 first, with tlast on each packet's last beat."""
    length = len(per_lane[0])
    if any(len(packet) != length for packet in per_lane):
        raise ValueError("lane packets differ in length")
    beats = []
    for index in range(length):
        for packet in per_lane:
            beats.append(packet[index] | (int(index == length - 1) << tlast_bit))
    return beats


class Fabric:
    """Memory fabric of the test: frames and the high-res history plane in, packets out, fused tiles back."""

    def __init__(self, lanes, width, rows, history_value, history_weight):
        self.lanes = lanes
        self.width = width
        self.rows = rows
        self.blocks = width * rows
        self.frame_height = 16 * rows
        self.frame_width = 16 * width * lanes
        shape = (2 * self.frame_height, 2 * self.frame_width)
        self.history_value = np.array(history_value, dtype=np.int64).reshape(shape)
        self.history_weight = np.array(history_weight, dtype=np.int64).reshape(shape)

    def origin(self, lane, block):
        """North-west low-res sample of a lane's block in frame coordinates."""
        row, walk = divmod(block, self.width)
        column = walk if lane == 0 else 2 * self.width - 1 - walk
        return 16 * column, 16 * row

    def clamped(self, frame, x, y):
        x = min(max(x, 0), self.frame_width - 1)
        y = min(max(y, 0), self.frame_height - 1)
        return int(frame[y, x])

    # PACKETS
    def block_packet(self, frame, lane, block):
        left, top = self.origin(lane, block)
        beats = []
        for y in range(16):
            row = [int(frame[top + y, left + x]) for x in range(16)]
            beats.append(pack(row[:8], SAMPLE_BITS))
            beats.append(pack(row[8:], SAMPLE_BITS))
        return beats

    def region_packet(self, frame, lane, tile):
        # Slots 1 to 7 of each row's fourth beat are not used; they carry samples 21 to 27 as read.
        left, top = self.origin(lane, tile)
        beats = []
        for y in range(-4, 21):
            for part in range(4):
                xs = range(8 * part - 4, 8 * part + 4)
                beats.append(pack([self.clamped(frame, left + x, top + y) for x in xs], SAMPLE_BITS))
        return beats

    def window_packet(self, frame, lane, block, centre):
        left, top = self.origin(lane, block)
        samples = [self.clamped(frame, left + centre[0] + x, top + centre[1] + y)
                   for y in range(-4, 20) for x in range(-4, 20)]
        return [pack(samples[16 * beat:16 * beat + 16], SAMPLE_BITS) for beat in range(36)]

    def tile_cells(self, lane, tile, centre):
        left, top = self.origin(lane, tile)
        cell_left = 2 * (left + centre[0])
        cell_top = 2 * (top + centre[1])
        for beat in range(128):
            band, pair = divmod(beat, 16)
            cells = []
            for index in range(8):
                column = 2 * pair + index // 4
                row = 4 * band + index % 4
                cells.append((cell_left + column, cell_top + row))
            yield cells

    def prior_packet(self, lane, tile, centre):
        # Cells outside the history plane are sent with value 0 and weight 0.
        height, width = self.history_value.shape
        beats = []
        for cells in self.tile_cells(lane, tile, centre):
            words = []
            for x, y in cells:
                if 0 <= x < width and 0 <= y < height:
                    words.append(int(self.history_value[y, x]) | (int(self.history_weight[y, x]) << 10))
                else:
                    words.append(0)
            beats.append(pack(words, CELL_BITS))
        return beats

    def packets(self, previous, current, centre):
        lr = []
        win = []
        pri = []
        for step in range(self.blocks + self.width + 2):
            tile = step - self.width - 2
            lanes = range(self.lanes)
            if step < self.blocks or 0 <= tile < self.blocks:
                per_lane = []
                for lane in lanes:
                    packet = []
                    if step < self.blocks:
                        packet += self.block_packet(current, lane, step)
                    if 0 <= tile < self.blocks:
                        packet += self.region_packet(current, lane, tile)
                    per_lane.append(packet)
                lr += interleave(per_lane, LR_TLAST)
            if step < self.blocks:
                win += interleave([self.window_packet(previous, lane, step, centre) for lane in lanes], WIN_TLAST)
            if 0 <= tile < self.blocks:
                pri += interleave([self.prior_packet(lane, tile, centre) for lane in lanes], PRI_TLAST)
        return Packets(lr, win, pri)

    # WRITE-BACK
    def write_back(self, fused, centre):
        """Store every fused tile where its prior came from; cells outside the plane are dropped."""
        expected = self.lanes * self.blocks * 128
        if len(fused) != expected:
            raise ValueError(f"fused stream has {len(fused)} beats, expected {expected}")
        height, width = self.history_value.shape
        for tile in range(self.blocks):
            for lane in range(self.lanes):
                cells = self.tile_cells(lane, tile, centre)
                for beat_index, positions in enumerate(cells):
                    beat = fused[(tile * 128 + beat_index) * self.lanes + lane]
                    for index, (x, y) in enumerate(positions):
                        word = (beat >> (CELL_BITS * index)) & ((1 << CELL_BITS) - 1)
                        if 0 <= x < width and 0 <= y < height:
                            self.history_value[y, x] = word & 0x3FF
                            self.history_weight[y, x] = (word >> 10) & 0xFF
