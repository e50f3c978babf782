#!/usr/bin/env python3

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))
import cabac_model as model  # noqa: E402

OP_BIN, OP_PCM, OP_PCM_DONE, OP_SLICE_DONE, OP_EXHAUST, OP_CUT = range(6)
OP_END = 15


def op_line(op, kind=0, addr=0, value=0, fetch=None, alt=None):
    word = op << 36 | kind << 34 | addr << 24 | value << 16
    if fetch is not None:
        word |= 1 << 15 | fetch << 8
    if alt is not None:
        word |= 1 << 7 | alt
    return f"{word:010x}"


class Slice:
    def __init__(self, rng, slice_id):
        self.rng = rng
        self.slice_id = slice_id
        self.image = bytes(rng.randrange(63) | rng.randrange(2) << 6 for _ in range(1024))
        self.encoder = model.ArithEncoder(model.contexts_from_image(self.image))
        self.ops = []            # (op, kind, addr, value)
        self.pcm_count = 0
        self.pcm_states = []     # (bit position mod 8, codIRange) at each I_PCM

    # BINS
    def regular(self, addr, bias=0.85):
        state, mps = self.encoder.contexts[addr]
        value = mps if self.rng.random() < bias else 1 - mps
        self.encoder.decision(addr, value)
        self.ops.append((OP_BIN, 0, addr, value))
        return value

    def bypass(self, value):
        self.encoder.bypass(value)
        self.ops.append((OP_BIN, 1, 0, value))

    def terminate(self, value):
        self.encoder.terminate(value)
        self.ops.append((OP_BIN, 2, 0, value))

    def decoder_position(self):
        e = self.encoder
        put = e.outstanding if e.first_bit else len(e.bits) + 1 + e.outstanding
        return put + 9

    def pcm_edge(self):
        # Steer codIRange to 256 or 257 and the decoder to a byte boundary, so
        # that the terminate bin leaves codIRange below 256 at an aligned bit.
        while self.encoder.range > 257:
            self.regular(1016 + self.rng.randrange(8), 0.5)
        while self.decoder_position() % 8:
            self.bypass(self.rng.randrange(2))
        self.pcm()

    def pcm(self):
        samples = bytes(self.rng.randrange(256) for _ in range(384))
        self.terminate(1)
        self.encoder.pcm_samples(samples)
        self.ops += [(OP_PCM, 0, 0, byte) for byte in samples]
        self.ops.append((OP_PCM_DONE, 0, 0, 0))
        self.pcm_count += 1

    # SYNTAX-LIKE GROUPS
    def residual_block(self, cat):
        count = model.CTX_INC_COUNT[cat] if cat != 5 else 63
        self.regular(model.ADDR_CBF + 4 * min(cat, 4) + self.rng.randrange(4), 0.5)
        coefficients = 0
        for pos in range(count):
            inc = model.SIG_8X8_FRAME[pos] if cat == 5 else pos
            if self.regular(model.sig_addr(cat, inc), 0.6):
                coefficients += 1
                last_inc = model.LAST_8X8[pos] if cat == 5 else pos
                if self.regular(model.last_addr(cat, last_inc), 0.7):
                    break
        ones = 0
        for _ in range(max(coefficients, 1)):
            first = self.regular(model.level_addr(cat, min(ones, 4)), 0.7)
            if first:
                for k in range(self.rng.randrange(1, 5)):
                    self.regular(model.level_addr(cat, 5 + min(k, 4)), 0.7)
            else:
                ones += 1
            self.bypass(self.rng.randrange(2))

    def macroblock_header(self):
        self.regular(model.ADDR_MB_TYPE_I + self.rng.randrange(4))
        for _ in range(self.rng.randrange(1, 4)):
            self.regular(model.ADDR_CBP_LUMA + self.rng.randrange(4))
        self.regular(model.ADDR_CBP_CHROMA + self.rng.randrange(8))
        for component in (0, 1):
            self.regular(model.ADDR_MVD[component] + self.rng.randrange(7))
            for _ in range(self.rng.randrange(4)):
                self.bypass(self.rng.randrange(2))
        self.regular(model.ADDR_QP_DELTA + self.rng.randrange(4))

    def zero_run(self, length):
        # Bypass bins of value 0 give zero bytes, which draw emulation prevention.
        for _ in range(length):
            self.bypass(0)
        for bit in (0, 0, 0, 0, 0, 0, 1, 1):
            self.bypass(bit)

    def finish(self):
        self.terminate(1)
        self.rbsp = self.encoder.rbsp()
        self.carried = model.add_emulation_prevention(self.rbsp)
        check = model.ArithDecoder(self.rbsp, model.contexts_from_image(self.image))
        check.start()
        for op, kind, addr, value in self.ops:
            if op == OP_BIN:
                got = (check.decision, lambda a: check.bypass(), lambda a: check.terminate())[kind](addr)
                assert got == value, "model decoder disagrees with the encoder"
            elif op == OP_PCM_DONE:
                self.pcm_states.append((check.position % 8, check.range))
                check.pcm_samples()
        return self


def descriptor(data_bytes, slice_id):
    word = 2 << 0 | 26 << 3 | 1 << 24 | 120 << 37
    word |= data_bytes << 45 | slice_id << 112 | 0xC5 << 120
    return word


