import itertools
import pathlib
import random
import sys
import unittest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "model"))

import icm_model as icm
from icm_model import Message as M
from icm_model import Return as R
from icm_model import PoolWord


def quadrant(dedicated=None, shared=None, late_change=False):
    q = icm.Quadrant(late_change=late_change)
    for channel, (header, data) in (dedicated or {}).items():
        q.ahb_write(icm.ADDRESS_DEDICATED + 4 * channel, icm.size_value(header, data))
    for port, (header, data) in (shared or {}).items():
        q.ahb_write(icm.ADDRESS_SHARED + 4 * port, icm.size_value(header, data))
    q.initialize()
    q.wait(icm.ENABLE_DELAY)
    return q


def window(q, ingress, egress, channel):
    q.ahb_write(icm.ADDRESS_WINDOW, icm.window_address(ingress, egress, channel))
    header = q.ahb_read(icm.ADDRESS_WINDOW_HEADER)
    data = q.ahb_read(icm.ADDRESS_WINDOW_DATA)
    return header, data


# FORMATS

class FormatTest(unittest.TestCase):
    def test_descriptor_slot(self):
        self.assertEqual(M(28, 0, 1, 0).encode(), 0xF020)
        payload = icm.encode_descriptor([None, M(28, 0, 1, 0)])
        self.assertEqual(payload, 0xF020_0000)
        self.assertEqual(icm.decode_descriptor(payload), [None, M(28, 0, 1, 0), None, None])

    def test_bank_and_word_address(self):
        message = M(29, 6, 0, 0)
        self.assertEqual(message.bank, 1)
        self.assertEqual(message.address, 7 << 3 | 6)

    def test_returns(self):
        credit = R(5, 4, 3, 100)
        self.assertEqual(credit.encode_top(), 0x160C64)
        self.assertEqual(credit.encode_partition(8), 0x220C64)
        self.assertEqual(icm.decode_top_return(0x160C64), credit)

    def test_pool_word(self):
        word = PoolWord(1, 2, 3, 4)
        self.assertEqual(word.pack(), 1 | 2 << 12 | 3 << 24 | 4 << 40)
        self.assertEqual(PoolWord.unpack(word.pack()), word)

    def test_window_address(self):
        self.assertEqual(icm.window_address(5, 8, 4), 0x445)

    def test_out_of_range_fields(self):
        with self.assertRaises(icm.StimulusError):
            M(0, 0, 4, 0)
        with self.assertRaises(icm.StimulusError):
            R(0, 0, 0, 1024)


# SEC-DED CODE

class CodeTest(unittest.TestCase):
    def test_column_rule(self):
        self.assertEqual(len(icm.COLUMNS), 56)
        self.assertEqual(icm.COLUMNS[:10], (0x07, 0x0B, 0x0D, 0x0E, 0x13, 0x15, 0x16, 0x19, 0x1A, 0x1C))
        self.assertEqual(icm.COLUMNS[24], 0x4A)
        self.assertEqual(icm.COLUMNS[55], 0xE0)
        self.assertTrue(all(bin(column).count("1") == 3 for column in icm.COLUMNS))
        self.assertEqual(list(icm.COLUMNS), sorted(set(icm.COLUMNS)))
        for j in range(8):
            self.assertEqual(sum(1 for column in icm.COLUMNS if column >> j & 1), 21)

    def test_hand_encoded_word(self):
        # dedicated header 1 is data bit 0 (0x07), dedicated data 1 is data bit 24 (0x4A)
        word = PoolWord(dedicated_header=1, dedicated_data=1)
        self.assertEqual(icm.check_bits(word.pack()), 0x4D)
        self.assertEqual(icm.encode(word.pack()), 0x4D00_0000_0100_0001)
        self.assertEqual(icm.check_bits(0b11), 0x0C)
        self.assertEqual(icm.check_bits(1 << 55), 0xE0)

    def test_single_data_bit(self):
        codeword = 0x4D00_0000_0100_0001 ^ 1 << 24
        self.assertEqual(icm.syndrome(codeword), 0x4A)
        self.assertEqual(icm.correct(codeword), (icm.CORRECTED, 0x0000_0000_0100_0001))

    def test_single_check_bit(self):
        codeword = 0x4D00_0000_0100_0001 ^ 1 << 60
        self.assertEqual(icm.syndrome(codeword), 0x10)
        self.assertEqual(icm.correct(codeword), (icm.CORRECTED, 0x0000_0000_0100_0001))

    def test_double_bit(self):
        self.assertEqual(icm.syndrome(0x4D00_0000_0100_0001 ^ (1 | 1 << 24)), 0x4D)
        self.assertEqual(icm.correct(0x4D00_0000_0100_0001 ^ (1 | 1 << 24))[0], icm.UNCORRECTABLE)
        self.assertEqual(icm.syndrome(0x4D00_0000_0100_0001 ^ (1 | 1 << 56)), 0x06)
        self.assertEqual(icm.correct(0x4D00_0000_0100_0001 ^ (1 | 1 << 56))[0], icm.UNCORRECTABLE)

    def test_every_single_and_double_error(self):
        rng = random.Random(7)
        data = rng.getrandbits(56)
        codeword = icm.encode(data)
        self.assertEqual(icm.correct(codeword), (icm.CLEAN, data))
        for bit in range(64):
            self.assertEqual(icm.correct(codeword ^ 1 << bit), (icm.CORRECTED, data))
        for a, b in itertools.combinations(range(64), 2):
            self.assertEqual(icm.correct(codeword ^ 1 << a ^ 1 << b)[0], icm.UNCORRECTABLE)


