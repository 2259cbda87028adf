import unittest

from bmd_model import (
    CAL_REFUSED, HALO_E_EN, HALO_ERROR, HALO_W_EN, ROWS_READY, RUN, STREAM_ERROR, STROBE_EARLY,
    UNDERRUN, WINDOW_CLAMP, ScenarioError, Slice, calibration_packet, decode_row, lane_dose,
    lane_field, literal_row_packet, null_packet, pack_word, register_packet, row_packet,
    row_words, run_row_cost, run_row_packet, unpack_word)

ALL_LANES = 0x1111111111111111


def flat(gray):
    return [gray] * 32


def spread(gray):
    return gray * ALL_LANES


def bit(number):
    return 1 << number


def header(kind, row):
    return (kind << 60) | row


def prepared(control=RUN, base=8, step=1, field=lane_field(128, 0, 0), grays=(3, 4, 5, 6)):
    # Rows are offered 400 cycles apart on an idle stream, so each header is accepted exactly
    # at its offer and row n is counted from 1000 + 400 n + 272 on.
    model = Slice()
    model.packet(null_packet(), 0)
    model.packet(calibration_packet(0, [[field] * 16] * 64), 0)
    model.packet(register_packet(1, base), 0)
    model.packet(register_packet(5, step), 0)
    model.packet(register_packet(0, control), 0)
    for number, gray in enumerate(grays):
        model.packet(row_packet(number, [gray] * 4032), 1000 + 400 * number)
    return model


def halo_frame(row, first, second):
    return [row, first, second]


# DOSE ARITHMETIC

class LaneDoseTest(unittest.TestCase):

    def test_gain_extremes(self):
        unity = lane_field(128, 0, 0)
        # g = 0: P = 0, dose 0 whatever the pixels
        self.assertEqual(lane_dose(flat(15), flat(15), lane_field(0, 0, 0), 0), 0)
        # g = 1, pixel 15: v = 256 * 15 = 3,840, P = 3,840, (3,840 + 16,384) >> 15 = 0
        self.assertEqual(lane_dose(flat(15), flat(15), lane_field(1, 0, 0), 0), 0)
        # g = 128, pixel 7: v = 1,792, P = 229,376, (229,376 + 16,384) >> 15 = 7
        self.assertEqual(lane_dose(flat(7), flat(0), unity, 5), 7)
        # g = 255, pixel 7: v = 1,792, P = 456,960, (456,960 + 16,384) >> 15 = 14
        self.assertEqual(lane_dose(flat(7), flat(0), lane_field(255, 0, 0), 5), 14)
        # g = 255, pixel 1: v = 256, P = 65,280, (65,280 + 16,384) >> 15 = 2
        self.assertEqual(lane_dose(flat(1), flat(1), lane_field(255, 0, 0), 9), 2)

    def test_rounding_half_way(self):
        lower = flat(0)
        upper = flat(0)
        # lane 3, xoff = +1: x = 16 * 11 + 1 = 177, xi = 11, fx = 1
        upper[11] = 8
        upper[12] = 8
        # fy = 1: v = 1 * (15 * 8 + 1 * 8) = 128, P = 128 * 128 = 16,384, (16,384 + 16,384) >> 15 = 1
        self.assertEqual(lane_dose(lower, upper, lane_field(128, 1, 1), 3), 1)
        # d = 7: v = 15 * 8 + 7 = 127, P = 127 * 129 = 16,383, (16,383 + 16,384) >> 15 = 0
        upper[12] = 7
        self.assertEqual(lane_dose(lower, upper, lane_field(129, 1, 1), 3), 0)
        # lane 0, xoff = +8: xi = 8, fx = 8, a = 1, b = 2: v = 16 * (8 * 1 + 8 * 2) = 384,
        # P = 49,152 (1.5), (49,152 + 16,384) >> 15 = 2, so the half rounds away from zero
        lower[8] = 1
        lower[9] = 2
        self.assertEqual(lane_dose(lower, upper, lane_field(128, 0, 8), 0), 2)

    def test_saturation(self):
        # g = 255, pixel 15: v = 3,840, P = 979,200, (979,200 + 16,384) >> 15 = 30, held at 15
        self.assertEqual(lane_dose(flat(15), flat(15), lane_field(255, 15, 127), 15), 15)
        # g = 255, pixel 8: v = 2,048, P = 522,240, (522,240 + 16,384) >> 15 = 16, held at 15
        self.assertEqual(lane_dose(flat(8), flat(8), lane_field(255, 0, 0), 0), 15)
        # g = 128, pixel 15: v = 3,840, P = 491,520, (491,520 + 16,384) >> 15 = 15 exactly
        self.assertEqual(lane_dose(flat(15), flat(15), lane_field(128, 0, 0), 0), 15)

    def test_x_offset_window_edges(self):
        lower = flat(0)
        lower[0] = 9
        lower[1] = 15
        # lane 0, xoff = -128: x = 128 - 128 = 0, xi = 0, fx = 0, so only a = 9 counts:
        # v = 256 * 9 = 2,304, P = 294,912, (294,912 + 16,384) >> 15 = 9
        self.assertEqual(lane_dose(lower, flat(0), lane_field(128, 0, -128), 0), 9)

        lower = flat(0)
        lower[31] = 8
        # lane 15, xoff = +127: x = 368 + 127 = 495, xi = 30, fx = 15, a = 0, b = 8:
        # v = 16 * (1 * 0 + 15 * 8) = 1,920, P = 245,760 (7.5), (245,760 + 16,384) >> 15 = 8
        self.assertEqual(lane_dose(lower, flat(0), lane_field(128, 0, 127), 15), 8)
        lower[30] = 15
        lower[31] = 0
        # a = 15, b = 0: v = 16 * 15 = 240, P = 30,720, (30,720 + 16,384) >> 15 = 1
        self.assertEqual(lane_dose(lower, flat(0), lane_field(128, 0, 127), 15), 1)

    def test_frac_y_extremes(self):
        # fy = 0 reads the lower row only: v = 256 * 4 = 1,024, P = 131,072, dose 4
        self.assertEqual(lane_dose(flat(4), flat(12), lane_field(128, 0, 0), 7), 4)
        # fy = 15: v = 1 * 16 * 4 + 15 * 16 * 12 = 2,944, P = 376,832 (11.5),
        # (376,832 + 16,384) >> 15 = 12
        self.assertEqual(lane_dose(flat(4), flat(12), lane_field(128, 15, 0), 7), 12)

    def test_lane_field_layout(self):
        # gain 7:0, fy 11:8, x offset 19:12 in two's complement
        self.assertEqual(lane_field(0x81, 0xA, -1), 0xFFA81)
        self.assertEqual(lane_field(255, 15, -128), 0x80FFF)
        with self.assertRaises(ValueError):
            lane_field(256, 0, 0)


