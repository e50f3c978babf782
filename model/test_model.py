#!/usr/bin/env python3
import contextlib
import dataclasses
import filecmp
import io
import random
import sys
import tempfile
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import cabac_model as cm
import gen_cases as gen
from cabac_model import Descriptor, SLICE_I, SLICE_P, SLICE_B

ROUND_TRIPS = 150


def random_descriptor(rng, slice_id):
    layer = rng.choice((0, 0, 1, 2))
    desc = Descriptor(slice_type=rng.choice((SLICE_I, SLICE_P, SLICE_B)), layer=layer,
                      slice_qp=rng.randrange(52), pic_width_mbs=rng.choice((1, 2, 5, 11, 120, 128)),
                      transform_8x8_mode=rng.randrange(2), direct_8x8_inference=rng.randrange(2),
                      num_ref_idx_l0_minus1=rng.choice((0, 1, 3, 31)),
                      num_ref_idx_l1_minus1=rng.choice((0, 2)), slice_id=slice_id & 0xFF)
    desc.first_mb = rng.randrange(min(8191, desc.pic_width_mbs * 256))
    if layer == 0:
        desc.coupled = rng.randrange(2)
    if layer == 1:
        desc.coupled = rng.randrange(2)
        desc.ratio_2to1 = int(desc.pic_width_mbs % 2 == 0 and rng.random() < 0.5)
        for name in ("adaptive_base_mode", "adaptive_motion_prediction", "adaptive_residual_prediction",
                     "default_motion_prediction", "default_residual_prediction"):
            setattr(desc, name, rng.randrange(2))
        desc.default_base_mode = int(desc.slice_type != SLICE_I and rng.random() < 0.3)
    return desc


def random_base_records(rng, count):
    records = {}
    for address in range(count):
        record = rng.getrandbits(23) & ~(1 << 10)
        records[address] = record | address << 23
    return records