# CREDIT RULES

class DebitTest(unittest.TestCase):
    def test_dedicated_borrowed_and_denied(self):
        q = quadrant({0: (4, 16)}, {0: (4, 20)})
        grant = q.descriptor(0, [M(0, 0, 1, 4), M(1, 1, 1, 2), M(2, 1, 0, 0), M(3, 1, 3, 31)])
        # bank 3 asks 3 header and 31 data: 4 - 1 covers the header, 20 - 2 does not cover the data
        self.assertEqual(grant.mask, 0b0111)
        self.assertEqual(grant.grant, icm.Span(23, 23))
        self.assertEqual(q.word(0, 0, 0), PoolWord(3, 0, 12, 0))
        self.assertEqual(q.word(0, 1, 1), PoolWord(0, 1, 0, 2))
        self.assertEqual(q.word(0, 3, 1), PoolWord(0, 0, 0, 0))
        self.assertEqual(q.shared_pool(0), (3, 18))

    def test_each_kind_on_its_own(self):
        q = quadrant({0: (0, 16)}, {0: (2, 0)})
        self.assertEqual(q.descriptor(0, [M(0, 0, 2, 16)]).mask, 1)
        self.assertEqual(q.word(0, 0, 0), PoolWord(0, 2, 0, 0))
        self.assertEqual(q.shared_pool(0), (0, 0))

    def test_empty_descriptor(self):
        q = quadrant()
        grant = q.descriptor(0, [])
        self.assertEqual((grant.mask, grant.grant), (0, icm.Span(23, 23)))

    def test_window_reads_counts(self):
        q = quadrant({0: (4, 16)}, {0: (4, 20)})
        q.descriptor(0, [M(1, 1, 1, 2)])
        q.drain()
        self.assertEqual(window(q, 0, 1, 1), ((0, 1 << 12), (0, 2 << 16)))


class SharedCheckTest(unittest.TestCase):
    def test_bank_order_not_slot_order(self):
        q = quadrant(shared={0: (0, 10)})
        grant = q.descriptor(0, [M(3, 1, 0, 1), M(2, 1, 0, 4), M(1, 1, 0, 4), M(0, 1, 0, 4)])
        self.assertEqual(grant.mask, 0b1100)
        self.assertEqual(q.shared_pool(0), (0, 2))

    def test_r2_frozen_design_denies_the_response(self):
        q = quadrant(shared={1: (2, 0)})
        grant = q.descriptor(1, [M(28, 0, 1, 0), M(1, 4, 2, 0)])
        self.assertEqual(grant.mask, 0b01)
        self.assertEqual(q.shared_pool(1), (1, 0))

    def test_denied_lower_bank_counts(self):
        q = quadrant(shared={2: (0, 6)})
        grant = q.descriptor(2, [M(0, 1, 1, 5), M(1, 1, 0, 3), M(5, 1, 0, 3)])
        # slot 2 is in the second wave of bank 1 and sees the whole pool
        self.assertEqual(grant.mask, 0b100)

    def test_dedicated_debit_asks_nothing(self):
        q = quadrant({2: (0, 8)}, {3: (0, 4)})
        self.assertEqual(q.descriptor(3, [M(0, 2, 0, 8), M(1, 1, 0, 4), M(2, 1, 0, 1)]).mask, 0b011)

    def test_slot_order_in_one_bank(self):
        q = quadrant({6: (2, 8)}, {5: (2, 8)})
        message = M(9, 6, 1, 4)
        grant = q.descriptor(5, [message] * 4)
        self.assertEqual(grant.mask, 0b1111)
        self.assertEqual(grant.grant, icm.Span(26, 26))
        self.assertEqual(q.word(5, 9, 6), PoolWord(0, 2, 0, 8))
        q.wait(5)
        self.assertEqual(q.descriptor(5, [message]).mask, 0)

    def test_shadowed_lower_bank_counts_its_ask(self):
        q = icm.Quadrant()
        q.ahb_write(icm.ADDRESS_SHARED, icm.size_value(0, 4))
        q.initialize()
        q.wait(icm.ENABLE_DELAY)
        q.descriptor(0, [M(0, 1, 0, 31)])
        q.wait(2)
        slots = [M(0, 1, 0, 3), M(1, 1, 0, 3), M(5, 1, 0, 3)]
        self.assertEqual(q.descriptor(0, slots).mask, 0b0100)


