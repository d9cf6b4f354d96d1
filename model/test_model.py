#!/usr/bin/env python3
import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import lae_model as model


def head_with_table(layer, entry):
    head = model.Head()
    for row in range(32):
        head.write_table(32 * layer + row, entry)
    return head


def basis(index, value):
    vector = [0] * 32
    vector[index] = value
    return vector


class TokenLayer(unittest.TestCase):
    def test_review_token(self):
        # d = 0, r = 128: S'[1][0] = 64 * 64, o[1] = 4096 * 64, y[1] = o[1]
        head = head_with_table(0, 0x8000)
        outputs = head.token_layer(basis(0, 64), basis(0, 64), basis(1, 64), 0, 0, 0)
        self.assertEqual(outputs, [0, 262144] + [0] * 30)
        self.assertEqual(head.state[0][1][0], 4096)
        self.assertEqual(head.state[0][1][1], 0)
        self.assertEqual(head.state[0][0][0], 0)

    def test_decay_rounds_half_up(self):
        head = head_with_table(2, 0x8000 | 64)
        for row in range(32):
            head.state[2][row] = [0] * 32
        head.state[2][0][:6] = [1, -1, 3, -3, 2, -2]
        zero = [0] * 32
        head.token_layer(zero, zero, zero, 2, 0, 0)

        # 0.5 -> 1, -0.5 -> 0, 1.5 -> 2, -1.5 -> -1, 1 -> 1, -1 -> -1
        self.assertEqual(head.state[2][0][:6], [1, 0, 2, -1, 1, -1])

    def test_decay_above_one(self):
        head = head_with_table(0, 0x8000 | 255)
        for row in range(32):
            head.state[0][row] = [0] * 32
        head.state[0][0][:3] = [100, -100, 200]
        zero = [0] * 32
        head.token_layer(zero, zero, zero, 0, 0, 0)

        # 25500 / 128 = 199.2, -199.2 -> -199, 51000 / 128 = 398.4
        self.assertEqual(head.state[0][0][:3], [199, -199, 398])

    def test_product_shift_floors(self):
        head = head_with_table(0, 0x8000)
        v = [-1, 3, -128, -128, 5] + [0] * 27
        k = [1] * 32
        head.token_layer([0] * 32, k, v, 0, 1, 0)
        # -0.5 -> -1, 1.5 -> 1, -64, -64, 2.5 -> 2
        self.assertEqual([head.state[0][row][0] for row in range(5)], [-1, 1, -64, -64, 2])

        k = [127, -128] + [0] * 30
        head.token_layer([0] * 32, k, v, 0, 15, 0)
        # -16256 / 32768 -> -1, 16384 / 32768 = 0.5 -> 0
        self.assertEqual(head.state[0][2][:2], [-1, 0])

    def test_state_saturates_both_ways(self):
        head = head_with_table(0, 0x8000 | 128)
        for row in range(32):
            head.state[0][row] = [0] * 32
        head.state[0][0][0] = 32767
        head.state[0][1][0] = -32768
        head.state[0][2][0] = 32000
        v = [127, -128, -1] + [0] * 29
        k = basis(0, 127)
        q = basis(0, -128)
        outputs = head.token_layer(q, k, v, 0, 0, 0)

        # 32767 + 16129, -32768 - 16256, 32000 - 127
        self.assertEqual([head.state[0][row][0] for row in range(3)], [32767, -32768, 31873])
        self.assertEqual(outputs[:3], [-4194176, 4194304, -4079744])

    def test_row_scale_rounds_half_up(self):
        head = head_with_table(0, 64 << 8)
        for row in range(32):
            head.state[0][row] = [0] * 32
        v = [3, -3, 5, -5, 1] + [0] * 27
        outputs = head.token_layer(basis(0, 1), basis(0, 1), v, 0, 0, 0)

        # o / 2: 1.5 -> 2, -1.5 -> -1, 2.5 -> 3, -2.5 -> -2, 0.5 -> 1
        self.assertEqual(outputs[:5], [2, -1, 3, -2, 1])

    def test_extreme_output(self):
        head = head_with_table(0, 255 << 8 | 128)
        for row in range(32):
            head.state[0][row] = [-32768] * 32
        outputs = head.token_layer([-128] * 32, [0] * 32, [0] * 32, 0, 0, 0)

        # o = 32 * 32768 * 128 = 2^27, y = 2^27 * 255 / 128
        self.assertEqual(outputs[0], 267386880)

    def test_start_of_segment(self):
        base = head_with_table(0, 0x8000 | 128)
        eco = head_with_table(0, 0x8000 | 128)
        eco.eco = True
        for head in (base, eco):
            for row in range(32):
                head.state[0][row] = [1000] * 32
        v = basis(0, 10)
        k = basis(0, 10)
        q = [1] * 32
        self.assertEqual(base.token_layer(q, k, v, 0, 0, 1), [0] * 32)
        self.assertEqual(eco.token_layer(q, k, v, 0, 0, 1), [0] * 32)

        # base keeps D + P, ECO keeps P only
        self.assertEqual(base.state[0][0][:2], [1100, 1000])
        self.assertEqual(eco.state[0][0][:2], [100, 0])
        self.assertEqual(eco.state[0][5][5], 0)

        # the next token-layer reads back the updated state
        self.assertEqual(base.token_layer(q, [0] * 32, [0] * 32, 0, 0, 0)[:2], [1100 + 31 * 1000, 32000])
        self.assertEqual(eco.token_layer(q, [0] * 32, [0] * 32, 0, 0, 0)[:2], [100, 0])

    def test_unknown_state_is_refused(self):
        head = model.Head()
        zero = [0] * 32
        with self.assertRaises(model.UnknownValue):
            head.token_layer(zero, zero, zero, 0, 0, 0)
        head = head_with_table(0, 0x8000 | 100)
        with self.assertRaises(model.UnknownValue):
            head.token_layer(zero, zero, zero, 0, 0, 0)
        with self.assertRaises(model.UnknownValue):
            head.tile([0])


