# Firebrickle-IPE reference model

import numpy as np

# Block sizes, width by height, in the format's order
BLOCK_SIZES = [(4, 4), (4, 8), (8, 4), (8, 8), (8, 16), (16, 8), (16, 16),
               (16, 32), (32, 16), (32, 32), (32, 64), (64, 32), (64, 64)]
BLOCK_4X4, BLOCK_4X8, BLOCK_8X4, BLOCK_8X8 = 0, 1, 2, 3
BLOCK_64X64 = 12

NEARESTMV, NEARMV, ZEROMV, NEWMV = 0, 1, 2, 3

# Sub-blocks coded for each size below 8x8
SUB_BLOCKS = {BLOCK_4X4: (0, 1, 2, 3), BLOCK_4X8: (0, 1), BLOCK_8X4: (0, 2)}

MV_BORDER = 128
MV_CLAMP2 = 1248
MV_LIMIT = 16383

# Neighbour offsets (row, column) in search order
_SMALL_OFFSETS = ((-1, 0), (0, -1), (-1, -1), (-2, 0), (0, -2), (-2, -1), (-1, -2), (-2, -2))
MV_REF_BLOCKS = [
    _SMALL_OFFSETS, _SMALL_OFFSETS, _SMALL_OFFSETS, _SMALL_OFFSETS,
    ((0, -1), (-1, 0), (1, -1), (-1, -1), (0, -2), (-2, 0), (-2, -1), (-1, -2)),
    ((-1, 0), (0, -1), (-1, 1), (-1, -1), (-2, 0), (0, -2), (-1, -2), (-2, -1)),
    ((-1, 0), (0, -1), (-1, 1), (1, -1), (-1, -1), (-3, 0), (0, -3), (-3, -3)),
    ((0, -1), (-1, 0), (2, -1), (-1, -1), (-1, 1), (0, -3), (-3, 0), (-3, -3)),
    ((-1, 0), (0, -1), (-1, 2), (-1, -1), (1, -1), (-3, 0), (0, -3), (-3, -3)),
    ((-1, 1), (1, -1), (-1, 2), (2, -1), (-1, -1), (-3, 0), (0, -3), (-3, -3)),
    ((0, -1), (-1, 0), (4, -1), (-1, 2), (-1, -1), (0, -3), (-3, 0), (2, -1)),
    ((-1, 0), (0, -1), (-1, 4), (2, -1), (-1, -1), (-3, 0), (0, -3), (-1, 2)),
    ((-1, 3), (3, -1), (-1, 4), (4, -1), (-1, -1), (-1, 0), (0, -1), (-1, 6)),
]

