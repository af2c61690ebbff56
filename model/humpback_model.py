from dataclasses import dataclass, field

import numpy as np

import shift_matrices

ZIGZAG = [
    0, 1, 8, 16, 9, 2, 3, 10, 17, 24, 32, 25, 18, 11, 4, 5,
    12, 19, 26, 33, 40, 48, 41, 34, 27, 20, 13, 6, 7, 14, 21, 28,
    35, 42, 49, 56, 57, 50, 43, 36, 29, 22, 15, 23, 30, 37, 44, 51,
    58, 59, 52, 45, 38, 31, 39, 46, 53, 60, 61, 54, 47, 55, 62, 63,
]

ALTERNATE = [
    0, 8, 16, 24, 1, 9, 2, 10, 17, 25, 32, 40, 48, 56, 57, 49,
    41, 33, 26, 18, 3, 11, 4, 12, 19, 27, 34, 42, 50, 58, 35, 43,
    51, 59, 20, 28, 5, 13, 6, 14, 21, 29, 36, 44, 52, 60, 37, 45,
    53, 61, 22, 30, 7, 15, 23, 31, 38, 46, 54, 62, 39, 47, 55, 63,
]

DEFAULT_INTRA = [
    8, 16, 19, 22, 26, 27, 29, 34,
    16, 16, 22, 24, 27, 29, 34, 37,
    19, 22, 26, 27, 29, 34, 34, 38,
    22, 22, 26, 27, 29, 34, 37, 40,
    22, 26, 27, 29, 32, 35, 40, 48,
    26, 27, 29, 32, 35, 40, 48, 58,
    26, 27, 29, 34, 38, 46, 56, 69,
    27, 29, 35, 38, 46, 56, 69, 83,
]

DEFAULT_NON_INTRA = [16] * 64

KIND_LEVELS, KIND_HEADER, KIND_MATRIX, KIND_OTHER = 0, 1, 2, 3
PICTURE_I, PICTURE_P, PICTURE_B = 1, 2, 3

LUMA_WIDTH, CHROMA_WIDTH = 90, 45
CB_START, CR_START = 5400, 6750
BLOCK_BYTES = 128

MASK64 = (1 << 64) - 1
DRAM_HASH = 0x9E3779B97F4A7C15

REG_OFFSET = 0x008
REG_INTRA_OFFSETS = 0x100
REG_INTER_OFFSETS = 0x120
REG_KEEP_ISOLATED = 0x030

REVISIONS = ("base", "final", "final_eco1")

# revisions with the offset tables and the isolated-level rule
RULE_REVISIONS = ("final", "final_eco1")

# zigzag position of each raster position
ZIGZAG_POSITION = [ZIGZAG.index(raster) for raster in range(64)]

# the final revision zeroes lone levels of magnitude one from this zigzag position on
ISOLATED_FROM = 16
ISOLATED_REACH = 3


def default_offsets(revision="base"):
    """OFFSET's two fields in the base revision, the two 64-entry tables in the final one."""
    if revision in RULE_REVISIONS:
        return ([8] * 64, [8] * 64)
    return (8, 8)


def offset_words(table):
    """A 64-entry table as the eight register words, row v in word v, column u in bits 4u+3:4u."""
    return [sum((table[8 * v + u] & 15) << (4 * u) for u in range(8)) for v in range(8)]


def errbase_address(program, frame):
    return 0x010 + 16 * program + 4 * frame


def default_frame_base(program, frame):
    return 0x0100_0000 + 0x0010_0000 * (4 * program + frame)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    low, high = -(1 << (bits - 1)), (1 << (bits - 1)) - 1
    return np.clip(value, low, high)


def wrap(value, bits):
    half = 1 << (bits - 1)
    return ((value + half) & ((1 << bits) - 1)) - half


def divide_toward_zero(numerator, denominator):
    quotient = abs(numerator) // denominator
    return -quotient if numerator < 0 else quotient


def sign(value):
    return (value > 0) - (value < 0)


# stream items

