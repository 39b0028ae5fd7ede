"""Hand-computed cases from the specification's examples."""

import unittest

import gateway_model as gm


def window(opt_len, vni, protocol=0x6558, ver=0, options=b""):
    data = bytes([(ver << 6) | opt_len, 0, protocol >> 8, protocol & 0xFF,
                  vni >> 16, (vni >> 8) & 0xFF, vni & 0xFF, 0])
    data += options
    data += bytes(max(0, gm.WINDOW_BYTES - len(data)))
    return data[:gm.WINDOW_BYTES]


def option(option_class, option_type, length, data=None):
    data = data if data is not None else bytes(range(1, 4 * length + 1))
    return bytes([option_class >> 8, option_class & 0xFF, option_type, length]) + data


def beat_bytes(value, count=64):
    return bytes((value >> (8 * i)) & 0xFF for i in range(count))


class HashTest(unittest.TestCase):
    def test_example_of_the_specification(self):
        self.assertEqual([gm.vni_hash(0x000100, w) for w in range(4)], [0x02, 0x04, 0x08, 0x10])

    def test_rotation_of_the_top_byte(self):
        # v[23:16] = 0x01 rotates by 3, 5, 7 and 1
        self.assertEqual([gm.vni_hash(0x010000, w) for w in range(4)], [0x08, 0x20, 0x80, 0x02])


class WalkerTest(unittest.TestCase):
    def test_example_of_the_specification(self):
        options = option(1, 1, 2) + option(2, 2, 0) + option(3, 3, 3)
        walk = gm.walk_options(window(6, 1, options=options))
        self.assertEqual([o.offset for o in walk.options], [8, 20])
        self.assertTrue(walk.malformed)
        self.assertFalse(walk.truncated)

    def test_option_crossing_the_window_end(self):
        options = option(1, 1, 5) + option(2, 2, 2)
        walk = gm.walk_options(window(9, 1, options=options))
        self.assertEqual([o.offset for o in walk.options], [8])
        self.assertTrue(walk.truncated)
        self.assertFalse(walk.malformed)

    def test_zero_length_options(self):
        walk = gm.walk_options(window(8, 1, options=option(1, 1, 0) * 8))
        self.assertEqual(len(walk.options), 8)
        self.assertEqual(walk.options[7].offset, 36)

    def test_length_bits_7_to_5_ignored(self):
        raw = bytearray(option(1, 1, 1))
        raw[3] |= 0xE0
        walk = gm.walk_options(window(2, 1, options=bytes(raw)))
        self.assertEqual(walk.options[0].length, 1)
        self.assertFalse(walk.malformed)


class SelectorTest(unittest.TestCase):
    def selectors(self, *words):
        return gm.class_map_selectors(sum(w << (32 * s) for s, w in enumerate(words)))

    def test_duplicate_selectors_take_different_options(self):
        selectors = self.selectors(0x01000A81, 0x01000A82, 0, 0x01000A83)
        options = gm.walk_options(window(4, 1, options=option(0x100, 0x0A, 1) * 2)).options
        base = gm.take_tlv_options(options, selectors, "base")
        final = gm.take_tlv_options(options, selectors, "final")
        self.assertEqual([(s, o.offset) for s, o in base], [(0, 8), (1, 16)])
        self.assertEqual(final, base)

    def test_critical_bit_is_part_of_the_type(self):
        selectors = self.selectors(0x03000584, 0, 0, 0)
        options = gm.walk_options(window(1, 1, options=option(0x300, 0x85, 0))).options
        self.assertEqual(gm.take_tlv_options(options, selectors, "final"), [])
        self.assertTrue(gm.critical_option_unknown(options, selectors))

    def test_flow_label_needs_one_data_word(self):
        selectors = self.selectors(0, 0, 0x01060721, 0)
        options = gm.walk_options(window(3, 1, options=option(0x106, 7, 0)
                                         + option(0x106, 7, 1, bytes.fromhex("fffabcde")))).options
        self.assertEqual(gm.flow_label(options, selectors, 0x12345), 0xABCDE)


