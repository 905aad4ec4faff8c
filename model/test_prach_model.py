"""Consistency checks of the reference model: python3 -m unittest discover model"""

import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gen_cases as gc
import prach_model as pm


def feed(model, packets):
    for packet in packets:
        for data, last in packet:
            model.beat(data, last)


def words_of(model):
    return [item[1] for item in model.output if item[0] == "word"]


def headers(model):
    words = words_of(model)
    return [words[k] for k in range(0, len(words), pm.REPORT_BEATS)]


def header_fields(word):
    return {
        "short": (word >> 62) & 1,
        "invalid": (word >> 61) & 1,
        "number": (word >> 32) & 0xFFFF,
        "searched": (word >> 24) & 0xFF,
        "occasions": (word >> 16) & 0xFF,
        "packets": (word >> 8) & 0xFF,
    }


def entry_fields(word):
    if word == 0:
        return None
    return ((word >> 30) & pm.MASK32, (word >> 22) & 0xFF, (word >> 16) & 0x3F, (word >> 8) & 0xFF)


def zero_occasion(index, beam=0, roots=1):
    return gc.occasion_packet(beam, index, [[0] * pm.DELAYS] * roots)


def ready_model(zones=((0, 0, 0, 0),), length=1):
    """Model past the reset discard, with a valid table and T = 0."""
    model = pm.PrachModel()
    feed(model, [gc.null_packet(), gc.roots_packet(1), gc.zone_packet(list(zones)),
                 gc.threshold_packet(0, 0), gc.sweep_packet(length)])
    return model


class LaneMath(unittest.TestCase):
    def test_rotation(self):
        self.assertEqual(pm.rotate((1, 2), 1), (-2, 1))
        self.assertEqual(pm.rotate((1, 2), 2), (-1, -2))
        self.assertEqual(pm.rotate((1, 2), 3), (2, -1))
        self.assertEqual(pm.rotate((1, 2), -1), (2, -1))

    def test_hand_cell(self):
        # x0 = 100, x1 = 100j: k1 = 3 turns x1 back onto x0, giving 200^2 / 16
        word = gc.pack([(100, 0), (0, 100), (0, 0), (0, 0)])
        self.assertEqual(pm.lane_power(word, 0), 1250)
        self.assertEqual(pm.lane_power(word, 1), 0)
        self.assertEqual(pm.lane_power(word, 3), 2500)
        self.assertEqual(pm.delay_cells([word])[0], (2500, 3))

    def test_table_matches_scalar(self):
        rng = random.Random(1)
        choices = [-32768, -32767, -1, 0, 1, 32766, 32767]
        words = [gc.pack([(rng.choice(choices), rng.randint(-32768, 32767)) for _ in range(4)])
                 for _ in range(24)]
        table = pm.power_table(words)
        for delay, word in enumerate(words):
            for weight in range(pm.WEIGHTS):
                self.assertEqual(int(table[delay, weight]), pm.lane_power(word, weight))

    def test_full_range(self):
        every = gc.extreme_combinations()
        table = pm.power_table(every)
        self.assertEqual(int(table.max()), 1 << 31)
        most_negative = gc.pack([(-32768, -32768)] * 4)
        self.assertEqual(pm.lane_power(most_negative, 0), 1 << 31)
        self.assertEqual(pm.noise_sum([most_negative] * pm.DELAYS), 1 << 41)
        # +131071 on I: x0 = 32767 and three terms turned to +32768
        peak = gc.pack([(32767, 0), (0, -32768), (-32768, 0), (0, -32768)])
        self.assertEqual(pm.lane_power(peak, 1 | (2 << 2) | (1 << 4)), (131071 ** 2) >> 4)


