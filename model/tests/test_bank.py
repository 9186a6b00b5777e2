import random
import unittest

from context import bank, erasure_map, rs
from context import hsiao

B = bank


def sector(seed):
    generator = random.Random(seed)
    return bytes(generator.randrange(256) for _ in range(64))


def command(op, set_index, tag, attr=0, fill=None, ident=0):
    return B.Command(op, ident, set_index, tag, attr, fill if fill is not None else bytes(64))


class TestCommands(unittest.TestCase):
    def setUp(self):
        self.bank = B.Bank()

    def run_command(self, *args, **kwargs):
        return self.bank.execute(command(*args, **kwargs))

    def test_status_layout(self):
        response = B.Response(id=0x2A, op=2, hit=1, way=5, valid=1, dirty=0, data_valid=1, results=[0, 1, 2, 3],
                              tag_ecc=2, victim_tag=0xABCDEF)
        self.assertEqual(response.status(), 0x2A | 2 << 6 | 1 << 9 | 5 << 10 | 1 << 13 | 1 << 15
                         | 0b11100100 << 16 | 2 << 24 | 0xABCDEF << 26)
        word = command(B.FILL, 17, 0x123456, attr=1, ident=9).word()
        self.assertEqual(word, 2 | 9 << 3 | 17 << 9 | 0x123456 << 15 | 1 << 39)
        self.assertEqual(B.Command.from_word(word).tag, 0x123456)

    def test_fill_read_write_inval(self):
        first = sector(1)
        second = sector(2)
        response = self.run_command(B.FILL, 3, 0x55, fill=first, ident=1)
        self.assertEqual((response.hit, response.way, response.valid, response.dirty, response.data_valid),
                         (0, 0, 0, 0, 0))

        response = self.run_command(B.READ, 3, 0x55, ident=2)
        self.assertEqual((response.hit, response.way, response.valid, response.dirty), (1, 0, 1, 0))
        self.assertEqual(response.data, first)
        self.assertEqual(response.results, [0, 0, 0, 0])
        self.assertEqual(response.status() & 0x3F, 2)

        response = self.run_command(B.WRITE, 3, 0x55, fill=second)
        self.assertEqual((response.hit, response.valid, response.dirty, response.data_valid), (1, 1, 1, 0))
        self.assertEqual(response.data, bytes(64))

        response = self.run_command(B.READ, 3, 0x55)
        self.assertEqual((response.dirty, response.data), (1, second))

        response = self.run_command(B.INVAL, 3, 0x55)
        self.assertEqual((response.hit, response.valid, response.dirty, response.data_valid), (1, 1, 1, 1))
        self.assertEqual(response.data, second)

        response = self.run_command(B.READ, 3, 0x55)
        self.assertEqual((response.hit, response.data_valid, response.data), (0, 0, bytes(64)))
        self.assertEqual(self.run_command(B.WRITE, 3, 0x55).hit, 0)
        self.assertEqual(self.run_command(B.INVAL, 3, 0x55).hit, 0)

    def test_partner_half_survives_write(self):
        self.run_command(B.FILL, 0, 10, fill=sector(10))
        self.run_command(B.FILL, 0, 11, fill=sector(11))
        self.run_command(B.WRITE, 0, 10, fill=sector(12))
        self.assertEqual(self.run_command(B.READ, 0, 11).data, sector(11))
        self.assertEqual(self.run_command(B.READ, 0, 10).data, sector(12))

    def test_victim_order_and_dirty_eviction(self):
        for way in range(8):
            response = self.run_command(B.FILL, 9, 100 + way, attr=1, fill=sector(way))
            self.assertEqual(response.way, way)
        # ways touched 0..7 in order, so the tree points at way 0 again
        response = self.run_command(B.FILL, 9, 200, fill=sector(50))
        self.assertEqual((response.hit, response.way, response.valid, response.dirty), (0, 0, 1, 1))
        self.assertEqual(response.victim_tag, 100)
        self.assertEqual(response.data_valid, 1)
        self.assertEqual(response.data, sector(0))
        # the tree then points at way 4, then way 2
        response = self.run_command(B.FILL, 9, 201, fill=sector(51))
        self.assertEqual((response.way, response.victim_tag), (4, 104))
        self.assertEqual(response.data_valid, 1)
        response = self.run_command(B.FILL, 9, 202, fill=sector(52))
        self.assertEqual((response.way, response.victim_tag, response.dirty, response.data_valid), (2, 102, 1, 1))
        response = self.run_command(B.FILL, 9, 200, fill=sector(53))
        self.assertEqual((response.hit, response.way, response.valid, response.dirty, response.data_valid),
                         (1, 0, 1, 0, 0))
        self.assertEqual(self.run_command(B.READ, 9, 200).data, sector(53))

    def test_read_attribute_keeps_plru(self):
        self.run_command(B.FILL, 1, 1)
        self.run_command(B.FILL, 1, 2)
        before = self.bank.plru[1]
        self.run_command(B.READ, 1, 1, attr=1)
        self.assertEqual(self.bank.plru[1], before)
        self.run_command(B.READ, 1, 1)
        self.assertNotEqual(self.bank.plru[1], before)

    def test_reserved_op(self):
        response = self.bank.execute(B.Command(5, 7, 1, 1))
        self.assertEqual(response.status(), 7 | 5 << 6)

    def test_inval_keeps_tag_for_victim_report(self):
        self.run_command(B.FILL, 2, 0x77)
        self.run_command(B.INVAL, 2, 0x77)
        response = self.run_command(B.FILL, 2, 0x78)
        self.assertEqual((response.way, response.valid, response.victim_tag), (0, 0, 0x77))


