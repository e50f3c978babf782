from dataclasses import dataclass, field

# STANDARD TABLES

# rangeTabLPS, ITU-T H.264 clause 9.3.3.2.1.1, Table 9-44 "Specification of
# rangeTabLPS depending on pStateIdx and qCodIRangeIdx" (row pStateIdx,
# column qCodIRangeIdx)
RANGE_TAB_LPS = (
    (128, 176, 208, 240), (128, 167, 197, 227), (128, 158, 187, 216), (123, 150, 178, 205),
    (116, 142, 169, 195), (111, 135, 160, 185), (105, 128, 152, 175), (100, 122, 144, 166),
    (95, 116, 137, 158), (90, 110, 130, 150), (85, 104, 123, 142), (81, 99, 117, 135),
    (77, 94, 111, 128), (73, 89, 105, 122), (69, 85, 100, 116), (66, 80, 95, 110),
    (62, 76, 90, 104), (59, 72, 86, 99), (56, 69, 81, 94), (53, 65, 77, 89),
    (51, 62, 73, 85), (48, 59, 69, 80), (46, 56, 66, 76), (43, 53, 63, 72),
    (41, 50, 59, 69), (39, 48, 56, 65), (37, 45, 54, 62), (35, 43, 51, 59),
    (33, 41, 48, 56), (32, 39, 46, 53), (30, 37, 43, 50), (29, 35, 41, 48),
    (27, 33, 39, 45), (26, 31, 37, 43), (24, 30, 35, 41), (23, 28, 33, 39),
    (22, 27, 32, 37), (21, 26, 30, 35), (20, 24, 29, 33), (19, 23, 27, 31),
    (18, 22, 26, 30), (17, 21, 25, 28), (16, 20, 23, 27), (15, 19, 22, 25),
    (14, 18, 21, 24), (14, 17, 20, 23), (13, 16, 19, 22), (12, 15, 18, 21),
    (12, 14, 17, 20), (11, 14, 16, 19), (11, 13, 15, 18), (10, 12, 15, 17),
    (10, 12, 14, 16), (9, 11, 13, 15), (9, 11, 12, 14), (8, 10, 12, 14),
    (8, 9, 11, 13), (7, 9, 11, 12), (7, 9, 10, 12), (7, 8, 10, 11),
    (6, 8, 9, 11), (6, 7, 9, 10), (6, 7, 8, 9), (2, 2, 2, 2),
)

# transIdxLPS and transIdxMPS, ITU-T H.264 clause 9.3.3.2.1.1, Table 9-45
# "State transition table"
TRANS_IDX_LPS = (
    0, 0, 1, 2, 2, 4, 4, 5, 6, 7, 8, 9, 9, 11, 11, 12,
    13, 13, 15, 15, 16, 16, 18, 18, 19, 19, 21, 21, 22, 22, 23, 24,
    24, 25, 26, 26, 27, 27, 28, 29, 29, 30, 30, 30, 31, 32, 32, 33,
    33, 33, 34, 34, 35, 35, 35, 36, 36, 36, 37, 37, 37, 38, 38, 63,
)
TRANS_IDX_MPS = (
    1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 16,
    17, 18, 19, 20, 21, 22, 23, 24, 25, 26, 27, 28, 29, 30, 31, 32,
    33, 34, 35, 36, 37, 38, 39, 40, 41, 42, 43, 44, 45, 46, 47, 48,
    49, 50, 51, 52, 53, 54, 55, 56, 57, 58, 59, 60, 61, 62, 62, 63,
)

# ctxIdxInc of significant_coeff_flag (frame coded) and
# last_significant_coeff_flag for ctxBlockCat 5, by levelListIdx, ITU-T H.264
# clause 9.3.3.1.3, Table 9-43 "Mapping of scanning position to ctxIdxInc for
# ctxBlockCat = = 5"
SIG_8X8_FRAME = (
    0, 1, 2, 3, 4, 5, 5, 4, 4, 3, 3, 4, 4, 4, 5, 5,
    4, 4, 4, 4, 3, 3, 6, 7, 7, 7, 8, 9, 10, 9, 8, 7,
    7, 6, 11, 12, 13, 11, 6, 7, 8, 9, 14, 10, 9, 8, 6, 11,
    12, 13, 11, 6, 9, 14, 10, 9, 11, 12, 13, 11, 14, 10, 12,
)
LAST_8X8 = (
    0, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1,
    2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2,
    3, 3, 3, 3, 3, 3, 3, 3, 4, 4, 4, 4, 4, 4, 4, 4,
    5, 5, 5, 5, 6, 6, 6, 6, 7, 7, 7, 7, 8, 8, 8,
)

# MODEL ADDRESS MAP

ADDR_MB_TYPE_I = 0
ADDR_SKIP_P = 8
ADDR_MB_TYPE_P = 16        # ctxIdx 14 to 20
ADDR_SUB_P = 24
ADDR_SKIP_B = 32
ADDR_MB_TYPE_B = 40        # ctxIdx 27 to 35
ADDR_SUB_B = 56
ADDR_MVD = (64, 72)        # horizontal, vertical
ADDR_REF_IDX = 80
ADDR_QP_DELTA = 88
ADDR_CHROMA_PRED = 96
ADDR_PREV_INTRA = 104
ADDR_REM_INTRA = 105
ADDR_T8X8 = 108
ADDR_CBP_LUMA = 112
ADDR_CBP_CHROMA = 120
ADDR_CBF = 128
SIG_FIRST_WORD = (19, 23, 27, 31, 32)
ADDR_SIG_8X8 = 368
ADDR_LAST_8X8 = 384
ADDR_BASE_MODE = 416
ADDR_MOTION_PRED = (419, 420)
ADDR_RESIDUAL_PRED = 421

CTX_INC_COUNT = {0: 15, 1: 14, 2: 15, 3: 3, 4: 14}