class ReturnTest(unittest.TestCase):
    def test_repay_first(self):
        q = quadrant(shared={0: (4, 20)})
        q.descriptor(0, [M(1, 1, 1, 2)])
        q.wait(20)
        q.credit_return(1, R(0, 1, 2, 5))
        self.assertEqual(q.word(0, 1, 1), PoolWord(1, 0, 3, 0))
        self.assertEqual(q.shared_pool(0), (4, 20))

    def test_saturation(self):
        q = quadrant({2: (4090, 65000)})
        q.credit_return(0, R(4, 2, 10, 600))
        self.assertEqual(q.word(4, 0, 2), PoolWord(4095, 0, 65535, 0))
        self.assertEqual(q.counters.saturated, 1)
        q.credit_return(1, R(4, 2, 5, 535))
        self.assertEqual(q.word(4, 1, 2), PoolWord(4095, 0, 65535, 0))
        self.assertEqual(q.counters.saturated, 1)
        q.credit_return(1, R(4, 2, 1, 0))
        self.assertEqual(q.counters.saturated, 2)

    def test_return_near_a_debit_is_open(self):
        q = quadrant()
        q.descriptor(0, [M(0, 0, 0, 0)])
        q.wait(3)
        with self.assertRaises(icm.Undetermined):
            q.credit_return(0, R(0, 0, 1, 1))


# ERRORS

class PoisonTest(unittest.TestCase):
    def test_r3_double_bit(self):
        q = quadrant({4: (10, 100)})
        q.ahb_write(icm.ADDRESS_WINDOW, icm.window_address(5, 8, 4))
        self.assertEqual(q.ahb_write(icm.ADDRESS_WINDOW_INVERT, icm.invert_value(3, 40)), icm.OKAY)
        self.assertEqual(q.ahb_read(icm.ADDRESS_WINDOW_HEADER)[0], icm.ERROR)
        self.assertEqual(q.counters.uncorrectable, 1)
        q.wait(icm.ENABLE_DELAY)

        # slot 1 forwards slot 0's poisoned result: denied without a second event
        self.assertEqual(q.descriptor(5, [M(8, 4, 1, 5), M(8, 4, 1, 5), M(9, 4, 1, 5)]).mask, 0b100)
        self.assertEqual(q.counters.uncorrectable, 2)
        q.wait(3)
        self.assertEqual(q.descriptor(5, [M(8, 4, 1, 5)]).mask, 0)
        self.assertEqual(q.counters.uncorrectable, 2)
        q.wait(5)
        self.assertEqual(q.descriptor(5, [M(8, 4, 1, 5)]).mask, 0)
        self.assertEqual(q.counters.uncorrectable, 3)

        q.wait(20)
        q.credit_return(8, R(5, 4, 3, 100))
        self.assertEqual((q.counters.uncorrectable, q.counters.lost), (4, 1))
        self.assertEqual((q.counters.lost_header, q.counters.lost_data), (3, 100))
        self.assertIsNone(q.word(5, 8, 4))
        self.assertEqual(q.word(5, 9, 4), PoolWord(9, 0, 95, 0))

    def test_single_bit_corrected_once(self):
        q = quadrant({5: (20, 200)})
        q.ahb_write(icm.ADDRESS_WINDOW, icm.window_address(6, 16, 5))
        q.ahb_write(icm.ADDRESS_WINDOW_INVERT, icm.invert_value(20))
        self.assertEqual(q.ahb_read(icm.ADDRESS_WINDOW_HEADER), (icm.OKAY, 20))
        self.assertEqual(q.ahb_read(icm.ADDRESS_WINDOW_DATA), (icm.OKAY, 200))
        self.assertEqual((q.counters.corrected, q.counters.uncorrectable), (1, 0))

    def test_denied_debit_writes_back_a_correction(self):
        q = quadrant({6: (1, 2)})
        q.ahb_write(icm.ADDRESS_WINDOW, icm.window_address(6, 19, 6))
        q.ahb_write(icm.ADDRESS_WINDOW_INVERT, icm.invert_value(45))
        q.wait(icm.ENABLE_DELAY)
        self.assertEqual(q.descriptor(6, [M(19, 6, 0, 31)]).mask, 0)
        q.drain()
        self.assertEqual(window(q, 6, 19, 6), ((0, 1), (0, 2)))
        self.assertEqual(q.counters.corrected, 1)

    def test_invert_of_an_uncorrectable_word(self):
        q = quadrant()
        q.ahb_write(icm.ADDRESS_WINDOW, icm.window_address(0, 0, 0))
        q.ahb_write(icm.ADDRESS_WINDOW_INVERT, icm.invert_value(1, 2))
        stored = q.ports[0].sram[(0, 0)]
        self.assertEqual(q.ahb_write(icm.ADDRESS_WINDOW_INVERT, icm.invert_value(3)), icm.ERROR)
        self.assertEqual(q.ports[0].sram[(0, 0)], stored)

    def test_single_bit_invert_among_returns(self):
        q = quadrant({3: (10, 100)})
        q.ahb_write(icm.ADDRESS_WINDOW, icm.window_address(2, 6, 3))
        for _ in range(4):
            q.credit_return(6, R(2, 3, 1, 3))
        self.assertEqual(q.invert_among_returns(icm.invert_value(30)), icm.OKAY)

        # the corrected error is counted by the time the word is read, wherever the invert fell
        with self.assertRaises(icm.Undetermined):
            q.ahb_read(0x10)
        self.assertEqual(window(q, 2, 6, 3), ((icm.OKAY, 14), (icm.OKAY, 112)))
        self.assertEqual(q.ahb_read(0x10), (icm.OKAY, 1))

    def test_double_bit_invert_among_returns(self):
        q = quadrant({3: (10, 100)})
        q.ahb_write(icm.ADDRESS_WINDOW, icm.window_address(4, 7, 3))
        for _ in range(4):
            q.credit_return(7, R(4, 3, 1, 3))
        self.assertEqual(q.invert_among_returns(icm.invert_value(5, 50)), icm.OKAY)
        self.assertEqual(window(q, 4, 7, 3), ((icm.ERROR, 0), (icm.ERROR, 0)))

        # the returns behind the invert are lost, and how many depends on timing
        with self.assertRaises(icm.Undetermined):
            q.ahb_read(0x1C)
        q.reset()
        self.assertEqual(q.ahb_read(0x1C), (icm.OKAY, 0))

    def test_invert_among_other_traffic_is_open(self):
        q = quadrant({3: (10, 100)})
        q.ahb_write(icm.ADDRESS_WINDOW, icm.window_address(2, 6, 3))
        q.credit_return(10, R(2, 3, 1, 3))
        with self.assertRaises(icm.Undetermined):
            q.invert_among_returns(icm.invert_value(30))

        q = quadrant({3: (10, 100)})
        q.ahb_write(icm.ADDRESS_WINDOW, icm.window_address(2, 6, 3))
        q.descriptor(3, [M(6, 3, 1, 1)])
        with self.assertRaises(icm.Undetermined):
            q.invert_among_returns(icm.invert_value(30))