# Eight-tap filters: regular, smooth, sharp, bilinear
FILTERS = np.array([
    [[0, 0, 0, 128, 0, 0, 0, 0], [0, 1, -5, 126, 8, -3, 1, 0],
     [-1, 3, -10, 122, 18, -6, 2, 0], [-1, 4, -13, 118, 27, -9, 3, -1],
     [-1, 4, -16, 112, 37, -11, 4, -1], [-1, 5, -18, 105, 48, -14, 4, -1],
     [-1, 5, -19, 97, 58, -16, 5, -1], [-1, 6, -19, 88, 68, -18, 5, -1],
     [-1, 6, -19, 78, 78, -19, 6, -1], [-1, 5, -18, 68, 88, -19, 6, -1],
     [-1, 5, -16, 58, 97, -19, 5, -1], [-1, 4, -14, 48, 105, -18, 5, -1],
     [-1, 4, -11, 37, 112, -16, 4, -1], [-1, 3, -9, 27, 118, -13, 4, -1],
     [0, 2, -6, 18, 122, -10, 3, -1], [0, 1, -3, 8, 126, -5, 1, 0]],
    [[0, 0, 0, 128, 0, 0, 0, 0], [-3, -1, 32, 64, 38, 1, -3, 0],
     [-2, -2, 29, 63, 41, 2, -3, 0], [-2, -2, 26, 63, 43, 4, -4, 0],
     [-2, -3, 24, 62, 46, 5, -4, 0], [-2, -3, 21, 60, 49, 7, -4, 0],
     [-1, -4, 18, 59, 51, 9, -4, 0], [-1, -4, 16, 57, 53, 12, -4, -1],
     [-1, -4, 14, 55, 55, 14, -4, -1], [-1, -4, 12, 53, 57, 16, -4, -1],
     [0, -4, 9, 51, 59, 18, -4, -1], [0, -4, 7, 49, 60, 21, -3, -2],
     [0, -4, 5, 46, 62, 24, -3, -2], [0, -4, 4, 43, 63, 26, -2, -2],
     [0, -3, 2, 41, 63, 29, -2, -2], [0, -3, 1, 38, 64, 32, -1, -3]],
    [[0, 0, 0, 128, 0, 0, 0, 0], [-1, 3, -7, 127, 8, -3, 1, 0],
     [-2, 5, -13, 125, 17, -6, 3, -1], [-3, 7, -17, 121, 27, -10, 5, -2],
     [-4, 9, -20, 115, 37, -13, 6, -2], [-4, 10, -23, 108, 48, -16, 8, -3],
     [-4, 10, -24, 100, 59, -19, 9, -3], [-4, 11, -24, 90, 70, -21, 10, -4],
     [-4, 11, -23, 80, 80, -23, 11, -4], [-4, 10, -21, 70, 90, -24, 11, -4],
     [-3, 9, -19, 59, 100, -24, 10, -4], [-3, 8, -16, 48, 108, -23, 10, -4],
     [-2, 6, -13, 37, 115, -20, 9, -4], [-2, 5, -10, 27, 121, -17, 7, -3],
     [-1, 3, -6, 17, 125, -13, 5, -2], [0, 1, -3, 8, 127, -7, 3, -1]],
    [[0, 0, 0, 128, 0, 0, 0, 0], [0, 0, 0, 120, 8, 0, 0, 0],
     [0, 0, 0, 112, 16, 0, 0, 0], [0, 0, 0, 104, 24, 0, 0, 0],
     [0, 0, 0, 96, 32, 0, 0, 0], [0, 0, 0, 88, 40, 0, 0, 0],
     [0, 0, 0, 80, 48, 0, 0, 0], [0, 0, 0, 72, 56, 0, 0, 0],
     [0, 0, 0, 64, 64, 0, 0, 0], [0, 0, 0, 56, 72, 0, 0, 0],
     [0, 0, 0, 48, 80, 0, 0, 0], [0, 0, 0, 40, 88, 0, 0, 0],
     [0, 0, 0, 32, 96, 0, 0, 0], [0, 0, 0, 24, 104, 0, 0, 0],
     [0, 0, 0, 16, 112, 0, 0, 0], [0, 0, 0, 8, 120, 0, 0, 0]],
], dtype=np.int64)

ZERO = (0, 0)


def clip(value, low, high):
    return low if value < low else high if value > high else value


def use_hp(v):
    return (abs(v[0]) >> 3) < 8 and (abs(v[1]) >> 3) < 8


def lower(v, allow_hp):
    if allow_hp and use_hp(v):
        return v
    return tuple(x - 1 if x > 0 and x & 1 else x + 1 if x < 0 and x & 1 else x for x in v)


