# Lampanga-IMD reference model

import functools

import numpy as np

SAMPLE_BITS = 10
SAMPLE_MAX = (1 << SAMPLE_BITS) - 1
SAMPLE_MID = 1 << (SAMPLE_BITS - 1)
COST_MAX = (1 << 25) - 1
REF_LEN = 97
CREF_LEN = 49
CTU_SIZE = 64
CTU_TILES = 256

CANDIDATE_MODES = (0, 1, 2, 3, 10, 17, 18, 19, 33, 34, 35, 36, 37, 38, 39,
                   42, 43, 46, 49, 50, 51, 54, 56, 58, 64, 65)
NUM_CANDIDATES = len(CANDIDATE_MODES)

# log2 width and height of each shape index
SHAPES = ((4, 5), (4, 4), (5, 3), (3, 5), (5, 2), (2, 5), (4, 3),
          (3, 4), (3, 3), (4, 2), (2, 4), (3, 2), (2, 3), (2, 2))
NUM_SHAPES = len(SHAPES)
ABOVE_LINE_SHAPE = 8


def shape_has_chroma(shape):
    return min(SHAPES[shape]) >= 3


def shape_size(shape):
    log2w, log2h = SHAPES[shape]
    return 1 << log2w, 1 << log2h


# Angular tables

ANGLE_STEPS = (0, 1, 2, 3, 4, 6, 8, 10, 12, 14, 16, 18, 20, 23, 26, 29, 32,
               35, 39, 45, 51, 57, 64, 73, 86, 102, 128, 171, 256, 341, 512)

CUBIC_FILTER = np.array((
    (0, 64, 0, 0), (-1, 63, 2, 0), (-2, 62, 4, 0), (-2, 60, 7, -1),
    (-2, 58, 10, -2), (-3, 57, 12, -2), (-4, 56, 14, -2), (-4, 55, 15, -2),
    (-4, 54, 16, -2), (-5, 53, 18, -2), (-6, 52, 20, -2), (-6, 49, 24, -3),
    (-6, 46, 28, -4), (-5, 44, 29, -4), (-4, 42, 30, -4), (-4, 39, 33, -4),
    (-4, 36, 36, -4), (-4, 33, 39, -4), (-4, 30, 42, -4), (-4, 29, 44, -5),
    (-4, 28, 46, -6), (-3, 24, 49, -6), (-2, 20, 52, -6), (-2, 18, 53, -5),
    (-2, 16, 54, -4), (-2, 15, 55, -4), (-2, 14, 56, -4), (-2, 12, 57, -3),
    (-2, 10, 58, -2), (-1, 7, 60, -2), (0, 4, 62, -2), (0, 2, 63, -1)),
    dtype=np.int64)

GAUSS_FILTER = np.array([(16 - (p >> 1), 32 - (p >> 1), 16 + (p >> 1), p >> 1)
                         for p in range(32)], dtype=np.int64)

# intraHorVerDistThres by nTbS
DISTANCE_THRESHOLD = {2: 24, 3: 14, 4: 2, 5: 0, 6: 0}

INTEGER_SLOPE_MODES = (0, -14, -12, -10, -6, 2, 34, 66, 72, 76, 78, 80)


def intra_pred_angle(mode):
    if mode <= -1:
        return ANGLE_STEPS[16 - mode]
    if mode <= 18:
        return ANGLE_STEPS[18 - mode]
    if mode <= 34:
        return -ANGLE_STEPS[mode - 18]
    if mode <= 50:
        return -ANGLE_STEPS[50 - mode]
    return ANGLE_STEPS[mode - 50]


def inverse_angle(angle):
    magnitude = int(np.floor(16384 / abs(angle) + 0.5))
    return magnitude if angle > 0 else -magnitude


def wide_angle_mode(mode, log2w, log2h):
    if mode < 2 or log2w == log2h:
        return mode
    ratio = abs(log2w - log2h)
    if log2w > log2h and mode < (8 + 2 * ratio if ratio > 1 else 8):
        return mode + 65
    if log2h > log2w and mode > (60 - 2 * ratio if ratio > 1 else 60):
        return mode - 67
    return mode


# Reference construction