# DENIAL SHADOW

class ShadowTest(unittest.TestCase):
    def setUp(self):
        self.q = quadrant({0: (4, 16), 3: (0, 10)})

    def test_r7_in_one_descriptor(self):
        grant = self.q.descriptor(1, [M(4, 3, 0, 31), M(4, 3, 0, 4), M(5, 3, 0, 4), M(8, 3, 0, 4)])
        self.assertEqual(grant.mask, 0b1100)

    def test_r7_across_descriptors(self):
        q = self.q
        self.assertEqual(q.descriptor(2, [M(0, 3, 0, 31)]).mask, 0)
        q.wait(2)
        self.assertEqual(q.descriptor(2, [M(0, 3, 0, 4)]).mask, 0)

    def test_window_ends_at_the_grant(self):
        q = self.q
        denied = q.descriptor(2, [M(1, 3, 0, 31)])
        q.wait(7)
        self.assertEqual(denied.grant.hi, q.now)
        self.assertEqual(q.descriptor(2, [M(1, 3, 0, 4)]).mask, 0)

        q.drain()
        q.descriptor(2, [M(2, 3, 0, 31)])
        q.wait(8)
        self.assertEqual(q.descriptor(2, [M(2, 3, 0, 4)]).mask, 1)

    def test_offered_before_the_grant_and_accepted_after_it(self):
        q = self.q
        q.descriptor(2, [M(3, 3, 0, 31)])
        q.wait(6)
        q.descriptor(2, [M(4, 0, 1, 1)])
        q.wait(1)
        late = q.descriptor(2, [M(3, 3, 0, 4)], exact_transfer=False)
        self.assertEqual(late.first_valid, icm.Span(23, 23))
        self.assertEqual(late.transfer, icm.Span(24, 24))
        self.assertEqual(late.mask, 0)

    def test_chain(self):
        q = self.q
        start = q.now
        masks = []
        for offset in (0, 2, 9, 16, 24):
            q.wait(start + offset - q.now)
            masks.append(q.descriptor(3, [M(6, 3, 0, 31 if offset == 0 else 1), M(7, 3, 0, 1)]).mask)
        self.assertEqual(masks, [0b10, 0b10, 0b10, 0b10, 0b11])

    def test_uncertain_grant_cycle_is_open(self):
        q = self.q
        q.descriptor(2, [M(3, 1), M(7, 1), M(11, 1), M(15, 1)])
        q.wait(1)
        denied = q.descriptor(2, [M(0, 3, 0, 31)], exact_transfer=False)
        self.assertEqual(denied.grant, icm.Span(27, 28))
        q.wait(11)
        with self.assertRaises(icm.Undetermined):
            q.descriptor(2, [M(0, 3, 0, 1)])