class TieRules(unittest.TestCase):
    def test_cells_and_zones_brute_force(self):
        rng = random.Random(2)
        for _ in range(20):
            words = [gc.pack(gc.random_pairs(rng, 2)) for _ in range(32)]
            cells = pm.delay_cells(words)
            for delay, word in enumerate(words):
                powers = [pm.lane_power(word, w) for w in range(pm.WEIGHTS)]
                best = max(powers)
                self.assertEqual(cells[delay], (best, powers.index(best)))
            first = rng.randint(0, 20)
            last = rng.randint(first, 31)
            ranked = sorted((-cells[d][0], cells[d][1], d) for d in range(first, last + 1))
            power, weight, delay = pm.zone_peak(cells, first, last)
            self.assertEqual((-power, weight, delay), ranked[0])

    def test_later_delay_with_lower_weight_wins(self):
        cells = [(5, 9), (7, 20), (7, 3), (7, 3), (6, 0)]
        self.assertEqual(pm.zone_peak(cells, 0, 4), (7, 3, 2))

    def test_ties_case_by_hand(self):
        run = gc.run_ties()
        entries = [entry_fields(w) for w in words_of(run.model)[1:pm.REPORT_BEATS]]
        self.assertEqual(entries[5], (10201, 12, 31, 41))
        self.assertEqual(entries[6], (10000, 10, 2, 25))
        self.assertEqual(entries[7], (4900, 10, 12, 50))
        self.assertEqual(entries[8], (50625, 10, 49, 70))
        self.assertEqual(entries[9], (15625, 10, 12, 140))
        self.assertEqual(entries[10], (506, 10, 0, 200))
        self.assertEqual(entries[11], (5000, 10, 40, 33))


class Threshold(unittest.TestCase):
    def test_peak_equal_to_threshold_detects(self):
        single = [0] * pm.DELAYS
        gc.plant(single, 77, gc.aligned(1234, -2000, 45))
        power = 1234 ** 2 + 2000 ** 2
        self.assertEqual(pm.delay_cells(single)[77], (power, 45))
        noise = pm.noise_sum(single)
        self.assertEqual(noise, 4 * power)
        self.assertEqual(pm.threshold(noise, 2, 1), power)
        self.assertEqual(pm.threshold(noise, 63, 4095), 0)

    def test_sixty_bit_product(self):
        self.assertEqual(pm.threshold(1 << 41, 0, 4095), 4095 << 41)


class Words(unittest.TestCase):
    def test_header_and_entry(self):
        table = [None] * pm.PREAMBLES
        table[1] = (0x12345678, 0xAB, 0x2A, 0xCD)
        words = pm.report_words(3, 1, 1, 2, 300, 7, table)
        self.assertEqual(words[0], 0xE000000302FF0700)
        self.assertEqual(words[1], 0)
        self.assertEqual(words[2], 0x448D159E2AEACD00)
        self.assertEqual(len(words), 65)


class Framing(unittest.TestCase):
    def test_discard_after_reset_ends_on_first_tlast(self):
        model = pm.PrachModel()
        feed(model, [zero_occasion(0)[100:], gc.null_packet(), gc.roots_packet(1)])
        self.assertEqual(model.roots, 1)
        self.assertTrue(model.output == [])

    def test_null_first_after_idle_reset(self):
        model = pm.PrachModel()
        feed(model, [gc.null_packet(), gc.roots_packet(2)])
        self.assertEqual(model.roots, 2)

    def test_detection_of_zero_profile(self):
        model = ready_model()
        feed(model, [zero_occasion(0, beam=9)])
        words = words_of(model)
        self.assertEqual(header_fields(words[0])["searched"], 1)
        self.assertEqual(entry_fields(words[1]), (0, 9, 0, 0))
        self.assertEqual(model.output[-1][2], True)

    def test_early_and_missing_tlast(self):
        model = ready_model(length=4)
        feed(model, [zero_occasion(0), gc.cut_short(zero_occasion(1), 5),
                     gc.without_tlast(zero_occasion(2)), gc.threshold_packet(7, 1),
                     zero_occasion(3)])
        fields = header_fields(headers(model)[0])
        self.assertEqual((fields["searched"], fields["occasions"], fields["packets"]), (2, 2, 0))
        self.assertEqual(model.scale, 0)

    def test_unknown_type_counts_once(self):
        model = ready_model()
        unknown = gc.framed([gc.header(0x77)] * 6)
        feed(model, [unknown, gc.roots_packet(0), gc.sweep_packet(0), zero_occasion(0)])
        self.assertEqual(header_fields(headers(model)[0])["packets"], 3)

    def test_null_without_tlast_swallows_next_packet(self):
        model = ready_model()
        feed(model, [gc.without_tlast(gc.null_packet()), gc.threshold_packet(7, 1),
                     zero_occasion(0)])
        self.assertEqual(model.scale, 0)
        self.assertEqual(header_fields(headers(model)[0])["packets"], 1)

    def test_reserved_bits_ignored(self):
        model = ready_model()
        feed(model, [gc.roots_packet(0xF9), gc.sweep_packet(0x1203)])
        self.assertEqual((model.roots, model.length), (1, 3))