def substitute_reference(samples, available):
    samples = np.asarray(samples, dtype=np.int64)
    available = np.asarray(available, dtype=bool)
    if not available.any():
        return np.full(samples.shape, SAMPLE_MID, dtype=np.int64)

    # carry the last available sample forward in L order
    positions = np.where(available, np.arange(samples.size), -1)
    positions = np.maximum.accumulate(positions)
    positions[positions < 0] = np.argmax(available)
    return samples[positions]


def dc_value(ref, log2w, log2h):
    width = 1 << log2w
    height = 1 << log2h
    top = ref[2 * height + 1:2 * height + 1 + width]
    left = ref[height:2 * height]
    if log2w == log2h:
        return int((top.sum() + left.sum() + width) >> (log2w + 1))
    if log2w > log2h:
        return int((top.sum() + (width >> 1)) >> log2w)
    return int((left.sum() + (height >> 1)) >> log2h)


def build_reference(left, top, corner, left_available, top_available,
                    corner_available, log2w, log2h, chroma):
    width = 1 << log2w
    height = 1 << log2h

    # order as the L array: left bottom to top, corner, top row
    raw = np.concatenate((np.asarray(left[:2 * height])[::-1], [corner],
                          np.asarray(top[:2 * width])))
    available = np.concatenate((np.asarray(left_available[:2 * height])[::-1],
                                [corner_available],
                                np.asarray(top_available[:2 * width])))
    ref = substitute_reference(raw, available)
    dc = dc_value(ref, log2w, log2h)

    padded = np.zeros(CREF_LEN if chroma else REF_LEN, dtype=np.int64)
    padded[:ref.size] = ref
    return padded, dc


def filter_reference(ref):
    smooth = ref.copy()
    smooth[1:-1] = (ref[:-2] + 2 * ref[1:-1] + ref[2:] + 2) >> 2
    return smooth


# Prediction plans

def angular_plan(log2w, log2h, chroma, mode):
    width = 1 << log2w
    height = 1 << log2h
    size = 2 * width + 2 * height + 1
    angle = intra_pred_angle(mode)
    vertical = mode >= 34
    main_side, cross_side = (width, height) if vertical else (height, width)

    # filter choice
    integer_slope = mode in INTEGER_SLOPE_MODES
    filtered = (not chroma) and integer_slope and width * height > 32
    if integer_slope:
        smoothing = False
    else:
        distance = min(abs(mode - 50), abs(mode - 18))
        smoothing = distance > DISTANCE_THRESHOLD[(log2w + log2h) >> 1]

    # main reference positions as L indices, offset by cross_side
    inverse = inverse_angle(angle) if angle < 0 else 0
    main = np.empty(cross_side + 2 * main_side + 4, dtype=np.int64)
    for k in range(-cross_side, 2 * main_side + 4):
        if k < 0:
            step = min((k * inverse + 256) >> 9, cross_side)
            side = 2 * height - step if vertical else 2 * height + step
        elif vertical:
            side = 2 * height + min(k, 2 * width)
        else:
            side = 2 * height - min(k, 2 * height)
        main[k + cross_side] = side

    # taps for every sample
    along = np.arange(main_side)
    across = np.arange(cross_side)
    position = (across + 1) * angle
    whole = position >> 5
    fraction = position & 31
    tap = (along[None, :, None] + whole[:, None, None]
           + np.arange(4)[None, None, :] + cross_side)
    index = main[tap]
    if chroma:
        weight = np.zeros((cross_side, main_side, 4), dtype=np.int64)
        weight[:, :, 1] = (32 - fraction)[:, None]
        weight[:, :, 2] = fraction[:, None]
        offset, shift = 16, 5
    else:
        table = GAUSS_FILTER if smoothing else CUBIC_FILTER
        weight = np.broadcast_to(table[fraction][:, None, :],
                                 (cross_side, main_side, 4)).copy()
        offset, shift = 32, 6

    # rows run across the main side, so transpose horizontal modes
    if not vertical:
        index = index.transpose(1, 0, 2)
        weight = weight.transpose(1, 0, 2)
    if filtered:
        index = index + size
    return index, weight, offset, shift


def planar_plan(log2w, log2h, chroma):
    width = 1 << log2w
    height = 1 << log2h
    size = 2 * width + 2 * height + 1
    y, x = np.meshgrid(np.arange(height), np.arange(width), indexing="ij")
    index = np.stack((2 * height + 1 + x,
                      np.full_like(x, height - 1),
                      2 * height - 1 - y,
                      np.full_like(x, 2 * height + 1 + width)), axis=-1)
    weight = np.stack(((height - 1 - y) << log2w,
                       (y + 1) << log2w,
                       (width - 1 - x) << log2h,
                       (x + 1) << log2h), axis=-1)
    if not chroma and width * height > 32:
        index = index + size
    return index, weight, width * height, log2w + log2h + 1