class Requantizer(unittest.TestCase):
    def test_rounding_and_saturation(self):
        half = 1 | 1 << 16
        self.assertEqual(model.requantize(5, half), 3)
        self.assertEqual(model.requantize(-5, half), -2)
        self.assertEqual(model.requantize(-255, half), -127)
        self.assertEqual(model.requantize(255, half), 127)
        self.assertEqual(model.requantize(256, half), 127)
        self.assertEqual(model.requantize(-257, half), -128)
        self.assertEqual(model.requantize(-259, half), -128)

    def test_no_rounding_at_shift_zero(self):
        three = 3
        self.assertEqual(model.requantize(42, three), 126)
        self.assertEqual(model.requantize(43, three), 127)
        self.assertEqual(model.requantize(-43, three), -128)
        self.assertEqual(model.requantize(-42, three), -126)

    def test_wide_product(self):
        # M = 32767, s = 31: 2^29 gives 8191.75, 2^16 gives 0.99998, 2^15 gives 0.49998
        register = 0x7FFF | 31 << 16
        self.assertEqual(model.requantize(1 << 29, register), 127)
        self.assertEqual(model.requantize(-(1 << 29), register), -128)
        self.assertEqual(model.requantize(1 << 16, register), 1)
        self.assertEqual(model.requantize(-(1 << 16), register), -1)
        self.assertEqual(model.requantize(1 << 15, register), 0)
        self.assertEqual(model.requantize(-(1 << 15), register), 0)

    def test_register_fields(self):
        engine = model.Engine()
        engine.write_register(model.REQUANT_ATT, 0xFFE00000 | 2 << 16 | 5)
        engine.write_register(0x00, 7)
        self.assertEqual(engine.registers[model.REQUANT_ATT], 2 << 16 | 5)
        self.assertEqual(engine.registers[model.REQUANT_CONV], 1)