class Sweeps(unittest.TestCase):
    def test_end_rules(self):
        model = ready_model(length=3)
        feed(model, [zero_occasion(0), zero_occasion(2),
                     zero_occasion(1), zero_occasion(0),
                     zero_occasion(1), gc.roots_packet(1)])
        fields = [header_fields(h) for h in headers(model)]
        self.assertEqual([(f["short"], f["searched"], f["number"]) for f in fields],
                         [(0, 2, 0), (1, 1, 1), (1, 2, 2)])

    def test_index_repeated_after_dropped_occasion(self):
        model = ready_model(length=4)
        feed(model, [zero_occasion(0), gc.cut_short(zero_occasion(2), 5), zero_occasion(1),
                     zero_occasion(3)])
        fields = [header_fields(h) for h in headers(model)]
        self.assertEqual([(f["short"], f["searched"], f["occasions"]) for f in fields],
                         [(1, 1, 1), (0, 2, 0)])

    def test_index_past_length_opens_nothing(self):
        model = ready_model(length=2)
        feed(model, [zero_occasion(5), gc.roots_packet(1)])
        self.assertEqual(headers(model), [])
        feed(model, [zero_occasion(1)])
        self.assertEqual(header_fields(headers(model)[0])["occasions"], 1)

    def test_zone_tables(self):
        model = ready_model(length=2)
        good = gc.zone_packet([(0, 0, 0, 0)])
        bad = gc.zone_packet([(0, 5, 4, 0)])
        feed(model, [zero_occasion(0), bad])
        first = header_fields(headers(model)[0])
        self.assertEqual((first["short"], first["invalid"], first["packets"]), (1, 0, 0))
        feed(model, [zero_occasion(0), zero_occasion(1), gc.cut_short(good, 3)])
        second = header_fields(headers(model)[1])
        self.assertEqual((second["invalid"], second["packets"]), (1, 0))
        self.assertEqual(words_of(model)[pm.REPORT_BEATS + 1], 0)
        feed(model, [good, zero_occasion(1)])
        third = header_fields(headers(model)[2])
        self.assertEqual((third["invalid"], third["packets"]), (0, 1))

    def test_invalid_flag_without_search(self):
        model = pm.PrachModel()
        feed(model, [gc.null_packet(), gc.roots_packet(1), gc.threshold_packet(0, 0),
                     gc.cut_short(zero_occasion(0), 1)])
        feed(model, [gc.zone_packet([(0, 0, 0, 0)]), gc.cut_short(zero_occasion(0), 1)])
        fields = [header_fields(h) for h in headers(model)]
        self.assertEqual([(f["invalid"], f["searched"], f["occasions"]) for f in fields],
                         [(1, 0, 1), (0, 0, 1)])

    def test_zone_of_missing_root_never_detects(self):
        model = ready_model(zones=((0, 0, 0, 0), (1, 0, 0, 1), (3, 9, 9, 2)))
        feed(model, [zero_occasion(0, beam=4)])
        entries = [entry_fields(w) for w in words_of(model)[1:4]]
        self.assertEqual(entries, [(0, 4, 0, 0), None, None])

    def test_strictly_greater_replaces(self):
        model = ready_model(length=3)
        strong = [0] * pm.DELAYS
        gc.plant(strong, 0, gc.aligned(10, 0, 0))
        stronger = [0] * pm.DELAYS
        gc.plant(stronger, 0, gc.aligned(10, 1, 0))
        feed(model, [gc.occasion_packet(1, 0, [strong]), gc.occasion_packet(2, 1, [strong]),
                     gc.occasion_packet(3, 2, [stronger])])
        self.assertEqual(entry_fields(words_of(model)[1]), (101, 3, 0, 0))
        model = ready_model(length=2)
        feed(model, [gc.occasion_packet(1, 0, [strong]), gc.occasion_packet(2, 1, [strong])])
        self.assertEqual(entry_fields(words_of(model)[1]), (100, 1, 0, 0))

    def test_header_alone_ends_sweep_of_one(self):
        model = ready_model(length=3)
        feed(model, [gc.cut_short(zero_occasion(0, beam=7), 1)])
        self.assertEqual(headers(model), [])
        feed(model, [gc.cut_short(zero_occasion(2, beam=7), 1), gc.sweep_packet(1),
                     gc.cut_short(zero_occasion(0, beam=7), 1)])
        words = words_of(model)
        fields = [header_fields(h) for h in headers(model)]
        self.assertEqual([(f["short"], f["invalid"], f["number"], f["searched"], f["occasions"],
                           f["packets"]) for f in fields], [(0, 0, 0, 0, 2, 0), (0, 0, 1, 0, 1, 0)])
        self.assertEqual(words[pm.REPORT_BEATS + 1:], [0] * pm.PREAMBLES)
        self.assertEqual([item[2] for item in model.output].index(True), pm.REPORT_BEATS - 1)

    def test_searched_count_reaches_255(self):
        model = ready_model(length=255)
        feed(model, [zero_occasion(index, beam=index) for index in range(255)])
        fields = [header_fields(h) for h in headers(model)]
        self.assertEqual([(f["short"], f["searched"], f["occasions"]) for f in fields], [(0, 255, 0)])
        self.assertEqual(entry_fields(words_of(model)[1]), (0, 0, 0, 0))

    def test_sweep_number_wraps(self):
        model = ready_model()
        empty = gc.cut_short(zero_occasion(0), 1)
        numbers = []
        for _ in range(pm.MASK16 + 3):
            feed(model, [empty])
            numbers.append(header_fields(model.output[0][1])["number"])
            model.output.clear()
        # a list diff of this length would take minutes to print
        wanted = list(range(pm.MASK16 + 1)) + [0, 1]
        wrong = [(k, numbers[k]) for k in range(len(wanted)) if numbers[k] != wanted[k]]
        self.assertEqual(wrong[:3], [])

    def test_drop_counts_saturate(self):
        model = ready_model()
        feed(model, [gc.framed([gc.header(0x40)])] * 260)
        feed(model, [zero_occasion(0)])
        self.assertEqual(header_fields(headers(model)[0])["packets"], 255)