def chroma_average(vectors):
    out = []
    for component in (0, 1):
        total = sum(v[component] for v in vectors)
        total = total - 2 if total < 0 else total + 2
        out.append(-((-total) // 4) if total < 0 else total // 4)
    return tuple(out)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


class Header:
    """Fields of a header beat."""

    def __init__(self, is_inter, last, bsize, mi_row, mi_col, ref0, ref1, interp, modes,
                 tile_start, tile_end):
        self.is_inter = is_inter
        self.last = last
        self.bsize = bsize
        self.mi_row = mi_row
        self.mi_col = mi_col
        self.ref0 = ref0
        self.ref1 = ref1
        self.interp = interp
        self.modes = modes
        self.tile_start = tile_start
        self.tile_end = tile_end

    def pack(self):
        modes = 0
        for index, mode in enumerate(self.modes):
            modes |= mode << (2 * index)
        return (1 | self.is_inter << 2 | self.last << 3 | self.bsize << 4 | self.mi_row << 8
                | self.mi_col << 17 | self.ref0 << 26 | self.ref1 << 28 | self.interp << 30
                | modes << 32 | self.tile_start << 40 | (self.tile_end & 511) << 49)

    @staticmethod
    def unpack(beat):
        assert beat & 3 == 1
        modes = [(beat >> (32 + 2 * i)) & 3 for i in range(4)]
        # A tile end of 512 columns is carried as 0 in its 9-bit field
        return Header((beat >> 2) & 1, (beat >> 3) & 1, (beat >> 4) & 15, (beat >> 8) & 511,
                      (beat >> 17) & 511, (beat >> 26) & 3, (beat >> 28) & 3, (beat >> 30) & 3,
                      modes, (beat >> 40) & 511, ((beat >> 49) & 511) or 512)


def pack_delta(sub, delta0, delta1):
    beat = 2 | sub << 2
    beat |= (delta0[0] & 0xFFFF) << 4 | (delta0[1] & 0xFFFF) << 20
    beat |= (delta1[0] & 0xFFFF) << 36 | (delta1[1] & 0xFFFF) << 52
    return beat


def unpack_delta(beat):
    assert beat & 3 == 2
    sub = (beat >> 2) & 3
    fields = [to_signed(beat >> shift, 16) for shift in (4, 20, 36, 52)]
    return sub, (fields[0], fields[1]), (fields[2], fields[3])


class Reference:
    """One reference frame: size, scale and planes (Y, U, V as uint8 arrays)."""

    def __init__(self, width, height, planes, x_scale, y_scale):
        self.width = width
        self.height = height
        self.planes = [np.asarray(plane, dtype=np.int64) for plane in planes]
        self.x_scale = x_scale
        self.y_scale = y_scale

    @property
    def scaled(self):
        return self.x_scale != 16384 or self.y_scale != 16384


def scale_factor(ref_size, frame_size):
    return (ref_size << 14) // frame_size


class FrameConfig:
    def __init__(self, width, height, allow_hp, use_prev, sign_bias, refs, prev_words=None):
        self.width = width
        self.height = height
        self.allow_hp = allow_hp
        self.use_prev = use_prev
        self.sign_bias = sign_bias          # {1: bias, 2: bias, 3: bias}
        self.refs = refs                    # {1: Reference, ...}
        self.prev_words = prev_words        # [row][col] -> (ref0, ref1, mv0, mv1)
        self.mi_rows = (height + 7) // 8
        self.mi_cols = (width + 7) // 8
        self.sb_cols = (width + 63) // 64
        self.sb_rows = (height + 63) // 64


class Cell:
    __slots__ = ("ref0", "ref1", "mv", "sub8", "sub")

    def __init__(self, ref0, ref1, mv, sub8, sub):
        self.ref0 = ref0
        self.ref1 = ref1
        self.mv = mv
        self.sub8 = sub8
        self.sub = sub

    def word(self):
        return (self.ref0, self.ref1, self.mv[0], self.mv[1])


class BlockContext:
    """Candidate lists and best vectors of one inter block."""

    def __init__(self, frame, hdr):
        self.frame = frame
        self.hdr = hdr
        self.refs = [hdr.ref0] + ([hdr.ref1] if hdr.ref1 else [])
        allow_hp = frame.cfg.allow_hp
        self.lists = [frame.candidate_list(hdr, ref, -1) for ref in self.refs]
        self.nearest = [frame.clamp2(hdr, lower(lst[0], allow_hp)) for lst in self.lists]
        self.near = [frame.clamp2(hdr, lower(lst[1], allow_hp)) for lst in self.lists]
        self.best = list(self.nearest)
        flags = [int(bool(allow_hp) and use_hp(v)) for v in self.best]
        self.hp = flags[0] | (flags[1] << 1 if len(flags) > 1 else 0)

    def flag(self, index):
        return (self.hp >> index) & 1

    def sub_pair(self, b, subs):
        """Nearest and near of sub-block b for each reference, given earlier sub-blocks."""
        pairs = []
        for index, ref in enumerate(self.refs):
            lst = self.frame.candidate_list(self.hdr, ref, b)
            if b == 0:
                nearest, near = lst[0], lst[1]
            else:
                nearest = subs[0][index] if b in (1, 2) else subs[2][index]
                if b in (1, 2):
                    options = [lst[0], lst[1]]
                else:
                    options = [subs[1][index], subs[0][index], lst[0], lst[1]]
                near = next((v for v in options if v != nearest), ZERO)
            pairs.append((nearest, near))
        return pairs

    def vectors(self, mode, pairs, deltas):
        """Final vectors of a block or sub-block for its mode."""
        out = []
        for index in range(len(self.refs)):
            if mode == NEARESTMV:
                out.append(pairs[index][0])
            elif mode == NEARMV:
                out.append(pairs[index][1])
            elif mode == ZEROMV:
                out.append(ZERO)
            else:
                best = self.best[index]
                out.append((best[0] + deltas[index][0], best[1] + deltas[index][1]))
        return out


class Frame:
    def __init__(self, cfg):
        self.cfg = cfg
        self.grid = [[None] * cfg.mi_cols for _ in range(cfg.mi_rows)]

    # Edges
    def edges(self, hdr):
        cfg = self.cfg
        width, height = BLOCK_SIZES[hdr.bsize]
        bw, bh = max(1, width // 8), max(1, height // 8)
        return (-(hdr.mi_col * 64), (cfg.mi_cols - bw - hdr.mi_col) * 64,
                -(hdr.mi_row * 64), (cfg.mi_rows - bh - hdr.mi_row) * 64)

    def clamp_ref(self, hdr, v):
        left, right, top, bottom = self.edges(hdr)
        return (clip(v[0], top - MV_BORDER, bottom + MV_BORDER),
                clip(v[1], left - MV_BORDER, right + MV_BORDER))

    def clamp2(self, hdr, v):
        left, right, top, bottom = self.edges(hdr)
        return (clip(v[0], top - MV_CLAMP2, bottom + MV_CLAMP2),
                clip(v[1], left - MV_CLAMP2, right + MV_CLAMP2))

    # Candidate list
    def _candidates(self, hdr, ref, b):
        cfg = self.cfg
        bias = cfg.sign_bias

        def scaled(cand_ref, v):
            return (-v[0], -v[1]) if bias[cand_ref] != bias[ref] else v

        cells = []
        for index, (dr, dc) in enumerate(MV_REF_BLOCKS[hdr.bsize]):
            row, col = hdr.mi_row + dr, hdr.mi_col + dc
            if not (0 <= row < cfg.mi_rows and hdr.tile_start <= col < hdr.tile_end):
                continue
            cell = self.grid[row][col]
            assert cell is not None, "candidate not yet decoded"
            cells.append(cell)
            if index < 2 and b >= 0 and cell.sub8:
                if dr == -1:
                    k = 2 if b in (0, 2) else 3
                else:
                    k = 1 if b in (0, 1) else 3
                v0, v1 = cell.sub[k]
            else:
                v0, v1 = cell.mv
            if cell.ref0 == ref:
                yield v0
            elif cell.ref1 == ref:
                yield v1

        prev = None
        if cfg.use_prev:
            prev = cfg.prev_words[hdr.mi_row][hdr.mi_col]
            if prev[0] == ref:
                yield prev[2]
            elif prev[1] == ref:
                yield prev[3]

        if cells:
            for cell in cells:
                if cell.ref0 != 0:
                    if cell.ref0 != ref:
                        yield scaled(cell.ref0, cell.mv[0])
                    if cell.ref1 != 0 and cell.ref1 != ref and cell.mv[1] != cell.mv[0]:
                        yield scaled(cell.ref1, cell.mv[1])

        if prev is not None:
            if prev[0] != ref and prev[0] != 0:
                yield scaled(prev[0], prev[2])
            if prev[1] != 0 and prev[1] != ref and prev[3] != prev[2]:
                yield scaled(prev[1], prev[3])

    def candidate_list(self, hdr, ref, b):
        found = []
        for v in self._candidates(hdr, ref, b):
            if not found:
                found.append(v)
            elif v != found[0]:
                found.append(v)
                break
        while len(found) < 2:
            found.append(ZERO)
        return [self.clamp_ref(hdr, v) for v in found]

    # Context update
    def store(self, hdr, refs, mv, sub8, sub):
        cfg = self.cfg
        width, height = BLOCK_SIZES[hdr.bsize]
        bw, bh = max(1, width // 8), max(1, height // 8)
        cell = Cell(refs[0], refs[1], mv, sub8, sub)
        for row in range(hdr.mi_row, min(hdr.mi_row + bh, cfg.mi_rows)):
            for col in range(hdr.mi_col, min(hdr.mi_col + bw, cfg.mi_cols)):
                self.grid[row][col] = cell

    def store_intra(self, hdr):
        self.store(hdr, (0, 0), (ZERO, ZERO), False, None)

    def store_inter(self, hdr, subs):
        """subs: final vectors of sub-blocks 0 to 3, one list per sub-block."""
        def pair(vectors):
            return (vectors[0], vectors[1] if len(vectors) > 1 else ZERO)
        sub8 = hdr.bsize < BLOCK_8X8
        sub = [pair(v) for v in subs]
        self.store(hdr, (hdr.ref0, hdr.ref1), sub[3], sub8, sub)

    # Vector buffer
    def words(self):
        """Previous-frame words of this frame, [row][col] -> (ref0, ref1, mv0, mv1)."""
        return [[cell.word() for cell in row] for row in self.grid]

    def vector_buffer(self):
        """(byte offset, word, compare mask) for every 8x8 unit inside the frame."""
        cfg = self.cfg
        out = []
        for row in range(cfg.mi_rows):
            for col in range(cfg.mi_cols):
                ref0, ref1, mv0, mv1 = self.grid[row][col].word()
                word = pack_word(ref0, ref1, mv0, mv1)
                if ref0 == 0:
                    mask = 0xF << 60
                elif ref1 == 0:
                    mask = 0xF << 60 | (1 << 30) - 1
                else:
                    mask = (1 << 64) - 1
                offset = ((row >> 3) * cfg.sb_cols + (col >> 3)) * 512 + ((row & 7) * 8 + (col & 7)) * 8
                out.append((offset, word, mask))
        return out

    # Prediction
    def predict(self, hdr, subs):
        """Output beats (data, last) of an inter block."""
        cfg = self.cfg
        refs = [cfg.refs[hdr.ref0]] + ([cfg.refs[hdr.ref1]] if hdr.ref1 else [])
        pieces = any(ref.scaled for ref in refs)
        width, height = BLOCK_SIZES[hdr.bsize]
        x0, y0 = hdr.mi_col * 8, hdr.mi_row * 8
        edges = self.edges(hdr)
        units = []
        if hdr.bsize < BLOCK_8X8:
            for b in range(4):
                units.append((0, x0 + 4 * (b & 1), y0 + 4 * (b >> 1), 4, 4, 8, 8, subs[b]))
            chroma = [chroma_average([subs[b][i] for b in range(4)]) for i in range(len(refs))]
            for plane in (1, 2):
                units.append((plane, x0 >> 1, y0 >> 1, 4, 4, 4, 4, chroma))
        else:
            units.append((0, x0, y0, width, height, width, height, subs[0]))
            for plane in (1, 2):
                units.append((plane, x0 >> 1, y0 >> 1, width >> 1, height >> 1,
                              width >> 1, height >> 1, subs[0]))

        beats = []
        for plane, x, y, w, h, block_w, block_h, vectors in units:
            preds = [predict_unit(ref, plane, x, y, w, h, block_w, block_h, v, edges, hdr.interp)
                     for ref, v in zip(refs, vectors)]
            if len(preds) == 2:
                pred = (preds[0] + preds[1] + 1) >> 1
            else:
                pred = preds[0]
            size = 32 if pieces else 64
            for py in range(0, h, size):
                for px in range(0, w, size):
                    beats.extend(piece_beats(pred[py:py + size, px:px + size]))
        return [(data, int(index == len(beats) - 1)) for index, data in enumerate(beats)]


def pack_word(ref0, ref1, mv0, mv1):
    mask = (1 << 15) - 1
    return ((mv0[0] & mask) | (mv0[1] & mask) << 15 | (mv1[0] & mask) << 30
            | (mv1[1] & mask) << 45 | ref0 << 60 | ref1 << 62)


def unpack_word(word):
    return ((word >> 60) & 3, (word >> 62) & 3,
            (to_signed(word, 15), to_signed(word >> 15, 15)),
            (to_signed(word >> 30, 15), to_signed(word >> 45, 15)))


def unit_start(ref, plane, x, y, block_w, block_h, v, edges):
    """Start position and step, in 1/16 pel of the reference plane."""
    s = 1 if plane else 0
    left, right, top, bottom = edges
    m_row, m_col = (v[0] * 2, v[1] * 2) if s == 0 else v
    m_col = clip(m_col, ((left * 2) >> s) - (4 + block_w) * 16,
                 ((right * 2) >> s) + (4 + block_w) * 16 - 16)
    m_row = clip(m_row, ((top * 2) >> s) - (4 + block_h) * 16,
                 ((bottom * 2) >> s) + (4 + block_h) * 16 - 16)
    xs, ys = ref.x_scale, ref.y_scale
    lx, ly = x << s, y << s
    start_x = ((x * xs) >> 14 << 4) + ((m_col * xs) >> 14) + (((16 * lx * xs) >> 14) & 15)
    start_y = ((y * ys) >> 14 << 4) + ((m_row * ys) >> 14) + (((16 * ly * ys) >> 14) & 15)
    return start_x, start_y, (16 * xs) >> 14, (16 * ys) >> 14


def predict_unit(ref, plane, x, y, w, h, block_w, block_h, v, edges, interp):
    sx, sy, dx, dy = unit_start(ref, plane, x, y, block_w, block_h, v, edges)
    return filter_block(ref, plane, sx, sy, dx, dy, w, h, interp)


def filter_block(ref, plane, sx, sy, dx, dy, w, h, interp):
    s = 1 if plane else 0
    last_x = ((ref.width + s) >> s) - 1
    last_y = ((ref.height + s) >> s) - 1
    table = FILTERS[interp]
    taps = np.arange(8)

    # Horizontal pass over every source row the vertical pass needs
    rows = (((h - 1) * dy + (sy & 15)) >> 4) + 8
    row_index = np.clip((sy >> 4) + np.arange(rows) - 3, 0, last_y)
    position = sx + np.arange(w) * dx
    col_index = np.clip((position >> 4)[:, None] + taps[None, :] - 3, 0, last_x)
    source = ref.planes[plane][row_index][:, col_index]
    temp = (source * table[position & 15][None, :, :]).sum(axis=2)
    temp = np.clip((temp + 64) >> 7, 0, 255)

    # Vertical pass
    phase = (sy & 15) + np.arange(h) * dy
    window = temp[(phase >> 4)[:, None] + taps[None, :]]
    out = (window * table[phase & 15][:, :, None]).sum(axis=1)
    return np.clip((out + 64) >> 7, 0, 255)


def piece_beats(pred):
    h, w = pred.shape
    beats = []
    for c in range(0, w, 4):
        for r in range(0, h, 2):
            pixels = list(pred[r, c:c + 4]) + list(pred[r + 1, c:c + 4])
            beats.append(sum(int(p) << (8 * i) for i, p in enumerate(pixels)))
    return beats


class Decoded:
    def __init__(self, frame, hp, pred, blocks):
        self.frame = frame
        self.hp = hp            # expected bp_hp of each delta beat, in order
        self.pred = pred        # (data, last) of each prediction beat
        self.blocks = blocks    # (header, sub-block vectors) of each block


def decode_frame(cfg, beats):
    """Expected flags, prediction beats and vector buffer of a block parameter stream."""
    frame = Frame(cfg)
    hp, pred, blocks = [], [], []
    position = 0
    while position < len(beats):
        hdr = Header.unpack(beats[position])
        position += 1
        if not hdr.is_inter:
            frame.store_intra(hdr)
            blocks.append((hdr, None))
            continue

        ctx = BlockContext(frame, hdr)
        order = SUB_BLOCKS.get(hdr.bsize, (0,))
        subs = [None] * 4
        for b in order:
            mode = hdr.modes[b]
            deltas = None
            if mode == NEWMV:
                sub, delta0, delta1 = unpack_delta(beats[position])
                position += 1
                assert sub == b
                deltas = [delta0, delta1]
                hp.append(ctx.hp)
            pairs = ctx.sub_pair(b, subs) if hdr.bsize < BLOCK_8X8 else list(zip(ctx.nearest, ctx.near))
            subs[b] = ctx.vectors(mode, pairs, deltas)
            for v in subs[b]:
                assert abs(v[0]) <= MV_LIMIT and abs(v[1]) <= MV_LIMIT
            if hdr.bsize == BLOCK_4X8:
                subs[b + 2] = subs[b]
            elif hdr.bsize == BLOCK_8X4:
                subs[b + 1] = subs[b]
        if hdr.bsize >= BLOCK_8X8:
            subs = [subs[0]] * 4

        frame.store_inter(hdr, subs)
        pred.extend(frame.predict(hdr, subs))
        blocks.append((hdr, subs))
    return Decoded(frame, hp, pred, blocks)
