#!/usr/bin/env python3
# Neighbour path unit cases from the reference model

import argparse
import os
import subprocess
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import imd_model as model  # noqa: E402

COMMAND_CTU = 1
COMMAND_GATHER = 2
COMMAND_BEAT = 3
COMMAND_WAIT = 4
COMMAND_END = 5
COMMAND_RESET = 6
COMMAND_FINISH = 15

SCRIPT_BITS = 256
EXPECT_BITS = 2048

# pictures of each case: (width, height, lambda)
CASES = {
    "edges": [(136, 120, 300)],
    "pictures": [(64, 72, 17), (200, 64, 4000)],
    "single": [(64, 64, 100)],
    "reset": [(128, 64, 50), (72, 64, 60)],
    "chase": [(136, 120, 300)],
}

# cases that gather a shape's next block right after the return it waits on
CHASE = {"chase"}

# a core reset after this many gathers of the named picture's second CTU
RESET_CUT = {"reset": (0, 300)}


def pack_samples(samples):
    word = 0
    for sample in reversed([int(value) for value in samples]):
        word = (word << 10) | sample
    return word


def tile_word(block, tx, ty):
    return pack_samples(block[4 * ty:4 * ty + 4, 4 * tx:4 * tx + 4].reshape(16))


def block_id(tag, shape, bx, by):
    # block_id_t packs tag, shape, bx, by from the top bit down
    return (tag << 12) | (shape << 8) | (bx << 4) | by