# PACKETS

class PacketTest(unittest.TestCase):

    def test_literal_row_layout(self):
        pixels = [index % 16 for index in range(4032)]
        beats = literal_row_packet(0x1234, pixels)
        self.assertEqual(len(beats), 253)
        self.assertEqual(beats[0], ((2 << 60) | 0x1234, False))
        self.assertEqual(beats[1][0], 0xFEDCBA9876543210)
        self.assertEqual([last for data, last in beats].count(True), 1)
        self.assertTrue(beats[-1][1])

    def test_run_row_packet_of_one_gray(self):
        # 4,032 pixels of gray 5 are 252 codes 0x5F, 31 full beats and one of 4 codes plus padding
        beats = run_row_packet(7, [5] * 4032)
        self.assertEqual(len(beats), 33)
        self.assertEqual(beats[0][0], (1 << 60) | 7)
        self.assertEqual(beats[1][0], 0x5F5F5F5F5F5F5F5F)
        self.assertEqual(beats[32], (0x5F5F5F5F, True))

    def test_encoder_choice(self):
        # Alternating 7 and 8 needs 4,032 codes, 504 beats, so the row goes literal
        pixels = [7, 8] * 2016
        self.assertIsNone(run_row_packet(1, pixels))
        self.assertEqual(len(row_packet(1, pixels)), 253)
        self.assertEqual(row_packet(1, pixels)[0][0] >> 60, 2)

    def test_encoder_counts_pixels_not_beats(self):
        # 110 words alternating at every pixel give 1,760 codes in 220 beats of 8 pixels, and
        # 142 uniform words give 142 codes of 16 pixels in 18 beats: 238 payload beats, which a
        # count of beats would pass. The cost is 220 + 17 x 8 + 6 = 362 cycles, so the row goes literal.
        pixels = [7, 8] * 880 + [5] * 2272
        beats = run_row_packet(2, pixels)
        self.assertEqual(len(beats), 1 + 238)
        self.assertEqual(run_row_cost(beats), 16 * 362)
        self.assertEqual(row_packet(2, pixels)[0][0] >> 60, 2)
        self.assertEqual(len(row_packet(2, pixels)), 253)

    def test_calibration_and_register_layout(self):
        entry = list(range(16))
        beats = calibration_packet(70, [entry])
        self.assertEqual(beats[0], ((3 << 60) | 6, False))
        self.assertEqual(beats[1][0], (1 << 32) | 0)
        self.assertEqual(beats[8], ((15 << 32) | 14, True))
        self.assertEqual(register_packet(5, 3), [((4 << 60) | (5 << 48) | 3, True)])

    def test_row_words(self):
        own = [index % 16 for index in range(4032)]
        words = row_words(own, (11, 12), None)
        self.assertEqual(words[:3], [11, 12, 0xFEDCBA9876543210])
        self.assertEqual(words[254:], [0, 0])
        self.assertEqual(unpack_word(words[253]), list(range(16)))


