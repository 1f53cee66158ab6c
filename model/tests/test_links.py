# ============================================================================
# test_links.py
# Link symbol streams built from scenarios
# ============================================================================

import unittest

from readout_model import code8b10b as code
from readout_model import constants as c
from readout_model import scenario as sc


def build(links, **extra):
    data = {"links": links, "duration_ns": 10000}
    data.update(extra)
    return sc.normalize(data)


class LinkStreamTest(unittest.TestCase):
    def test_back_to_back_frames(self):
        scenario = build({4: {"phase_ps": 0, "hits": [{"t": 500, "age": 10, "repeat": 24}]}})
        stream = scenario.links[4]
        self.assertEqual(len(stream.frames), 2)
        first, second = stream.frames
        self.assertEqual(first["end"] - first["start"], 3 + 5 * 12)
        self.assertEqual(second["start"] - first["end"], 1 + c.FRAME_MIN_GAP)
        self.assertEqual((second["fc"] - first["fc"]) & 0xFFFF, 1)
        arrivals = [hit.arrival_ps for hit in stream.hits]
        self.assertEqual(arrivals[1] - arrivals[0], 5 * c.LINK_SYMBOL_PS)
        self.assertEqual((arrivals[12] - arrivals[0]) / 1e6, 2.0)

    def test_age_is_taken_at_arrival(self):
        scenario = build({2: {"phase_ps": 1000, "hits": [{"t": 2000, "age": 30}]}})
        hit = scenario.hits[0]
        self.assertEqual(hit.ts, int(hit.arrival_ps // 8000) - 30)
        self.assertGreaterEqual(hit.arrival_ps, 2000 * 1000)

    def test_special_frames(self):
        scenario = build({5: {"hits": [{"t": 300, "age": 10}],
                              "events": [{"t": 2000, "kind": "too_long"}, {"t": 6000, "kind": "k28_0_inside"},
                                         {"t": 8000, "kind": "code_error"}]}})
        hits = scenario.links[5].hits
        self.assertEqual(sum(1 for h in hits if not h.deliver), 2)
        symbols = dict((index, (kind, value)) for index, kind, value in scenario.links[5].symbols)
        self.assertIn(("C", code.CODE_ERROR_GROUP), symbols.values())
        frames = scenario.links[5].frames
        self.assertEqual([f["kind"] for f in frames], ["normal", "too_long", "broken", "k28_0_inside"])

    def test_dead_link_sends_nothing(self):
        scenario = build({7: {"hits": [{"t": 3000, "age": 10}],
                              "events": [{"t": 1000, "kind": "dead"}]}})
        self.assertFalse(scenario.hits[0].deliver)
        self.assertEqual(scenario.links[7].dead[0][1], None)

    def test_frame_counters(self):
        scenario = build({9: {"frame_counter": 0xFFFF, "hits": [{"t": 500, "age": 10}, {"t": 9000, "age": 10}],
                              "events": [{"t": 1500, "kind": "fc_skip", "skip": 4},
                                         {"t": 3000, "kind": "dead", "duration_ns": 2000, "frames": 7}]}})
        self.assertEqual([f["fc"] for f in scenario.links[9].frames], [0xFFFF, 4, 12])
        symbols = {index: value for index, _, value in scenario.links[9].symbols}
        start = scenario.links[9].frames[1]["start"]
        self.assertEqual((symbols[start + 1], symbols[start + 2]), (0, 4))
        with self.assertRaises(sc.ScenarioError):
            build({9: {"events": [{"t": 1500, "kind": "fc_skip", "skip": 1 << 16}]}})
        with self.assertRaises(sc.ScenarioError):
            build({9: {"events": [{"t": 1500, "kind": "dead", "frames": -1}]}})

    def test_wander_moves_later_symbols(self):
        scenario = build({6: {"phase_ps": 0, "hits": [{"t": 500, "age": 10}, {"t": 6000, "age": 10}],
                              "events": [{"t": 2000, "kind": "wander", "duration_ns": 500, "shift_ps": 2500}]}})
        stream = scenario.links[6]
        start, end, shift = stream.wander[0]
        self.assertEqual((end - start, shift), (20, 2500))
        self.assertEqual(stream.symbol_start_ps(start), start * c.LINK_SYMBOL_PS)
        self.assertEqual(stream.symbol_start_ps(start + 10), (start + 10) * c.LINK_SYMBOL_PS + 1250)
        first, second = stream.hits
        self.assertEqual(first.arrival_ps % c.LINK_SYMBOL_PS, 0)
        self.assertEqual(second.arrival_ps % c.LINK_SYMBOL_PS, 2500)

    def test_one_wander_per_link(self):
        events = [{"t": 1000, "kind": "wander"}, {"t": 5000, "kind": "wander"}]
        with self.assertRaises(sc.ScenarioError):
            build({6: {"events": events}})

    def test_drift_start_and_sign_per_link(self):
        scenario = build({}, seed=4)
        starts = {stream.drift_start_ps for stream in scenario.links.values()}
        signs = {stream.drift_sign for stream in scenario.links.values()}
        self.assertGreater(len(starts), 30)
        self.assertEqual(signs, {-1, 1})
        self.assertTrue(all(abs(stream.drift_start_ps) <= 250 for stream in scenario.links.values()))
        with self.assertRaises(sc.ScenarioError):
            build({1: {"drift": {"limit_ps": 40, "start_ps": 60}}})

    def test_pair_shares_the_timestamp(self):
        scenario = build({15: {"hits": [{"t": 2000, "age": 20, "channel": 4, "pair": True},
                                        {"t": 2000, "ts_step": 1, "channel": 6}]}})
        first, second, third = scenario.links[15].hits
        self.assertEqual(second.ts, first.ts)
        self.assertEqual(third.ts, first.ts + 1)
        self.assertEqual(sc.fiber_channel(second.payload), 5)
        self.assertGreater(second.arrival_ps, first.arrival_ps)

    def test_command_grid(self):
        with self.assertRaises(sc.ScenarioError):
            build({}, run_control=[{"t": 100, "cmd": "RESET"}])


if __name__ == "__main__":
    unittest.main()