class TestFaults(unittest.TestCase):
    def setUp(self):
        self.bank = B.Bank()
        self.data = sector(7)
        self.bank.execute(command(B.FILL, 5, 0x123, fill=self.data))
        self.row = B.data_row(5, 0)

    def read(self):
        return self.bank.execute(command(B.READ, 5, 0x123))

    def test_failed_macro_marks_after_threshold(self):
        self.bank.set_macro_mask(7, 0x00000000_FF00FF00)
        for n in range(1, 17):
            response = self.read()
            self.assertEqual(response.results, [0, 1, 0, 1])
            self.assertEqual(response.data, self.data)
            entry = self.bank.map_entry(self.row)
            self.assertEqual((entry.cand_pos, entry.count, entry.mark_valid), (7, n, int(n == 16)))
        self.assertEqual(self.bank.counters["marks"], 1)
        self.assertTrue(self.bank.irq_status & B.IRQ_MARK_SET)

        response = self.read()
        self.assertEqual(response.results, [0, 2, 0, 2])
        self.assertEqual(self.bank.map_entry(self.row).count, 16)

        # a single error elsewhere in the marked row is corrected as an error and raised
        self.bank.set_data_row_mask(12, self.row, 0x00000000_00FF0000)
        response = self.read()
        self.assertEqual(response.results, [0, 2, 1, 2])
        self.assertEqual(response.data, self.data)
        self.assertTrue(self.bank.irq_status & B.IRQ_MARKED_ROW_ERROR)
        self.bank.apb_write(B.IRQ_STATUS, 0xFF)

        # one more bad symbol beside the mark is corrected with the mark
        self.bank.set_data_row_mask(12, self.row, 0x00000000_0000FF00)
        response = self.read()
        self.assertEqual(response.results, [0, 2, 0, 2])
        self.assertEqual(response.data, self.data)
        self.assertEqual(self.bank.irq_status & B.IRQ_MARKED_ROW_ERROR, 0)
        info, _ = self.bank.apb_read(B.LAST_ERR_INFO)
        self.assertEqual((info >> 11) & 0x1F, 12)
        self.assertEqual((info >> 16) & 3, 1)

        # and a third is detected, raising a marked-row error, with the bytes as read
        self.bank.set_data_row_mask(13, self.row, 0x00000000_0000FF00)
        response = self.read()
        self.assertEqual(response.results, [0, 3, 0, 2])
        self.assertNotEqual(response.data[16:32], self.data[16:32])
        self.assertEqual(response.data[48:], self.data[48:])
        self.assertTrue(self.bank.irq_status & B.IRQ_MARKED_ROW_ERROR)
        info, _ = self.bank.apb_read(B.LAST_ERR_INFO)
        self.assertEqual((info >> 11) & 0x1F, 31)
        self.assertEqual((info >> 18) & 1, 1)
        self.assertEqual(self.bank.map_entry(self.row), erasure_map.MapEntry(1, 7, 7, 16))

    def test_stuck_cell(self):
        # a cell stuck at the value it holds reads clean; stuck at the other value it is corrected
        word = self.bank.data[4][self.row]
        self.bank.add_stuck_bit(4, self.row, 3, (word >> 3) & 1)
        self.assertEqual(self.read().results, [0, 0, 0, 0])
        self.bank.clear_faults()
        self.bank.add_stuck_bit(4, None, 3, 1 - ((word >> 3) & 1))
        response = self.read()
        self.assertEqual((response.results, response.data), ([1, 0, 0, 0], self.data))

    def test_threshold_zero_never_marks(self):
        self.bank.apb_write(B.CTRL, 0)
        self.bank.set_macro_mask(4, 0xFF)
        for _ in range(40):
            self.assertEqual(self.read().results, [1, 0, 0, 0])
        entry = self.bank.map_entry(self.row)
        self.assertEqual((entry.mark_valid, entry.count), (0, 40))

    def test_disagreeing_positions_leave_entry(self):
        self.bank.set_data_row_mask(4, self.row, 0x01)
        self.bank.set_data_row_mask(5, self.row, 0x0100)
        response = self.read()
        self.assertEqual(response.results, [1, 1, 0, 0])
        self.assertEqual(self.bank.map_entry(self.row), erasure_map.CLEAR)

    def test_candidate_moves(self):
        self.bank.set_data_row_mask(4, self.row, 0x01)
        self.read()
        self.read()
        self.bank.set_data_row_mask(4, self.row, 0)
        self.bank.set_data_row_mask(9, self.row, 0x01)
        self.read()
        entry = self.bank.map_entry(self.row)
        self.assertEqual((entry.cand_pos, entry.count), (9, 1))

    def test_firmware_mark_on_healthy_macro_reads_clean(self):
        self.assertFalse(self.bank.apb_write(B.MAP_CMD, 1 << 16 | 3 << 8 | self.row))
        self.assertEqual(self.read().results, [0, 0, 0, 0])
        self.bank.apb_write(B.MAP_CMD, 0 << 16 | self.row)
        value, _ = self.bank.apb_read(B.MAP_DATA)
        self.assertEqual(value, 1 | 3 << 1 | 3 << 6)
        self.assertTrue(self.bank.apb_write(B.MAP_CMD, 1 << 16 | 20 << 8 | self.row))
        self.assertTrue(self.bank.apb_write(B.MAP_CMD, 3 << 16 | self.row))
        self.bank.apb_write(B.MAP_CMD, 2 << 16 | self.row)
        self.assertEqual(self.bank.map_entry(self.row), erasure_map.CLEAR)

    def test_map_entry_errors(self):
        self.bank.set_map_entry(self.row, erasure_map.MapEntry(1, 6, 6, 3))
        self.bank.upset("map", self.row, 1 << 4)
        self.assertEqual(self.read().results, [0, 0, 0, 0])
        self.assertEqual(self.bank.irq_status & B.IRQ_MAP_ERROR, 0)
        self.bank.upset("map", self.row, 1 << 9)
        self.read()
        self.assertTrue(self.bank.irq_status & B.IRQ_MAP_ERROR)
        self.assertEqual(self.bank.map[self.row], 0)

    def test_tag_single_and_double(self):
        self.bank.upset("tag", 5, 1 << 3)
        response = self.read()
        self.assertEqual((response.hit, response.tag_ecc), (1, B.TAG_CORRECTED))
        # a write scrubs the row
        self.bank.execute(command(B.WRITE, 5, 0x123, fill=self.data))
        self.assertEqual(self.read().tag_ecc, B.TAG_CLEAN)

        self.bank.upset("tag", 5, 0b11 << 32)
        response = self.read()
        self.assertEqual(response.tag_ecc, B.TAG_UNCORRECTABLE)
        self.assertEqual(self.bank.counters["tag_uncorrectable"], 1)
        # the uncorrectable way 1 is the lowest invalid way and is written back unchanged until replaced
        self.bank.execute(command(B.WRITE, 5, 0x123, fill=self.data))
        self.assertEqual(self.read().tag_ecc, B.TAG_UNCORRECTABLE)
        response = self.bank.execute(command(B.FILL, 5, 0x456))
        self.assertEqual((response.way, response.valid, response.tag_ecc), (1, 0, B.TAG_UNCORRECTABLE))
        self.assertEqual(self.read().tag_ecc, B.TAG_CLEAN)

    def test_uncorrectable_tag_entry_is_never_a_hit(self):
        # two check bits flipped: the tag, valid and dirty bits still match
        self.bank.upset("tag", 5, 0b11 << 26)
        response = self.read()
        self.assertEqual((response.hit, response.data_valid, response.tag_ecc), (0, 0, B.TAG_UNCORRECTABLE))


