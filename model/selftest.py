import unittest

from model import glv
from model.glv import Datapath, ScenarioError


def unity_tables(model):
    for word in range(256):
        model.write(0, glv.GAIN + word, 0x80808080)
    for index in range(32):
        model.write(0, glv.LEFT_RAMP + index, 256)
        model.write(0, glv.RIGHT_RAMP + index, 256)
    for pattern in range(8):
        model.write(0, glv.BLEND + pattern, 100 * (pattern + 1))


class Arithmetic(unittest.TestCase):
    def test_unity_gain_and_ramp_give_the_weight(self):
        self.assertEqual(glv.pixel_code(100, 128, 256), 100)
        self.assertEqual(glv.pixel_code(1023, 128, 256), 1023)

    def test_rounding_at_one_half(self):
        # 1 x 128 x 128 = 16384 is one half and rounds up, 16383 rounds down
        self.assertEqual(glv.pixel_code(1, 128, 128), 1)
        self.assertEqual(glv.pixel_code(1, 127, 129), 0)

    def test_rounding_and_saturation(self):
        # 700 x 100 x 200 = 14,000,000, plus 16,384, over 32,768 is 427.7
        self.assertEqual(glv.pixel_code(700, 100, 200), 427)
        self.assertEqual(glv.pixel_code(1000, 200, 300), 1023)
        self.assertEqual(glv.pixel_code(1023, 255, 511), 1023)
        self.assertEqual(glv.pixel_code(0, 255, 511), 0)

    def test_patterns_with_zero_neighbours_at_the_ends(self):
        bits = [1, 0, 1, 1] + [0] * 1019 + [1]
        found = glv.patterns(bits)
        self.assertEqual(found[:4], [0b010, 0b101, 0b011, 0b110])
        self.assertEqual(found[4], 0b100)
        self.assertEqual(found[1022], 0b001)
        self.assertEqual(found[1023], 0b010)

    def test_ramp_ranges(self):
        tables = glv.Tables()
        tables.left_ramp = list(range(1, 33))
        tables.right_ramp = list(range(101, 133))
        self.assertEqual(glv.ramp_factor(tables, 0), 1)
        self.assertEqual(glv.ramp_factor(tables, 31), 32)
        self.assertEqual(glv.ramp_factor(tables, 32), 256)
        self.assertEqual(glv.ramp_factor(tables, 991), 256)
        self.assertEqual(glv.ramp_factor(tables, 992), 101)
        self.assertEqual(glv.ramp_factor(tables, 1023), 132)

    def test_gain_word_layout(self):
        tables = glv.Tables()
        tables.write(glv.GAIN + 3, 0x44332211)
        self.assertEqual(tables.gain[12:16], [0x11, 0x22, 0x33, 0x44])
        self.assertEqual(tables.read(glv.GAIN + 3), 0x44332211)

    def test_register_widths(self):
        tables = glv.Tables()
        tables.write(glv.BLEND + 7, 0xFFFFFFFF)
        tables.write(glv.RIGHT_RAMP + 31, 0xFFFFFFFF)
        self.assertEqual(tables.read(glv.BLEND + 7), 0x3FF)
        self.assertEqual(tables.read(glv.RIGHT_RAMP + 31), 0x1FF)
        self.assertIsNone(tables.read(0x108))

    def test_strip_bit_order(self):
        words = [0] * glv.STRIP_WORDS
        words[1024 + 5] = 1 << 3
        self.assertEqual(glv.column_bits(words, 35)[5], 1)
        self.assertEqual(sum(glv.column_bits(words, 35)), 1)
        self.assertEqual(sum(glv.column_bits(words, 3)), 0)
        columns = [[0] * 1024 for _ in range(64)]
        columns[35][5] = 1
        self.assertEqual(glv.strip_from_columns(columns), words)

    def test_beat_layout(self):
        codes = list(range(1024))
        found = glv.beats(codes)
        self.assertEqual(found[0] & 0x3FF, 0)
        self.assertEqual((found[0] >> 150) & 0x3FF, 15)
        self.assertEqual((found[63] >> 10) & 0x3FF, 1009)

    def test_digest_steps(self):
        self.assertEqual(glv.digest([]), 0xCBF29CE484222325)
        step = ((0xCBF29CE484222325 ^ 5) * 0x100000001B3) % (1 << 64)
        self.assertEqual(glv.digest([5]), step)