# TIMING RULES

class TimingTest(unittest.TestCase):
    def test_one_descriptor_every_second_cycle(self):
        q = quadrant()
        q.descriptor(0, [M(0, 0)])
        q.wait(1)
        with self.assertRaises(icm.StimulusError):
            q.descriptor(0, [M(1, 0)])

    def test_busiest_bank_holds_the_port(self):
        q = quadrant()
        grant = q.descriptor(0, [M(0, 0), M(4, 0), M(8, 0)])
        self.assertEqual(grant.grant, icm.Span(25, 25))
        q.wait(3)
        with self.assertRaises(icm.StimulusError):
            q.descriptor(0, [M(1, 0)])
        q.wait(1)
        self.assertEqual(q.descriptor(0, [M(1, 0)]).grant, icm.Span(27, 27))

    def test_refused_before_initialization(self):
        q = icm.Quadrant()
        with self.assertRaises(icm.StimulusError):
            q.descriptor(0, [M(0, 0)])
        with self.assertRaises(icm.StimulusError):
            q.credit_return(0, R(0, 0, 1, 1))

    def test_enable_delay_after_init(self):
        q = icm.Quadrant()
        q.initialize()
        with self.assertRaises(icm.StimulusError):
            q.descriptor(0, [M(0, 0)])

    def test_blocking_command_needs_quiet_ports(self):
        q = quadrant()
        q.descriptor(0, [M(0, 0)])
        q.wait(6)
        with self.assertRaises(icm.Undetermined):
            q.ahb_read(icm.ADDRESS_ID)


# REGISTER BLOCK