class Repeats(unittest.TestCase):
    def test_folded_passes_unroll_to_the_model(self):
        empty = gc.cut_short(zero_occasion(0), 1)
        run = gc.Run("fold", 1)
        run.start()
        for packet in (gc.roots_packet(1), gc.zone_packet([(0, 0, 0, 0)]), gc.threshold_packet(0, 0)):
            run.send(packet)
        run.model.sweep_number = pm.MASK16 - 2
        run.repeat(empty, 5)
        reference = ready_model()
        reference.sweep_number = pm.MASK16 - 2
        feed(reference, [empty] * 5)

        first, _, times, number = run.folds[0]
        template = run.model.output[first:]
        unrolled = [item for step in range(times) for item in gc.advanced(template, step)]
        self.assertEqual(unrolled, reference.output)
        self.assertEqual([header_fields(h)["number"] for h in headers(reference)],
                         [65533, 65534, 65535, 0, 1])
        self.assertEqual(run.received(), 1 + 5 * pm.REPORT_BEATS)

    def test_repeat_needs_one_sweep_per_pass(self):
        run = gc.Run("fold", 1)
        run.start()
        with self.assertRaises(ValueError):
            run.repeat(gc.threshold_packet(1, 0), 3)


class IdleMarkers(unittest.TestCase):
    @staticmethod
    def marked(run):
        """Count carried by a marker that closes the records so far, or None."""
        opcode, payload = run.records[-1]
        return payload if opcode == gc.OP_IDLE else None

    def test_marked_only_where_the_block_has_no_work(self):
        run = gc.Run("idle", 1)
        run.start()
        self.assertEqual(self.marked(run), 1)
        run.send(gc.roots_packet(1))
        run.send(gc.zone_packet([(0, 0, 0, 0)]))
        run.send(gc.sweep_packet(2))
        self.assertEqual(self.marked(run), 1)
        self.assertEqual(sum(opcode == gc.OP_IDLE for opcode, _ in run.records), 4)

        # open sweep with a searched occasion, then its end
        run.send(zero_occasion(0))
        self.assertIsNone(self.marked(run))
        run.send(zero_occasion(1))
        self.assertEqual(self.marked(run), 1 + pm.REPORT_BEATS)

        # a packet without tlast swallows the next one
        run.send(gc.without_tlast(gc.null_packet()))
        self.assertIsNone(self.marked(run))
        run.send(gc.threshold_packet(1, 0))
        self.assertEqual(self.marked(run), 1 + pm.REPORT_BEATS)

        # a reset cuts a packet, and the discard after it ends on the first tlast
        run.send(zero_occasion(0)[:10])
        self.assertIsNone(self.marked(run))
        run.reset()
        run.send(zero_occasion(0)[10:-1])
        self.assertIsNone(self.marked(run))
        run.send(zero_occasion(0)[-1:])
        self.assertEqual(self.marked(run), 2 + pm.REPORT_BEATS)
        run.send(gc.null_packet())
        self.assertEqual(self.marked(run), 2 + pm.REPORT_BEATS)

        # never inside a packet
        for position, (opcode, _) in enumerate(run.records):
            if opcode == gc.OP_IDLE:
                self.assertEqual(run.records[position - 1][0], gc.OP_BEAT | gc.OP_LAST)

    def test_open_sweep_with_only_discards_is_idle(self):
        run = gc.Run("idle", 1)
        run.start()
        run.send(gc.sweep_packet(3))
        run.send(gc.cut_short(zero_occasion(0), 5))
        self.assertTrue(run.model.sweep_open)
        self.assertEqual(self.marked(run), 1)

    def test_no_marker_inside_a_repeat(self):
        run = gc.Run("idle", 1)
        run.start()
        run.send(gc.roots_packet(1))
        first = len(run.records)
        run.repeat(gc.cut_short(zero_occasion(0), 1), 4)
        length = run.records[first][1] & pm.MASK32
        body = run.records[first + 1:first + 1 + length]
        self.assertNotIn(gc.OP_IDLE, [opcode for opcode, _ in body])
        self.assertEqual(run.records[first + 1 + length], (gc.OP_IDLE, 1 + 4 * pm.REPORT_BEATS))

    def test_hold_stays_on_the_zone_header(self):
        run = gc.Run("idle", 1)
        run.start()
        run.send(gc.roots_packet(1))
        run.send(zero_occasion(0), anchor=True)
        self.assertEqual(self.marked(run), 1 + pm.REPORT_BEATS)
        run.hold(1)
        run.send(gc.zone_packet([(0, 0, 0, 0)]))
        position = [opcode for opcode, _ in run.records].index(gc.OP_HOLD)
        self.assertEqual(run.records[position + 1][1] >> 120, pm.TYPE_ZONES)