class RunCodeTest(unittest.TestCase):

    def test_padding_after_completing_code(self):
        # The completing code is the 4th of beat 31, and codes 0xFF after it are ignored
        payload = [0x5F5F5F5F5F5F5F5F] * 31 + [0xFFFFFFFF5F5F5F5F]
        words, whole, error = decode_row(1, payload)
        self.assertTrue(whole)
        self.assertFalse(error)
        self.assertEqual(words[253], spread(5))

    def test_run_crossing_row_end(self):
        # 15 + 251 * 16 = 4,031 pixels, then a run of 16 is cut to one pixel
        codes = [0x5E] + [0x5F] * 251 + [0x9F]
        payload = [sum(code << (8 * index) for index, code in enumerate(codes[8 * beat:8 * beat + 8]))
                   for beat in range(32)]
        words, whole, error = decode_row(1, payload)
        self.assertTrue(whole)
        self.assertTrue(error)
        self.assertEqual(unpack_word(words[253]), [5] * 15 + [9])

    def test_short_run_row(self):
        words, whole, error = decode_row(1, [0x5F5F5F5F5F5F5F5F] * 3 + [0x00])
        # 24 * 16 + 1 = 385 pixels give 24 whole words, and the partial word is not written
        self.assertFalse(whole)
        self.assertTrue(error)
        self.assertEqual(sorted(words), list(range(2, 26)))


# SLICE