class RegisterTest(unittest.TestCase):
    def test_reset_values(self):
        q = icm.Quadrant()
        self.assertEqual(q.ahb_read(icm.ADDRESS_ID), (icm.OKAY, 0x4943_4D01))
        for address in (0x04, 0x10, 0x24, 0x40, 0x7C, 0x80):
            self.assertEqual(q.ahb_read(address), (icm.OKAY, 0))

    def test_word_transfers_only(self):
        q = icm.Quadrant()
        for size in (0, 1, 3):
            self.assertEqual(q.ahb_write(icm.ADDRESS_DEDICATED, 5, size), icm.ERROR)
            self.assertEqual(q.ahb_read(icm.ADDRESS_ID, size)[0], icm.ERROR)
        self.assertEqual(q.ahb_write(icm.ADDRESS_DEDICATED + 2, 5), icm.ERROR)
        self.assertEqual(q.ahb_read(icm.ADDRESS_DEDICATED), (icm.OKAY, 0))
        self.assertEqual(q.ahb_write(icm.ADDRESS_COMMAND, 1, 0), icm.ERROR)
        self.assertEqual(q.ahb_write(icm.ADDRESS_COMMAND, 1), icm.OKAY)

    def test_unmapped_and_read_only(self):
        q = icm.Quadrant()
        self.assertEqual(q.ahb_write(0x000C, 0xFFFF_FFFF), icm.OKAY)
        self.assertEqual(q.ahb_read(0x000C), (icm.OKAY, 0))
        self.assertEqual(q.ahb_write(icm.ADDRESS_ID, 0), icm.OKAY)
        self.assertEqual(q.ahb_read(icm.ADDRESS_ID), (icm.OKAY, icm.ID_VALUE))

    def test_unused_bits(self):
        q = icm.Quadrant()
        q.ahb_write(icm.ADDRESS_SHARED + 4, 0xFFFF_FFFF)
        q.ahb_write(icm.ADDRESS_WINDOW, 0xFFFF_FFFF)
        self.assertEqual(q.ahb_read(icm.ADDRESS_SHARED + 4), (icm.OKAY, 0x0FFF_FFFF))
        self.assertEqual(q.ahb_read(icm.ADDRESS_WINDOW), (icm.OKAY, 0x7FF))

    def test_initialize_once(self):
        q = quadrant({1: (0, 0)}, {1: (10, 50)})
        self.assertEqual(q.ahb_read(icm.ADDRESS_STATUS), (icm.OKAY, 1))
        q.descriptor(1, [M(0, 1, 2, 10)])
        q.drain()
        self.assertEqual(q.ahb_write(icm.ADDRESS_COMMAND, 1), icm.ERROR)
        self.assertEqual(q.word(1, 0, 1), PoolWord(0, 2, 0, 10))
        self.assertEqual(q.shared_pool(1), (8, 40))
        self.assertEqual(q.ahb_write(icm.ADDRESS_COMMAND, 0), icm.OKAY)

    def test_second_command_during_initialization(self):
        q = icm.Quadrant()
        q.ahb_write(icm.ADDRESS_DEDICATED, icm.size_value(6, 60))
        self.assertEqual(q.ahb_write(icm.ADDRESS_COMMAND, 1), icm.OKAY)
        self.assertEqual(q.ahb_write(icm.ADDRESS_COMMAND, 1), icm.ERROR)
        with self.assertRaises(icm.Undetermined):
            q.ahb_read(icm.ADDRESS_STATUS)
        self.assertEqual(q.ahb_read(icm.ADDRESS_WINDOW_HEADER), (icm.OKAY, 6))
        self.assertEqual(q.ahb_read(icm.ADDRESS_STATUS), (icm.OKAY, 1))

    def test_sizes_after_start_wait_for_the_next_initialization(self):
        q = quadrant({0: (4, 40)})
        q.ahb_write(icm.ADDRESS_DEDICATED, icm.size_value(9, 90))
        self.assertEqual(q.ahb_read(icm.ADDRESS_DEDICATED), (icm.OKAY, icm.size_value(9, 90)))
        self.assertEqual(window(q, 3, 0, 0), ((icm.OKAY, 4), (icm.OKAY, 40)))

    def test_window_write(self):
        q = icm.Quadrant()
        q.ahb_write(icm.ADDRESS_DEDICATED, icm.size_value(5, 50))
        q.ahb_write(icm.ADDRESS_WINDOW, icm.window_address(0, 0, 0))
        self.assertEqual(q.ahb_write(icm.ADDRESS_WINDOW_WRITE, icm.size_value(7, 70)), icm.OKAY)
        self.assertEqual(q.word(0, 0, 0), PoolWord(7, 0, 70, 0))
        q.initialize()
        self.assertEqual(q.word(0, 0, 0), PoolWord(5, 0, 50, 0))
        self.assertEqual(q.ahb_write(icm.ADDRESS_WINDOW_WRITE, icm.size_value(1, 1)), icm.ERROR)
        self.assertEqual(q.word(0, 0, 0), PoolWord(5, 0, 50, 0))

    def test_counters_saturate(self):
        q = icm.Quadrant()
        q.counters.lost_data = icm.COUNTER_MAX - 1
        q.counters.add("lost_data", 1000)
        self.assertEqual(q.ahb_read(0x24), (icm.OKAY, 0xFFFF_FFFF))

    def test_reset_clears_registers_and_undefines_words(self):
        q = quadrant({0: (4, 40)}, {0: (1, 1)})
        q.reset()
        self.assertEqual(q.ahb_read(icm.ADDRESS_SHARED), (icm.OKAY, 0))
        self.assertEqual(q.ahb_read(icm.ADDRESS_STATUS), (icm.OKAY, 0))
        self.assertIsNone(q.word(0, 0, 0))
        self.assertEqual(q.ahb_write(icm.ADDRESS_COMMAND, 1), icm.OKAY)


# LATE CHANGE

def both_masks(slots, shared, dedicated=None, port=0):
    masks = []
    for late_change in (False, True):
        q = quadrant(dedicated, {port: shared}, late_change)
        masks.append(q.descriptor(port, slots).mask)
    return tuple(masks)