class BoundedMarkers(unittest.TestCase):
    @staticmethod
    def bounded_run():
        run = gc.Run("idle", 1)
        run.bounded = True
        run.ready()
        run.start()
        run.send(gc.roots_packet(2))
        run.send(gc.zone_packet([(0, 0, 0, 0)]))
        return run

    @staticmethod
    def marker(run):
        opcode, payload = run.records[-1]
        if opcode != gc.OP_IDLE:
            return None
        return payload & pm.MASK32, payload >> 32

    def test_search_bound(self):
        self.assertEqual(gc.search_bound(4), 1024 + 65536 // 4 + 384)
        self.assertEqual(gc.search_bound(1), 256 + 16384 // 4 + 384)

    def test_open_sweep_marked_behind_its_searches(self):
        run = self.bounded_run()
        run.send(gc.sweep_packet(3))
        run.send(zero_occasion(0, roots=2))
        self.assertEqual(self.marker(run), (1, 3 + gc.search_bound(2) + 3))

        # a second search queues behind the first, and a gap takes off its cycles
        run.send(zero_occasion(1, roots=2))
        self.assertEqual(self.marker(run), (1, 3 + 2 * gc.search_bound(2) - 513 + 3))
        run.gap(1000)
        run.send(gc.threshold_packet(1, 0))
        self.assertEqual(self.marker(run), (1, 3 + 2 * gc.search_bound(2) - 513 - 1000 - 1 + 3))
        run.gap(2 * gc.search_bound(2))
        run.send(gc.threshold_packet(1, 0))
        self.assertEqual(self.marker(run), (1, 0))

        # the last occasion ends the sweep, and the plain marker waits for its report
        run.send(zero_occasion(2, roots=2))
        self.assertEqual(self.marker(run), (1 + pm.REPORT_BEATS, 0))

    def test_wait_for_every_report_ends_the_searches(self):
        run = self.bounded_run()
        run.send(zero_occasion(0, roots=2))
        run.wait_all()
        run.send(gc.sweep_packet(2))
        run.send(zero_occasion(0, roots=2))
        self.assertEqual(self.marker(run), (1 + pm.REPORT_BEATS, 3 + gc.search_bound(2) + 3))

    def test_held_report_marked_at_the_stop(self):
        run = self.bounded_run()
        held = run.received()
        run.ready(stop=held)
        run.send(zero_occasion(0, roots=2))
        self.assertEqual(self.marker(run), (held, 3 + gc.search_bound(2) + 3))
        run.ready(stop=held + 10)
        run.send(gc.threshold_packet(1, 0))
        self.assertEqual(self.marker(run), (held + 10, 3 + gc.search_bound(2) - 1 + 3))

    def test_search_behind_a_held_report_bounds_its_noise_pass(self):
        run = self.bounded_run()
        held = run.received()
        run.ready(stop=held)
        run.send(zero_occasion(0, roots=2))
        run.gap(gc.search_bound(2))
        run.send(zero_occasion(0, roots=2))
        self.assertEqual(self.marker(run), (held, gc.NOISE_OPEN | (3 + 2 * 256 + 384 + 3)))
        self.assertEqual(gc.noise_bound(3), 3 * 256 + 384)

        # a second search would queue behind a sweep phase that has no bound
        with self.assertRaises(ValueError):
            run.send(zero_occasion(0, roots=2))

    def test_search_behind_a_held_report_queues_after_earlier_searches(self):
        run = self.bounded_run()
        held = run.received()
        run.ready(stop=held)
        run.send(zero_occasion(0, roots=2))
        run.send(zero_occasion(0, roots=2))
        left = 3 + gc.search_bound(2) - 513
        self.assertEqual(self.marker(run), (held, gc.NOISE_OPEN | (left + gc.noise_bound(2) + 3)))

    def test_no_bound_after_a_search_behind_a_held_report(self):
        run = self.bounded_run()
        run.ready(stop=run.received())
        run.send(zero_occasion(0, roots=2))
        run.send(zero_occasion(0, roots=2))
        run.ready()

        # a plain marker waits for every report, so it still holds
        run.send(gc.sweep_packet(2))
        self.assertEqual(self.marker(run), (1 + 2 * pm.REPORT_BEATS, 0))
        with self.assertRaises(ValueError):
            run.send(zero_occasion(0, roots=2))

        run = self.bounded_run()
        run.ready(stop=run.received())
        run.send(zero_occasion(0, roots=2))
        run.send(zero_occasion(0, roots=2))
        run.ready()
        run.wait_all()
        run.send(gc.sweep_packet(2))
        run.send(zero_occasion(0, roots=2))
        self.assertEqual(self.marker(run)[1], 3 + gc.search_bound(2) + 3)

    def test_no_bounded_marker_under_random_backpressure(self):
        run = self.bounded_run()
        run.send(gc.sweep_packet(2))
        run.ready(high=10, low=10)
        with self.assertRaises(ValueError):
            run.send(zero_occasion(0, roots=2))

    def test_plain_runs_keep_plain_markers(self):
        run = gc.Run("idle", 1)
        run.ready()
        run.start()
        run.send(gc.roots_packet(1))
        run.send(gc.sweep_packet(2))
        run.send(zero_occasion(0))
        self.assertNotEqual(run.records[-1][0], gc.OP_IDLE)
        run.ready(stop=0)
        run.send(zero_occasion(1))
        self.assertEqual(run.records[-1], (gc.OP_IDLE, 1 + pm.REPORT_BEATS))

    def test_idle_run_has_checked_stretches(self):
        run = gc.run_idle()
        delays = [payload >> 32 for opcode, payload in run.records if opcode == gc.OP_IDLE]
        self.assertEqual(sum(delay > 0 for delay in delays), 12)
        self.assertEqual(sum(delay >= gc.NOISE_OPEN for delay in delays), 1)
        for position, (opcode, payload) in enumerate(run.records):
            if opcode == gc.OP_IDLE and payload >> 32:
                following = run.records[position + 1]
                self.assertEqual(following[0], gc.OP_GAP)
                self.assertGreater(following[1], ((payload >> 32) & ~gc.NOISE_OPEN) + 300)

class Reset(unittest.TestCase):
    def test_reset_restarts_numbering_and_settings(self):
        model = ready_model()
        feed(model, [zero_occasion(0), gc.roots_packet(2)])
        model.reset()
        self.assertEqual((model.roots, model.zones, model.sweep_number), (4, None, 0))
        feed(model, [gc.null_packet(), gc.roots_packet(1), gc.zone_packet([(0, 0, 0, 0)]),
                     zero_occasion(0)])
        self.assertEqual(model.output[pm.REPORT_BEATS], ("reset",))
        self.assertEqual(header_fields(headers(model)[1])["number"], 0)


if __name__ == "__main__":
    unittest.main()