class SliceTest(unittest.TestCase):

    def test_uniform_rows(self):
        model = prepared()
        # Row 0 is gray 3 and fy = 0, so every lane gives 3
        self.assertEqual(model.strobe(2500, 0, 0), [spread(3)] * 16)
        self.assertEqual(model.status(), bit(ROWS_READY))

    def test_row_pair_interpolation(self):
        model = prepared(field=lane_field(128, 8, 0))
        # Rows 1 and 2 are grays 4 and 5: v = 8 * 64 + 8 * 80 = 1,152, P = 147,456 (4.5), dose 5
        self.assertEqual(model.strobe(2500, 0, 1), [spread(5)] * 16)

    def test_run_code_padding_in_a_row(self):
        model = prepared(grays=())
        beats = [(header(1, 0), False)] + [(0x5F5F5F5F5F5F5F5F, False)] * 31 + [(0xFFFFFFFF5F5F5F5F, True)]
        model.packet(beats, 1000)
        model.packet(row_packet(1, [5] * 4032), 1400)
        self.assertEqual(model.strobe(1700, 0, 0), [spread(5)] * 16)
        self.assertEqual(model.status() & bit(STREAM_ERROR), 0)

    def test_run_crossing_and_beats_after_completion(self):
        model = prepared(grays=())
        codes = [0x5E] + [0x5F] * 251 + [0x5F]
        payload = [sum(code << (8 * index) for index, code in enumerate(codes[8 * beat:8 * beat + 8]))
                   for beat in range(32)]
        beats = [(header(1, 0), False)] + [(data, beat == 31) for beat, data in enumerate(payload)]
        model.packet(beats, 1000)
        self.assertEqual(model.status() & bit(STREAM_ERROR), bit(STREAM_ERROR))

        # A second model: a whole row with one beat after the completing beat
        other = prepared(grays=())
        beats = run_row_packet(0, [5] * 4032)
        other.packet(beats[:-1] + [(beats[-1][0], False), (0x1234, True)], 1000)
        other.packet(row_packet(1, [5] * 4032), 1400)
        self.assertEqual(other.strobe(1700, 0, 0), [spread(5)] * 16)
        self.assertEqual(other.status() & bit(STREAM_ERROR), bit(STREAM_ERROR))

        # The row with the cut run is complete all the same
        model.packet(row_packet(1, [5] * 4032), 1400)
        self.assertEqual(model.strobe(1700, 0, 0), [spread(5)] * 16)

    def test_short_literal_row(self):
        model = prepared(grays=())
        beats = literal_row_packet(0, [6] * 4032)[:101]
        beats[-1] = (beats[-1][0], True)
        model.packet(beats, 1000)
        model.packet(row_packet(1, [5] * 4032), 1400)
        self.assertEqual(model.strobe(1700, 0, 0), [0] * 16)
        self.assertEqual(model.status(), bit(STREAM_ERROR) | bit(UNDERRUN))
        # Words 2 and 3 were sent, 252 and 253 were not
        self.assertEqual(model.frames_out('w')[0], (0, spread(6), spread(6)))
        self.assertEqual(model.frames_out('e')[0], (0, 0, 0))

    def test_late_row(self):
        model = prepared(control=0, grays=())
        # With RUN at 0 the strobe starts no pass but still sets the read pair to slots 0 and 1
        self.assertIsNone(model.strobe(900, 0, 0))
        model.packet(row_packet(0, [6] * 4032), 1000)
        model.packet(row_packet(2, [6] * 4032), 1400)
        self.assertEqual(model.status(), bit(UNDERRUN))
        self.assertEqual(model.frames_out('w'), [(0, 0, 0), (2, spread(6), spread(6))])

    def test_row_counts_from_270_cycles_after_its_header(self):
        # Row 1 is accepted at 1,400 and counts from 1,400 + 270 + 2
        with self.assertRaises(ScenarioError):
            prepared(grays=(3, 4)).strobe(1671, 0, 0)
        self.assertEqual(prepared(grays=(3, 4)).strobe(1672, 0, 0), [spread(3)] * 16)

    def test_header_against_a_step(self):
        model = prepared(control=0, grays=())
        model.strobe(998, 0, 0)
        model.packet(row_packet(2, [6] * 4032), 1000)
        # The step at 1,002 would bring slot 2 into the pair 2 cycles after its header
        with self.assertRaises(ScenarioError):
            model.strobe(1002, 0, 1)

    def test_stall_until_the_slot_is_free(self):
        model = prepared(grays=(3, 4, 5, 6, 7))
        # Row 4 waits for slot 0, which holds row 0, until the pair moves on from it
        self.assertEqual([tag for tag, first, second in model.frames_out('w')], [0, 1, 2, 3])
        self.assertEqual(model.strobe(2500, 0, 0), [spread(3)] * 16)
        self.assertEqual(model.frames_out('w'), [])
        self.assertEqual(model.strobe(2600, 0, 1), [spread(4)] * 16)
        self.assertEqual([tag for tag, first, second in model.frames_out('w')], [4])
        # Row 4 starts at 2,600 to 2,604, so slot 0 counts from 2,604 + 272
        self.assertEqual(model.strobe(2700, 0, 2), [spread(5)] * 16)
        with self.assertRaises(ScenarioError):
            model.strobe(2875, 0, 3)

    def test_late_row_whatever_its_slot(self):
        model = prepared(grays=(3, 4, 5))
        self.assertEqual(model.strobe(2200, 0, 0), [spread(3)] * 16)
        # The source paused before row 3 and the pair moved on to rows 4 and 5. Slots 0 and 1
        # hold rows 0 and 1, which count as incomplete, and slot 2 is freed with row 2.
        self.assertEqual(model.strobe(2300, 0, 4), [0] * 16)
        self.assertEqual(model.status(), bit(UNDERRUN))
        # Row 3 finds slot 3 free outside the pair and is dropped all the same; rows 6 and 7
        # fill slots 2 and 3.
        model.packet(row_packet(3, [9] * 4032), 2400)
        model.packet(row_packet(6, [10] * 4032), 2700)
        model.packet(row_packet(7, [11] * 4032), 3000)
        self.assertEqual(model.frames_out('w')[3:], [(3, 0, 0), (6, spread(10), spread(10)),
                                                    (7, spread(11), spread(11))])
        self.assertEqual(model.strobe(3400, 0, 6), [spread(10)] * 16)
        self.assertEqual(model.status(), bit(UNDERRUN) | bit(ROWS_READY))

    def test_step_that_frees_a_filling_slot_cuts_the_row(self):
        def run(packet):
            model = prepared(grays=(3, 4))
            model.strobe(1800, 0, 0)
            model.packet(packet, 2000)
            # The pair jumps to rows 3 and 4 while row 2 fills slot 2, which is freed
            model.strobe(2040, 0, 3)
            return model

        # Words 2 and 3 may or may not be written by the cut, so a whole row is refused
        with self.assertRaises(ScenarioError):
            run(row_packet(2, [5] * 4032)).frames_out('w')
        # A row that provides no frame words is cut, and its frames carry zeros
        model = run([(header(2, 2), True)])
        self.assertEqual(model.frames_out('e')[2:], [(2, 0, 0)])
        self.assertEqual(model.status(), bit(UNDERRUN) | bit(STREAM_ERROR))

    def test_pair_slot_with_another_row_counts_incomplete(self):
        model = prepared()
        self.assertEqual(model.status(), bit(ROWS_READY))
        self.assertEqual(model.strobe(2500, 0, 0), [spread(3)] * 16)
        # Slots 0 and 1 hold complete rows 0 and 1, not rows 4 and 5
        self.assertEqual(model.strobe(2600, 0, 4), [0] * 16)
        self.assertEqual(model.status(), bit(UNDERRUN))

    def test_rows_ready_before_the_first_strobe(self):
        self.assertEqual(prepared(grays=(3,)).status(), 0)
        model = prepared(grays=(3, 4))
        self.assertEqual(model.status(), bit(ROWS_READY))
        self.assertEqual(model.strobe(1700, 0, 0), [spread(3)] * 16)
        self.assertEqual(model.status(), bit(ROWS_READY))
        # Rows 4 and 5 in slots 0 and 1 also count before the first strobe
        other = prepared(grays=())
        other.packet(row_packet(4, [3] * 4032), 1000)
        other.packet(row_packet(5, [3] * 4032), 1400)
        self.assertEqual(other.status(), bit(ROWS_READY))

    def test_early_strobe_keeps_the_slot_until_the_pass_ends(self):
        # fy = 15 weighs the upper row 15 to 1
        model = prepared(base=2, step=0, field=lane_field(128, 15, 0), grays=(3, 4, 5, 6, 7))
        # Row 4 is offered at 2,600 and waits for slot 0, which the pass of 2,595 reads
        self.assertEqual(model.strobe(2595, 0, 0), [spread(4)] * 16)
        self.assertIsNone(model.strobe(2605, 0, 1))
        self.assertEqual(model.status() & bit(STROBE_EARLY), bit(STROBE_EARLY))
        self.assertEqual(model.strobe(2700, 0, 2), [spread(6)] * 16)
        # Row 4 starts when the pass has ended, at 2,611 to 2,615, and counts from 2,615 + 272
        with self.assertRaises(ScenarioError):
            model.strobe(2886, 0, 3)
        model = prepared(base=2, step=0, field=lane_field(128, 15, 0), grays=(3, 4, 5, 6, 7))
        model.strobe(2595, 0, 0)
        model.strobe(2605, 0, 1)
        model.strobe(2700, 0, 2)
        # Rows 3 and 4: v = 16 x 6 + 15 x 16 x 7 = 1,776, P = 227,328, dose 7
        self.assertEqual(model.strobe(2887, 0, 3), [spread(7)] * 16)

    def test_cal_refused(self):
        model = prepared()
        model.packet(calibration_packet(0, [[lane_field(255, 0, 0)] * 16]), 2000)
        # Gain stays at 128
        self.assertEqual(model.strobe(2500, 0, 0), [spread(3)] * 16)
        self.assertEqual(model.status(), bit(CAL_REFUSED) | bit(ROWS_READY))

    def test_strobe_early(self):
        model = prepared()
        self.assertEqual(model.strobe(2500, 0, 0), [spread(3)] * 16)
        self.assertIsNone(model.strobe(2515, 1, 1))
        self.assertEqual(model.status() & bit(STROBE_EARLY), bit(STROBE_EARLY))
        # The read pair still moved to rows 1 and 2
        self.assertEqual(model.strobe(2531, 0, 1), [spread(4)] * 16)

        other = prepared()
        other.strobe(2500, 0, 0)
        self.assertEqual(other.strobe(2516, 0, 0), [spread(3)] * 16)
        self.assertEqual(other.status() & bit(STROBE_EARLY), 0)

    def test_window_clamp(self):
        model = prepared(base=250, step=1)
        doses = model.strobe(2500, 0, 0)
        # W = 250 to 252 stay in own words, W = 253 takes word 254 (east halo, off) for lanes 8 to 15,
        # and W = 254 and the clamped 255 to 265 read words 254 and 255
        self.assertEqual(doses[:3], [spread(3)] * 3)
        self.assertEqual(doses[3], 0x33333333)
        self.assertEqual(doses[4:], [0] * 12)
        self.assertEqual(model.status() & bit(WINDOW_CLAMP), bit(WINDOW_CLAMP))

    def test_register_write_against_a_strobe(self):
        # WINDOW_BASE[0] = 250 is accepted at 2,000 on an idle stream
        model = prepared(grays=(3, 4))
        model.packet(register_packet(1, 250), 2000)
        with self.assertRaises(ScenarioError):
            model.strobe(2004, 0, 0)
        model = prepared(grays=(3, 4))
        model.packet(register_packet(1, 250), 2000)
        self.assertEqual(model.strobe(2005, 0, 0)[4:], [0] * 12)
        self.assertEqual(model.status() & bit(WINDOW_CLAMP), bit(WINDOW_CLAMP))
        model = prepared(grays=(3, 4))
        model.packet(register_packet(1, 250), 2000)
        self.assertEqual(model.strobe(1999, 0, 0), [spread(3)] * 16)

    def test_reset_drops_up_to_first_last(self):
        model = prepared()
        model.reset(3000)
        model.packet([(header(4, 0) | RUN, False), (0, False), (0, True)], 3010)
        model.packet(register_packet(0, RUN), 3020)
        self.assertEqual(model.status(), bit(STREAM_ERROR))
        # The slots were cleared, so the pass underruns
        self.assertEqual(model.strobe(3100, 0, 0), [0] * 16)

        other = prepared()
        other.reset(3000)
        other.packet(null_packet(), 3010)
        other.packet(register_packet(0, RUN), 3020)
        self.assertEqual(other.status(), 0)

    def test_malformed_packets(self):
        cases = (
            [(header(7, 0), True)],                                   # reserved type
            [(header(4, 0) | (9 << 48), True)],                       # reserved register
            [(header(4, 0) | RUN, False), (0, True)],                 # register packet with payload
            calibration_packet(0, [[0] * 16])[:5] + [(0, True)],      # half an entry
        )
        for beats in cases:
            model = prepared(control=0, grays=())
            model.packet(beats, 1000)
            self.assertEqual(model.status(), bit(STREAM_ERROR))

    def test_status_clear(self):
        model = prepared(grays=())
        model.packet([(header(7, 0), True)], 1000)
        model.packet(register_packet(6, bit(STREAM_ERROR)), 1020)
        self.assertEqual(model.status(), 0)
        # A clear within 8 cycles of the event may land on either side of it
        model = prepared(grays=())
        model.packet([(header(7, 0), True)], 1000)
        model.packet(register_packet(6, bit(STREAM_ERROR)), 1005)
        with self.assertRaises(ScenarioError):
            model.status()