def pdpc_plan(log2w, log2h, chroma, mode):
    # H.266 8.4.5.2.15 on the L array: per sample the left and top weights,
    # the L indices they read, and whether the reference is taken relative
    # to the corner (modes 18 and 50)
    width = 1 << log2w
    height = 1 << log2h
    size = 2 * width + 2 * height + 1
    corner = 2 * height
    y, x = np.meshgrid(np.arange(height), np.arange(width), indexing="ij")
    left_weight = np.zeros((height, width), dtype=np.int64)
    top_weight = np.zeros((height, width), dtype=np.int64)
    left_index = np.full((height, width), corner, dtype=np.int64)
    top_index = np.full((height, width), corner, dtype=np.int64)
    relative = False
    filtered = False

    if mode in (0, 1, 18, 50):
        scale = (log2w + log2h - 2) >> 2
        left_index = 2 * height - 1 - y
        top_index = 2 * height + 1 + x
        if mode != 50:
            top_weight = 32 >> np.minimum((y << 1) >> scale, 6)
        if mode != 18:
            left_weight = 32 >> np.minimum((x << 1) >> scale, 6)
        relative = mode in (18, 50)
        filtered = mode == 0 and not chroma and width * height > 32
    else:
        replaced = wide_angle_mode(mode, log2w, log2h)
        angle = intra_pred_angle(replaced)
        if angle <= 0:
            return None
        inverse = inverse_angle(angle)
        vertical = replaced > 50
        side = log2h if vertical else log2w
        scale = min(2, side - (int(3 * inverse - 2).bit_length() - 1) + 8)
        if scale < 0:
            return None
        filtered = (replaced in INTEGER_SLOPE_MODES and not chroma
                    and width * height > 32)
        if vertical:
            step = ((x + 1) * inverse + 256) >> 9
            reach = y + step
            used = x < (3 << scale)
            left_weight = np.where(used, 32 >> np.minimum((x << 1) >> scale, 6), 0)
            left_index = np.where(used, 2 * height - 1 - reach, corner)
        else:
            step = ((y + 1) * inverse + 256) >> 9
            reach = x + step
            used = y < (3 << scale)
            top_weight = np.where(used, 32 >> np.minimum((y << 1) >> scale, 6), 0)
            top_index = np.where(used, 2 * height + 1 + reach, corner)
        assert ((left_index >= 0) & (top_index < size)).all(), (log2w, log2h, mode)

    if filtered:
        left_index = left_index + size
        top_index = top_index + size
        corner = corner + size
    return left_weight, left_index, top_weight, top_index, relative, corner


@functools.lru_cache(maxsize=None)
def block_pdpc(log2w, log2h, chroma, modes=CANDIDATE_MODES):
    width = 1 << log2w
    height = 1 << log2h
    count = len(modes)
    left_weight = np.zeros((count, height, width), dtype=np.int64)
    top_weight = np.zeros((count, height, width), dtype=np.int64)
    left_index = np.zeros((count, height, width), dtype=np.int64)
    top_index = np.zeros((count, height, width), dtype=np.int64)
    relative = np.zeros((count, 1, 1), dtype=bool)
    corner = np.zeros((count, 1, 1), dtype=np.int64)
    for slot, mode in enumerate(modes):
        plan = pdpc_plan(log2w, log2h, chroma, mode)
        if plan is None:
            continue
        (left_weight[slot], left_index[slot], top_weight[slot],
         top_index[slot], relative[slot], corner[slot]) = plan
    return left_weight, left_index, top_weight, top_index, relative, corner


def apply_pdpc(prediction, source, log2w, log2h, chroma, modes):
    (left_weight, left_index, top_weight, top_index, relative,
     corner) = block_pdpc(log2w, log2h, bool(chroma), tuple(modes))
    left = source[left_index]
    top = source[top_index]
    shift = np.where(relative, prediction - source[corner], 0)
    total = (left_weight * (left + shift) + top_weight * (top + shift)
             + (64 - left_weight - top_weight) * prediction)
    return np.clip((total + 32) >> 6, 0, SAMPLE_MAX)