class Ingress(unittest.TestCase):
    def test_short_packet_is_padded(self):
        engine = model.Engine()
        table = 4 | 0x10 << 16 | 1 << 24
        first = 0x11 | 0x22 << 64 | 0x33 << 128 | 0x44 << 192
        second_table = 4 | 0x20 << 16
        beats = [
            (False, table), (True, first),
            (False, second_table), (False, 0x55), (True, 0x66),
        ]
        engine.receive(beats)
        heads = engine.heads
        self.assertEqual([heads[h].table[0x10] for h in range(8)], [0x11, 0x22, 0x33, 0x44, 0, 0, 0, 0])
        self.assertEqual([heads[h].table[0x11] for h in range(8)], [0] * 8)
        self.assertEqual(heads[0].table[0x20], 0x55)
        self.assertEqual(heads[4].table[0x20], 0x66)
        self.assertEqual(heads[1].table[0x20], 0)
        self.assertIsNone(heads[1].table[0x21])

    def test_short_token_has_zero_vectors(self):
        engine = model.Engine()
        head = engine.heads[3]
        for row in range(32):
            head.write_table(row, 0x8000 | 128)
            head.state[0][row] = [2] * 32
        token = 1 | 0x08 << 8
        engine.receive([(False, token), (True, 0x0101010101010101)])
        self.assertEqual(head.state[0][0], [2] * 32)
        self.assertEqual(engine.round[3], [16] * 32)

    def test_long_and_unknown_packets_are_dropped(self):
        engine = model.Engine()
        weight = 3 | 0x40 << 16
        lookalike = 3 | 0x80 << 16
        beats = [
            (False, 0x80 << 16 | 0xFF << 8), (False, lookalike), (True, lookalike),
            (True, 7),
            (False, weight), (False, 0xAB), (False, 0xCD), (False, lookalike), (True, lookalike),
            (True, 5 | 0x90 << 16),
        ]
        engine.receive(beats)
        self.assertEqual(engine.heads[0].weights[0x40], 0xAB)
        self.assertEqual(engine.heads[4].weights[0x40], 0xCD)
        self.assertEqual(sum(word is not None for word in engine.heads[0].weights), 1)
        self.assertEqual(engine.results, [])

    def test_addresses_wrap(self):
        engine = model.Engine()
        weight = 3 | 0xFF << 16 | 1 << 24
        engine.receive([(False, weight), (False, 1), (False, 2), (False, 3), (True, 4)])
        self.assertEqual(engine.heads[0].weights[0xFF], 1)
        self.assertEqual(engine.heads[0].weights[0x00], 3)
        self.assertEqual(engine.heads[4].weights[0x00], 4)

    def test_round_rules(self):
        engine = model.Engine()
        for head in engine.heads:
            for row in range(32):
                head.write_table(row, 0x8000)
        token = 1 | 0x01 << 8
        engine.receive([(False, token), (False, 0), (False, 0), (True, 0)])
        with self.assertRaises(ValueError):
            engine.receive([(False, token), (False, 0), (False, 0), (True, 0)])
        with self.assertRaises(ValueError):
            engine.receive([(False, 2), (False, 0), (True, 0)])


class Egress(unittest.TestCase):
    def test_round_order(self):
        engine = model.Engine()
        for head in engine.heads:
            for row in range(32):
                head.write_table(row, 0x8000)
        engine.write_register(model.REQUANT_ATT, 1)

        # head h gives y[0] = h + 1, packets sent from head 7 down
        beats = []
        for head in reversed(range(8)):
            beats += [(False, 1 | 1 << (8 + head)), (False, 1), (False, 1), (True, head + 1)]
        engine.receive(beats)
        egress = engine.egress()
        self.assertEqual([data for last, data in egress], [1, 5, 2, 6, 3, 7, 4, 8])
        self.assertEqual([last for last, data in egress], [False] * 7 + [True])

    def test_tile_order(self):
        engine = model.Engine()
        engine.write_register(model.REQUANT_CONV, 1)

        # only head 5 has data: a[p] = p + 1, w[c] = c + 1, so C[p][c] = (p + 1)(c + 1)
        weight = 3 | 1 << 24
        engine.receive([
            (False, weight), (False, 0), (False, 0x060504030201 << 64),
            (False, 0), (True, 0x090807 << 64),
        ])
        engine.receive([(False, 2), (False, 0), (True, 0x0807060504030201 << 64)])
        egress = engine.egress()

        expected = [
            [1, 2, 3, 2, 4, 6, 3, 6, 9, 4, 8, 12, 5, 10, 15, 6, 12, 18, 7, 14, 21, 8, 16, 24],
            [4, 5, 6, 8, 10, 12, 12, 15, 18, 16, 20, 24, 20, 25, 30, 24, 30, 36, 28, 35, 42, 32, 40, 48],
            [7, 8, 9, 14, 16, 18, 21, 24, 27, 28, 32, 36, 35, 40, 45, 42, 48, 54, 49, 56, 63, 56, 64, 72],
        ]
        for group in range(3):
            last, data = egress[group]
            self.assertEqual(data, int.from_bytes(bytes(expected[group]), "little"))
            self.assertEqual(last, group == 2)

    def test_tile_sums_heads(self):
        engine = model.Engine()
        engine.write_register(model.REQUANT_CONV, 1)
        ones = 0x010101010101
        every = ones | ones << 64 | ones << 128 | ones << 192
        engine.receive([(False, 3 | 1 << 24), (False, every), (False, every), (False, every), (True, every)])
        negative = 0xFF | 0xFF << 64 | 0xFF << 128 | 0xFF << 192
        engine.receive([(False, 2), (False, negative), (True, negative)])

        # a[0] = -1 and w = 1 in every head, so row 0 sums to -8
        self.assertEqual([data for last, data in engine.egress()], [0xF8F8F8] * 3)

    def test_beat_format(self):
        self.assertEqual(model.format_beat((True, 0x1234)), "1" + "0" * 60 + "1234")
        self.assertEqual(model.format_register_write(2, 0x0018ABCD), "020018abcd")
        self.assertEqual(model.parse_beat("0" + "f" * 64), (False, (1 << 256) - 1))


if __name__ == "__main__":
    unittest.main()