class HaloTest(unittest.TestCase):

    def test_disabled_side_reads_zero(self):
        west = spread(9)
        for control, expected in ((RUN, 0), (RUN | HALO_W_EN, 9)):
            model = prepared(control=control, base=0, step=0)
            for row in range(4):
                model.halo_in('w', 2000 + 10 * row, halo_frame(row, west, west))
            # W = 0: lanes 0 to 7 read word 0 and lanes 8 to 15 word 1, both west halo
            self.assertEqual(model.strobe(2500, 0, 0), [spread(expected)] * 16)

    def test_uncontended_frame_counts_from_two_cycles(self):
        def run(strobe):
            model = prepared(control=RUN | HALO_W_EN, base=0, step=0)
            model.halo_in('w', 2000, halo_frame(0, spread(9), spread(9)))
            model.halo_in('w', 2100, halo_frame(1, spread(9), spread(9)))
            return model, model.strobe(strobe, 0, 0)

        # Last word at T = 2,102
        model, doses = run(2104)
        self.assertEqual(doses, [spread(9)] * 16)
        model, doses = run(2103)
        self.assertEqual(doses, [0] * 16)
        self.assertEqual(model.status(), bit(HALO_ERROR) | bit(UNDERRUN))

    def test_contended_frame_counts_from_six_cycles(self):
        def run(strobe):
            model = prepared(control=RUN | HALO_W_EN | HALO_E_EN, base=0, step=0)
            model.halo_in('w', 2000, halo_frame(0, spread(9), spread(9)))
            model.halo_in('e', 2000, halo_frame(0, spread(2), spread(2)))
            # Both frames of row 1 end at T = 2,102 and wait for slot 1 together
            model.halo_in('w', 2100, halo_frame(1, spread(9), spread(9)))
            model.halo_in('e', 2100, halo_frame(1, spread(2), spread(2)))
            return model.strobe(strobe, 0, 0)

        self.assertEqual(run(2108), [spread(9)] * 16)
        with self.assertRaises(ScenarioError):
            run(2107)

    def test_short_frame_and_frame_behind_a_waiting_one(self):
        model = prepared(control=RUN | HALO_W_EN, grays=(3, 4))
        model.halo_in('w', 2000, [5, 0])
        self.assertEqual(model.status(), bit(HALO_ERROR))

        other = prepared(control=RUN | HALO_W_EN, grays=(3, 4, 5))
        # Slot 2 holds row 2, so the frame of row 6 waits, and the frame of row 7 drops it
        other.halo_in('w', 2000, halo_frame(6, 1, 1))
        self.assertEqual(other.status(), 0)
        other.halo_in('w', 2010, halo_frame(7, 1, 1))
        self.assertEqual(other.status(), bit(HALO_ERROR))

    def test_frame_ahead_of_its_row_is_kept(self):
        def run(frame_rows):
            # W = 254 reads the east halo words alone
            model = prepared(control=RUN | HALO_E_EN, base=254, step=0, grays=(3, 4))
            for offset, row in enumerate(frame_rows):
                model.halo_in('e', 800 + 10 * offset, halo_frame(row, spread(9), spread(9)))
            return model

        # The neighbour is a row ahead: both frames land in free slots before the rows come
        model = run((0, 1))
        self.assertEqual(model.strobe(1700, 0, 0), [spread(9)] * 16)
        self.assertEqual(model.status(), bit(ROWS_READY))
        # The words kept for row 4 are discarded when row 0 takes slot 0
        model = run((4, 1))
        self.assertEqual(model.strobe(1700, 0, 0), [0] * 16)
        self.assertEqual(model.status(), bit(UNDERRUN) | bit(HALO_ERROR))

    def test_waiting_frame_made_late_by_a_step(self):
        model = prepared(control=RUN | HALO_E_EN, grays=(3, 4, 5))
        # Slot 2 holds row 2, so the frame of row 6 waits until the step to rows 5 and 6 drops it
        model.halo_in('e', 2000, halo_frame(6, 1, 1))
        self.assertEqual(model.status(), 0)
        model.strobe(2300, 0, 5)
        self.assertEqual(model.status(), bit(UNDERRUN) | bit(HALO_ERROR))

    def test_frames_out_one_per_row_and_side(self):
        model = prepared()
        pixels = [index % 16 for index in range(4032)]
        model.packet(row_packet(4, pixels), 2600)
        self.assertEqual(len(model.frames_out('e')), 4)
        model.strobe(2500, 0, 0)
        model.strobe(2520, 0, 1)
        ramp = pack_word(list(range(16)))
        self.assertEqual(model.frames_out('e'), [(4, ramp, ramp)])
        self.assertEqual(model.frames_out('e'), [])