@dataclass
class Header:
    program: int
    picture_type: int
    picture_start: int
    alternate_scan: int
    dc_precision: int
    intra: int
    skipped: int
    scale: int
    new_scale: int
    mb_x: int
    mb_y: int
    read_frame: int
    write_frame: int
    mv_x: int
    mv_y: int

    @property
    def is_b(self):
        return self.picture_type not in (PICTURE_I, PICTURE_P)

    @property
    def writes_error(self):
        return not self.is_b


def parse_header(beat):
    def field_(high, low):
        return (beat >> low) & ((1 << (high - low + 1)) - 1)

    return Header(
        program=field_(61, 61),
        picture_type=field_(60, 59),
        picture_start=field_(58, 58),
        alternate_scan=field_(57, 57),
        dc_precision=field_(56, 55),
        intra=field_(54, 54),
        skipped=field_(53, 53),
        scale=field_(52, 46) or 1,
        new_scale=field_(45, 39) or 1,
        mb_x=field_(38, 33),
        mb_y=field_(32, 28),
        read_frame=field_(27, 26),
        write_frame=field_(25, 24),
        mv_x=signed(field_(23, 12), 12),
        mv_y=signed(field_(11, 0), 12),
    )


def make_header(program=0, picture_type=PICTURE_P, picture_start=0, alternate_scan=0,
                dc_precision=0, intra=0, skipped=0, scale=8, new_scale=12, mb_x=0, mb_y=0,
                read_frame=0, write_frame=0, mv_x=0, mv_y=0):
    beat = KIND_HEADER << 62
    beat |= (program & 1) << 61
    beat |= (picture_type & 3) << 59
    beat |= (picture_start & 1) << 58
    beat |= (alternate_scan & 1) << 57
    beat |= (dc_precision & 3) << 55
    beat |= (intra & 1) << 54
    beat |= (skipped & 1) << 53
    beat |= (scale & 0x7F) << 46
    beat |= (new_scale & 0x7F) << 39
    beat |= (mb_x & 0x3F) << 33
    beat |= (mb_y & 0x1F) << 28
    beat |= (read_frame & 3) << 26
    beat |= (write_frame & 3) << 24
    beat |= (mv_x & 0xFFF) << 12
    beat |= mv_y & 0xFFF
    return beat


def make_matrix_beat(program, nonintra, index, weights):
    beat = (KIND_MATRIX << 62) | ((program & 1) << 61) | ((nonintra & 1) << 60)
    beat |= (index & 15) << 56
    for n, weight in enumerate(weights):
        beat |= (weight & 0xFF) << (8 * n)
    return beat


def pack_levels(levels, high_bits=0):
    """64 levels in scan order to 16 beats; high_bits fills bits 63:48."""
    beats = []
    for k in range(16):
        beat = (high_bits & 0xFFFF) << 48
        for n in range(4):
            beat |= (int(levels[4 * k + n]) & 0xFFF) << (12 * n)
        beats.append(beat)
    return beats


def unpack_levels(beats):
    return [signed(beat >> (12 * n), 12) for beat in beats for n in range(4)]


# block addressing

def block_index(component, bx, by):
    """Frame index of block column bx, row by of a component (0 luma, 1 Cb, 2 Cr)."""
    if component == 0:
        return LUMA_WIDTH * by + bx
    start = CB_START if component == 1 else CR_START
    return start + CHROMA_WIDTH * by + bx