def beats_of(data, data_bytes, slice_id, last_error_at=None):
    """Beats of one command as (last, error, data) tuples."""
    beats = [(0, 0, descriptor(data_bytes, slice_id))]
    for i in range(64):
        beats.append((0, 0, int.from_bytes(data[0][16 * i:16 * i + 16], "little")))
    payload = data[1]
    count = (data_bytes + 15) // 16
    for i in range(count):
        chunk = payload[16 * i:16 * i + 16].ljust(16, b"\xa5")
        beats.append((int(i == count - 1), 0, int.from_bytes(chunk, "little")))
    if last_error_at is not None:
        beats = beats[:last_error_at] + [(1, 1, 0)]
    return beats


def epb_positions(carried):
    positions = []
    zeros = 0
    for i, byte in enumerate(carried):
        if zeros >= 2 and byte == 3:
            positions.append(i)
            zeros = 0
            continue
        zeros = zeros + 1 if byte == 0 else 0
    return positions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("outdir")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    out = Path(args.outdir)
    out.mkdir(parents=True, exist_ok=True)
    rng = random.Random(args.seed)

    commands = []   # (beats, ops, image, hints)

    # Slice 1: residual blocks, I_PCM and zero runs. The emulation
    # prevention bytes must include one at a beat boundary and one that
    # protects a genuine 0x03 byte of the payload.
    while True:
        s = Slice(rng, 1)
        for n in range(6):
            s.macroblock_header()
            for _ in range(4):
                s.residual_block(rng.choice((0, 1, 2, 4)))
            s.residual_block(5)
            s.zero_run(rng.randrange(16, 40))
            s.terminate(0)
            if n in (1, 4):
                s.pcm()
            if n == 2:
                s.pcm_edge()
        s.finish()
        epb = epb_positions(s.carried)
        boundary = any(p % 16 in (0, 1) for p in epb)
        genuine = any(s.carried[p + 1] == 3 for p in epb if p + 1 < len(s.carried))
        assert any(bit == 0 and codi_range < 256 for bit, codi_range in s.pcm_states)
        if boundary and genuine:
            break
    commands.append(("decode", s))

    # Slice 2: same engine, starts with the words slice 1 left dirty (R6).
    s2 = Slice(rng, 2)
    for _ in range(3):
        s2.residual_block(5)
        s2.residual_block(0)
        s2.macroblock_header()
    commands.append(("decode", s2.finish()))

    # Slice 3: ended by the syntax side after a few bins, the rest is drained.
    s3 = Slice(rng, 3)
    for _ in range(40):
        s3.macroblock_header()
    s3.finish()
    s3.ops = s3.ops[:30]
    commands.append(("decode", s3))

    # Slice 4: cut in the middle of the image.
    s4 = Slice(rng, 4)
    s4.macroblock_header()
    s4.finish()
    commands.append(("cut", s4))

    # Slice 5: data shorter than the bins need.
    s5 = Slice(rng, 5)
    for _ in range(8):
        s5.macroblock_header()
    s5.finish()
    commands.append(("exhaust", s5))

    # Slice 6: one more normal slice after all of that.
    s6 = Slice(rng, 6)
    for _ in range(4):
        s6.residual_block(2)
    commands.append(("decode", s6.finish()))

    beat_lines, op_lines, image_lines = [], [], []
    regular_bins = 0
    for mode, s in commands:
        data_bytes = len(s.carried)
        cut_at = None
        if mode == "exhaust":
            data_bytes = max(2, len(s.carried) // 3)
        if mode == "cut":
            cut_at = 11
        for last, error, data in beats_of((s.image, s.carried), data_bytes, s.slice_id, cut_at):
            beat_lines.append(f"{error << 1 | last:01x}{data:032x}")
        image_lines += [s.image[8 * w:8 * w + 8][::-1].hex() for w in range(128)]

        ops = s.ops
        if mode == "cut":
            op_lines.append(op_line(OP_CUT))
        else:
            words = [addr >> 3 if op == OP_BIN and kind == 0 else None for op, kind, addr, _ in ops]
            for i, (op, kind, addr, value) in enumerate(ops):
                if mode == "exhaust" and op == OP_BIN:
                    op = OP_EXHAUST
                fetch = words[i + 2] if i + 2 < len(words) else None
                alt = words[i + 3] if i + 3 < len(words) else None
                if rng.random() < 0.1:
                    fetch = alt = None
                op_lines.append(op_line(op, kind, addr, value, fetch, alt))
                regular_bins += int(op == OP_BIN and kind == 0)
        op_lines.append(op_line(OP_SLICE_DONE))
    op_lines.append(op_line(OP_END))
    beat_lines.append("8" + "0" * 32)

    (out / "beats.hex").write_text("\n".join(beat_lines) + "\n")
    (out / "script.hex").write_text("\n".join(op_lines) + "\n")
    (out / "images.hex").write_text("\n".join(image_lines) + "\n")
    print(f"{len(commands)} commands, {len(beat_lines)} beats, {len(op_lines)} script lines, "
          f"{regular_bins} regular bins, {len(epb_positions(commands[0][1].carried))} EPB in slice 1")


if __name__ == "__main__":
    main()