# PASS BLANKING

class BlankTest(unittest.TestCase):

    def test_blanked_pass_and_the_next_one(self):
        model = prepared()
        model.packet(register_packet(7, 1), 2000)
        self.assertEqual(model.strobe(2500, 0, 0), [0] * 16)
        self.assertEqual(model.strobe(2516, 0, 0), [0] * 16)
        self.assertEqual(model.status(), bit(ROWS_READY))
        model.packet(register_packet(7, 0), 2520)
        self.assertEqual(model.strobe(2532, 0, 0), [spread(3)] * 16)

    def test_reserved_bits_are_ignored(self):
        model = prepared()
        model.packet(register_packet(7, 0xFFFFFFFE), 2000)
        self.assertEqual(model.strobe(2500, 0, 0), [spread(3)] * 16)
        model.packet(register_packet(7, 0x81), 2510)
        self.assertEqual(model.strobe(2516, 0, 0), [0] * 16)
        self.assertEqual(model.status(), bit(ROWS_READY))

    def test_incomplete_pair_still_underruns(self):
        model = prepared(grays=(3,))
        model.packet(register_packet(7, 1), 2000)
        self.assertEqual(model.strobe(2500, 0, 0), [0] * 16)
        self.assertEqual(model.status(), bit(UNDERRUN))

    def test_blanked_pass_needs_no_calibration(self):
        model = Slice()
        model.packet(null_packet(), 0)
        model.packet(register_packet(7, 1), 0)
        model.packet(register_packet(0, RUN), 0)
        model.packet(row_packet(0, [3] * 4032), 10)
        model.packet(row_packet(1, [4] * 4032), 400)
        self.assertEqual(model.strobe(1000, 0, 0), [0] * 16)

    def test_address_decode(self):
        # Address 7 is a register now, 8 and 15 are still reserved and write nothing
        model = prepared()
        model.packet(register_packet(7, 0), 2000)
        self.assertEqual(model.status(), bit(ROWS_READY))
        model.packet(register_packet(8, 1), 2010)
        model.packet(register_packet(15, 1), 2020)
        self.assertEqual(model.status(), bit(STREAM_ERROR) | bit(ROWS_READY))
        self.assertEqual(model.strobe(2500, 0, 0), [spread(3)] * 16)

    def test_write_against_a_strobe(self):
        # BLANK = 1 is accepted at 2,000 on an idle stream
        model = prepared(grays=(3, 4))
        model.packet(register_packet(7, 1), 2000)
        with self.assertRaises(ScenarioError):
            model.strobe(2004, 0, 0)
        for cycle in range(2000, 2005):
            model = prepared(grays=(3, 4))
            model.packet(register_packet(7, 1), 2000)
            self.assertEqual(model.strobe(cycle, 0, 0, either=True), ([spread(3)] * 16, [0] * 16))
        model = prepared(grays=(3, 4))
        model.packet(register_packet(7, 1), 2000)
        self.assertEqual(model.strobe(2005, 0, 0, either=True), ([0] * 16,))
        model = prepared(grays=(3, 4))
        model.packet(register_packet(7, 1), 2000)
        self.assertEqual(model.strobe(1999, 0, 0), [spread(3)] * 16)

    def test_run_and_blank_are_sampled_together(self):
        # BLANK = 1 at 2,000, then RUN = 1 at 2,001: the strobe starts no pass or a blanked one
        model = prepared(control=0, grays=(3, 4))
        model.packet(register_packet(7, 1), 2000)
        model.packet(register_packet(0, RUN), 2001)
        self.assertEqual(model.strobe(2003, 0, 0, either=True), (None, [0] * 16))
        # Whether a pass runs until 2,018 is open, so a strobe then has no outcome
        with self.assertRaises(ScenarioError):
            model.strobe(2010, 1, 0)
        model = prepared(control=0, grays=(3, 4))
        model.packet(register_packet(7, 1), 2000)
        model.packet(register_packet(0, RUN), 2001)
        model.strobe(2003, 0, 0, either=True)
        self.assertEqual(model.strobe(2019, 0, 0), [0] * 16)
        self.assertEqual(model.status(), bit(ROWS_READY))

    def test_flags_that_depend_on_the_write(self):
        # A pass that may or may not start on an incomplete pair may or may not set UNDERRUN
        model = prepared(control=0, grays=(3,))
        model.packet(register_packet(0, RUN), 2000)
        with self.assertRaises(ScenarioError):
            model.strobe(2002, 0, 0, either=True)

    def test_reset_clears_blank(self):
        model = prepared()
        model.packet(register_packet(7, 1), 2000)
        self.assertEqual(model.strobe(2500, 0, 0), [0] * 16)
        model.reset(2510)
        model.packet(null_packet(), 2511)
        model.packet(register_packet(1, 8), 2511)
        model.packet(register_packet(5, 1), 2511)
        model.packet(register_packet(0, RUN), 2511)
        model.packet(row_packet(0, [3] * 4032), 2600)
        model.packet(row_packet(1, [4] * 4032), 3000)
        self.assertEqual(model.strobe(3400, 0, 0), [spread(3)] * 16)
        self.assertEqual(model.status(), bit(ROWS_READY))