@functools.lru_cache(maxsize=None)
def block_plan(log2w, log2h, chroma, modes=CANDIDATE_MODES):
    width = 1 << log2w
    height = 1 << log2h
    size = 2 * width + 2 * height + 1
    count = len(modes)
    index = np.zeros((count, height, width, 4), dtype=np.int64)
    weight = np.zeros((count, height, width, 4), dtype=np.int64)
    offset = np.zeros((count, 1, 1), dtype=np.int64)
    shift = np.zeros((count, 1, 1), dtype=np.int64)
    for slot, mode in enumerate(modes):
        if mode == 0:
            plan = planar_plan(log2w, log2h, chroma)
        elif mode == 1:
            # DC reads the extra source entry that holds the builder's value
            plan = (np.full((height, width, 4), 2 * size), np.tile(
                np.array((1, 0, 0, 0)), (height, width, 1)), 0, 0)
        else:
            replaced = wide_angle_mode(mode, log2w, log2h)
            plan = angular_plan(log2w, log2h, chroma, replaced)
        index[slot], weight[slot], offset[slot], shift[slot] = plan
    return index, weight, offset, shift


def prediction_source(ref, dc, log2w, log2h):
    size = 2 * (1 << log2w) + 2 * (1 << log2h) + 1
    plain = np.asarray(ref[:size], dtype=np.int64)
    return np.concatenate((plain, filter_reference(plain), [dc]))


def predict_blocks(ref, dc, log2w, log2h, chroma, modes=CANDIDATE_MODES):
    index, weight, offset, shift = block_plan(log2w, log2h, bool(chroma),
                                              tuple(modes))
    source = prediction_source(ref, dc, log2w, log2h)
    total = (source[index] * weight).sum(axis=-1)
    plain = np.clip((total + offset) >> shift, 0, SAMPLE_MAX)
    return apply_pdpc(plain, source, log2w, log2h, chroma, modes)


def predict_block(ref, dc, log2w, log2h, chroma, mode):
    return predict_blocks(ref, dc, log2w, log2h, chroma, (mode,))[0]


def predict_tile(ref, dc, log2w, log2h, chroma, mode, tx, ty):
    # tx and ty count 4x4 tiles, not samples
    assert 0 <= 4 * tx < (1 << log2w) and 0 <= 4 * ty < (1 << log2h), (tx, ty)
    block = predict_block(ref, dc, log2w, log2h, chroma, mode)
    return block[4 * ty:4 * ty + 4, 4 * tx:4 * tx + 4]


# Cost

HADAMARD = np.array(((1, 1, 1, 1), (1, -1, 1, -1), (1, 1, -1, -1),
                     (1, -1, -1, 1)), dtype=np.int64)


def satd4x4(original, prediction):
    difference = (np.asarray(original, dtype=np.int64)
                  - np.asarray(prediction, dtype=np.int64))
    transformed = HADAMARD @ difference @ HADAMARD
    return int((np.abs(transformed).sum() + 1) >> 1)


