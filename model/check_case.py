import argparse
import sys
from pathlib import Path

from block import BlockModel
from casefile import STREAM_BITS, frame_beats, read_config, read_hex

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"


def describe(lanes, configs, index):
    """Name the frame, tile, lane and cells of a beat of the fused stream."""
    for frame, config in enumerate(configs, 1):
        count = frame_beats(lanes, config)["fus"]
        if index < count:
            tile, rest = divmod(index, 128 * lanes)
            beat, lane = divmod(rest, lanes)
            band, pair = divmod(beat, 16)
            return f"frame {frame} lane {lane} tile {tile} beat {beat} (band {band}, columns {2 * pair} and {2 * pair + 1})"
        index -= count
    return "beyond the last frame"


def check(folder, fused_path=None, centre_path=None, limit=8):
    folder = Path(folder)
    lanes, configs, beats = read_config(folder)
    streams = {name: read_hex(folder / f"{name}.hex", bits) for name, bits in STREAM_BITS.items()}
    for name, count in beats.items():
        if len(streams[name]) != count:
            raise ValueError(f"{name}.hex has {len(streams[name])} beats, config.txt says {count}")
    expected_fused = streams["fus"] if fused_path is None else read_hex(fused_path, STREAM_BITS["fus"])
    expected_centre = read_hex(centre_path or folder / "centre.hex", 32)

    # BLOCK SIDE FROM THE INPUT STREAMS ALONE
    block = BlockModel(lanes)
    offsets = {"lr": 0, "win": 0, "pri": 0}
    fused = []
    centres = []
    for config in configs:
        counts = frame_beats(lanes, config)
        frame_streams = {}
        for name in offsets:
            frame_streams[name] = streams[name][offsets[name]:offsets[name] + counts[name]]
            offsets[name] += counts[name]
        result = block.run_frame(config, frame_streams["lr"], frame_streams["win"], frame_streams["pri"])
        fused += result.fused
        centres.append(result.centre_word)
    for name, offset in offsets.items():
        if offset != len(streams[name]):
            raise ValueError(f"{name}.hex has {len(streams[name]) - offset} beats beyond the last frame")

    # COMPARE
    problems = []
    if block.error:
        problems.append(f"input streams set ERROR bits {block.error:#x}")
    if len(fused) != len(expected_fused):
        problems.append(f"fused stream has {len(expected_fused)} beats, the model gives {len(fused)}")
    mismatches = [index for index, (got, want) in enumerate(zip(expected_fused, fused)) if got != want]
    for index in mismatches[:limit]:
        problems.append(f"fused beat {index}, {describe(lanes, configs, index)}: "
                        f"{expected_fused[index]:037x}, model {fused[index]:037x}")
    if len(mismatches) > limit:
        problems.append(f"{len(mismatches) - limit} more fused beats differ")
    for frame, (got, want) in enumerate(zip(expected_centre, centres), 1):
        if got != want:
            problems.append(f"centre of frame {frame}: {got:08x}, model {want:08x}")
    if len(expected_centre) != len(centres):
        problems.append(f"centre file has {len(expected_centre)} words for {len(centres)} frames")
    return problems


def main():
    parser = argparse.ArgumentParser(description="Check a case folder, or a fused dump, against the block model.")
    parser.add_argument("folders", nargs="*", type=Path, help="case folders (default: every case)")
    parser.add_argument("--fused", type=Path, help="fused beats to check in place of the case's fus.hex")
    parser.add_argument("--centre", type=Path, help="centre words to check in place of the case's centre.hex")
    arguments = parser.parse_args()
    folders = arguments.folders or sorted(path.parent for path in CASES.rglob("config.txt"))
    if not folders:
        print(f"FAIL no cases in {CASES}")
        return 1
    failed = 0
    for folder in folders:
        try:
            problems = check(folder, arguments.fused, arguments.centre)
        except (OSError, KeyError, ValueError) as error:
            problems = [f"cannot check: {error}"]
        print(f"{'FAIL' if problems else 'PASS'} {folder}")
        for problem in problems:
            print("  " + problem)
        failed += bool(problems)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