class StreamTimingTest(unittest.TestCase):

    @staticmethod
    def restart(model, cycle):
        # Registers and rows 0 and 1 again after a reset, then pass 0
        model.packet(null_packet(), cycle)
        model.packet(register_packet(1, 8), cycle)
        model.packet(register_packet(5, 1), cycle)
        model.packet(register_packet(0, RUN), cycle)
        model.packet(row_packet(0, [3] * 4032), cycle + 100)
        model.packet(row_packet(1, [4] * 4032), cycle + 500)
        return model.strobe(cycle + 900, 0, 0)

    def test_calibration_accepted_whole_survives_a_reset(self):
        # Gain 255 on gray 3: v = 768, P = 195,840, (195,840 + 16,384) >> 15 = 6
        entry = [[lane_field(255, 0, 0)] * 16]
        model = prepared(control=0, grays=())
        model.packet(calibration_packet(3, entry), 2000)
        # The last beat is accepted at 2,008, so a reset from 2,009 keeps the entry
        model.reset(2009)
        self.assertEqual(self.restart(model, 2020), [spread(3)] * 3 + [spread(6)] + [spread(3)] * 12)

        model = prepared(control=0, grays=())
        model.packet(calibration_packet(3, entry), 2000)
        model.reset(2008)
        with self.assertRaises(ScenarioError):
            self.restart(model, 2020)

    def test_calibration_behind_a_pass_survives_a_reset(self):
        entry = [[lane_field(255, 0, 0)] * 16]
        for reset, kept in ((2025, True), (2024, False)):
            model = prepared(grays=(3, 4))
            self.assertIsNotNone(model.strobe(2000, 1, 0))
            model.packet(register_packet(0, 0), 2001)
            # Header at 2,002, and the eighth beat waits until the pass ends at 2,015: the last
            # beat is accepted by 2,002 + 8 + 14
            model.packet(calibration_packet(3, entry), 2001)
            model.reset(reset)
            if kept:
                self.assertEqual(self.restart(model, 2040)[3], spread(6))
            else:
                with self.assertRaises(ScenarioError):
                    self.restart(model, 2040)

    def test_literal_row_takes_253_cycles(self):
        model = prepared(control=0, grays=())
        model.strobe(900, 0, 0)
        model.packet(literal_row_packet(7, [5] * 4032), 1000)
        model.packet([(header(2, 6), True)], 1000)
        # Row 6's header is accepted at 1,253, so a step at 1,258 that makes it late cuts it
        self.assertIsNone(model.strobe(1258, 0, 5))
        self.assertEqual(model.status() & (bit(UNDERRUN) | bit(STREAM_ERROR)), bit(STREAM_ERROR))

        model = prepared(control=0, grays=())
        model.strobe(900, 0, 0)
        model.packet(literal_row_packet(7, [5] * 4032), 1000)
        model.packet([(header(2, 6), True)], 1000)
        with self.assertRaises(ScenarioError):
            model.strobe(1257, 0, 5)

    def test_late_row_takes_one_beat_a_cycle(self):
        late = row_packet(50, [6] * 4032)
        self.assertEqual(len(late), 33)
        for cycle, result in ((1038, [0] * 16), (1037, None)):
            model = prepared(control=0, grays=())
            model.strobe(900, 0, 100)
            model.packet(late, 1000)
            model.packet(register_packet(0, RUN), 1000)
            # RUN = 1 is accepted at 1,033 behind the 33 beats of the late row
            if result is None:
                with self.assertRaises(ScenarioError):
                    model.strobe(cycle, 0, 100)
            else:
                self.assertEqual(model.strobe(cycle, 0, 100), result)
            self.assertEqual(model.status() & bit(UNDERRUN), bit(UNDERRUN))

    def test_write_behind_a_run_coded_row(self):
        # Row 2 takes 33 to 256 cycles of the stream, and the write behind it acts at its acceptance
        def behind():
            model = prepared(grays=(3, 4))
            model.packet(row_packet(2, [5] * 4032), 2000)
            model.packet(register_packet(1, 250), 2000)
            return model

        self.assertEqual(behind().strobe(2032, 0, 0), [spread(3)] * 16)
        with self.assertRaises(ScenarioError):
            behind().strobe(2100, 0, 0)
        with self.assertRaises(ScenarioError):
            behind().strobe(2260, 0, 0)
        self.assertEqual(behind().strobe(2261, 0, 0)[4:], [0] * 12)



if __name__ == '__main__':
    unittest.main()