class AssemblerTest(unittest.TestCase):
    def tables(self, two_carriers):
        tables = gm.LaneTables()
        vni = 0x000100
        entry = gm.VniEntry(True, vni, vrf=0x42, policy=7, sid_list=9, two_carriers=two_carriers)
        for way in range(4):
            tables.vni[way][gm.vni_hash(vni + 1, way)] = 0
            tables.vni[way][gm.vni_hash(vni, way)] = entry.encode() if way == 2 else 0
        tables.class_map[0] = 0
        tables.class_map[7] = 0x01020381
        for bank in range(4):
            tables.sid[bank][9] = 0x1111111111111111 * (bank + 1)
        return tables

    def test_one_carrier_one_option(self):
        # one TLV of 2 + 4 bytes and PadN of 2: SRH = 8 + 16 + 8 = 32 bytes, Hdr Ext Len 3
        registers = gm.Registers(hop_limit=0x40, src_addr=[0x20010DB8, 0, 0, 1])
        tdata = gm.bytes_to_tdata(window(2, 0x000100, options=option(0x102, 0x03, 1, b"\xAA\xBB\xCC\xDD")))
        tuser = 100 | (0x5A << 16) | (0x12345 << 24) | (0xFEDCB << 44)
        result = gm.process_header(tdata, tuser, self.tables(False), registers, "base")

        carrier_a = bytes.fromhex("11111111111111112222222222222222")
        beat0 = (bytes.fromhex("65a12345") + (132).to_bytes(2, "big") + bytes([43, 0x40])
                 + bytes.fromhex("20010db8000000000000000000000001") + carrier_a
                 + bytes([143, 3, 4, 0, 0, 0, 0, 0]) + carrier_a)
        beat1 = bytes([0x81, 4, 0xAA, 0xBB, 0xCC, 0xDD, 4, 0])
        self.assertEqual(beat_bytes(result.beat0), beat0)
        self.assertEqual(beat_bytes(result.beat1), beat1 + bytes(56))
        self.assertEqual(result.user, 0xFEDCB | (0x42 << 20) | (8 << 32) | (100 << 40))

    def test_two_carriers_no_options(self):
        tdata = gm.bytes_to_tdata(window(0, 0x000100, protocol=0x86DD))
        result = gm.process_header(tdata, 0, self.tables(True), gm.Registers(), "final")
        beat0 = beat_bytes(result.beat0)
        self.assertEqual(beat0[40:48], bytes([41, 4, 4, 1, 1, 0, 0, 0]))
        self.assertEqual(beat0[48:64], bytes.fromhex("33333333333333334444444444444444"))
        self.assertEqual(beat_bytes(result.beat1, 16), bytes.fromhex("11111111111111112222222222222222"))
        self.assertEqual(result.beat1_bytes, 16)

    def test_unknown_protocol_and_miss(self):
        tdata = gm.bytes_to_tdata(window(0, 0x000101, protocol=0x1234))
        result = gm.process_header(tdata, 7 << 44, self.tables(False), gm.Registers(), "base")
        self.assertEqual((result.beat0, result.beat1), (0, 0))
        self.assertEqual(result.user, 7 | (1 << 28) | (1 << 29))

    def test_padding(self):
        self.assertEqual(gm.padding(0), [])
        self.assertEqual(gm.padding(2), [4, 4, 0, 0, 0, 0])
        self.assertEqual(gm.padding(6), [4, 0])
        self.assertEqual(gm.padding(12), [4, 2, 0, 0])


class ApbTest(unittest.TestCase):
    def test_id_and_errors(self):
        gateway = gm.Gateway("final")
        self.assertEqual(gateway.apb_read(0x00000), (0x53360104, False))
        self.assertEqual(gateway.apb_read(0x00004), (64, False))
        self.assertEqual(gateway.apb_read(0x50000), (0, True))
        self.assertEqual(gateway.apb_read(0x19000), (0, True))
        self.assertEqual(gateway.apb_read(0x10008), (0, True))
        self.assertTrue(gateway.apb_write(0x00100, 1))

    def test_staging_slots_shared_between_tables(self):
        gateway = gm.Gateway("base")
        gateway.apb_write(gm.table_address(0, 8, 5, 0), 0xAAAA0000)
        gateway.apb_write(gm.table_address(3, 4, 6, 1), 0x0000BBBB)
        self.assertEqual(gateway.tables[3].sid[0][6], 0x0000BBBBAAAA0000)
        self.assertEqual(gateway.staging[0], 0xAAAA0000)


if __name__ == "__main__":
    unittest.main()