class Scheduling(unittest.TestCase):
    def setUp(self):
        self.model = Datapath()
        unity_tables(self.model)
        self.events = [(0, "write", glv.CONTROL, glv.LOAD)]
        self.cycle = 10

    def strip(self, fill, cycle=None, count=glv.STRIP_WORDS, last_at=None):
        if cycle is None:
            cycle = self.cycle
        self.events += glv.strip_events(cycle, [fill] * count, last_at)
        self.cycle = cycle + count + 40
        return cycle + count - 1

    def start(self, ticks):
        self.events.append((self.cycle, "write", glv.CONTROL, glv.LOAD | glv.ENABLE))
        self.first_tick = self.cycle + 100
        self.events += glv.tick_events(self.first_tick, ticks, 128)

    def tick_cycle(self, index):
        return self.first_tick + 128 * index

    def frames(self):
        return [result for event, result in glv.play(self.model, self.events)
                if event[1] == "tick"]

    def test_shown_column_codes(self):
        self.strip(1)
        self.start(2)
        frames = self.frames()
        # column 0 all ones: pattern 7 inside, 3 and 6 at the ends
        self.assertEqual(frames[0].strip, 0)
        self.assertEqual(frames[0].codes[0], 400)
        self.assertEqual(frames[0].codes[500], 800)
        self.assertEqual(frames[0].codes[1023], 700)
        self.assertEqual(frames[1].codes, [100] * 1024)
        self.assertEqual(frames[0].start_cycle, self.first_tick + 9)

    def test_preloaded_second_strip_shown_in_period_one(self):
        self.strip(1)
        self.strip(2)
        self.start(65)
        frames = self.frames()
        self.assertTrue(all(frame.strip == 0 for frame in frames[:64]))
        self.assertEqual(frames[64].strip, 1)
        self.assertEqual([half.state for half in self.model.halves], [glv.FREE, glv.SHOWN])
        self.assertEqual(self.model.status, 0)

    def test_early_tick_at_column_zero_changes_no_half(self):
        self.strip(1)
        self.strip(2)
        self.start(64)
        self.events.append((self.tick_cycle(63) + 79, "tick"))
        self.events.append((self.tick_cycle(63) + 160, "tick"))
        frames = self.frames()
        self.assertEqual(frames[64], "early")
        frame = frames[65]
        self.assertEqual((frame.period, frame.column, frame.strip), (1, 1, 1))
        self.assertEqual(self.model.status, glv.TICK_EARLY)

    def test_early_tick_state(self):
        self.strip(1)
        self.strip(2)
        self.start(64)
        self.events.append((self.tick_cycle(63) + 79, "tick"))
        self.frames()
        self.assertEqual([half.state for half in self.model.halves], [glv.SHOWN, glv.FULL])
        self.assertEqual(self.model.tick_count, 65)

    def test_underrun_then_late_strip_then_next_in_its_own_period(self):
        self.strip(1)
        self.strip(2)
        self.start(64 * 3 + 2)
        # strip 2 starts 50 cycles after the tick of column 10 of period 2 and
        # ends 79 cycles before the tick of column 26
        last = self.strip(4, cycle=self.tick_cycle(137) + 50)
        self.assertEqual(last, self.tick_cycle(154) - 79)
        self.strip(8, cycle=self.tick_cycle(160) + 5)
        frames = self.frames()
        self.assertTrue(all(frame.dark for frame in frames[128:154]))
        self.assertTrue(all(frame.strip == 2 for frame in frames[154:192]))
        self.assertEqual(frames[154].column, 26)
        self.assertEqual([frame.strip for frame in frames[192:]], [3, 3])
        self.assertEqual(self.model.status, glv.UNDERRUN)

    def test_filling_strip_older_than_the_period_is_kept(self):
        self.strip(1)
        self.strip(2)
        self.start(64 * 3 + 1)
        self.strip(4, cycle=self.tick_cycle(129), count=1000, last_at=-1)
        frames = self.frames()
        self.assertTrue(all(frame.dark for frame in frames[128:]))
        self.assertEqual(self.model.status, glv.UNDERRUN)
        self.assertEqual(self.model.halves[0].state, glv.FILLING)
        self.assertEqual(self.model.halves[0].strip, 2)

    def test_missing_and_early_rs_last(self):
        self.strip(1)
        self.strip(2)
        self.start(64 * 4 + 1)
        self.strip(4, cycle=self.tick_cycle(64) + 10, last_at=-1)
        self.strip(8, cycle=self.tick_cycle(128) + 1, count=700)
        self.strip(16, cycle=self.tick_cycle(134) + 50)
        frames = self.frames()
        self.assertTrue(all(frame.strip == 1 for frame in frames[64:128]))
        self.assertTrue(all(frame.dark for frame in frames[128:256]))
        self.assertEqual(frames[256].strip, 4)
        self.assertEqual(self.model.status, glv.FRAMING)

    def test_enable_falling_and_a_new_job(self):
        self.strip(1)
        self.strip(2)
        self.start(65)
        self.strip(4, cycle=self.tick_cycle(64) + 1, count=500, last_at=-1)
        falling = self.tick_cycle(64) + 600
        self.events.append((falling, "write", glv.CONTROL, glv.LOAD))
        self.events.append((falling + 1, "read", glv.CONTROL))
        self.strip(4, cycle=falling + 100, count=1548)
        self.events.append((self.cycle + 100, "tick"))
        self.events.append((self.cycle + 200, "write", glv.CONTROL, glv.LOAD))
        self.strip(1, cycle=self.cycle + 300)
        self.start(1)
        results = glv.play(self.model, self.events)
        reads = [result for event, result in results if event[1] == "read"]
        self.assertEqual(reads, [0])
        frames = [result for event, result in results if event[1] == "tick"]
        self.assertIsNone(frames[65])
        self.assertEqual((frames[66].tick, frames[66].strip), (0, 0))
        self.assertEqual(frames[66].codes[1], 800)
        self.assertEqual(self.model.status, 0)

    def test_load_rules(self):
        self.strip(1)
        self.events.append((self.cycle, "write", glv.CONTROL, 0))
        self.events.append((self.cycle + 10, "write", glv.CONTROL, glv.LOAD))
        self.cycle += 20
        self.strip(2)
        self.start(1)
        self.events.append((self.first_tick + 100, "write", glv.CONTROL, glv.ENABLE))
        self.events.append((self.first_tick + 200, "write", glv.CONTROL, glv.ENABLE | glv.LOAD))
        self.events.append((self.first_tick + 300, "read", glv.CONTROL))
        results = glv.play(self.model, self.events)
        frames = [result for event, result in results if event[1] == "tick"]
        # the strip of the first load went back when LOAD rose again
        self.assertEqual(frames[0].codes[1], 100)
        # LOAD is refused under a running exposure
        self.assertEqual([result for event, result in results if event[1] == "read"], [glv.ENABLE])

    def test_early_across_enable_changes(self):
        self.strip(1)
        self.start(1)
        tick = self.first_tick
        self.events.append((tick + 10, "write", glv.CONTROL, 0))
        self.events.append((tick + 30, "write", glv.CONTROL, glv.ENABLE))
        self.events.append((tick + 60, "tick"))
        self.events.append((tick + 140, "tick"))
        frames = self.frames()
        self.assertEqual(frames[1], "early")
        self.assertEqual((frames[2].tick, frames[2].dark), (1, True))
        self.assertEqual(self.model.status, glv.TICK_EARLY | glv.UNDERRUN)

    def test_status_write_one_to_clear(self):
        self.model.status = glv.UNDERRUN | glv.FRAMING
        self.model.write(5, glv.STATUS, glv.UNDERRUN | glv.TICK_EARLY | 0xF0)
        self.assertEqual(self.model.read(6, glv.STATUS), glv.FRAMING)

    def test_core_reset_keeps_gains(self):
        self.model.core_reset(10)
        self.assertEqual(self.model.read(11, glv.GAIN + 9), 0x80808080)
        self.assertEqual(self.model.read(11, glv.BLEND + 2), 0)

    def test_tick_too_soon_after_a_strip_is_refused(self):
        self.events.append((5, "write", glv.CONTROL, glv.LOAD | glv.ENABLE))
        last = self.strip(1)
        self.events.append((last + 20, "tick"))
        with self.assertRaises(ScenarioError):
            self.frames()


if __name__ == "__main__":
    unittest.main()