class LateChangeTest(unittest.TestCase):
    def test_restricted_messages(self):
        self.assertTrue(M(28, 0).restricted)
        self.assertTrue(M(31, 3).restricted)
        self.assertFalse(M(27, 0).restricted)
        self.assertFalse(M(28, 4).restricted)

    def test_off_by_default(self):
        self.assertFalse(icm.Quadrant().options.late_change)

    def test_r2(self):
        # masks as (frozen, late change)
        self.assertEqual(both_masks([M(28, 0, 1, 0), M(1, 4, 2, 0)], (2, 0)), (0b01, 0b10))
        q = quadrant(shared={1: (2, 0)}, late_change=True)
        q.descriptor(1, [M(28, 0, 1, 0), M(1, 4, 2, 0)])
        self.assertEqual(q.shared_pool(1), (0, 0))
        self.assertEqual(q.word(1, 28, 0), PoolWord(0, 0, 0, 0))
        self.assertEqual(q.word(1, 1, 4), PoolWord(0, 2, 0, 0))

    def test_r13_reserve(self):
        slots = [M(28, 0, 1, 16), M(1, 4, 1, 4)]
        self.assertEqual(both_masks(slots, (2, 16)), (0b01, 0b10))
        q = quadrant(shared={0: (2, 16)}, late_change=True)
        q.descriptor(0, slots)
        self.assertEqual(q.shared_pool(0), (1, 12))

    def test_r13_data_rule(self):
        slots = [M(28, 0, 1, 16), M(1, 4, 1, 4)]
        self.assertEqual(both_masks(slots, (10, 16)), (0b01, 0b10))
        q = quadrant(shared={0: (10, 16)}, late_change=True)
        q.descriptor(0, slots)
        self.assertEqual(q.shared_pool(0), (9, 12))

    def test_balance_exactly_two(self):
        self.assertEqual(both_masks([M(28, 0, 1, 0)], (2, 0)), (1, 0))
        self.assertEqual(both_masks([M(28, 0, 1, 0)], (3, 0)), (1, 1))
        self.assertEqual(both_masks([M(29, 1, 2, 0)], (4, 0)), (1, 1))
        self.assertEqual(both_masks([M(29, 1, 2, 0)], (3, 0)), (1, 0))

    def test_others_take_the_last_two(self):
        for message in (M(28, 4, 2, 0), M(27, 3, 2, 0), M(31, 7, 2, 0)):
            self.assertEqual(both_masks([message], (2, 0)), (1, 1))

    def test_dedicated_header_unaffected(self):
        dedicated = {1: (2, 0)}
        self.assertEqual(both_masks([M(28, 1, 2, 0), M(29, 0, 0, 0)], (0, 0), dedicated), (0b11, 0b11))
        # its data borrow still counts in the bank above, as before
        self.assertEqual(both_masks([M(28, 1, 1, 16), M(1, 5, 0, 4)], (1, 16), dedicated), (0b01, 0b01))
        # and it is left out of the reserve's sum
        self.assertEqual(both_masks([M(29, 0, 1, 0), M(28, 1, 2, 0)], (3, 0), dedicated), (0b11, 0b11))

    def test_two_restricted_borrowers_in_one_cycle(self):
        self.assertEqual(both_masks([M(29, 1, 1, 0), M(28, 0, 1, 0)], (4, 0)), (0b11, 0b11))
        self.assertEqual(both_masks([M(2, 4, 2, 0), M(28, 0, 1, 0), M(29, 1, 1, 0)], (3, 0)), (0b110, 0b001))

    def test_reserve_counts_higher_and_lower_banks(self):
        slots = [M(0, 4, 2, 0), M(30, 2, 1, 0), M(31, 3, 1, 0)]
        self.assertEqual(both_masks(slots, (6, 0)), (0b111, 0b111))
        self.assertEqual(both_masks(slots, (5, 0)), (0b111, 0b011))
        slots = [M(28, 0, 1, 0), M(3, 5, 2, 0)]
        self.assertEqual(both_masks(slots, (5, 0)), (0b11, 0b11))
        self.assertEqual(both_masks(slots, (4, 0)), (0b11, 0b10))

    def test_two_restricted_in_one_bank(self):
        self.assertEqual(both_masks([M(28, 0, 1, 0), M(28, 1, 1, 0)], (3, 0)), (0b11, 0b01))

    def test_beside_an_unrestricted_data_borrower(self):
        self.assertEqual(both_masks([M(28, 0, 1, 8), M(1, 0, 0, 12)], (10, 16)), (0b01, 0b10))
        self.assertEqual(both_masks([M(0, 0, 0, 10), M(29, 0, 1, 6)], (10, 16)), (0b11, 0b11))
        # the data rule binds a restricted header borrower even when it borrows no data
        slots = [M(28, 0, 1, 0), M(1, 0, 0, 10), M(2, 0, 0, 10)]
        self.assertEqual(both_masks(slots, (10, 16)), (0b011, 0b010))
        # but not through a bank whose data need is above the balance on its own
        self.assertEqual(both_masks([M(28, 0, 1, 0), M(1, 0, 0, 20)], (10, 16)), (0b01, 0b01))

    def test_two_restricted_borrowers_that_fit_one_at_a_time(self):
        # the lower bank is granted in both bank orders, for header and for data
        self.assertEqual(both_masks([M(28, 3, 3, 0), M(29, 2, 3, 0)], (7, 0)), (0b11, 0b01))
        self.assertEqual(both_masks([M(29, 1, 3, 0), M(31, 0, 3, 0)], (7, 0)), (0b11, 0b01))
        self.assertEqual(both_masks([M(31, 0, 3, 0), M(29, 1, 3, 0)], (7, 0)), (0b11, 0b10))
        self.assertEqual(both_masks([M(28, 0, 1, 3), M(29, 1, 1, 3)], (7, 4)), (0b01, 0b01))
        # one that cannot keep the reserve on its own leaves the other alone
        self.assertEqual(both_masks([M(28, 0, 3, 0), M(29, 1, 1, 0)], (4, 0)), (0b11, 0b10))

    def test_surely_denied_lower_bank_asks_nothing(self):
        # a request that the balance cannot cover, for header or for data, leaves the response above it the pool
        q = quadrant(shared={0: (2, 0)}, late_change=True)
        self.assertEqual(q.descriptor(0, [M(4, 0, 3, 0), M(1, 4, 2, 0)]).mask, 0b10)
        q = quadrant(shared={0: (2, 0)}, late_change=True)
        self.assertEqual(q.descriptor(0, [M(4, 0, 1, 1), M(1, 4, 2, 0)]).mask, 0b10)
        # the frozen design counts both
        self.assertEqual(both_masks([M(4, 0, 3, 0), M(1, 4, 2, 0)], (2, 0)), (0b00, 0b10))
        # a lower request that the balance covers on its own still counts
        self.assertEqual(both_masks([M(4, 0, 1, 0), M(1, 4, 2, 0)], (2, 0)), (0b01, 0b01))

    def test_shadowed_restricted_borrower_still_counts_in_the_reserve(self):
        # counted, it leaves 3 - 2 for the bank above; left out, that bank would be granted with 3 - 1
        q = quadrant(shared={0: (3, 0)}, late_change=True)
        self.assertEqual(q.descriptor(0, [M(28, 0, 2, 0)]).mask, 0)
        q.wait(2)
        self.assertEqual(q.descriptor(0, [M(28, 0, 1, 0), M(29, 0, 1, 0)]).mask, 0b00)
        self.assertEqual(q.shared_pool(0), (3, 0))

    def test_random_waves(self):
        # A restricted header borrower never changes another message's outcome, the pools never go below zero,
        # and a granted restricted borrow leaves the reserve.
        rng = random.Random(3)
        q = quadrant({1: (4095, 65535)}, late_change=True)
        for trial in range(300):
            shared = (rng.randint(0, 8), rng.randint(0, 40))
            slots = [M(4 * rng.randint(0, 7) + bank, rng.randint(0, 7), rng.randint(0, 3), rng.randint(0, 20))
                     for bank in range(4)]
            rng.shuffle(slots)
            borrowers = [m.restricted and m.channel != 1 and m.header > 0 for m in slots]
            others = [None if borrower else m for m, borrower in zip(slots, borrowers)]

            q.ports[0].shared_header, q.ports[0].shared_data = shared
            q.ports[1].shared_header, q.ports[1].shared_data = shared
            mask = q.descriptor(0, slots).mask
            reference = q.descriptor(1, others).mask
            with self.subTest(trial=trial, shared=shared, slots=slots):
                self.assertEqual(mask & ~sum(1 << k for k, b in enumerate(borrowers) if b), reference)
                self.assertGreaterEqual(min(q.shared_pool(0)), 0)
                if any(borrowers[k] and mask >> k & 1 for k in range(4)):
                    self.assertGreaterEqual(q.shared_pool(0)[0], icm.RESERVED_HEADER)
            q.wait(8)