class RoundTrip(unittest.TestCase):
    def test_emulation_prevention(self):
        rng = random.Random(7)
        for _ in range(300):
            length = rng.randrange(1, 80)
            rbsp = bytes(rng.choice((0, 0, 0, 1, 2, 3, rng.randrange(256))) for _ in range(length))
            carried = cm.add_emulation_prevention(rbsp)
            for i in range(len(carried) - 2):
                self.assertFalse(carried[i] == 0 and carried[i + 1] == 0 and carried[i + 2] <= 2)
            self.assertEqual(cm.remove_emulation_prevention(carried)[:len(rbsp)], rbsp)
        self.assertEqual(cm.add_emulation_prevention(b"\x00\x00\x03"), b"\x00\x00\x03\x03")

    def test_descriptor_fields(self):
        rng = random.Random(3)
        for _ in range(50):
            word = rng.getrandbits(128)
            self.assertEqual(cm.Descriptor.unpack(word).pack(), word)

    def test_descriptor_checks(self):
        def check(engine, state=None, **fields):
            desc = Descriptor(layer=0 if engine < 2 else 1, pic_width_mbs=12, mb_count=5, data_bytes=40)
            for name, value in fields.items():
                setattr(desc, name, value)
            return cm.check_descriptor(desc, engine, **(state or {}))

        cases = [
            (0, {}, {}, cm.ERR_NONE),
            (1, {}, dict(command=0xC4, layer=3), cm.ERR_COMMAND),
            (2, {}, dict(layer=3), cm.ERR_FIELD),
            (2, {}, dict(layer=2, coupled=1), cm.ERR_FIELD),
            (2, {}, dict(ratio_2to1=1, pic_width_mbs=11), cm.ERR_FIELD),
            (2, {}, dict(layer=2, ratio_2to1=1, pic_width_mbs=11), cm.ERR_NONE),
            (0, {}, dict(ratio_2to1=1, pic_width_mbs=11), cm.ERR_NONE),
            (1, {}, dict(layer=1), cm.ERR_LAYER),
            (2, {}, dict(layer=0, coupled=1, pair=1), cm.ERR_LAYER),
            (0, {}, dict(coupled=1, au_start=1), cm.ERR_NONE),
            (0, {}, dict(coupled=1, pair=1), cm.ERR_COUPLING),
            (1, {}, dict(coupled=1), cm.ERR_COUPLING),
            (1, {}, dict(coupled=1, pair=1), cm.ERR_COUPLING),
            (2, {}, dict(coupled=1, pair=1, au_start=1), cm.ERR_COUPLING),
            (2, {}, dict(coupled=1), cm.ERR_NONE),
            (2, dict(unit_open=False), dict(coupled=1), cm.ERR_COUPLING),
            (2, dict(unit_open=False), dict(coupled=1, au_start=1), cm.ERR_NONE),
            (2, dict(suspended=True), dict(coupled=1, au_start=1), cm.ERR_COUPLING),
            (2, dict(coupling_enabled=False), dict(coupled=1, au_start=1), cm.ERR_COUPLING),
            (0, dict(suspended=True, coupling_enabled=False), dict(coupled=1, au_start=1), cm.ERR_NONE),
            (2, dict(suspended=True), dict(au_start=1), cm.ERR_NONE),
        ]
        for engine, state, fields, code in cases:
            with self.subTest(engine=engine, state=state, fields=fields):
                self.assertEqual(check(engine, state, **fields), code)
        with self.assertRaises(AssertionError):
            check(3)

    def test_descriptor_checks_four_engines(self):
        def check(engine, state=None, **fields):
            desc = Descriptor(layer=0 if engine < 2 else 1, pic_width_mbs=12, mb_count=5, data_bytes=40)
            for name, value in fields.items():
                setattr(desc, name, value)
            return cm.check_descriptor(desc, engine, **(state or {}))

        cases = [
            (3, {}, {}, cm.ERR_NONE),
            (3, {}, dict(layer=0), cm.ERR_LAYER),
            (3, {}, dict(layer=2, coupled=1, pair=1), cm.ERR_FIELD),
            (1, {}, dict(coupled=1, pair=1, au_start=1), cm.ERR_NONE),
            (1, {}, dict(coupled=1), cm.ERR_COUPLING),
            (0, {}, dict(coupled=1, pair=1), cm.ERR_COUPLING),
            (3, {}, dict(coupled=1, pair=1), cm.ERR_NONE),
            (3, {}, dict(coupled=1, au_start=1), cm.ERR_COUPLING),
            (2, {}, dict(coupled=1, pair=1, au_start=1), cm.ERR_COUPLING),
            (3, dict(unit_open=False), dict(coupled=1, pair=1), cm.ERR_COUPLING),
            (3, dict(suspended=True), dict(coupled=1, pair=1, au_start=1), cm.ERR_COUPLING),
            (1, dict(suspended=True, coupling_enabled=False), dict(coupled=1, pair=1, au_start=1), cm.ERR_NONE),
        ]
        cm.configure(4)
        try:
            for engine, state, fields, code in cases:
                with self.subTest(engine=engine, state=state, fields=fields):
                    self.assertEqual(check(engine, state, **fields), code)
            self.assertEqual(cm.pair_engines(1), (1, 3))
            with self.assertRaises(AssertionError):
                check(4)
        finally:
            cm.configure(3)

    def test_slices(self):
        rng = random.Random(11)
        profiles = [gen.MIXED, gen.INTRA_HIGH, gen.P_QP28, gen.B_QP28,
                    dict(gen.MIXED, pcm=0.2, intra=0.5, mvd_large=0.3)]
        for number in range(ROUND_TRIPS):
            desc = random_descriptor(rng, number)
            base_records = random_base_records(rng, 8192) if desc.layer == 1 else None
            content = gen.Content(rng, rng.choice(profiles))
            count = rng.randrange(1, 20)
            desc.mb_count = count + rng.choice((0, 0, 5))
            mbs = content.macroblocks(desc, count, base_records)
            image = gen.random_image(rng)
            encoded = cm.encode_slice(desc, image, mbs, base_records, content.block, rng.randrange(3))
            desc.data_bytes = len(encoded.data)
            beats = cm.command_beats(desc, image, encoded.data, bytes(rng.randrange(256) for _ in range(16)))
            decoded = cm.decode_command(beats, base_records)
            with self.subTest(slice=number, desc=desc):
                self.assertEqual(decoded.status, 0)
                self.assertEqual(decoded.records, encoded.records)
                self.assertEqual(decoded.il_records, encoded.il_records)
                self.assertEqual(decoded.bins.total, encoded.bins.total)
                self.assertEqual(len(decoded.macroblocks), count)
                for sent, got in zip(encoded.macroblocks, decoded.macroblocks):
                    self.assertEqual(sent.skip, got.skip)
                    self.assertEqual(sent.cbp, got.cbp)
                    self.assertEqual(sent.blocks, got.blocks)

    def test_corrupt_data_ends_with_error(self):
        rng = random.Random(5)
        for number in range(60):
            desc = random_descriptor(rng, number)
            desc.layer = 0
            content = gen.Content(rng, gen.MIXED)
            mbs = content.macroblocks(desc, 8)
            desc.mb_count = 8
            image = gen.random_image(rng)
            encoded = cm.encode_slice(desc, image, mbs, None, content.block)
            data = gen.corrupt_data(rng, encoded.data)
            result = cm.decode_slice(dataclasses.replace(desc, data_bytes=len(data)), image, data)
            self.assertIn(result.status, (0, cm.ERR_DECODE))
            self.assertEqual(result.records[-1] >> 26, cm.REC_END)

    def test_store_sets(self):
        """The units of the store sets hold the base records that their tests rely on."""
        for folder, name, base_engine in [(gen.CASES, "svc_store", 0), (gen.CASES, "svc_order", 0),
                                          (gen.CASES_X4, "svc_store", 0), (gen.CASES_X4, "svc_order", 0),
                                          (gen.CASES_X4, "svc_store", 1), (gen.CASES_X4, "svc_order", 1)]:
            lines = (folder / f"{name}.in.hex").read_text().split("\n")[1:]
            commands = []
            for line in lines:
                if not line or line[0] == "F":
                    continue
                flags, engine, beat = int(line[0], 16), int(line[1], 16), int(line[2:], 16)
                if flags & gen.FLAG_DESCRIPTOR:
                    commands.append((engine, []))
                commands[-1][1].append(beat)
            units = []
            for engine, beats in commands:
                desc = Descriptor.unpack(beats[0])
                if engine != base_engine or not desc.coupled:
                    continue
                if desc.au_start:
                    units.append({})
                units[-1].update(cm.decode_command(beats).il_records)
            sizes = [len(unit) for unit in units]
            with self.subTest(folder=folder.name, set=name, engine=base_engine):
                self.assertIn(320, sizes)
                self.assertIn(48, sizes)
            for unit in units:
                if len(unit) == 320:
                    # a record overwritten too early differs in the bits the enhancement layer reads
                    for j in range(64):
                        self.assertNotEqual(unit[j] & 0x40200, unit[256 + j] & 0x40200, (name, j))
                if len(unit) == 48:
                    # records that read as zeros to the enhancement layer
                    self.assertTrue(all(record & 0x40200 == 0 for record in unit.values()), name)

    def test_cases_current(self):
        for engines, cases in ((3, gen.CASES), (4, gen.CASES_X4)):
            with tempfile.TemporaryDirectory() as directory:
                with contextlib.redirect_stdout(io.StringIO()):
                    gen.main(["--engines", str(engines), "--out", directory])
                for path in sorted(Path(directory).iterdir()):
                    with self.subTest(engines=engines, file=path.name):
                        self.assertTrue(filecmp.cmp(path, cases / path.name, shallow=False),
                                        f"{path.name} differs, run model/gen_cases.py --engines {engines}")
        cm.configure(3)


if __name__ == "__main__":
    unittest.main()