class TestRegisters(unittest.TestCase):
    def setUp(self):
        self.bank = B.Bank(lanes=2)

    def test_id_and_access_rules(self):
        self.assertEqual(self.bank.apb_read(B.ID), (0x4C420102, False))
        self.assertTrue(self.bank.apb_write(B.ID, 0))
        self.assertTrue(self.bank.apb_write(B.CTRL, 5, strobe=0x1))
        self.assertEqual(self.bank.apb_read(B.CTRL), (16, False))
        self.assertEqual(self.bank.apb_read(0x028), (0, True))
        self.assertEqual(self.bank.apb_read(B.CTRL, core_ready=False), (0, True))
        self.assertEqual(self.bank.apb_read(B.IRQ_MASK, core_ready=False), (0, False))
        self.assertTrue(self.bank.apb_write(B.FIRST_ERR_SYNDROME, 0))

    def test_log_syndrome_order(self):
        self.bank.execute(command(B.FILL, 0, 1))
        self.bank.set_macro_mask(5, 1)
        self.assertEqual(self.bank.execute(command(B.READ, 0, 1)).results, [1, 0, 0, 0])
        # one error of value 1 at position 5: S0 = 1, S1 = alpha^5, S2 = alpha^10, S3 = alpha^15
        self.assertEqual(self.bank.apb_read(B.LAST_ERR_SYNDROME), (0x26742001, False))
        info, _ = self.bank.apb_read(B.LAST_ERR_INFO)
        self.assertEqual(info, 1 << 31 | 5 << 11)

    def test_irq_and_counters(self):
        self.bank.execute(command(B.FILL, 0, 1))
        self.bank.set_macro_mask(0, 1)
        self.bank.execute(command(B.READ, 0, 1))
        self.assertEqual(self.bank.irq(), 0)
        self.bank.apb_write(B.IRQ_MASK, B.IRQ_CORRECTED)
        self.assertEqual(self.bank.irq(), 1)
        self.assertEqual(self.bank.apb_read(B.CNT_CORRECTED), (1, False))
        self.bank.apb_write(B.IRQ_STATUS, B.IRQ_CORRECTED)
        self.assertEqual(self.bank.irq(), 0)
        self.bank.apb_write(B.CNT_CORRECTED, 0)
        self.assertEqual(self.bank.apb_read(B.CNT_CORRECTED), (0, False))
        first, _ = self.bank.apb_read(B.FIRST_ERR_INFO)
        self.assertEqual(first, 1 << 31)
        syndrome, _ = self.bank.apb_read(B.FIRST_ERR_SYNDROME)
        self.assertEqual(syndrome, 0x01010101)

    def test_core_reset_keeps_mask(self):
        self.bank.apb_write(B.IRQ_MASK, 0xFF)
        self.bank.apb_write(B.CTRL, 3)
        self.bank.reset()
        self.assertEqual(self.bank.apb_read(B.IRQ_MASK)[0], 0xFF)
        self.assertEqual(self.bank.apb_read(B.CTRL)[0], 16)
        self.bank.apb_reset()
        self.assertEqual(self.bank.apb_read(B.IRQ_MASK)[0], 0)


