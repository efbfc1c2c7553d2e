#!/usr/bin/env python3
# Top-level bench cases, written to tests/cases

import os
import sys
import time

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "model"))

import imd_model as model  # noqa: E402

CASES = os.path.join(HERE, "cases")
END_BEAT = "f" * 42


# Synthetic pictures

def padded(width, height):
    return -(-width // 64) * 64, -(-height // 64) * 64


def gradient(width, height, rng):
    y, x = np.mgrid[0:height, 0:width]
    slope_x, slope_y = rng.uniform(-6, 6, 2)
    base = rng.uniform(300, 700)
    grain = rng.integers(-6, 7, (height, width))
    return np.clip(base + slope_x * (x % 128) + slope_y * (y % 128) + grain,
                   0, 1023).astype(np.int64)


def noise(width, height, rng):
    return rng.integers(0, 1024, (height, width))


def edges(width, height, rng):
    picture = np.full((height, width), rng.integers(100, 900))
    y, x = np.mgrid[0:height, 0:width]
    for _ in range(max(4, width * height // 1500)):
        level = rng.integers(0, 1024)
        if rng.random() < 0.5:
            left, top = rng.integers(0, width), rng.integers(0, height)
            size_x, size_y = rng.integers(4, 40, 2)
            mask = ((x >= left) & (x < left + size_x)
                    & (y >= top) & (y < top + size_y))
        else:
            cx, cy = rng.uniform(0, width), rng.uniform(0, height)
            radius = rng.uniform(4, 24)
            mask = (x - cx) ** 2 + (y - cy) ** 2 < radius ** 2
        picture[mask] = level
    return np.clip(picture + rng.integers(-3, 4, (height, width)), 0, 1023)


def texture(length, rng):
    # smooth random profile along one axis, period of a few samples
    knots = rng.uniform(150, 870, length // 4 + 4)
    position = np.arange(length) / 4.0
    whole = position.astype(int)
    fraction = position - whole
    return knots[whole] * (1 - fraction) + knots[whole + 1] * fraction


def directional(width, height, rng, region=16):
    picture = np.zeros((height, width), dtype=np.int64)
    modes = list(model.CANDIDATE_MODES)
    order = []
    for top in range(0, height, region):
        for left in range(0, width, region):
            if not order:
                order = list(rng.permutation(modes))
            mode = int(order.pop())
            y, x = np.mgrid[0:region, 0:region]
            if mode == 0:
                values = (rng.uniform(200, 800) + rng.uniform(-12, 12) * x
                          + rng.uniform(-12, 12) * y)
            elif mode == 1:
                values = np.full((region, region), rng.uniform(100, 900))
            else:
                # constant along the mode's direction
                angle = model.intra_pred_angle(mode) / 32.0
                if mode >= 34:
                    offset = x - (y + 1) * angle
                else:
                    offset = y - (x + 1) * angle
                profile = texture(4 * region + 80, rng)
                values = np.interp(offset + 2 * region + 20,
                                   np.arange(profile.size), profile)
            picture[top:top + region, left:left + region] = np.round(values)
    return np.clip(picture + rng.integers(-2, 3, (height, width)), 0, 1023)


def mixed(width, height, rng):
    makers = (gradient, edges, directional, noise)
    picture = np.zeros((height, width), dtype=np.int64)
    for number, left in enumerate(range(0, width, 64)):
        maker = makers[number % len(makers)]
        picture[:, left:left + 64] = maker(64, height, rng)
    return picture


# Streams

class Stream:

    def __init__(self):
        self.beats = []
        self.ctu_count = 0
        self.pictures = []

    def picture(self, width, height, lam, maker, rng, ctus=None,
                lambdas=None):
        full_width, full_height = padded(width, height)
        columns = full_width // 64
        if ctus is None:
            ctus = columns * (full_height // 64)

        # draw only the CTUs that the stream carries
        drawn_width = min(full_width, 64 * ctus)
        drawn_height = 64 * -(-ctus // columns)
        picture = maker(drawn_width, drawn_height, rng)
        self.pictures.append(len(self.beats))
        self.beats.append(model.config_beat(width, height, lam, True))
        for number in range(ctus):
            if lambdas and number in lambdas:
                self.beats.append(model.config_beat(0, 0, lambdas[number],
                                                    False))
            self.beats.extend(model.ctu_beats(picture, number % columns,
                                              number // columns))
            self.ctu_count += 1

    def insert(self, position, beat):
        self.beats.insert(position, beat)


def beat_line(beat):
    tuser, last, data = beat
    return format((tuser << 164) | (last << 160) | data, "042x")


def write_case(name, stream, checked_picture, resets, note, extra=None):
    folder = os.path.join(CASES, name)
    os.makedirs(folder, exist_ok=True)
    start = time.time()

    # Model the checked part from its picture start on. Its tags count from 0,
    # and the bench adds the first tag that it sees after the last reset.
    first_beat = stream.pictures[checked_picture]
    first_ctu = sum(1 for beat in stream.beats[:first_beat]
                    if beat[0] == model.TUSER_TILE) // model.CTU_TILES
    records, ctus = model.run_picture_stream(
        stream.beats[first_beat:], first_tag=0,
        progress=lambda number, x, y, blocks: print(
            "  {}: CTU {} at ({}, {}), {} blocks".format(name, number, x, y,
                                                         blocks), flush=True))

    with open(os.path.join(folder, "stream.hex"), "w") as handle:
        for beat in stream.beats:
            handle.write(beat_line(beat) + "\n")
        handle.write(END_BEAT + "\n")
    # the bench takes the original tiles from the stream itself
    stale = os.path.join(folder, "orig.hex")
    if os.path.exists(stale):
        os.remove(stale)
    with open(os.path.join(folder, "expect.hex"), "w") as handle:
        for record in records:
            handle.write(format(model.expect_word(record), "042x") + "\n")
        handle.write(END_BEAT + "\n")
    meta = (len(stream.beats), len(records), stream.ctu_count, 0,
            first_ctu, resets, first_beat)
    with open(os.path.join(folder, "meta.hex"), "w") as handle:
        for word in meta:
            handle.write(format(word, "08x") + "\n")
    with open(os.path.join(folder, "README"), "w") as handle:
        handle.write("Generated by tests/gen_cases.py; regenerate with "
                     "`python3 tests/gen_cases.py {}` from the project "
                     "root.\n".format(name))
        handle.write(note + "\n")
    for file_name, lines in (extra or {}).items():
        with open(os.path.join(folder, file_name), "w") as handle:
            handle.write("".join(line + "\n" for line in lines))

    winners = len({record["modes"][0] for record in records})
    print("{}: {} beats, {} CTUs, {} blocks checked, {} modes win a block, "
          "{:.1f} s".format(name, len(stream.beats), stream.ctu_count,
                            len(records), winners, time.time() - start),
          flush=True)
    return records


# Runs of the test plan

def run_workload(rng):
    stream = Stream()
    stream.picture(128, 64, 400, mixed, rng)
    return stream, 0, 0, ("Two CTUs of one 128x64 picture (gradient "
                             "and edges).")


def run_stalls(rng):
    stream = Stream()
    stream.picture(32, 32, 250, edges, rng)
    return stream, 0, 0, "One CTU of a 32x32 picture of edges."


def run_domain_resets(rng):
    # the last reset comes after the core has returned the first bank
    stream = Stream()
    stream.picture(128, 64, 300, noise, rng)
    stream.picture(128, 64, 320, noise, rng)
    stream.picture(128, 8, 350, noise, rng)
    stream.picture(32, 16, 500, noise, rng)
    return stream, 3, 3, (
        "Picture 0 (128x64) is cut by a core reset while the core works on "
        "its first CTU, picture 1 (128x64) by a fabric reset at the same "
        "point, and picture 2 (128x8) by a fabric reset after the core has "
        "finished its first CTU and returned the bank; picture 3 (32x16, "
        "noise) is checked.")


def run_reset_phases(rng):
    stream = Stream()
    for number in range(6):
        stream.picture(64, 64, 300 + 50 * number, noise, rng)
    stream.picture(32, 32, 500, mixed, rng)
    return stream, 6, 6, (
        "Pictures 0 to 5 (64x64) are each cut by one reset; picture 6 "
        "(32x32) is checked.")


def run_edges(rng):
    stream = Stream()
    stream.picture(24, 112, 350, mixed, rng)
    return stream, 0, 0, ("One 24x112 picture, two CTUs: a right edge "
                             "inside the CTU and a last row of 48 lines.")


def run_bottom_1080(rng):
    stream = Stream()
    stream.picture(16, 120, 350, mixed, rng)
    return stream, 0, 0, ("One 16x120 picture, two CTUs, the second "
                             "with the 56 lines of a 1080 picture's last row.")


def run_two_pictures(rng):
    stream = Stream()
    stream.picture(72, 32, 200, gradient, rng, lambdas={1: 600})
    stream.picture(8, 32, 1500, edges, rng)

    # Work from the end of the stream, so that earlier positions stay put.
    # Inside the CTU of picture 1, a configuration beat, a reserved beat and
    # a picture start are all dropped.
    first_tile = stream.pictures[1] + 1
    stream.insert(first_tile + 220, model.config_beat(16, 16, 3000, True))
    stream.insert(first_tile + 180, (model.TUSER_RESERVED, 0, 0x5A5A))
    stream.insert(first_tile + 100, model.config_beat(0, 0, 7, False))

    # a reserved beat between the pictures
    stream.insert(stream.pictures[1], (model.TUSER_RESERVED, 0, 0x1234))

    # Two lambda changes before the second CTU of picture 0, the last one
    # standing. Its width and height fields must be ignored.
    second_ctu = stream.pictures[0] + 2 + model.CTU_TILES
    stream.insert(second_ctu, model.config_beat(4000, 16, 900, False))

    # tlast is not checked: move it from the 256th tile to the 100th
    for number in (1 + 99, 1 + 255):
        tuser, last, data = stream.beats[number]
        stream.beats[number] = (tuser, 1 - last, data)
    return stream, 0, 0, (
        "Picture 0 (72x32) with lambda 200, then 600 and 900 before its "
        "second CTU, the last one with width and height fields that are "
        "ignored, and tlast on the 100th tile of its first CTU in place of "
        "the 256th; a reserved beat between the pictures; picture 1 (8x32) "
        "with lambda 1500 and, inside its CTU, a configuration beat, a "
        "reserved beat and a picture start, all dropped.")


def run_wide(rng):
    stream = Stream()
    stream.picture(4096, 8, 400, mixed, rng, ctus=2)
    return stream, 0, 0, ("The first two CTUs of a 4096x8 picture; "
                             "the stream ends there.")


def run_narrow(rng):
    stream = Stream()

    # A lower CTU of 32 lines has seven blocks with a 32-sample side, each of
    # which writes three frontier words, not two. The 4x4 row words of the
    # 128x8 picture then land on the other pair of write queue entries, and
    # each is read back before the entry of its older copy is reused.
    stream.picture(16, 96, 300, mixed, rng)
    stream.picture(128, 8, 300, edges, rng)
    return stream, 0, 0, ("A 16x96 picture, one CTU below the other, the "
                             "lower one 32 lines high, then a 128x8 picture, "
                             "two CTUs each.")


def run_directional(rng):
    stream = Stream()
    stream.picture(64, 32, 24, lambda width, height, rng: directional(width, height, rng, region=8), rng)
    return stream, 0, 0, ("One CTU of a 64x32 picture of regions drawn "
                             "along the directions of the candidate modes.")


def run_late_return(rng):
    # One stream serves all three orders, which the bench picks by seed. With
    # two resets it skips the 8x8 pictures.
    stream = Stream()
    first = mixed(128, 64, rng)
    stream.picture(72, 8, 400, lambda width, height, rng: first, rng)
    for _ in range(3):
        stream.picture(8, 8, 300, noise, rng)
    stream.picture(72, 8, 400, lambda width, height, rng: first, rng)
    return stream, 4, 0, (
        "Picture 0 (72x8, two CTUs) is cut by resets while the return of its "
        "4x4 block at (52,4) is held back. Pictures 1 to 3 (8x8) follow the "
        "first three of four resets in seed 3. Picture 4 repeats picture 0 and "
        "is checked while the held return arrives.")


def run_held_beats(rng):
    stream = Stream()
    for number in range(5):
        stream.picture(64, 8, 300 + 50 * number, mixed, rng)
    return stream, 4, 4, (
        "Pictures 0 to 3 (64x8) are each cut by a fabric reset while a "
        "prediction beat and a rank beat wait; picture 4 (64x8) is checked.")


# Neighbour loop cases

# block steps of the neighbours that a block waits on, and the window of the
# scheduler's last issued blocks
WAIT_STEPS = ((-1, 0), (-1, 1), (0, -1), (1, -1), (-1, -1))
WINDOW = 8
NEIGHBOURS = {"left": (-1, 0), "above": (0, -1), "above-right": (1, -1),
              "below-left": (-1, 1)}
NEIGHBOUR_CODES = ("left", "above", "above-right", "below-left")

# One CTU of 64x40 is the smallest picture in which every neighbour of the
# list arises on a shape with a 32-sample side. Each case names its held
# block, and cases of one shape go in z-scan order. The held blocks lie late
# in z-scan order, so that few blocks of their shape wait behind them.
LOOP_PICTURE = (64, 40)
LOOP_CASES = (
    ("left", 13, 48, 32),
    ("above-right", 13, 52, 32),
    ("below-left", 13, 52, 36),
    ("above", 11, 56, 32),
    ("left", 0, 32, 0),
    ("above", 4, 32, 32),
    ("below-left", 2, 0, 24),
    ("above-right", 2, 32, 24),
)


def waits_on(shape, order, number, inside):
    # A block outside the picture is stepped over once the block eight
    # places back is done; one inside also waits on its neighbours.
    width, height = model.shape_size(shape)
    waits = {number - WINDOW} if number >= WINDOW else set()
    if inside:
        x, y = order[number]
        for dx, dy in WAIT_STEPS:
            neighbour = (x + dx * width, y + dy * height)
            if neighbour in order and order.index(neighbour) < number:
                waits.add(order.index(neighbour))
    return waits


def scheduler_walk(shape, width, height, held):
    # blocks of one shape issued while the held blocks are not returned
    size_x, size_y = model.shape_size(shape)
    order = model.block_order(shape)
    done = [False] * len(order)
    issued = []
    for number, (x, y) in enumerate(order):
        inside = x + size_x <= width and y + size_y <= height
        if not all(done[other] for other in
                   waits_on(shape, order, number, inside)):
            return issued, number, done
        if inside:
            issued.append((x, y))
        done[number] = (x, y) not in held
    return issued, None, done


def loop_cases(width, height):
    lines = []
    rows = []
    for case, (neighbour, shape, x, y) in enumerate(LOOP_CASES):
        held = {(s, hx, hy) for _, s, hx, hy in LOOP_CASES[case:]}
        ranked = 0
        for other in range(model.NUM_SHAPES):
            shape_held = {(hx, hy) for s, hx, hy in held if s == other}
            issued, stop, done = scheduler_walk(other, width, height,
                                                shape_held)
            ranked += len(issued)
            if other == shape:
                order = model.block_order(shape)
                stopped = stop
                shape_issued = issued
                shape_done = done

        # the walk must stop at a block inside the picture that waits on
        # the held block alone, as the case's neighbour
        size_x, size_y = model.shape_size(shape)
        assert (x, y) in shape_issued, "case {}: held block not issued".format(
            case)
        assert stopped is not None, "case {}: nothing waits".format(case)
        dx, dy = NEIGHBOURS[neighbour]
        waiting = order[stopped]
        assert waiting == (x - dx * size_x, y - dy * size_y), (
            "case {}: {} waits first".format(case, waiting))
        assert (waiting[0] + size_x <= width
                and waiting[1] + size_y <= height)
        for other in waits_on(shape, order, stopped, True):
            assert shape_done[other] or order[other] == (x, y)

        tag = model.ctu_tag(0)
        word = (model.block_info(tag, shape, x >> 2, y >> 2)
                | (model.block_info(tag, shape, waiting[0] >> 2,
                                    waiting[1] >> 2) << 18)
                | (NEIGHBOUR_CODES.index(neighbour) << 36)
                | (ranked << 40))
        lines.append(format(word, "016x"))
        rows.append((case, neighbour, shape, (x, y), waiting, ranked))
    lines.append("f" * 16)
    return lines, rows


def run_neighbour_loop(rng):
    width, height = LOOP_PICTURE
    stream = Stream()
    stream.picture(width, height, 400, edges, rng)
    lines, rows = loop_cases(width, height)
    for case, neighbour, shape, held, waiting, ranked in rows:
        print("  neighbour_loop: case {}, {} on {}x{}: {} waits on {}, {} "
              "blocks ranked before the return".format(
                  case, neighbour, *model.shape_size(shape), waiting, held,
                  ranked), flush=True)
    return stream, 0, 0, (
        "One CTU of a 64x40 picture of edges; loop.hex holds the neighbour "
        "loop cases."), {"loop.hex": lines}


RUNS = {
    "workload": run_workload,
    "stalls": run_stalls,
    "domain_resets": run_domain_resets,
    "reset_phases": run_reset_phases,
    "edges": run_edges,
    "bottom_1080": run_bottom_1080,
    "two_pictures": run_two_pictures,
    "wide": run_wide,
    "narrow": run_narrow,
    "directional": run_directional,
    "neighbour_loop": run_neighbour_loop,
    "late_return": run_late_return,
    "held_beats": run_held_beats,
}


def main(argv):
    names = argv[1:] or list(RUNS)
    unknown = [name for name in names if name not in RUNS]
    if unknown:
        print("unknown run: {}; runs are {}".format(" ".join(unknown),
                                                    " ".join(RUNS)))
        return 2
    start = time.time()
    for name in names:
        # seed each run by its name so one run regenerates alone
        seed = sum(ord(char) * 31 ** number for number, char in enumerate(name))
        rng = np.random.default_rng(seed % (1 << 32))
        stream, checked, resets, note, *extra = RUNS[name](rng)
        write_case(name, stream, checked, resets, note, *extra)
    print("{} runs written to {} in {:.1f} s".format(len(names), CASES,
                                                    time.time() - start))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