# GENERATED CASES

class CaseFileTest(unittest.TestCase):
    def test_committed_cases_match_the_generator(self):
        import gen_cases
        files = gen_cases.generate()
        self.assertGreaterEqual(len(files), 16)
        for name, text in files.items():
            path = gen_cases.CASE_DIR / name
            self.assertTrue(path.exists(), f"{path} is missing")
            self.assertEqual(path.read_text(), text, f"{path} differs from the generator")

    def test_late_change_cases_match_the_generator(self):
        import gen_cases
        files = gen_cases.generate_late_change()
        names = files[gen_cases.LATE_CASE_LIST].split()
        self.assertEqual(names, list(gen_cases.LATE_CASES))
        for name, text in files.items():
            path = gen_cases.LATE_CASE_DIR / name
            self.assertTrue(path.exists(), f"{path} is missing")
            self.assertEqual(path.read_text(), text, f"{path} differs from the generator")

        # every late-change case but the dedicated one fails on the frozen model
        for name in names:
            verdict = gen_cases.FROZEN_PASSES if name == "late_dedicated" else gen_cases.FROZEN_FAILS
            self.assertEqual(files[f"{name}.memh"].splitlines()[2], verdict, name)

        # frozen cases that the reserve changes are copied under their own names
        self.assertIn("shared_contention.memh", files)
        self.assertNotIn("credit_basic.memh", files)

if __name__ == "__main__":
    unittest.main()
