#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# test_model.py: self-checks of the reference model
# ----------------------------------------------------------------------------

import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import sccc_model as model

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), '..',
                     'tests', 'cases')


def bit_errors(sent, decided):
    return sum(1 for a, b in zip(sent, decided) if a != b)


class Arithmetic(unittest.TestCase):

    def test_interleaver(self):
        addresses = [model.interleave_address(j)
                     for j in range(model.CODED_BITS)]
        self.assertEqual(sorted(addresses), list(range(model.CODED_BITS)))
        for j in range(model.INNER_STEPS):
            self.assertEqual(addresses[j] % 2, j % 2)
            for t in range(model.WINDOWS):
                moved = addresses[j + model.INNER_STEPS * t]
                self.assertEqual(moved % 512, addresses[j] % 512)
                self.assertEqual(moved // 512,
                                 (addresses[j] // 512 + 3 * t) % 4)

    def test_memory_layout(self):
        llrs = [(7 * i) % 255 - 127 for i in range(model.CODED_BITS)]
        banks = model.extrinsic_banks(llrs)

        def lane(bank, word, t):
            return model.to_signed(banks[bank][word] >> (8 * t), 8)

        for t in range(model.WINDOWS):
            for j in range(model.INNER_STEPS):
                address = model.interleave_address(j)
                word = (address % 512) >> 1
                rotated = (address // 512 + 3 * t) % 4
                coded = model.interleave_address(model.INNER_STEPS * t + j)
                self.assertEqual(lane(j % 2, word, rotated), llrs[coded])
            for k in range(model.OUTER_STEPS):
                step = model.OUTER_STEPS * t + k
                self.assertEqual(lane(0, k, t), llrs[2 * step])
                self.assertEqual(lane(1, k, t), llrs[2 * step + 1])

    def test_max_star(self):
        monitor = model.BoundMonitor()
        table = model.DEFAULT_TABLE
        self.assertEqual(model.max_star(5, 5, table, monitor), 8)
        self.assertEqual(model.max_star(10, 3, table, monitor), 11)
        self.assertEqual(model.max_star(3, 40, table, monitor), 40)
        self.assertEqual(model.max_star(1020, 1030, table, monitor) % 1024, 7)
        with self.assertRaises(model.BoundError):
            model.max_star(0, 512, table, monitor)

    def test_scale_extrinsic(self):
        self.assertEqual(model.scale_extrinsic(2, 12), 2)
        self.assertEqual(model.scale_extrinsic(-2, 12), -2)
        self.assertEqual(model.scale_extrinsic(1, 12), 1)
        self.assertEqual(model.scale_extrinsic(-5, 12), -4)
        self.assertEqual(model.scale_extrinsic(200, 12), 127)
        self.assertEqual(model.scale_extrinsic(-1000, 12), -127)
        self.assertEqual(model.scale_extrinsic(0, 12), 0)

    def test_channel_llr(self):
        self.assertEqual(model.projections(128, -128), [177, 151, 101, 35])
        self.assertEqual(model.projections(-41, 3), [-36, -41, -40, -33])
        self.assertEqual(model.channel_llr(40, 0, [0, 0, 0, 0]), 36)
        self.assertEqual(model.channel_llr(-128, 0, [0, 0, 0, 0]), -116)
        self.assertEqual(model.channel_llr(128, 128, [0, 0, 0, 63]), 93)
        self.assertEqual(model.channel_llr(128, -128, [0, 0, 0, 0]), 106)
        self.assertEqual(model.channel_llr(128, -128, [0, 63, 63, 63]), 127)

    def test_phase_word(self):
        weights, sums = [1, 63, 0, 17], [-354, 354, 0, -1]
        word = model.pack_phase_word(weights, sums)
        self.assertEqual(model.unpack_phase_word(word), (weights, sums))
        self.assertEqual(model.refresh_weights([0] * 4, [0] * 4), [0] * 4)
        self.assertEqual(model.refresh_weights([10, 0, 63, 4],
                                               [-200, 30, 31, 0]),
                         [37, 1, 32, 18])

    def test_packing(self):
        _, samples = model.transmit(11, 100, 3.0)
        beats = model.pack_symbols(samples)
        self.assertEqual(model.unpack_symbols(beats), samples)
        line = model.pack_burst_line(0xBEEF, (4, 3, 3, 2, 2, 1, 1, 0), 10)
        self.assertEqual(line, 0x000A_0112_2334_BEEF)


class Decoding(unittest.TestCase):

    def test_clean_burst(self):
        info, samples = model.transmit(21, 40, 8.0, 20.0)
        self.assertEqual(bit_errors(info, model.decode_burst(samples)), 0)

    def test_phase_ambiguity(self):
        info, samples = model.transmit(22, 40, 8.0, -15.0)
        turned = [(min(127, -i), min(127, -q)) for i, q in samples]
        self.assertEqual(bit_errors(info, model.decode_burst(turned)), 0)

    def test_broken_interleaver(self):
        def broken(j):
            return (33 * j + 64 * j * j) % model.CODED_BITS
        info, samples = model.transmit(23, 40, 8.0, 0.0, address=broken)
        self.assertGreater(bit_errors(info, model.decode_burst(samples)), 100)

    def test_outer_clip_holds_bound(self):
        info, samples = model.transmit(24, 127, None,
                                       info=[0] * model.INFO_BITS)
        monitor = model.BoundMonitor()
        decisions = model.decode_burst(samples, monitor=monitor)
        self.assertEqual(bit_errors(info, decisions), 0)
        self.assertLess(monitor.worst_candidate, model.COMPARE_BOUND)
        with self.assertRaises(model.BoundError):
            model.decode_burst(samples, model.Config(clip=False))

    def test_window_boundaries(self):
        _, samples = model.transmit(25, 32, 2.5, 10.0)
        first = model.trace_engine(samples, 1, 'inner', 0)
        second = model.trace_engine(samples, 2, 'inner', 1)
        self.assertEqual(second['fwd_init'], first['result']['fwd_end'])
        self.assertEqual(first['fwd_init'], (0, 0))
        outer3 = model.trace_engine(samples, 2, 'outer', 3)
        outer0 = model.trace_engine(samples, 2, 'outer', 0)
        self.assertEqual(outer3['bwd_end'], outer0['result']['bwd_start'])
        self.assertTrue(all(m == (0, 0, 0, 0)
                            for m in model.trace_engine(
                                samples, 1, 'outer', 2)['stored_in']))


class CaseFiles(unittest.TestCase):

    def test_config_burst(self):
        burst = model.read_case(os.path.join(CASES, 'config'))[2]
        self.assertNotEqual(burst['table'], model.DEFAULT_TABLE)
        config = model.Config(burst['table'], burst['scale'])
        decisions = model.decode_burst(burst['samples'], config)
        self.assertEqual(model.pack_decisions(decisions), burst['decisions'])


if __name__ == '__main__':
    unittest.main()