class TestIssueCycles(unittest.TestCase):
    def test_bypass_window_hides_read_faults(self):
        model = B.Bank()
        data = sector(3)
        model.execute(command(B.FILL, 4, 9, fill=data), cycle=0)
        model.set_macro_mask(10, 0xFF)
        row = B.data_row(4, 0)
        # issued one and two cycles after the fill: data comes from the bypass
        self.assertEqual(model.execute(command(B.READ, 4, 9), cycle=1).results, [0, 0, 0, 0])
        self.assertEqual(model.execute(command(B.READ, 4, 9), cycle=2).results, [0, 0, 0, 0])
        self.assertEqual(model.execute(command(B.READ, 4, 9), cycle=4).results, [1, 0, 0, 0])
        self.assertEqual(model.map_entry(row).count, 1)

    def test_empty_slot_after_two_slot_command(self):
        model = B.Bank()
        model.execute(command(B.INVAL, 0, 0), cycle=10)
        with self.assertRaises(ValueError):
            model.execute(command(B.READ, 0, 0), cycle=13)

    def test_empty_slots_of_back_to_back_writes(self):
        model = B.Bank()
        model.execute(command(B.FILL, 0, 1), cycle=0)
        model.execute(command(B.FILL, 0, 2), cycle=1)
        model.execute(command(B.READ, 0, 1), cycle=2)
        with self.assertRaises(ValueError):
            model.execute(command(B.READ, 0, 1), cycle=3)
        with self.assertRaises(ValueError):
            model.execute(command(B.READ, 0, 1), cycle=4)
        self.assertEqual(model.execute(command(B.READ, 0, 2), cycle=5).hit, 1)

    def test_partner_half_through_the_bypass(self):
        # two writes to the two ways of one row in consecutive cycles, with a failed macro: the second write
        # merges the first one's half from the bypass, so both read back corrected
        model = B.Bank()
        model.execute(command(B.FILL, 6, 1, fill=sector(20)), cycle=0)
        model.execute(command(B.FILL, 6, 2, fill=sector(21)), cycle=1)
        model.set_macro_mask(15, 0xFF000000_FF000000)
        model.execute(command(B.WRITE, 6, 1, fill=sector(22)), cycle=5)
        model.execute(command(B.WRITE, 6, 2, fill=sector(23)), cycle=6)
        first = model.execute(command(B.READ, 6, 1), cycle=10)
        second = model.execute(command(B.READ, 6, 2), cycle=11)
        self.assertEqual((first.data, first.results), (sector(22), [0, 0, 0, 1]))
        self.assertEqual((second.data, second.results), (sector(23), [0, 0, 0, 1]))