def sig_addr(cat, inc):
    if cat == 5:
        return ADDR_SIG_8X8 + inc
    return 8 * (SIG_FIRST_WORD[cat] + inc // 4) + inc % 4


def last_addr(cat, inc):
    if cat == 5:
        return ADDR_LAST_8X8 + inc
    return 8 * (SIG_FIRST_WORD[cat] + inc // 4) + 4 + inc % 4


def level_addr(cat, inc):
    word = 50 if cat == 5 else 36 + 2 * cat
    return 8 * (word + inc // 5) + inc % 5


def used_addresses():
    used = set(range(0, 8))
    used |= set(range(8, 11)) | set(range(16, 23)) | set(range(24, 27))
    used |= set(range(32, 35)) | set(range(40, 49)) | set(range(56, 60))
    used |= set(range(64, 71)) | set(range(72, 79)) | set(range(80, 86))
    used |= set(range(88, 92)) | set(range(96, 100)) | {104, 105, 108, 109, 110}
    used |= set(range(112, 116)) | set(range(120, 128)) | set(range(128, 148))
    for cat, count in CTX_INC_COUNT.items():
        for inc in range(count):
            used |= {sig_addr(cat, inc), last_addr(cat, inc)}
        for inc in range(10):
            used.add(level_addr(cat, inc))
    used |= {sig_addr(5, i) for i in range(15)} | {last_addr(5, i) for i in range(9)}
    used |= {level_addr(5, i) for i in range(10)}
    used |= set(range(416, 423))
    return sorted(used)


# DESCRIPTOR

SLICE_P, SLICE_B, SLICE_I = 0, 1, 2
COMMAND_CODE = 0xC5


@dataclass
class Descriptor:
    slice_type: int = SLICE_I
    slice_qp: int = 28
    layer: int = 0
    first_mb: int = 0
    mb_count: int = 1
    pic_width_mbs: int = 120
    data_bytes: int = 0
    coupled: int = 0
    pair: int = 0
    ratio_2to1: int = 0
    num_ref_idx_l0_minus1: int = 0
    num_ref_idx_l1_minus1: int = 0
    transform_8x8_mode: int = 0
    direct_8x8_inference: int = 1
    adaptive_base_mode: int = 0
    default_base_mode: int = 0
    adaptive_motion_prediction: int = 0
    default_motion_prediction: int = 0
    adaptive_residual_prediction: int = 0
    default_residual_prediction: int = 0
    scan_idx_start: int = 0
    scan_idx_end: int = 15
    field_pic: int = 0
    mbaff: int = 0
    chroma_format_idc: int = 1
    bit_depth_luma_minus8: int = 0
    bit_depth_chroma_minus8: int = 0
    au_start: int = 0
    reserved: int = 0
    slice_id: int = 0
    command: int = COMMAND_CODE

    def pack(self):
        word = 0
        for name, (lsb, width) in DESCRIPTOR_FIELDS.items():
            value = getattr(self, name)
            assert 0 <= value < (1 << width), (name, value)
            word |= value << lsb
        return word

    @classmethod
    def unpack(cls, word):
        values = {name: (word >> lsb) & ((1 << width) - 1)
                  for name, (lsb, width) in DESCRIPTOR_FIELDS.items()}
        return cls(**values)


DESCRIPTOR_FIELDS = {
    "slice_type": (0, 3), "slice_qp": (3, 6), "layer": (9, 2), "first_mb": (11, 13),
    "mb_count": (24, 13), "pic_width_mbs": (37, 8), "data_bytes": (45, 20),
    "coupled": (65, 1), "pair": (66, 1), "ratio_2to1": (67, 1),
    "num_ref_idx_l0_minus1": (68, 5), "num_ref_idx_l1_minus1": (73, 5),
    "transform_8x8_mode": (78, 1), "direct_8x8_inference": (79, 1),
    "adaptive_base_mode": (80, 1), "default_base_mode": (81, 1),
    "adaptive_motion_prediction": (82, 1), "default_motion_prediction": (83, 1),
    "adaptive_residual_prediction": (84, 1), "default_residual_prediction": (85, 1),
    "scan_idx_start": (86, 4), "scan_idx_end": (90, 4), "field_pic": (94, 1),
    "mbaff": (95, 1), "chroma_format_idc": (96, 2), "bit_depth_luma_minus8": (98, 3),
    "bit_depth_chroma_minus8": (101, 3), "au_start": (104, 1), "reserved": (105, 7),
    "slice_id": (112, 8), "command": (120, 8),
}

ERR_NONE, ERR_COMMAND, ERR_FIELD, ERR_LAYER, ERR_COUPLING, ERR_LENGTH, ERR_DECODE = range(7)

# ENGINES AND PAIRS
# The release builds three engines. configure(4) switches to the four-engine build, where pair k is base
# engine k and enhancement engine 2 + k.
ENGINES = 3
BASE_ENGINES = (0, 1)
ENHANCEMENT_ENGINES = (2,)
PAIRS = 1
COUPLED_BASE_ENGINE = 0    # base engine of pair 0
ENHANCEMENT_ENGINE = 2     # enhancement engine of pair 0


def configure(engines):
    global ENGINES, ENHANCEMENT_ENGINES, PAIRS
    assert engines in (3, 4), engines
    ENGINES = engines
    ENHANCEMENT_ENGINES = tuple(range(len(BASE_ENGINES), engines))
    PAIRS = len(ENHANCEMENT_ENGINES)


def pair_of(engine):
    """Pair of an engine, or None for a base engine without an enhancement engine."""
    pair = engine if engine in BASE_ENGINES else engine - len(BASE_ENGINES)
    return pair if pair < PAIRS else None


def pair_engines(pair):
    assert 0 <= pair < PAIRS
    return BASE_ENGINES[pair], ENHANCEMENT_ENGINES[pair]


def check_descriptor(desc, engine, coupling_enabled=True, suspended=False, unit_open=True):
    """Dispatcher check of one descriptor, returns the error code or 0."""
    assert 0 <= engine < ENGINES
    d = desc
    if d.command != COMMAND_CODE:
        return ERR_COMMAND
    bad = (
        d.slice_type > 2 or d.slice_qp > 51 or d.layer > 2
        or d.pic_width_mbs < 1 or d.pic_width_mbs > 128
        or d.first_mb >= d.pic_width_mbs * 256 or d.mb_count < 1 or d.data_bytes < 1
        or (d.coupled and d.layer == 2)
        or (d.ratio_2to1 and d.layer == 1 and d.pic_width_mbs % 2)
        or (d.layer != 1 and (d.adaptive_base_mode or d.default_base_mode
                              or d.adaptive_motion_prediction or d.default_motion_prediction
                              or d.adaptive_residual_prediction or d.default_residual_prediction))
        or d.scan_idx_start != 0 or d.scan_idx_end != 15 or d.field_pic or d.mbaff
        or d.chroma_format_idc != 1 or d.bit_depth_luma_minus8 or d.bit_depth_chroma_minus8
        or d.reserved
    )
    if bad:
        return ERR_FIELD
    if (d.layer == 0) != (engine in BASE_ENGINES):
        return ERR_LAYER
    if not d.coupled:
        return ERR_NONE
    if pair_of(engine) is None or d.pair != pair_of(engine):
        return ERR_COUPLING

    # A coupled base slice is decoded uncoupled when coupling is off or suspended, never rejected.
    if engine in ENHANCEMENT_ENGINES:
        if not coupling_enabled or suspended or not (d.au_start or unit_open):
            return ERR_COUPLING
    return ERR_NONE


# RECORDS

REC_SLICE, REC_MB, REC_SKIP, REC_MB_TYPE, REC_SUB_MB_TYPE, REC_T8X8 = 0x01, 0x02, 0x03, 0x04, 0x05, 0x06
REC_PREV_INTRA, REC_REM_INTRA, REC_CHROMA_PRED, REC_REF_IDX, REC_MVD = 0x07, 0x08, 0x09, 0x0A, 0x0B
REC_CBP, REC_QP_DELTA, REC_BLOCK, REC_COEFF, REC_PCM = 0x0C, 0x0D, 0x0E, 0x0F, 0x10
REC_BASE_MODE, REC_MOTION_PRED, REC_RESIDUAL_PRED, REC_END = 0x11, 0x12, 0x13, 0x14

def make_record(kind, index, value):
    assert 0 <= index < 1024
    return (kind << 26) | (index << 16) | (value & 0xFFFF)


def end_record(status, slice_id):
    return make_record(REC_END, 0, status | (slice_id << 8))


# EMULATION PREVENTION

def add_emulation_prevention(rbsp):
    out = bytearray()
    zeros = 0
    for byte in rbsp:
        if zeros >= 2 and byte <= 3:
            out.append(3)
            zeros = 0
        out.append(byte)
        zeros = zeros + 1 if byte == 0 else 0
    if out and out[-1] == 0:
        out.append(3)
    return bytes(out)


def remove_emulation_prevention(carried):
    out = bytearray()
    zeros = 0
    for byte in carried:
        if zeros >= 2 and byte == 3:
            zeros = 0
            continue
        out.append(byte)
        zeros = zeros + 1 if byte == 0 else 0
    return bytes(out)


# ARITHMETIC CODING

class DecodeError(Exception):
    pass


def contexts_from_image(image):
    return [[byte & 63, (byte >> 6) & 1] for byte in image]


class BinCounter:
    def __init__(self):
        self.regular = 0
        self.bypass = 0
        self.terminate = 0

    @property
    def total(self):
        return self.regular + self.bypass + self.terminate


class ArithDecoder:
    def __init__(self, rbsp, contexts):
        self.data = rbsp
        self.limit = 8 * len(rbsp)
        self.position = 0
        self.contexts = contexts
        self.bins = BinCounter()
        self.range = 0
        self.offset = 0

    def read_bit(self):
        if self.position >= self.limit:
            raise DecodeError("slice data exhausted")
        bit = (self.data[self.position >> 3] >> (7 - (self.position & 7))) & 1
        self.position += 1
        return bit

    def start(self):
        self.range = 510
        self.offset = 0
        for _ in range(9):
            self.offset = (self.offset << 1) | self.read_bit()

    def decision(self, addr, _value=None):
        model = self.contexts[addr]
        state, mps = model
        lps_range = RANGE_TAB_LPS[state][(self.range >> 6) & 3]
        self.range -= lps_range
        if self.offset >= self.range:
            bin_value = 1 - mps
            self.offset -= self.range
            self.range = lps_range
            if state == 0:
                model[1] = 1 - mps
            model[0] = TRANS_IDX_LPS[state]
        else:
            bin_value = mps
            model[0] = TRANS_IDX_MPS[state]
        while self.range < 256:
            self.range <<= 1
            self.offset = (self.offset << 1) | self.read_bit()
        self.bins.regular += 1
        return bin_value

    def bypass(self, _value=None):
        self.offset = (self.offset << 1) | self.read_bit()
        self.bins.bypass += 1
        if self.offset >= self.range:
            self.offset -= self.range
            return 1
        return 0

    def terminate(self, _value=None):
        self.bins.terminate += 1
        self.range -= 2
        if self.offset >= self.range:
            return 1
        while self.range < 256:
            self.range <<= 1
            self.offset = (self.offset << 1) | self.read_bit()
        return 0

    def pcm_samples(self, _samples=None):
        """Reads up to 384 samples, as many as the data hold."""
        self.position = (self.position + 7) & ~7
        start = self.position >> 3
        samples = self.data[start:start + 384]
        self.position += 8 * len(samples)
        return bytes(samples)


class ArithEncoder:
    def __init__(self, contexts):
        self.contexts = contexts
        self.bits = []
        self.bins = BinCounter()
        self.start()

    def start(self):
        self.low = 0
        self.range = 510
        self.first_bit = True
        self.outstanding = 0

    def put_bit(self, bit):
        if self.first_bit:
            self.first_bit = False
        else:
            self.bits.append(bit)
        while self.outstanding:
            self.bits.append(1 - bit)
            self.outstanding -= 1

    def renormalize(self):
        while self.range < 256:
            if self.low < 256:
                self.put_bit(0)
            elif self.low >= 512:
                self.low -= 512
                self.put_bit(1)
            else:
                self.low -= 256
                self.outstanding += 1
            self.range <<= 1
            self.low <<= 1

    def decision(self, addr, bin_value):
        assert bin_value in (0, 1)
        model = self.contexts[addr]
        state, mps = model
        lps_range = RANGE_TAB_LPS[state][(self.range >> 6) & 3]
        self.range -= lps_range
        if bin_value != mps:
            self.low += self.range
            self.range = lps_range
            if state == 0:
                model[1] = 1 - mps
            model[0] = TRANS_IDX_LPS[state]
        else:
            model[0] = TRANS_IDX_MPS[state]
        self.renormalize()
        self.bins.regular += 1
        return bin_value

    def bypass(self, bin_value):
        assert bin_value in (0, 1)
        self.low <<= 1
        if bin_value:
            self.low += self.range
        if self.low >= 1024:
            self.put_bit(1)
            self.low -= 1024
        elif self.low < 512:
            self.put_bit(0)
        else:
            self.low -= 512
            self.outstanding += 1
        self.bins.bypass += 1
        return bin_value

    def terminate(self, bin_value):
        assert bin_value in (0, 1)
        self.bins.terminate += 1
        self.range -= 2
        if bin_value:
            self.low += self.range
            self.flush()
        else:
            self.renormalize()
        return bin_value

    def flush(self):
        self.range = 2
        self.renormalize()
        self.put_bit((self.low >> 9) & 1)
        value = ((self.low >> 7) & 3) | 1
        self.bits += [value >> 1, value & 1]

    def align(self):
        while len(self.bits) % 8:
            self.bits.append(0)

    def pcm_samples(self, samples):
        assert len(samples) == 384
        self.align()
        for byte in samples:
            self.bits += [(byte >> (7 - i)) & 1 for i in range(8)]
        return bytes(samples)

    def rbsp(self):
        self.align()
        out = bytearray()
        for i in range(0, len(self.bits), 8):
            byte = 0
            for bit in self.bits[i:i + 8]:
                byte = (byte << 1) | bit
            out.append(byte)
        return bytes(out)


# BINARIZATION TREES

def intra_codes():
    codes = {0: "0", 25: "11"}
    for mb_type in range(1, 25):
        pred = (mb_type - 1) % 4
        chroma = ((mb_type - 1) // 4) % 3
        luma = (mb_type - 1) // 12
        chroma_bins = "0" if chroma == 0 else "1" + str(chroma - 1)
        codes[mb_type] = "10" + str(luma) + chroma_bins + format(pred, "02b")
    return codes


I_CODES = intra_codes()
P_PREFIX_CODES = {0: "000", 1: "011", 2: "010", 3: "001", "intra": "1"}
B_CODES = {0: "0", 1: "100", 2: "101", 11: "111110", 22: "111111", "intra": "111101"}
B_CODES.update({t: "11" + format(t - 3, "04b") for t in range(3, 11)})
B_CODES.update({t: "11" + format(t + 4, "05b") for t in range(12, 22)})
P_SUB_CODES = {0: "1", 1: "00", 2: "011", 3: "010"}
B_SUB_CODES = {0: "0", 1: "100", 2: "101", 3: "11000", 4: "11001", 5: "11010", 6: "11011",
               7: "111000", 8: "111001", 9: "111010", 10: "111011", 11: "11110", 12: "11111"}


def intra_ctx(base, i, bins):
    """mb_type suffix contexts as model addresses, None for the terminate bin."""
    if i == 0:
        return base
    if i == 1:
        return None
    if i == 2:
        return base + 1
    if i == 3:
        return base + 2
    if i == 4:
        return base + (2 if bins[3] == "1" else 3)
    return base + 3


def intra_slice_ctx(first, i, bins):
    table = {2: 3, 3: 4}
    if i == 0:
        return ADDR_MB_TYPE_I + first
    if i == 1:
        return None
    if i in table:
        return ADDR_MB_TYPE_I + table[i]
    if i == 4:
        return ADDR_MB_TYPE_I + (5 if bins[3] == "1" else 6)
    if i == 5:
        return ADDR_MB_TYPE_I + (6 if bins[3] == "1" else 7)
    return ADDR_MB_TYPE_I + 7


def p_prefix_ctx(i, bins):
    if i < 2:
        return ADDR_MB_TYPE_P + i
    return ADDR_MB_TYPE_P + (2 if bins[1] != "1" else 3)


def b_prefix_ctx(first, i, bins):
    if i == 0:
        return ADDR_MB_TYPE_B + first
    if i == 1:
        return ADDR_MB_TYPE_B + 3
    if i == 2:
        return ADDR_MB_TYPE_B + (4 if bins[1] != "0" else 5)
    return ADDR_MB_TYPE_B + 5


def p_sub_ctx(i, bins):
    return ADDR_SUB_P + i


def b_sub_ctx(i, bins):
    if i < 2:
        return ADDR_SUB_B + i
    if i == 2:
        return ADDR_SUB_B + (2 if bins[1] != "0" else 3)
    return ADDR_SUB_B + 3


# MACROBLOCK TYPES

L0, L1, BI = 1, 2, 3
SHAPES = {
    "16x16": [(0, 0, 4, 4)],
    "16x8": [(0, 0, 4, 2), (0, 2, 4, 2)],
    "8x16": [(0, 0, 2, 4), (2, 0, 2, 4)],
    "8x8": [(0, 0, 2, 2)],
    "8x4": [(0, 0, 2, 1), (0, 1, 2, 1)],
    "4x8": [(0, 0, 1, 2), (1, 0, 1, 2)],
    "4x4": [(0, 0, 1, 1), (1, 0, 1, 1), (0, 1, 1, 1), (1, 1, 1, 1)],
}
P_TYPES = {0: ("16x16", [L0]), 1: ("16x8", [L0, L0]), 2: ("8x16", [L0, L0]), 3: ("8x8", None)}
B_TYPES = {0: ("direct", None), 1: ("16x16", [L0]), 2: ("16x16", [L1]), 3: ("16x16", [BI]),
           22: ("8x8", None)}
for _number, _preds in enumerate([(L0, L0), (L1, L1), (L0, L1), (L1, L0), (L0, BI), (L1, BI),
                                  (BI, L0), (BI, L1), (BI, BI)]):
    B_TYPES[4 + 2 * _number] = ("16x8", list(_preds))
    B_TYPES[5 + 2 * _number] = ("8x16", list(_preds))
P_SUB_TYPES = {0: ("8x8", L0), 1: ("8x4", L0), 2: ("4x8", L0), 3: ("4x4", L0)}
B_SUB_TYPES = {0: ("direct", 0), 1: ("8x8", L0), 2: ("8x8", L1), 3: ("8x8", BI),
               4: ("8x4", L0), 5: ("4x8", L0), 6: ("8x4", L1), 7: ("4x8", L1),
               8: ("8x4", BI), 9: ("4x8", BI), 10: ("4x4", L0), 11: ("4x4", L1), 12: ("4x4", BI)}

INTRA_OFFSET = {SLICE_I: 0, SLICE_P: 5, SLICE_B: 23}


def intra_type(slice_type, mb_type):
    """Returns the I-slice mb_type of an intra macroblock, else None."""
    offset = INTRA_OFFSET[slice_type]
    return mb_type - offset if mb_type >= offset else None


def block_position(blk):
    b8, b4 = blk >> 2, blk & 3
    return 2 * (b8 & 1) + (b4 & 1), 2 * (b8 >> 1) + (b4 >> 1)


# MACROBLOCK DATA

@dataclass
class Macroblock:
    skip: int = 0
    base_mode: int = 0
    mb_type: int = 0
    transform_8x8: int = 0
    intra_modes: list = field(default_factory=list)    # (prev flag, rem) per block
    chroma_pred: int = 0
    sub_types: list = field(default_factory=list)
    motion_pred: list = field(default_factory=lambda: [{}, {}])
    ref_idx: list = field(default_factory=lambda: [{}, {}])
    mvd: list = field(default_factory=lambda: [{}, {}])  # (part, sub) -> (x, y)
    residual_pred: int = 0
    cbp: int = 0
    qp_delta: int = 0
    blocks: dict = field(default_factory=dict)          # (cat, iCbCr, idx) -> levels
    pcm: bytes = b""


class NeighbourInfo:
    def __init__(self):
        self.skip = 0
        self.pcm = 0
        self.intra = 0
        self.i_nxn = 0
        self.direct = 0
        self.chroma_pred = 0
        self.transform_8x8 = 0
        self.cbp = 0
        self.i16 = 0
        self.base_mode = 0
        self.qp_delta = 0
        self.cbf_dc = 0
        self.cbf_luma = [0] * 16
        self.cbf_chroma_dc = [0, 0]
        self.cbf_chroma_ac = [[0] * 4, [0] * 4]
        self.ref = [[0] * 16, [0] * 16]
        self.mvd = [[(0, 0)] * 16, [(0, 0)] * 16]

    def set_coded_all(self):
        self.cbf_dc = 1
        self.cbf_luma = [1] * 16
        self.cbf_chroma_dc = [1, 1]
        self.cbf_chroma_ac = [[1] * 4, [1] * 4]


# INTER-LAYER RECORDS

def il_record(slice_type, mb, info, address, residual):
    mb_type = 0 if mb.skip else mb.mb_type
    slice_class = {SLICE_P: 0, SLICE_B: 1, SLICE_I: 2}[slice_type]
    record = mb_type | slice_class << 6 | info.skip << 8 | info.intra << 9 | info.pcm << 10
    record |= (0 if info.pcm else info.cbp) << 11 | info.transform_8x8 << 17
    record |= int(residual) << 18 | info.base_mode << 19 | mb.residual_pred << 20
    record |= int(any(mb.motion_pred[0].values())) << 21 | int(any(mb.motion_pred[1].values())) << 22
    record |= (address & 0x1FFF) << 23
    return record


def base_address(desc, address):
    if not desc.ratio_2to1:
        return address
    width = desc.pic_width_mbs
    x, y = address % width, address // width
    return (y // 2) * (width // 2) + x // 2


# SLICE SYNTAX

class SliceSyntax:
    """slice_data() walker shared by encoder and decoder; values are None when decoding."""

    def __init__(self, desc, coder, base_records=None, block_source=None):
        self.desc = desc
        self.coder = coder
        self.encoding = isinstance(coder, ArithEncoder)
        self.base_records = base_records
        self.block_source = block_source
        self.records = []
        self.il_records = {}
        self.info = {}
        self.mb_a = None
        self.mb_b = None
        self.current = None
        self.prev = None
        self.macroblocks = []

    def emit(self, kind, index, value):
        self.records.append(make_record(kind, index, value))

    def want(self, value, function):
        return None if value is None else int(function(value))

    def bin(self, addr, value):
        return self.coder.decision(addr, value)

    def bypass(self, value):
        return self.coder.bypass(value)

    def check(self, ok, message):
        if not self.encoding and not ok:
            raise DecodeError(message)

    # slice loop
    def run(self, macroblocks=None):
        d = self.desc
        self.emit(REC_SLICE, d.slice_type | d.layer << 3, d.slice_id | d.slice_qp << 8)
        self.coder.start()
        address = d.first_mb
        count = 0
        while True:
            mb = macroblocks[count] if self.encoding else Macroblock()
            self.macroblock(address, mb)
            self.macroblocks.append(mb)
            count += 1
            last = int(count == len(macroblocks)) if self.encoding else None
            if self.coder.terminate(last):
                break
            self.check(count < d.mb_count, "mb_count reached without end_of_slice_flag")
            address += 1
        self.emit(REC_END, 0, d.slice_id << 8)

    def base_record(self, address):
        if self.base_records is None or not self.desc.coupled:
            return 0
        return self.base_records.get(base_address(self.desc, address), 0)

    # macroblock_layer
    def macroblock(self, address, mb):
        d = self.desc
        width = d.pic_width_mbs
        self.mb_a = self.info.get(address - 1) if address % width else None
        self.mb_b = self.info.get(address - width)
        current = self.current = NeighbourInfo()
        self.residual_seen = False
        self.wanted_motion = mb.motion_pred if self.encoding else [{}, {}]
        mb.motion_pred = [{}, {}]
        mb.residual_pred = mb.residual_pred if d.layer == 1 else 0
        self.emit(REC_MB, 0, address)

        if d.slice_type != SLICE_I:
            mb.skip = self.mb_skip(mb.skip if self.encoding else None)
            self.emit(REC_SKIP, 0, mb.skip)
            if mb.skip:
                current.skip = 1
                current.direct = int(d.slice_type == SLICE_B)
                self.finish(address, mb)
                return

        base = 0
        if d.layer == 1:
            if d.adaptive_base_mode:
                mb.base_mode = self.base_mode_flag(mb.base_mode if self.encoding else None)
            else:
                mb.base_mode = d.default_base_mode
            self.emit(REC_BASE_MODE, 0, mb.base_mode)
            current.base_mode = mb.base_mode
        else:
            mb.base_mode = 0

        i16 = False
        no_small_parts = True
        if mb.base_mode:
            base = self.base_record(address)
            current.intra = (base >> 9) & 1
            current.i_nxn = current.intra
            mb.mb_type = None
        else:
            mb.mb_type = self.mb_type(mb.mb_type if self.encoding else None)
            self.emit(REC_MB_TYPE, 0, mb.mb_type)
            intra_mb_type = intra_type(d.slice_type, mb.mb_type)
            if intra_mb_type == 25:
                self.pcm(mb)
                self.finish(address, mb)
                return
            if intra_mb_type is not None:
                current.intra = 1
                current.i_nxn = int(intra_mb_type == 0)
                i16 = intra_mb_type > 0
                if intra_mb_type == 0 and d.transform_8x8_mode:
                    mb.transform_8x8 = self.transform_flag(mb.transform_8x8 if self.encoding else None)
                elif intra_mb_type == 0:
                    mb.transform_8x8 = 0
                self.intra_pred(mb, intra_mb_type)
            else:
                no_small_parts = self.inter_pred(mb)

        if d.layer == 1:
            if d.adaptive_residual_prediction and not current.intra:
                if not base:
                    base = self.base_record(address)
                inc = 0 if (base >> 18) & 1 else 1
                mb.residual_pred = self.bin(ADDR_RESIDUAL_PRED + inc,
                                            mb.residual_pred if self.encoding else None)
            else:
                mb.residual_pred = d.default_residual_prediction
            self.emit(REC_RESIDUAL_PRED, 0, mb.residual_pred)

        if i16:
            intra_mb_type = intra_type(d.slice_type, mb.mb_type)
            mb.cbp = (15 if intra_mb_type >= 13 else 0) | (((intra_mb_type - 1) // 4) % 3) << 4
            mb.transform_8x8 = 0
            current.i16 = 1
        else:
            mb.cbp = self.coded_block_pattern(mb.cbp if self.encoding else None)
            self.emit(REC_CBP, 0, mb.cbp)
            direct16 = d.slice_type == SLICE_B and mb.mb_type == 0 and not mb.base_mode
            present = (mb.cbp & 15 and d.transform_8x8_mode and not current.i_nxn
                       and no_small_parts and (not direct16 or d.direct_8x8_inference))
            if mb.base_mode and mb.cbp & 15 and d.transform_8x8_mode:
                present = True
            if present:
                mb.transform_8x8 = self.transform_flag(mb.transform_8x8 if self.encoding else None)
            elif not current.i_nxn or mb.base_mode:
                mb.transform_8x8 = 0
        current.cbp = mb.cbp
        current.transform_8x8 = mb.transform_8x8

        if mb.cbp or i16:
            mb.qp_delta = self.qp_delta(mb.qp_delta if self.encoding else None)
            self.emit(REC_QP_DELTA, 0, mb.qp_delta & 0xFFFF)
            current.qp_delta = mb.qp_delta
            self.residual(mb, i16)
        else:
            mb.qp_delta = 0
        self.finish(address, mb)

    def finish(self, address, mb):
        d = self.desc
        self.info[address] = self.current
        self.prev = self.current
        if d.layer == 0 and d.coupled:
            residual = self.residual_seen or (self.current.cbp != 0 and not self.current.pcm)
            self.il_records[address] = il_record(d.slice_type, mb, self.current, address, residual)

    # neighbour helpers
    def locate(self, x, y, size=4):
        if x < 0:
            return self.mb_a, x + size, y
        if y < 0:
            return self.mb_b, x, y + size
        return self.current, x, y

    def mb_skip(self, value):
        inc = sum(1 for mb in (self.mb_a, self.mb_b) if mb is not None and not mb.skip)
        base = ADDR_SKIP_P if self.desc.slice_type == SLICE_P else ADDR_SKIP_B
        return self.bin(base + inc, value)

    def base_mode_flag(self, value):
        inc = sum(1 for mb in (self.mb_a, self.mb_b) if mb is not None and mb.base_mode)
        return self.bin(ADDR_BASE_MODE + inc, value)

    def tree(self, codes, ctx, value):
        lookup = {code: key for key, code in codes.items()}
        code = codes[value] if value is not None else None
        bins = ""
        while bins not in lookup:
            i = len(bins)
            wanted = None if code is None else int(code[i])
            addr = ctx(i, bins)
            if addr is None:
                bit = self.coder.terminate(wanted)
            else:
                bit = self.coder.decision(addr, wanted)
            bins += str(bit)
        return lookup[bins]

    def mb_type(self, value):
        d = self.desc
        if d.slice_type == SLICE_I:
            first = sum(1 for mb in (self.mb_a, self.mb_b) if mb is not None and not mb.i_nxn)
            return self.tree(I_CODES, lambda i, bins: intra_slice_ctx(first, i, bins), value)
        if d.slice_type == SLICE_P:
            wanted = None if value is None else (value if value < 5 else "intra")
            prefix = self.tree(P_PREFIX_CODES, p_prefix_ctx, wanted)
            if prefix != "intra":
                return prefix
            suffix = None if value is None else value - 5
            return 5 + self.tree(I_CODES, lambda i, bins: intra_ctx(ADDR_MB_TYPE_P + 3, i, bins), suffix)
        first = sum(1 for mb in (self.mb_a, self.mb_b) if mb is not None and not mb.direct)
        wanted = None if value is None else (value if value < 23 else "intra")
        prefix = self.tree(B_CODES, lambda i, bins: b_prefix_ctx(first, i, bins), wanted)
        if prefix != "intra":
            return prefix
        suffix = None if value is None else value - 23
        return 23 + self.tree(I_CODES, lambda i, bins: intra_ctx(ADDR_MB_TYPE_B + 5, i, bins), suffix)

    def transform_flag(self, value):
        inc = sum(1 for mb in (self.mb_a, self.mb_b) if mb is not None and mb.transform_8x8)
        bit = self.bin(ADDR_T8X8 + inc, value)
        self.emit(REC_T8X8, 0, bit)
        return bit

    # intra prediction modes
    def intra_pred(self, mb, intra_mb_type):
        if intra_mb_type == 0:
            count = 4 if mb.transform_8x8 else 16
            modes = []
            for blk in range(count):
                flag, rem = mb.intra_modes[blk] if self.encoding else (None, None)
                flag = self.bin(ADDR_PREV_INTRA, flag)
                self.emit(REC_PREV_INTRA, blk, flag)
                if not flag:
                    value = 0
                    for i in range(3):
                        bit = self.bin(ADDR_REM_INTRA, self.want(rem, lambda r: (r >> i) & 1))
                        value |= bit << i
                    rem = value
                    self.emit(REC_REM_INTRA, blk, rem)
                else:
                    rem = 0
                modes.append((flag, rem))
            mb.intra_modes = modes
        inc = sum(1 for n in (self.mb_a, self.mb_b)
                  if n is not None and n.intra and not n.pcm and n.chroma_pred)
        value = mb.chroma_pred if self.encoding else None
        mode = 0
        addr = ADDR_CHROMA_PRED + inc
        while mode < 3:
            bit = self.bin(addr, self.want(value, lambda v: v > mode))
            if not bit:
                break
            mode += 1
            addr = ADDR_CHROMA_PRED + 3
        mb.chroma_pred = mode
        self.current.chroma_pred = mode
        self.emit(REC_CHROMA_PRED, 0, mode)

    def pcm(self, mb):
        current = self.current
        current.pcm = 1
        current.intra = 1
        current.set_coded_all()
        # A sample pair read in full keeps its record, and the engine's start after
        # the samples belongs to end_of_slice_flag.
        mb.pcm = self.coder.pcm_samples(mb.pcm if self.encoding else None)
        for n in range(len(mb.pcm) // 2):
            self.emit(REC_PCM, n, mb.pcm[2 * n] | mb.pcm[2 * n + 1] << 8)
        self.check(len(mb.pcm) == 384, "slice data exhausted in I_PCM")
        self.coder.start()
        mb.cbp = 0

    # inter prediction
    def inter_pred(self, mb):
        d = self.desc
        if d.slice_type == SLICE_P:
            shape, preds = P_TYPES[mb.mb_type]
        else:
            shape, preds = B_TYPES[mb.mb_type]
        if shape == "direct":
            self.current.direct = 1
            return True
        if shape == "8x8":
            return self.sub_mb_pred(mb)
        parts = SHAPES[shape]
        partitions = [(p, 0, parts[p], preds[p]) for p in range(len(parts))]
        self.motion_syntax(mb, [(p, parts[p], preds[p]) for p in range(len(parts))], partitions)
        return True

    def sub_mb_pred(self, mb):
        d = self.desc
        codes, ctx, table = ((P_SUB_CODES, p_sub_ctx, P_SUB_TYPES) if d.slice_type == SLICE_P
                             else (B_SUB_CODES, b_sub_ctx, B_SUB_TYPES))
        types = []
        for p in range(4):
            value = self.tree(codes, ctx, mb.sub_types[p] if self.encoding else None)
            self.emit(REC_SUB_MB_TYPE, p, value)
            types.append(value)
        mb.sub_types = types
        no_small = True
        parts = []
        subparts = []
        for p, value in enumerate(types):
            shape, pred = table[value]
            ox, oy = 2 * (p & 1), 2 * (p >> 1)
            if shape == "direct":
                if not d.direct_8x8_inference:
                    no_small = False
                continue
            if shape != "8x8":
                no_small = False
            parts.append((p, (ox, oy, 2, 2), pred))
            for s, (x, y, w, h) in enumerate(SHAPES[shape]):
                subparts.append((p, s, (ox + x, oy + y, w, h), pred))
        self.motion_syntax(mb, parts, subparts)
        return no_small

    def motion_syntax(self, mb, parts, subparts):
        d = self.desc
        current = self.current
        motion = [{}, {}]
        if d.layer == 1:
            for ref_list in (0, 1):
                for p, _, pred in parts:
                    if pred & (1 << ref_list):
                        if d.adaptive_motion_prediction:
                            value = self.wanted_motion[ref_list].get(p, 0) if self.encoding else None
                            value = self.bin(ADDR_MOTION_PRED[ref_list], value)
                        else:
                            value = d.default_motion_prediction
                        motion[ref_list][p] = value
                        self.emit(REC_MOTION_PRED, 4 * ref_list + p, value)
        mb.motion_pred = motion
        for ref_list in (0, 1):
            count = d.num_ref_idx_l1_minus1 if ref_list else d.num_ref_idx_l0_minus1
            for p, (x, y, w, h), pred in parts:
                if not pred & (1 << ref_list):
                    continue
                if count > 0 and not motion[ref_list].get(p, 0):
                    wanted = mb.ref_idx[ref_list][p] if self.encoding else None
                    value = self.ref_idx(ref_list, x, y, count, wanted)
                    self.emit(REC_REF_IDX, 4 * ref_list + p, value)
                else:
                    value = 0
                mb.ref_idx[ref_list][p] = value
                for j in range(y, y + h):
                    for i in range(x, x + w):
                        current.ref[ref_list][4 * j + i] = value
        for ref_list in (0, 1):
            for p, s, (x, y, w, h), pred in subparts:
                if not pred & (1 << ref_list):
                    continue
                wanted = mb.mvd[ref_list][(p, s)] if self.encoding else (None, None)
                vector = []
                for comp in (0, 1):
                    value = self.mvd(ref_list, comp, x, y, wanted[comp])
                    self.emit(REC_MVD, 32 * ref_list + 16 * comp + 4 * p + s, value & 0xFFFF)
                    vector.append(value)
                mb.mvd[ref_list][(p, s)] = tuple(vector)
                for j in range(y, y + h):
                    for i in range(x, x + w):
                        current.mvd[ref_list][4 * j + i] = (abs(vector[0]), abs(vector[1]))

    def ref_idx(self, ref_list, x, y, count, value):
        mb_a, xa, ya = self.locate(x - 1, y)
        mb_b, xb, yb = self.locate(x, y - 1)
        cond_a = int(mb_a is not None and mb_a.ref[ref_list][4 * ya + xa] > 0)
        cond_b = int(mb_b is not None and mb_b.ref[ref_list][4 * yb + xb] > 0)
        addr = ADDR_REF_IDX + cond_a + 2 * cond_b
        n = 0
        while True:
            bit = self.bin(addr, self.want(value, lambda v: v > n))
            if not bit:
                return n
            n += 1
            self.check(n <= count, "ref_idx above num_ref_idx_active_minus1")
            addr = ADDR_REF_IDX + (4 if n == 1 else 5)

    def mvd(self, ref_list, comp, x, y, value):
        mb_a, xa, ya = self.locate(x - 1, y)
        mb_b, xb, yb = self.locate(x, y - 1)
        total = 0
        if mb_a is not None:
            total += mb_a.mvd[ref_list][4 * ya + xa][comp]
        if mb_b is not None:
            total += mb_b.mvd[ref_list][4 * yb + xb][comp]
        inc = 0 if total < 3 else (1 if total <= 32 else 2)
        base = ADDR_MVD[comp]
        magnitude = None if value is None else abs(value)
        n = 0
        while n < 9:
            bit = self.bin(base + (inc if n == 0 else min(n + 2, 6)),
                           self.want(magnitude, lambda v: v > n))
            if not bit:
                break
            n += 1
        if n == 9:
            n += self.exp_golomb(None if magnitude is None else magnitude - 9, 3, 12)
        if n:
            sign = self.bypass(self.want(value, lambda v: v < 0))
            n = -n if sign else n
        self.check(-32768 <= n <= 32767, "mvd out of range")
        return n

    def exp_golomb(self, value, k, limit):
        total = 0
        ones = 0
        while True:
            bit = self.bypass(self.want(value, lambda v: v >= (1 << k)))
            if not bit:
                break
            if value is not None:
                value -= 1 << k
            total += 1 << k
            k += 1
            ones += 1
            self.check(ones <= limit, "Exp-Golomb escape too long")
        for i in reversed(range(k)):
            total += self.bypass(self.want(value, lambda v: (v >> i) & 1)) << i
        return total

    # coded_block_pattern, mb_qp_delta
    def coded_block_pattern(self, value):
        luma = 0
        for b8 in range(4):
            x, y = b8 & 1, b8 >> 1
            cond = []
            for nx, ny in ((x - 1, y), (x, y - 1)):
                mb, bx, by = self.locate(nx, ny, 2)
                if mb is self.current:
                    cond.append(int(not (luma >> (2 * by + bx)) & 1))
                elif mb is None or mb.pcm:
                    cond.append(0)
                elif mb.skip:
                    cond.append(1)
                else:
                    cond.append(int(not (mb.cbp >> (2 * by + bx)) & 1))
            bit = self.bin(ADDR_CBP_LUMA + cond[0] + 2 * cond[1], self.want(value, lambda v: (v >> b8) & 1))
            luma |= bit << b8
        chroma_value = None if value is None else value >> 4
        cond = [self.chroma_cond(mb, lambda c: c != 0) for mb in (self.mb_a, self.mb_b)]
        chroma = self.bin(ADDR_CBP_CHROMA + cond[0] + 2 * cond[1], self.want(chroma_value, lambda v: v > 0))
        if chroma:
            cond = [self.chroma_cond(mb, lambda c: c == 2) for mb in (self.mb_a, self.mb_b)]
            chroma += self.bin(ADDR_CBP_CHROMA + 4 + cond[0] + 2 * cond[1],
                               self.want(chroma_value, lambda v: v == 2))
        return luma | chroma << 4

    def chroma_cond(self, mb, test):
        if mb is None or mb.skip:
            return 0
        if mb.pcm:
            return 1
        return int(test(mb.cbp >> 4))

    def qp_delta(self, value):
        prev = self.prev
        first = int(not (prev is None or prev.skip or prev.pcm or (not prev.i16 and prev.cbp == 0)
                         or prev.qp_delta == 0))
        mapped = None if value is None else (2 * value - 1 if value > 0 else -2 * value)
        n = 0
        addr = ADDR_QP_DELTA + first
        while True:
            bit = self.bin(addr, self.want(mapped, lambda v: v > n))
            if not bit:
                break
            n += 1
            self.check(n <= 52, "mb_qp_delta out of range")
            addr = ADDR_QP_DELTA + (2 if n == 1 else 3)
        result = (n + 1) // 2 if n % 2 else -(n // 2)
        self.check(-26 <= result <= 25, "mb_qp_delta out of range")
        return result

    # residual
    def residual(self, mb, i16):
        current = self.current
        if i16:
            self.block(mb, 0, 0, 0, 16)
        for b8 in range(4):
            coded = (mb.cbp >> b8) & 1
            if mb.transform_8x8:
                if coded:
                    self.block(mb, 5, 0, b8, 64)
                    for b4 in range(4):
                        current.cbf_luma[self.raster(4 * b8 + b4)] = 1
                continue
            for b4 in range(4):
                if coded:
                    self.block(mb, 1 if i16 else 2, 0, 4 * b8 + b4, 15 if i16 else 16)
        chroma = mb.cbp >> 4
        if chroma:
            for icbcr in (0, 1):
                self.block(mb, 3, icbcr, 0, 4)
        if chroma == 2:
            for icbcr in (0, 1):
                for idx in range(4):
                    self.block(mb, 4, icbcr, idx, 15)

    @staticmethod
    def raster(blk):
        x, y = block_position(blk)
        return 4 * y + x

    def cbf_cond(self, mb, get):
        if mb is None:
            return int(self.current.intra)
        if mb.pcm:
            return 1
        if mb.skip:
            return 0
        return get(mb)

    def cbf_inc(self, cat, icbcr, idx):
        if cat == 0:
            conds = [self.cbf_cond(mb, lambda m: m.cbf_dc) for mb in (self.mb_a, self.mb_b)]
        elif cat == 3:
            conds = [self.cbf_cond(mb, lambda m: m.cbf_chroma_dc[icbcr]) for mb in (self.mb_a, self.mb_b)]
        elif cat == 4:
            x, y = idx & 1, idx >> 1
            conds = []
            for nx, ny in ((x - 1, y), (x, y - 1)):
                mb, bx, by = self.locate(nx, ny, 2)
                conds.append(self.cbf_cond(mb, lambda m: m.cbf_chroma_ac[icbcr][2 * by + bx]))
        else:
            x, y = block_position(idx)
            conds = []
            for nx, ny in ((x - 1, y), (x, y - 1)):
                mb, bx, by = self.locate(nx, ny)
                conds.append(self.cbf_cond(mb, lambda m: m.cbf_luma[4 * by + bx]))
        return conds[0] + 2 * conds[1]

    def block(self, mb, cat, icbcr, idx, count):
        key = (cat, icbcr, idx)
        levels = None
        if self.encoding:
            levels = mb.blocks.get(key)
            if levels is None:
                levels = self.block_source(mb, cat, icbcr, idx, count)
            assert len(levels) == count
        if cat == 5:
            assert levels is None or any(levels)
            coded = 1
        else:
            coded = self.bin(ADDR_CBF + 4 * cat + self.cbf_inc(cat, icbcr, idx),
                             None if levels is None else int(any(levels)))
        result = [0] * count
        index = 128 * cat + 64 * icbcr + idx
        if coded:
            result = self.coefficients(cat, count, levels, index)
        else:
            self.emit(REC_BLOCK, index, 0)
        mb.blocks[key] = result
        current = self.current
        if cat == 0:
            current.cbf_dc = coded
        elif cat in (1, 2):
            current.cbf_luma[self.raster(idx)] = coded
        elif cat == 3:
            current.cbf_chroma_dc[icbcr] = coded
        elif cat == 4:
            current.cbf_chroma_ac[icbcr][idx] = coded
        if coded:
            self.residual_seen = True

    def coefficients(self, cat, count, levels, index):
        last_nonzero = None
        if levels is not None:
            last_nonzero = max(i for i, v in enumerate(levels) if v)
        significant = [0] * count
        number = count
        i = 0
        while i < number - 1:
            inc = SIG_8X8_FRAME[i] if cat == 5 else (min(i, 2) if cat == 3 else i)
            sig = self.bin(sig_addr(cat, inc), None if levels is None else int(levels[i] != 0))
            if sig:
                significant[i] = 1
                last_inc = LAST_8X8[i] if cat == 5 else inc
                last = self.bin(last_addr(cat, last_inc), None if levels is None else int(i == last_nonzero))
                if last:
                    number = i + 1
            i += 1
        significant[number - 1] = 1
        self.emit(REC_BLOCK, index, sum(significant))
        result = [0] * count
        equal_one = 0
        greater_one = 0
        for i in reversed(range(number)):
            if not significant[i]:
                continue
            value = None if levels is None else abs(levels[i]) - 1
            assert value is None or value >= 0
            first_inc = 0 if greater_one else min(4, 1 + equal_one)
            other_inc = 5 + min(4 - int(cat == 3), greater_one)
            n = 0
            while n < 14:
                bit = self.bin(level_addr(cat, first_inc if n == 0 else other_inc),
                               self.want(value, lambda v: v > n))
                if not bit:
                    break
                n += 1
            if n == 14:
                n += self.exp_golomb(None if value is None else value - 14, 0, 15)
            sign = self.bypass(None if levels is None else int(levels[i] < 0))
            level = -(n + 1) if sign else n + 1
            self.check(-32768 <= level <= 32767, "coefficient level out of range")
            self.emit(REC_COEFF, i, level & 0xFFFF)
            result[i] = level
            if n == 0:
                equal_one += 1
            else:
                greater_one += 1
        return result


# SLICE ENCODING AND DECODING

@dataclass
class SliceResult:
    records: list
    status: int
    bins: BinCounter
    il_records: dict
    macroblocks: list
    data: bytes = b""


def encode_slice(desc, image, macroblocks, base_records=None, block_source=None, zero_words=0):
    """Codes the macroblocks; returns the carried slice data and the records."""
    encoder = ArithEncoder(contexts_from_image(image))
    syntax = SliceSyntax(desc, encoder, base_records, block_source)
    syntax.run(macroblocks)
    rbsp = encoder.rbsp() + bytes(2 * zero_words)
    data = add_emulation_prevention(rbsp)
    return SliceResult(syntax.records, ERR_NONE, encoder.bins, syntax.il_records,
                       syntax.macroblocks, data)


def decode_slice(desc, image, carried, base_records=None):
    """Reference decoder of one accepted slice command."""
    rbsp = remove_emulation_prevention(carried[:desc.data_bytes])
    decoder = ArithDecoder(rbsp, contexts_from_image(image))
    syntax = SliceSyntax(desc, decoder, base_records)
    status = ERR_NONE
    try:
        syntax.run()
    except DecodeError:
        status = ERR_DECODE
        syntax.emit(REC_END, 0, ERR_DECODE | desc.slice_id << 8)
    return SliceResult(syntax.records, status, decoder.bins, syntax.il_records, syntax.macroblocks)


# SLICE COMMANDS

def command_beats(desc, image, data, padding=None):
    """Descriptor, 64 image beats and the data beats as 128-bit integers."""
    assert len(image) == 1024
    beats = [desc.pack()]
    for i in range(64):
        beats.append(int.from_bytes(image[16 * i:16 * i + 16], "little"))
    count = (len(data) + 15) // 16
    tail = bytes(padding or b"") + bytes(16)
    padded = data + tail[:16 * count - len(data)]
    for i in range(count):
        beats.append(int.from_bytes(padded[16 * i:16 * i + 16], "little"))
    return beats


def split_command(beats):
    desc = Descriptor.unpack(beats[0])
    image = b"".join(beat.to_bytes(16, "little") for beat in beats[1:65])
    data = b"".join(beat.to_bytes(16, "little") for beat in beats[65:])
    return desc, image, data[:desc.data_bytes]


def decode_command(beats, base_records=None):
    desc, image, data = split_command(beats)
    return decode_slice(desc, image, data, base_records)