def block_tiles(block):
    # (..., H, W) -> (..., tiles, 4, 4) in raster order
    height, width = block.shape[-2:]
    shaped = block.reshape(block.shape[:-2] + (height // 4, 4, width // 4, 4))
    shaped = np.swapaxes(shaped, -3, -2)
    return shaped.reshape(block.shape[:-2] + ((height // 4) * (width // 4), 4, 4))


def block_satd(original, predictions):
    difference = block_tiles(np.asarray(original) - predictions)
    transformed = HADAMARD @ difference @ HADAMARD
    per_tile = (np.abs(transformed).sum(axis=(-2, -1)) + 1) >> 1
    return per_tile.sum(axis=-1)


@functools.lru_cache(maxsize=None)
def mpm_list(left, above):
    if left == above and left > 1:
        return (left, 2 + ((left + 61) % 64), 2 + ((left - 1) % 64),
                2 + ((left + 60) % 64), 2 + (left % 64))
    if left != above and (left > 1 or above > 1):
        low = min(left, above)
        high = max(left, above)
        if left > 1 and above > 1:
            if high - low == 1:
                tail = (2 + ((low + 61) % 64), 2 + ((high - 1) % 64),
                        2 + ((low + 60) % 64))
            elif high - low >= 62:
                tail = (2 + ((low - 1) % 64), 2 + ((high + 61) % 64),
                        2 + (low % 64))
            elif high - low == 2:
                tail = (2 + ((low - 1) % 64), 2 + ((low + 61) % 64),
                        2 + ((high - 1) % 64))
            else:
                tail = (2 + ((low + 61) % 64), 2 + ((low - 1) % 64),
                        2 + ((high + 61) % 64))
            return (left, above) + tail
        return (high, 2 + ((high + 61) % 64), 2 + ((high - 1) % 64),
                2 + ((high + 60) % 64), 2 + (high % 64))
    return (1, 50, 18, 46, 54)


MPM_INDEX_BITS = (3, 4, 5, 6, 6)


def mode_bits(mode, left, above):
    if mode == 0:
        return 2
    candidates = mpm_list(left, above)
    if mode in candidates:
        return MPM_INDEX_BITS[candidates.index(mode)]

    # truncated binary over the 61 remaining modes
    remainder = mode - 1 - sum(1 for other in candidates if other < mode)
    return 6 if remainder < 3 else 7


@functools.lru_cache(maxsize=None)
def mpm_bits(left, above):
    return np.array([mode_bits(mode, left, above) for mode in CANDIDATE_MODES],
                    dtype=np.int64)


def block_cost(satd_sum, bits, lam):
    return np.minimum(satd_sum + ((lam * bits + 8) >> 4), COST_MAX)


def rank_candidates(costs):
    # stable sort keeps the smaller candidate index first on equal cost
    return np.argsort(costs, kind="stable")[:3]


# Tiles, beats and tags

def morton_unit(index):
    ux = 0
    uy = 0
    for bit in range(4):
        ux |= ((index >> (2 * bit)) & 1) << bit
        uy |= ((index >> (2 * bit + 1)) & 1) << bit
    return ux, uy


def morton_index(ux, uy):
    index = 0
    for bit in range(4):
        index |= ((ux >> bit) & 1) << (2 * bit)
        index |= ((uy >> bit) & 1) << (2 * bit + 1)
    return index


MORTON_ORDER = [morton_unit(index) for index in range(CTU_TILES)]


def tile_word(tile):
    word = 0
    for position, sample in enumerate(np.asarray(tile).reshape(-1)):
        word |= int(sample) << (SAMPLE_BITS * position)
    return word


def tile_bytes(tiles):
    # (tiles, 4, 4) -> (tiles, 20) bytes of the 160-bit words, LSB first
    samples = np.asarray(tiles, dtype=np.int64).reshape(-1, 16)
    bits = (samples[:, :, None] >> np.arange(SAMPLE_BITS)) & 1
    return np.packbits(bits.reshape(-1, 160).astype(np.uint8), axis=1,
                       bitorder="little")


def tile_folds(tiles):
    words = tile_bytes(tiles).view("<u4")
    return np.bitwise_xor.reduce(words, axis=1).astype(np.int64)


def word_tile(word):
    samples = [(word >> (SAMPLE_BITS * position)) & SAMPLE_MAX
               for position in range(16)]
    return np.array(samples, dtype=np.int64).reshape(4, 4)


def fold_word(word):
    folded = 0
    for part in range(5):
        folded ^= (word >> (32 * part)) & 0xFFFFFFFF
    return folded


def signature_step(signature, folded, info):
    rotated = ((signature << 5) | (signature >> 27)) & 0xFFFFFFFF
    return rotated ^ folded ^ (info & 0xFFFFFFFF)


def ctu_tag(number):
    return number & 63


def block_info(tag, shape, bx, by):
    return tag | (shape << 6) | (bx << 10) | (by << 14)


def beat_info(tag, shape, bx, by, component, tile, rank, mode):
    return (block_info(tag, shape, bx, by) | (component << 18) | (tile << 20)
            | (rank << 25) | (mode << 27))


def standin_rank(tag, shape, bx, by):
    return (tag + shape + bx + by) % 3


TUSER_TILE = 0
TUSER_CONFIG = 1
TUSER_PICTURE = 3
TUSER_RESERVED = 2


def config_beat(width, height, lam, picture_start):
    data = (width & 0x1FFF) | ((height & 0x1FFF) << 16) | ((lam & 0xFFFF) << 32)
    return (TUSER_PICTURE if picture_start else TUSER_CONFIG, 0, data)


def ctu_beats(picture, ctu_x, ctu_y):
    beats = []
    for number, (ux, uy) in enumerate(MORTON_ORDER):
        x = ctu_x * CTU_SIZE + 4 * ux
        y = ctu_y * CTU_SIZE + 4 * uy
        last = 1 if number == CTU_TILES - 1 else 0
        beats.append((TUSER_TILE, last, tile_word(picture[y:y + 4, x:x + 4])))
    return beats


# Picture-level search

def block_order(shape):
    width, height = shape_size(shape)
    blocks = [(x, y) for y in range(0, CTU_SIZE, height)
              for x in range(0, CTU_SIZE, width)]
    return sorted(blocks, key=lambda block: morton_index(block[0] >> 2,
                                                          block[1] >> 2))


class PictureState:

    def __init__(self, width, height):
        self.width = width
        self.height = height
        padded_width = -(-width // CTU_SIZE) * CTU_SIZE
        padded_height = -(-height // CTU_SIZE) * CTU_SIZE
        luma = (NUM_SHAPES, padded_height, padded_width)
        chroma = (NUM_SHAPES, 2, padded_height // 2, padded_width // 2)
        units = (NUM_SHAPES, padded_height // 4, padded_width // 4)
        self.luma = np.zeros(luma, dtype=np.int64)
        self.chroma = np.zeros(chroma, dtype=np.int64)
        self.done = np.zeros(units, dtype=bool)
        self.modes = np.zeros(units, dtype=np.int64)

    def neighbours(self, shape, ctu_top, xs, ys, scale):
        # scale is 1 for luma and 2 for chroma positions
        lx = xs * scale
        ly = ys * scale
        inside = (lx >= 0) & (lx < self.width) & (ly >= 0) & (ly < self.height)
        above = ly < ctu_top
        ux = np.clip(lx >> 2, 0, self.done.shape[2] - 1)
        uy = np.clip(ly >> 2, 0, self.done.shape[1] - 1)
        available = inside & (above | self.done[shape, uy, ux])
        return available, above

    def reference(self, shape, ctu_top, x0, y0, log2w, log2h, plane=None):
        width = 1 << log2w
        height = 1 << log2h
        scale = 1 if plane is None else 2

        # L order: left column bottom to top, corner, top row
        xs = np.concatenate((np.full(2 * height + 1, x0 - 1),
                             x0 + np.arange(2 * width)))
        ys = np.concatenate((y0 + np.arange(2 * height - 1, -2, -1),
                             np.full(2 * width, y0 - 1)))
        available, above = self.neighbours(shape, ctu_top, xs, ys, scale)
        source = np.where(above, ABOVE_LINE_SHAPE, shape)
        planes = self.luma if plane is None else self.chroma[:, plane]
        cx = np.clip(xs, 0, planes.shape[2] - 1)
        cy = np.clip(ys, 0, planes.shape[1] - 1)
        ref = substitute_reference(planes[source, cy, cx], available)
        return ref, dc_value(ref, log2w, log2h)

    def neighbour_mode(self, shape, x, y, ctu_top):
        if x < 0 or y < ctu_top or x >= self.width or y >= self.height:
            return 0
        if not self.done[shape, y >> 2, x >> 2]:
            return 0
        return int(self.modes[shape, y >> 2, x >> 2])


def search_ctu(state, original, ctu_x, ctu_y, lam, tag):
    records = []
    ctu_left = ctu_x * CTU_SIZE
    ctu_top = ctu_y * CTU_SIZE
    for shape in range(NUM_SHAPES):
        log2w, log2h = SHAPES[shape]
        width, height = shape_size(shape)
        chroma = shape_has_chroma(shape)
        for bx, by in block_order(shape):
            x0 = ctu_left + bx
            y0 = ctu_top + by
            if x0 + width > state.width or y0 + height > state.height:
                continue

            # search all candidates
            ref, dc = state.reference(shape, ctu_top, x0, y0, log2w, log2h)
            predictions = predict_blocks(ref, dc, log2w, log2h, False)
            block = original[by:by + height, bx:bx + width]
            satd = block_satd(block, predictions)
            left = state.neighbour_mode(shape, x0 - 1, y0 + height - 1, ctu_top)
            above = state.neighbour_mode(shape, x0 + width - 1, y0 - 1, ctu_top)
            costs = block_cost(satd, mpm_bits(left, above), lam)
            best = rank_candidates(costs)

            # finalists on the prediction port
            chroma_refs = []
            if chroma:
                for plane in range(2):
                    chroma_refs.append(state.reference(
                        shape, ctu_top, x0 // 2, y0 // 2, log2w - 1, log2h - 1,
                        plane))
            signature = 0
            beats = 0
            finalists = []
            for rank, candidate in enumerate(best):
                mode = CANDIDATE_MODES[candidate]
                planes = [predictions[candidate]]
                for chroma_ref, chroma_dc in chroma_refs:
                    planes.append(predict_block(chroma_ref, chroma_dc,
                                                log2w - 1, log2h - 1, True,
                                                mode))
                for component, plane in enumerate(planes):
                    folds = tile_folds(block_tiles(plane))
                    for number, fold in enumerate(folds):
                        info = beat_info(tag, shape, bx >> 2, by >> 2,
                                         component, number, rank, mode)
                        signature = signature_step(signature, int(fold), info)
                        beats += 1
                finalists.append(planes)

            # reconstruction stand-in
            chosen = standin_rank(tag, shape, bx >> 2, by >> 2)
            planes = finalists[chosen]
            state.luma[shape, y0:y0 + height, x0:x0 + width] = (
                block + planes[0] + 1) >> 1
            if chroma:
                for plane in range(2):
                    state.chroma[shape, plane, y0 // 2:(y0 + height) // 2,
                                 x0 // 2:(x0 + width) // 2] = planes[plane + 1] ^ 1
            units = (shape, slice(y0 >> 2, (y0 + height) >> 2),
                     slice(x0 >> 2, (x0 + width) >> 2))
            state.done[units] = True
            state.modes[units] = CANDIDATE_MODES[best[chosen]]

            records.append({
                "tag": tag, "shape": shape, "bx": bx >> 2, "by": by >> 2,
                "x": x0, "y": y0,
                "candidates": [int(k) for k in best],
                "modes": [CANDIDATE_MODES[k] for k in best],
                "costs": [int(costs[k]) for k in best],
                "signature": signature, "beats": beats, "returned": chosen,
            })
    return records


def rank_data(record):
    data = 0
    for entry, (mode, cost) in enumerate(zip(record["modes"], record["costs"])):
        data |= ((mode << 25) | cost) << (32 * entry)
    return data


def expect_word(record):
    info = block_info(record["tag"], record["shape"], record["bx"], record["by"])
    return ((info << 150) | (rank_data(record) << 54)
            | (record["signature"] << 22) | (record["beats"] << 6))


def run_picture_stream(beats, first_tag=0, progress=None):
    # follow the ingest: nothing counts before the first picture start
    records = []
    ctus = []
    state = None
    lam = 0
    pending = []
    count = first_tag
    position = (0, 0)
    for tuser, _last, data in beats:
        if tuser == TUSER_RESERVED:
            continue
        if tuser in (TUSER_CONFIG, TUSER_PICTURE):
            if pending:
                continue
            if tuser == TUSER_PICTURE:
                state = PictureState(data & 0x1FFF, (data >> 16) & 0x1FFF)
                position = (0, 0)
            if state is not None:
                lam = (data >> 32) & 0xFFFF
            continue
        if state is None:
            continue
        if not pending:
            ctu_lambda = lam
        pending.append(data)
        if len(pending) < CTU_TILES:
            continue

        # one whole CTU in Morton order
        original = np.zeros((CTU_SIZE, CTU_SIZE), dtype=np.int64)
        for word, (ux, uy) in zip(pending, MORTON_ORDER):
            original[4 * uy:4 * uy + 4, 4 * ux:4 * ux + 4] = word_tile(word)
        pending = []
        tag = ctu_tag(count)
        ctu_x, ctu_y = position
        found = search_ctu(state, original, ctu_x, ctu_y, ctu_lambda, tag)
        for record in found:
            record["ctu"] = len(ctus)
        records.extend(found)
        ctus.append({"x": ctu_x, "y": ctu_y, "tag": tag, "lambda": ctu_lambda,
                     "blocks": len(found)})
        if progress:
            progress(len(ctus), ctu_x, ctu_y, len(found))
        count = (count + 1) & 63
        ctu_x += 1
        if ctu_x * CTU_SIZE >= state.width:
            ctu_x = 0
            ctu_y += 1
        position = (ctu_x, ctu_y)
    return records, ctus