class TestMapSlotsAndRefills(unittest.TestCase):
    def setUp(self):
        self.bank = B.Bank(lanes=2)
        self.bank.apb_write(B.CTRL, 4)

    def test_dirty_victims_decode_with_the_mark(self):
        # a FILL of a present dirty line and an INVAL of a dirty line return data decoded with the row's mark
        first = sector(30)
        second = sector(31)
        self.bank.execute(command(B.FILL, 9, 0x40, attr=1, fill=first))
        row = B.data_row(9, 0)
        self.bank.set_macro_mask(7, 0x00000000_FF00FF00)
        for _ in range(4):
            self.assertEqual(self.bank.execute(command(B.READ, 9, 0x40)).results, [0, 1, 0, 1])
        self.assertEqual(self.bank.map_entry(row), erasure_map.MapEntry(1, 7, 7, 4))

        self.bank.set_data_row_mask(12, row, 0x00000000_0000FF00)
        response = self.bank.execute(command(B.FILL, 9, 0x40, attr=1, fill=second))
        self.assertEqual((response.hit, response.way, response.valid, response.dirty, response.data_valid),
                         (1, 0, 1, 1, 1))
        self.assertEqual((response.victim_tag, response.results, response.data), (0x40, [0, 2, 0, 2], first))

        response = self.bank.execute(command(B.INVAL, 9, 0x40))
        self.assertEqual((response.hit, response.data_valid, response.results, response.data),
                         (1, 1, [0, 2, 0, 2], second))
        self.assertEqual(self.bank.counters["uncorrectable"], 0)

    def test_mark_is_used_by_the_next_read(self):
        # count 3 at threshold 4, other rows corrected in between, then the marking read and one right behind it
        # with one more bad symbol
        data = sector(32)
        self.bank.execute(command(B.FILL, 11, 0x51, fill=data), cycle=0)
        for other in range(4):
            self.bank.execute(command(B.FILL, 20 + other, 0x60, fill=sector(40 + other)), cycle=4 + 2 * other)
        row = B.data_row(11, 0)
        self.bank.set_macro_mask(3, 0x00000000_000000FF)
        cycle = 20
        for _ in range(3):
            self.bank.execute(command(B.READ, 11, 0x51), cycle=cycle)
            cycle += 2
        self.assertEqual(self.bank.map_entry(row), erasure_map.MapEntry(0, 0, 3, 3))
        for other in range(4):
            self.assertEqual(self.bank.execute(command(B.READ, 20 + other, 0x60), cycle=cycle).results, [1, 0, 0, 0])
            cycle += 2

        self.assertEqual(self.bank.execute(command(B.READ, 11, 0x51), cycle=cycle).results, [1, 0, 0, 0])
        self.assertEqual(self.bank.map_entry(row), erasure_map.MapEntry(1, 3, 3, 4))
        self.bank.set_data_row_mask(9, row, 0x00000000_000000FF)
        response = self.bank.execute(command(B.READ, 11, 0x51), cycle=cycle + 2)
        self.assertEqual((response.results, response.data), ([2, 0, 0, 0], data))

    def test_second_fill_of_a_sector_replaces_in_place(self):
        first = sector(33)
        second = sector(34)
        self.assertEqual(self.bank.execute(command(B.READ, 12, 0x70)).hit, 0)
        self.assertEqual(self.bank.execute(command(B.READ, 12, 0x70)).hit, 0)
        response = self.bank.execute(command(B.FILL, 12, 0x70, fill=first))
        self.assertEqual((response.hit, response.way, response.valid), (0, 0, 0))
        response = self.bank.execute(command(B.FILL, 12, 0x70, fill=second))
        self.assertEqual((response.hit, response.way, response.valid, response.dirty, response.data_valid),
                         (1, 0, 1, 0, 0))
        self.assertEqual(response.victim_tag, 0x70)
        self.assertEqual(self.bank.execute(command(B.READ, 12, 0x70)).data, second)

        # one copy: after one INVAL the tag is gone and the next FILL of another tag takes way 0 again
        self.assertEqual(self.bank.execute(command(B.INVAL, 12, 0x70)).hit, 1)
        self.assertEqual(self.bank.execute(command(B.READ, 12, 0x70)).hit, 0)
        self.assertEqual(self.bank.execute(command(B.FILL, 12, 0x71)).way, 0)


class TestRandomSequences(unittest.TestCase):
    def test_against_a_dictionary(self):
        # fault-free traffic over four sets and twelve tags: every READ returns the last data written
        generator = random.Random(12)
        model = B.Bank()
        lines = {}
        for step in range(3000):
            op = generator.choice([B.READ, B.READ, B.WRITE, B.FILL, B.INVAL])
            set_index = generator.randrange(4)
            tag = generator.randrange(12)
            data = sector(step)
            response = model.execute(command(op, set_index, tag, attr=generator.randrange(2), fill=data))
            key = (set_index, tag)
            if op == B.READ:
                self.assertEqual(response.hit, int(key in lines))
                if key in lines:
                    self.assertEqual(response.data, lines[key])
            elif op == B.WRITE and key in lines:
                lines[key] = data
            elif op == B.FILL:
                if response.valid and not response.hit:
                    evicted = (set_index, response.victim_tag)
                    self.assertIn(evicted, lines)
                    del lines[evicted]
                lines[key] = data
            elif op == B.INVAL:
                lines.pop(key, None)
            self.assertEqual(response.results, [0, 0, 0, 0])
        self.assertLessEqual(len(lines), 32)


if __name__ == "__main__":
    unittest.main()