def coded_block_index(header, block):
    if block < 4:
        return block_index(0, 2 * header.mb_x + block % 2, 2 * header.mb_y + block // 2)
    return block_index(block - 3, header.mb_x, header.mb_y)


def window(header, block):
    """Top-left reference block (bx, by) and half-pel offsets (dx, dy) of one block."""
    if block < 4:
        px = 16 * header.mb_x + 8 * (block % 2)
        py = 16 * header.mb_y + 8 * (block // 2)
        vx, vy = header.mv_x, header.mv_y
    else:
        px, py = 8 * header.mb_x, 8 * header.mb_y
        vx, vy = int(header.mv_x / 2), int(header.mv_y / 2)
    x = 2 * px + vx
    y = 2 * py + vy
    return x >> 4, y >> 4, x & 15, y & 15


def component_of(block):
    return 0 if block < 4 else block - 3


# dram

class Dram:
    def __init__(self):
        self.words = {}

    @staticmethod
    def initial(address):
        return ((address >> 3) * DRAM_HASH) & MASK64

    def read(self, address):
        address &= 0xFFFF_FFF8
        return self.words.get(address, self.initial(address))

    def read_burst(self, address):
        return [self.read(address + 8 * beat) for beat in range(16)]

    def write_burst(self, address, beats):
        for beat, word in enumerate(beats):
            self.words[(address + 8 * beat) & 0xFFFF_FFF8] = word & MASK64


def unpack_error_block(beats):
    block = np.zeros((8, 8), dtype=np.int64)
    for j, word in enumerate(beats):
        for n in range(4):
            block[4 * (j % 2) + n, j // 2] = signed(word >> (16 * n), 16)
    return block


def pack_error_block(block):
    beats = []
    for j in range(16):
        word = 0
        for n in range(4):
            word |= (int(block[4 * (j % 2) + n, j // 2]) & 0xFFFF) << (16 * n)
        beats.append(word)
    return beats


# tile

@dataclass
class TileTrace:
    horizontal_acc: list = field(default_factory=list)
    intermediate: list = field(default_factory=list)
    vertical_acc: np.ndarray = None


def predict(references, coef, dx, dy, trace=None, round_intermediate=None):
    """Predicted error P (1 fraction bit) from the four 10-bit reference blocks.

    references[i][j] is block (i, j) with rows as vertical frequency, coef the stored
    Q1.14 A(d, part) indexed [d][part][k][c].
    """
    round_intermediate = round_intermediate or (lambda acc: (acc + 32) >> 6)
    intermediate = []
    for i in range(2):
        acc = np.zeros((8, 8), dtype=np.int64)
        for j in range(2):
            products = references[i][j][:, :, None] * coef[dx, j][None, :, :]
            acc += (products >> 5).sum(axis=1)
        acc = wrap(acc, 22)
        value = saturate(round_intermediate(acc), 16)
        intermediate.append(value)
        if trace is not None:
            trace.horizontal_acc.append(acc)
            trace.intermediate.append(value)

    acc = np.zeros((8, 8), dtype=np.int64)
    for i in range(2):
        products = coef[dy, i][:, :, None] * intermediate[i][:, None, :]
        acc += (products >> 10).sum(axis=0)
    acc = wrap(acc, 22)
    if trace is not None:
        trace.vertical_acc = acc
    return saturate((acc + 32) >> 6, 16)


def predict_ideal(references, float_coef, dx, dy):
    """The same prediction with exact matrices and no rounding (integer units)."""
    result = np.zeros((8, 8))
    for i in range(2):
        for j in range(2):
            result += float_coef[dy, i].T @ references[i][j] @ float_coef[dx, j]
    return result


# quantization

def dequantize(levels, scan, weights, scale, intra, dc_precision):
    """Levels in scan order to reconstructed F in raster order."""
    values = [0] * 64
    total = 0
    for index in range(64):
        raster = scan[index]
        level = levels[index]
        if intra and raster == 0:
            value = level * (8 >> dc_precision)
        elif intra:
            value = divide_toward_zero(2 * level * weights[raster] * scale, 32)
        else:
            value = divide_toward_zero((2 * level + sign(level)) * weights[raster] * scale, 32)
        value = min(max(value, -2048), 2047)
        values[raster] = value
        total += value
    all_zero = not intra and not any(levels)
    if total % 2 == 0 and not all_zero:
        values[63] ^= 1
    return values


def requantize_level(g, divisor, offset, intra):
    bias = offset if intra else offset - 8
    numerator = 256 * abs(g) + bias * divisor
    magnitude = 0 if numerator < 0 else min(numerator // (16 * divisor), 2047)
    return magnitude if g >= 0 else -magnitude


@dataclass
class BlockResult:
    levels: list
    error: np.ndarray
    dequantized: list
    reconstructed: list
    g: list


def zero_isolated(levels, scan):
    """Levels in scan order with every isolated level of magnitude one at a late position zeroed.

    Neighbours are read before the rule, so a level that the rule zeroes still counts with its
    own value, and neighbours past either end of the block count as zero.
    """
    kept = list(levels)
    for index in range(64):
        if abs(levels[index]) != 1 or ZIGZAG_POSITION[scan[index]] < ISOLATED_FROM:
            continue
        low, high = max(index - ISOLATED_REACH, 0), min(index + ISOLATED_REACH, 63)
        if not any(levels[other] for other in range(low, high + 1) if other != index):
            kept[index] = 0
    return kept


def requantize_block(levels, scan, weights, header, prediction, offsets, revision="base",
                     keep=False):
    """Requantize one coded block; prediction is P in raster order (None for intra).

    offsets is (intra, inter): two offsets in the base revision, two tables of 64 offsets in
    raster order in the later ones. keep is ECO 1's switch of the block's program, which leaves
    isolated levels as they are.
    """
    intra = bool(header.intra)
    f = dequantize(levels, scan, weights, header.scale, intra, header.dc_precision)
    table = offsets[0] if intra else offsets[1]
    new_levels = [0] * 64
    g_values = [0] * 64
    for index in range(64):
        raster = scan[index]
        p = 0 if prediction is None else int(prediction[raster])
        g = int(saturate(f[raster] + ((p + 1) >> 1), 13))
        g_values[raster] = g
        offset = table[raster] if revision in RULE_REVISIONS else table
        if intra and raster == 0:
            new_levels[index] = levels[index]
        else:
            new_levels[index] = requantize_level(g, weights[raster] * header.new_scale, offset, intra)
    if revision in RULE_REVISIONS and not keep:
        new_levels = zero_isolated(new_levels, scan)
    reconstructed = dequantize(new_levels, scan, weights, header.new_scale, intra, header.dc_precision)
    error = np.zeros((8, 8), dtype=np.int64)
    for raster in range(64):
        if intra and raster == 0:
            continue
        error[raster // 8, raster % 8] = int(saturate(g_values[raster] - reconstructed[raster], 10))
    return BlockResult(new_levels, error, f, reconstructed, g_values)


# engine

@dataclass
class Write:
    address: int
    beats: list
    block: int
    kind: str


class Engine:
    def __init__(self, store_words=None, bases=None, offsets=None, dram=None, revision="base"):
        if revision not in REVISIONS:
            raise ValueError(f"unknown revision {revision!r}")
        self.revision = revision
        store_words = shift_matrices.words() if store_words is None else store_words
        self.coef = shift_matrices.coefficients_from_words(store_words)
        self.bases = dict(bases) if bases else {
            (p, f): default_frame_base(p, f) for p in range(2) for f in range(4)}
        offsets = default_offsets(revision) if offsets is None else offsets
        if revision in RULE_REVISIONS:
            self.offsets = (list(offsets[0]), list(offsets[1]))
        else:
            self.offsets = tuple(offsets)
        self.dram = dram if dram is not None else Dram()
        self.tables = {(p, t): list(DEFAULT_INTRA if t == 0 else DEFAULT_NON_INTRA)
                       for p in range(2) for t in range(2)}
        self.output = []
        self.writes = []
        self.stats = {"blocks": 0, "inter": 0, "intra": 0, "copied": 0, "matrix_beats": 0,
                      "headers": 0, "other": 0}
        self.block_log = []

        # ECO 1's switch for each program, and writes that land between two coded blocks
        self.keep = [False, False]
        self.scheduled = {}

        # reads of addresses written since the last picture fence
        self.fence = 0
        self.written = {}
        self.hazards = []

    def register_mapped(self, address):
        """Whether a 32-bit access to a register address gets OKAY (the store aside)."""
        if address % 4 or not 0 <= address < 0x1000:
            return False
        if address in (0x000, 0x004, 0x00C) or 0x010 <= address <= 0x02C:
            return True
        if self.revision == "base":
            return address == REG_OFFSET
        tables = REG_INTRA_OFFSETS <= address < REG_INTER_OFFSETS + 32
        return tables or (self.revision == "final_eco1" and address == REG_KEEP_ISOLATED)

    def read_register(self, address):
        """What a read of a register that the model holds returns, or None for an ERROR."""
        if not self.register_mapped(address):
            return None
        if address == REG_KEEP_ISOLATED:
            return int(self.keep[0]) | int(self.keep[1]) << 1
        if 0x010 <= address <= 0x02C:
            return self.bases[divmod((address - 0x010) // 4, 4)]
        if address == REG_OFFSET:
            return self.offsets[0] | self.offsets[1] << 8
        if address >= REG_INTRA_OFFSETS:
            table, row = divmod((address - REG_INTRA_OFFSETS) // 4, 8)
            return offset_words(self.offsets[table])[row]
        raise ValueError(f"the model does not hold register {address:#05x}")

    def schedule_write(self, block, address, value):
        """A register write performed just before coded block number block is requantized."""
        self.scheduled.setdefault(block, []).append((address, value))

    def write_register(self, address, value):
        if not self.register_mapped(address):
            return
        tables = REG_INTRA_OFFSETS <= address < REG_INTER_OFFSETS + 32
        if address == REG_KEEP_ISOLATED:
            self.keep = [bool(value & 1), bool(value & 2)]
        elif tables:
            table, row = divmod((address - REG_INTRA_OFFSETS) // 4, 8)
            for u in range(8):
                self.offsets[table][8 * row + u] = (value >> (4 * u)) & 15
        elif address == REG_OFFSET:
            self.offsets = (value & 15, (value >> 8) & 15)
        elif 0x010 <= address <= 0x02C:
            program, frame = divmod((address - 0x010) // 4, 4)
            self.bases[(program, frame)] = value & 0xFFFF_FF80

    def frame_address(self, program, frame, index):
        return (self.bases[(program, frame)] + BLOCK_BYTES * index) & 0xFFFF_FFFF

    def read_reference(self, program, frame, index):
        address = self.frame_address(program, frame, index)
        if self.written.get(address, -1) >= self.fence:
            self.hazards.append((self.stats["blocks"], address))
        return saturate(unpack_error_block(self.dram.read_burst(address)), 10)

    def write_block(self, program, frame, index, block, kind):
        address = self.frame_address(program, frame, index)
        beats = pack_error_block(block)
        self.dram.write_burst(address, beats)
        self.written[address] = self.stats["blocks"]
        self.writes.append(Write(address, beats, self.stats["blocks"], kind))

    def start_macroblock(self, header, reads):
        if header.picture_start and reads:
            self.fence = self.stats["blocks"]

    def prediction(self, header, block):
        bx, by, dx, dy = window(header, block)
        component = component_of(block)
        references = [[self.read_reference(header.program, header.read_frame,
                                           block_index(component, bx + j, by + i))
                       for j in range(2)] for i in range(2)]
        return predict(references, self.coef, dx, dy).reshape(64)

    def run(self, beats):
        position = 0
        while position < len(beats):
            beat = beats[position]
            kind = beat >> 62
            position += 1
            if kind == KIND_HEADER:
                header = parse_header(beat)
                self.header_number = self.stats["headers"]
                self.stats["headers"] += 1
                out = (beat & ~(0x7F << 46)) | (header.new_scale << 46)
                self.output.append(out & MASK64)
                copies = header.skipped and header.picture_type == PICTURE_P
                self.start_macroblock(header, copies or not (header.skipped or header.intra))
                if header.skipped:
                    if copies:
                        self.copy_macroblock(header)
                    continue
                levels = beats[position:position + 96]
                if len(levels) < 96:
                    raise ValueError("stream ends inside a macroblock")
                position += 96
                self.coded_macroblock(header, levels)
            elif kind == KIND_MATRIX:
                self.stats["matrix_beats"] += 1
                program = (beat >> 61) & 1
                table = (beat >> 60) & 1
                index = (beat >> 56) & 15
                for n in range(4):
                    self.tables[(program, table)][4 * index + n] = ((beat >> (8 * n)) & 0xFF) or 1
                self.output.append(beat)
            elif kind == KIND_OTHER:
                self.stats["other"] += 1
                self.output.append(beat)
            else:
                raise ValueError(f"level beat outside a macroblock at beat {position - 1}")
        return self.output, self.writes

    def requantize(self, levels, scan, weights, header, prediction):
        return requantize_block(levels, scan, weights, header, prediction, self.offsets,
                                self.revision, self.keep[header.program])

    def copy_macroblock(self, header):
        for block in range(6):
            index = coded_block_index(header, block)
            data = self.read_reference(header.program, header.read_frame, index)
            self.write_block(header.program, header.write_frame, index, data, "copy")
            self.stats["copied"] += 1
            self.stats["blocks"] += 1

    def coded_macroblock(self, header, level_beats):
        scan = ALTERNATE if header.alternate_scan else ZIGZAG
        weights = self.tables[(header.program, 0 if header.intra else 1)]
        for block in range(6):
            for address, value in self.scheduled.get(len(self.block_log), []):
                self.write_register(address, value)
            levels = unpack_levels(level_beats[16 * block:16 * block + 16])
            prediction = None if header.intra else self.prediction(header, block)
            result = self.requantize(levels, scan, weights, header, prediction)
            self.output.extend(pack_levels(result.levels))
            if header.writes_error:
                self.write_block(header.program, header.write_frame,
                                 coded_block_index(header, block), result.error, "coded")
            self.stats["blocks"] += 1
            self.stats["intra" if header.intra else "inter"] += 1
            self.block_log.append((header, block, levels, prediction, result))


# ideal loop

def requantize_block_ideal(levels, scan, weights, header, prediction, offsets):
    """requantize_block with a real-valued prediction and no rounding or saturation of G or the error."""
    intra = bool(header.intra)
    f = dequantize(levels, scan, weights, header.scale, intra, header.dc_precision)
    offset = offsets[0] if intra else offsets[1]
    bias = offset if intra else offset - 8
    new_levels = [0] * 64
    g_values = [0.0] * 64
    for index in range(64):
        raster = scan[index]
        g = f[raster] + (0.0 if prediction is None else float(prediction[raster]))
        g_values[raster] = g
        if intra and raster == 0:
            new_levels[index] = levels[index]
            continue
        divisor = weights[raster] * header.new_scale
        numerator = 256 * abs(g) + bias * divisor
        magnitude = 0 if numerator < 0 else min(int(numerator // (16 * divisor)), 2047)
        new_levels[index] = magnitude if g >= 0 else -magnitude
    reconstructed = dequantize(new_levels, scan, weights, header.new_scale, intra, header.dc_precision)
    error = np.zeros((8, 8))
    for raster in range(64):
        if not (intra and raster == 0):
            error[raster // 8, raster % 8] = g_values[raster] - reconstructed[raster]
    return BlockResult(new_levels, error, f, reconstructed, g_values)


class IdealEngine(Engine):
    """The same drift loop with exact shift matrices, real-valued errors and no saturation.

    second_references maps a header's position in the stream to (read_frame, mv_x, mv_y) of a
    second reference, which is averaged with the named one. compensate=False requantizes
    without any predicted error.
    """

    def __init__(self, offsets=(8, 8), second_references=None, compensate=True):
        super().__init__(offsets=offsets)
        self.float_coef = shift_matrices.float_coefficients()
        self.frames = {}
        self.second_references = second_references or {}
        self.compensate = compensate

    def read_reference(self, program, frame, index):
        return self.frames.get((program, frame), {}).get(index, np.zeros((8, 8)))

    def write_block(self, program, frame, index, block, kind):
        self.frames.setdefault((program, frame), {})[index] = np.array(block, dtype=float)
        self.writes.append(Write(self.frame_address(program, frame, index), None,
                                 self.stats["blocks"], kind))

    def single_prediction(self, header, block):
        bx, by, dx, dy = window(header, block)
        component = component_of(block)
        references = [[self.read_reference(header.program, header.read_frame,
                                           block_index(component, bx + j, by + i))
                       for j in range(2)] for i in range(2)]
        return predict_ideal(references, self.float_coef, dx, dy).reshape(64)

    def prediction(self, header, block):
        if not self.compensate:
            return np.zeros(64)
        named = self.single_prediction(header, block)
        second = self.second_references.get(self.header_number)
        if second is None:
            return named
        frame, mv_x, mv_y = second
        other = Header(**{**header.__dict__, "read_frame": frame, "mv_x": mv_x, "mv_y": mv_y})
        return (named + self.single_prediction(other, block)) / 2

    def requantize(self, levels, scan, weights, header, prediction):
        return requantize_block_ideal(levels, scan, weights, header, prediction, self.offsets)