class Writer:

    def __init__(self):
        self.script = []
        self.expect = []
        self.gathers = 0
        self.beats = 0

    def line(self, command, value):
        self.script.append((command << (SCRIPT_BITS - 4)) | value)

    def ctu(self, width, height, lam, ctu_x, ctu_y, picture_start, tag):
        cfg = ((width << 43) | (height << 30) | (lam << 14) | (ctu_x << 8)
               | (ctu_y << 1) | picture_start)
        self.line(COMMAND_CTU, cfg | (tag << 64))

    def gather(self, tag, shape, bx, by, last, expect):
        # Slot 0 alone holds the arrays of shapes 0, 2 and 3, slot 2 only those
        # of shapes 9 to 13, and only slots 0 and 1 hold chroma arrays.
        chroma = 1 if model.shape_has_chroma(shape) else 0
        if shape in (0, 2, 3):
            slot = 0
        elif shape <= 8:
            slot = self.gathers % 2
        else:
            slot = self.gathers % 3
        self.gathers += 1
        fields = (block_id(tag, shape, bx, by) | (slot << 20) | (last << 24)
                  | (chroma << 28))
        self.line(COMMAND_GATHER, fields)
        ref, dc, cb, cb_dc, cr, cr_dc, left, above = expect
        word = (fields | (left << 32) | (above << 40) | (pack_samples(ref) << 60)
                | (dc << 1030) | (pack_samples(cb) << 1040) | (cb_dc << 1530)
                | (pack_samples(cr) << 1540) | (cr_dc << 2030))
        self.expect.append(word)

    def beat(self, info, data, last, drop):
        self.beats += 1
        self.line(COMMAND_BEAT, data | (info << 160) | (last << 196) | (drop << 200))

    def wait(self, shape, bx, by):
        self.line(COMMAND_WAIT, (shape << 8) | (bx << 4) | by)

    def end(self):
        self.line(COMMAND_END, 0)

    def reset(self):
        self.line(COMMAND_RESET, self.gathers)

    def save(self, folder):
        os.makedirs(folder, exist_ok=True)
        self.line(COMMAND_FINISH, 0)
        with open(os.path.join(folder, "script.hex"), "w") as handle:
            for word in self.script:
                handle.write(format(word, "0{}x".format(SCRIPT_BITS // 4)) + "\n")
        with open(os.path.join(folder, "expect.hex"), "w") as handle:
            for word in self.expect:
                handle.write(format(word, "0{}x".format(EXPECT_BITS // 4)) + "\n")
        with open(os.path.join(folder, "counts.hex"), "w") as handle:
            handle.write("{:08x}\n{:08x}\n".format(len(self.script), len(self.expect)))


def padded(ref, length):
    out = np.zeros(length, dtype=np.int64)
    out[:len(ref)] = ref
    return out


def expected_slot(state, shape, ctu_top, x0, y0):
    log2w, log2h = model.SHAPES[shape]
    width, height = model.shape_size(shape)
    ref, dc = state.reference(shape, ctu_top, x0, y0, log2w, log2h)
    cb = np.zeros(model.CREF_LEN, dtype=np.int64)
    cr = np.zeros(model.CREF_LEN, dtype=np.int64)
    cb_dc = 0
    cr_dc = 0
    if model.shape_has_chroma(shape):
        cb, cb_dc = state.reference(shape, ctu_top, x0 // 2, y0 // 2, log2w - 1, log2h - 1, 0)
        cr, cr_dc = state.reference(shape, ctu_top, x0 // 2, y0 // 2, log2w - 1, log2h - 1, 1)
    left = state.neighbour_mode(shape, x0 - 1, y0 + height - 1, ctu_top)
    above = state.neighbour_mode(shape, x0 + width - 1, y0 - 1, ctu_top)
    return (padded(ref, model.REF_LEN), int(dc), padded(cb, model.CREF_LEN), int(cb_dc),
            padded(cr, model.CREF_LEN), int(cr_dc), left, above)


def reconstruct(writer, rng, state, tag, shape, ctu_left, ctu_top, bx, by, drop):
    log2w, log2h = model.SHAPES[shape]
    width, height = model.shape_size(shape)
    x0 = ctu_left + 4 * bx
    y0 = ctu_top + 4 * by
    mode = int(rng.choice(model.CANDIDATE_MODES))
    rank = int(rng.integers(3))
    luma = rng.integers(0, 1024, (height, width))
    planes = [luma]
    if model.shape_has_chroma(shape):
        planes.append(rng.integers(0, 1024, (height // 2, width // 2)))
        planes.append(rng.integers(0, 1024, (height // 2, width // 2)))
    beats = []
    for component, plane in enumerate(planes):
        rows, columns = plane.shape
        for ty in range(rows // 4):
            for tx in range(columns // 4):
                tile = ty * (columns // 4) + tx
                info = model.beat_info(tag, shape, bx, by, component, tile, rank, mode)
                beats.append((info, tile_word(plane, tx, ty)))
    for number, (info, data) in enumerate(beats):
        writer.beat(info, data, 1 if number == len(beats) - 1 else 0, drop)
    if drop:
        return

    # the model's picture takes the returned samples
    state.luma[shape, y0:y0 + height, x0:x0 + width] = luma
    if len(planes) == 3:
        for plane in range(2):
            state.chroma[shape, plane, y0 // 2:(y0 + height) // 2,
                         x0 // 2:(x0 + width) // 2] = planes[plane + 1]
    state.done[shape, y0 >> 2:(y0 + height) >> 2, x0 >> 2:(x0 + width) >> 2] = True
    state.modes[shape, y0 >> 2:(y0 + height) >> 2, x0 >> 2:(x0 + width) >> 2] = mode


def run_ctu(writer, rng, state, tag, ctu_x, ctu_y, cut=None, chase=False):
    ctu_left = ctu_x * model.CTU_SIZE
    ctu_top = ctu_y * model.CTU_SIZE
    pending = {}
    for shape in range(model.NUM_SHAPES):
        width, height = model.shape_size(shape)
        pending[shape] = [(x, y) for x, y in model.block_order(shape)
                          if ctu_left + x + width <= state.width
                          and ctu_top + y + height <= state.height]
    total = sum(len(blocks) for blocks in pending.values())
    gathered = 0
    outstanding = {}
    unconfirmed = {}
    returned = None
    while gathered < total or outstanding:
        if cut is not None and gathered == cut:
            writer.reset()
            return gathered
        gather_shapes = [shape for shape in pending if pending[shape] and shape not in outstanding]
        return_shapes = list(outstanding)

        # now and then a block of another CTU, which must be dropped
        if rng.random() < 0.01:
            shape = int(rng.integers(model.NUM_SHAPES))
            reconstruct(writer, rng, state, (tag + 1) & 63, shape, ctu_left, ctu_top, 0, 0, 1)
            continue

        follow = chase and returned in gather_shapes
        gather = gather_shapes and (not return_shapes or len(outstanding) < 4 and rng.random() < 0.6)
        if follow or gather:
            shape = returned if follow else int(rng.choice(gather_shapes))
            returned = None
            if shape in unconfirmed:
                writer.wait(shape, *unconfirmed.pop(shape))
            x, y = pending[shape].pop(0)
            gathered += 1
            expect = expected_slot(state, shape, ctu_top, ctu_left + x, ctu_top + y)
            writer.gather(tag, shape, x >> 2, y >> 2, 1 if gathered == total else 0, expect)
            outstanding[shape] = (x >> 2, y >> 2)
        else:
            shape = int(rng.choice(return_shapes))
            bx, by = outstanding.pop(shape)
            reconstruct(writer, rng, state, tag, shape, ctu_left, ctu_top, bx, by, 0)
            unconfirmed[shape] = (bx, by)
            returned = shape
    for shape, (bx, by) in unconfirmed.items():
        writer.wait(shape, bx, by)
    writer.end()
    return total


def geometric(line):
    # keep vectors whose availability a block's position can give
    word = int(line, 16)
    log2w = (word >> 984) & 7
    log2h = (word >> 981) & 7
    left_bits = (word >> 1004) & 0xFFFF
    top_bits = (word >> 988) & 0xFFFF
    corner = (word >> 987) & 1
    left_groups = [(left_bits >> j) & 1 for j in range(2 << log2h >> 2)]
    top_groups = [(top_bits >> j) & 1 for j in range(2 << log2w >> 2)]
    half_left = len(left_groups) // 2
    half_top = len(top_groups) // 2
    left = set(left_groups[:half_left])
    below = set(left_groups[half_left:])
    above = set(top_groups[:half_top])
    right = top_groups[half_top:]
    if len(left) != 1 or len(below) != 1 or len(above) != 1:
        return False
    left_ok, below_ok, above_ok = left.pop(), below.pop(), above.pop()
    count = sum(right)
    if right != [1] * count + [0] * (len(right) - count):
        return False
    return (below_ok <= left_ok and corner == (left_ok & above_ok)
            and (count == 0 or above_ok))


def builder_vectors(folder, count, seed):
    os.makedirs(folder, exist_ok=True)
    subprocess.run([sys.executable, os.path.join(ROOT, "model", "vectors.py"), "builder",
                    str(count), str(seed), folder], check=True, stdout=subprocess.DEVNULL)
    with open(os.path.join(folder, "builder.hex")) as handle:
        lines = [line.strip() for line in handle
                 if line.strip() and not line.startswith("//") and set(line.strip()) != {"f"}]
    kept = [line for line in lines if geometric(line)]
    with open(os.path.join(folder, "geometric.hex"), "w") as handle:
        handle.write("\n".join(kept) + "\n")
    with open(os.path.join(folder, "counts.hex"), "w") as handle:
        handle.write("{:08x}\n".format(len(kept)))
    print("  {} of {} builder vectors have a geometric availability".format(len(kept), len(lines)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case", choices=sorted(CASES) + ["builder"])
    parser.add_argument("folder")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    if arguments.case == "builder":
        builder_vectors(arguments.folder, 20000, arguments.seed)
        return

    rng = np.random.default_rng(arguments.seed)
    writer = Writer()
    count = 0
    cut_picture, cut_blocks = RESET_CUT.get(arguments.case, (None, None))
    for number, (width, height, lam) in enumerate(CASES[arguments.case]):
        state = model.PictureState(width, height)
        ctus_x = -(-width // model.CTU_SIZE)
        ctus_y = -(-height // model.CTU_SIZE)
        for ctu_y in range(ctus_y):
            for ctu_x in range(ctus_x):
                tag = model.ctu_tag(count)
                writer.ctu(width, height, lam, ctu_x, ctu_y,
                           1 if ctu_x == 0 and ctu_y == 0 else 0, tag)
                cut = cut_blocks if number == cut_picture and ctu_x == 1 else None
                blocks = run_ctu(writer, rng, state, tag, ctu_x, ctu_y, cut, arguments.case in CHASE)
                print("  picture {} CTU ({}, {}): {} blocks".format(number, ctu_x, ctu_y, blocks),
                      flush=True)
                count += 1
                if cut is not None:
                    break
            if cut_picture == number:
                break
    writer.save(arguments.folder)
    print("  {} script lines, {} gathers, {} beats".format(len(writer.script), writer.gathers,
                                                          writer.beats))


if __name__ == "__main__":
    main()
