import os
import sys
import unittest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

import buffer_bound  # noqa: E402


class TestTwoLanes(unittest.TestCase):
    def test_one_parity(self):
        peak, _ = buffer_bound.explore(one_parity=True)
        self.assertEqual(peak, 2)

    def test_both_parities_overflow(self):
        peak, _ = buffer_bound.explore(one_parity=False)
        self.assertGreater(peak, buffer_bound.ENTRIES)


class TestFourLanes(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        cls.eleven = buffer_bound.FourLanes(11).explore()

    def test_slot_rule(self):
        # a command after a tag writer's blocked slot waits one cycle, two waits are refused
        self.assertTrue(buffer_bound.finds_slot((), (False, False, False), False))
        self.assertTrue(buffer_bound.finds_slot(("C",), (False, True, False), False))
        self.assertFalse(buffer_bound.finds_slot(("C",), (False, True, True), False))
        self.assertTrue(buffer_bound.finds_slot(("C",), (False, True, True), True))
        self.assertTrue(buffer_bound.finds_slot(("C", "C"), (False, False, False), False))
        self.assertFalse(buffer_bound.finds_slot(("C", "C"), (False, False, True), False))

    def test_eleven_entries(self):
        model = buffer_bound.FourLanes(11)
        result = self.eleven
        self.assertIsNone(result["fault"])
        self.assertLessEqual(result["peak"], 11)
        self.assertGreater(result["peak"], 2)
        self.assertEqual(model.hot_row(), [])

    def test_ten_entries_throttle_hot_row(self):
        low = buffer_bound.FourLanes(10).hot_row()
        self.assertGreater(len(low), 0)

    def test_no_reservation_drops(self):
        result = buffer_bound.FourLanes(11, reserve=False).explore()
        self.assertEqual(result["fault"], "update dropped")
        self.assertEqual(len(result["trace"].split()), 21)

    def test_firmware_rewrite_left_out_keeps_reservation(self):
        self.assertIsNone(self.eleven["fault"])
        self.assertIsNone(self.eleven["below"])

    def test_firmware_rewrite_in_own_entry_keeps_reservation(self):
        result = buffer_bound.FourLanes(11, rewrite_entry="firmware").explore()
        self.assertIsNone(result["fault"])
        self.assertIsNone(result["below"])

    def test_firmware_rewrite_in_general_entry_takes_reservation(self):
        # a firmware read's clear rewrite takes an entry held for a command, which one entry cannot make up
        self.assertIsNotNone(buffer_bound.FourLanes(11, rewrite_entry="general").explore()["below"])
        result = buffer_bound.FourLanes(1, rewrite_entry="general").explore()
        self.assertEqual(result["fault"], "update dropped")


if __name__ == "__main__":
    unittest.main()
