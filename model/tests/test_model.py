# ============================================================================
# test_model.py
# Hit fates, counters and register expectations
# ============================================================================

import unittest

from readout_model import accesses as acc
from readout_model import constants as c
from readout_model import registers as reg
from readout_model import scenario as sc
from readout_model.model import Model


def model_of(links, **extra):
    data = {"links": links, "duration_ns": 8000, "final_reads": []}
    data.update(extra)
    return Model(sc.normalize(data))


def outcomes(model, label):
    for plan in model.plans:
        if plan.hit.label == label:
            return {alt.name.rsplit(">", 1)[-1] for alt in plan.entity.alts}
    raise KeyError(label)


def final(model):
    return model.counter_ranges(float("inf"))


class ArrivalTest(unittest.TestCase):
    def setUp(self):
        hits = [{"t": 2500 + 500 * n, "age": age, "label": str(age)}
                for n, age in enumerate((10, 244, 250, 257, -2, -8, -15))]
        hits.append({"t": 17500, "age": 2100, "label": "2100"})
        self.model = model_of({3: {"hits": hits}}, duration_ns=18000)

    def test_window_edges(self):
        self.assertEqual(outcomes(self.model, "244"), {"SENT"})
        self.assertEqual(outcomes(self.model, "250"), {"SENT", "LATE"})
        self.assertEqual(outcomes(self.model, "257"), {"LATE"})
        self.assertEqual(outcomes(self.model, "2100"), {"LATE"})

    def test_future_hits_while_young(self):
        self.assertEqual(outcomes(self.model, "-2"), {"SENT"})
        self.assertEqual(outcomes(self.model, "-8"), {"SENT", "PRE_RESET"})
        self.assertEqual(outcomes(self.model, "-15"), {"PRE_RESET"})

    def test_early_once_old(self):
        hit = sc.Hit(uid=0, link=3, desired_ps=0, word=sc.make_word(100, 0, 0))
        self.assertEqual(self.model._rx_outcomes(hit, 100 + 20000, False, 0), {"EARLY"})
        self.assertEqual(self.model._rx_outcomes(hit, 100 + 300, False, 0), {"LATE"})
        self.assertEqual(self.model._rx_outcomes(hit, 100 + 20000, True, 0), {"EARLY"})
        ahead = sc.Hit(uid=1, link=3, desired_ps=0, word=sc.make_word(30000, 0, 0))
        self.assertEqual(self.model._rx_outcomes(ahead, 20000, True, 0), {"PRE_RESET"})
        self.assertEqual(self.model._rx_outcomes(ahead, 20000 + 32768, False, 0), {"EARLY"})


class WalkTest(unittest.TestCase):
    def test_correction_and_negative_time(self):
        model = model_of({10: {"hits": [{"t": 120, "ts": 10, "tot": 3, "label": "negative"},
                                        {"t": 2000, "age": 10, "tot": 3, "label": "walked"}]}},
                         walk={10: {3: 31}})
        self.assertEqual(outcomes(model, "negative"), {"PRE_RESET"})
        plan = [p for p in model.plans if p.hit.label == "walked"][0]
        self.assertEqual(plan.corrected, plan.hit.ts - 31)
        self.assertEqual(plan.word & 0x1F, 3)


class SorterTest(unittest.TestCase):
    def test_overflow_after_four(self):
        model = model_of({6: {"hits": [{"t": 1500, "ts": 150, "tot": n, "label": str(n)} for n in range(9)]}})
        for n in range(9):
            self.assertEqual(outcomes(model, str(n)), {"SENT"} if n < 4 else {"OVERFLOW"})
        ranges = final(model)
        self.assertEqual(ranges["lane.0.OVERFLOW"], (5, 5))
        self.assertEqual(ranges["lane.0.WRITES"], (4, 4))
        self.assertEqual(ranges["rx.6.HITS"], (9, 9))

    def test_output_order(self):
        model = model_of({20: {"hits": [{"t": 2000, "ts": 210, "label": "a"}]},
                          2: {"hits": [{"t": 2000, "ts": 211, "label": "b"}, {"t": 2000, "ts": 210, "label": "c"}]},
                          9: {"hits": [{"t": 2000, "ts": 212, "label": "d"}]}})
        ordered = [p.hit.label for p in sorted(model.plans, key=lambda p: p.order)]
        self.assertEqual(ordered, ["b", "c", "a", "d"])

    def test_merge_age_limit(self):
        # 112 pixel hits of one bucket take the merge 1.34 us, so the last of
        # them may wait at a merge input until age A and be dropped there
        links = {link: {"hits": [{"t": 2000, "ts": 200, "label": f"{link}.{n}"} for n in range(4)]}
                 for link in range(c.LINKS) if not c.is_fiber(link)}
        model = model_of(links)
        self.assertEqual(outcomes(model, "0.0"), {"SENT"})
        self.assertEqual(outcomes(model, "31.3"), {"SENT", "DEADLINE", "RETIRE"})
        plan = [p for p in model.plans if p.hit.label == "31.3"][0]
        retire = model._bucket_time(plan, c.SORT_A)
        windows = [(inc.lo, inc.hi) for alt in plan.entity.alts
                   for inc in alt.incs if inc.key == "lane.3.RETIRE"]
        self.assertTrue(any(hi >= plan.merge[1] + 200.0 > retire + 200.0 for lo, hi in windows))

    def test_deadline_drops_take_no_line_time(self):
        # The nine links of lane 0 send three frames back to back. The line
        # falls behind and drops old hits at the deadline, which takes no
        # line time, so a later hit may still be sent.
        links = {link: {"hits": [{"t": 500.0, "age": 8 + 4 * link, "repeat": 36}]} for link in range(9)}
        model = model_of(links, duration_ns=12000)
        fates = [{alt.name.rsplit(">", 1)[-1] for alt in plan.entity.alts} for plan in model.plans]
        self.assertEqual(len(fates), 324)
        self.assertEqual([f for f in fates if "SENT" not in f], [])
        self.assertGreater(sum("DEADLINE" in f for f in fates), 100)

    def test_next_turn_other_lane(self):
        ring = c.RING_BUCKETS * c.BUCKET_TICKS
        model = model_of({3: {"hits": [{"t": 1200, "ts": 120, "label": "k"}]},
                          20: {"hits": [{"t": 1200 + ring * 8, "ts": 120 + ring, "label": "k+1"}]}},
                         duration_ns=12000)
        self.assertEqual(outcomes(model, "k"), {"SENT"})
        self.assertEqual(outcomes(model, "k+1"), {"SENT"})


class FilterTest(unittest.TestCase):
    def test_clusters(self):
        model = model_of({14: {"hits": [{"t": 1900, "ts": 201, "channel": 31, "label": "31"},
                                        {"t": 2500, "ts": 261, "channel": 7, "label": "single"}]},
                          15: {"hits": [{"t": 1900, "ts": 202, "channel": 0, "label": "32"},
                                        {"t": 2600, "ts": 280, "channel": 9, "label": "far a"},
                                        {"t": 2600, "ts": 283, "channel": 9, "label": "far b"}]}})
        self.assertEqual(outcomes(model, "31"), {"SENT"})
        self.assertEqual(outcomes(model, "32"), {"SENT"})
        self.assertEqual(outcomes(model, "single"), {"FILTER"})
        self.assertEqual(outcomes(model, "far a"), {"FILTER"})
        self.assertEqual(final(model)["sort.FILTER_A"], (3, 3))

    def test_filter_disabled(self):
        model = model_of({14: {"hits": [{"t": 2600, "ts": 261, "channel": 7, "label": "single"}]}},
                         fiber={"enable": 0})
        self.assertEqual(outcomes(model, "single"), {"SENT"})


class FilterSettingTest(unittest.TestCase):
    # A write at t = 3000 ns takes effect between 6808 and 7014 ns. Bucket b is
    # read from (b + 179) x 16 ns, so hits of tick 400 are judged before the
    # change, tick 490 across it and tick 560 after it.
    CHANGE = 3000

    def singles(self, **extra):
        hits = [{"t": 8 * (tick + 20), "ts": tick, "channel": 3 * n, "label": str(tick)}
                for n, tick in enumerate((400, 490, 560))]
        return model_of({14: {"hits": hits}}, duration_ns=9000, **extra)

    def test_enable_cleared_mid_run(self):
        model = self.singles(spi=[{"t": self.CHANGE, "op": "write", "addr": 0x3802, "data": 0}])
        self.assertEqual(outcomes(model, "400"), {"FILTER"})
        self.assertEqual(outcomes(model, "490"), {"FILTER", "SENT"})
        self.assertEqual(outcomes(model, "560"), {"SENT"})
        self.assertEqual(final(model)["sort.FILTER_A"], (1, 2))

    def test_enable_set_mid_run(self):
        model = self.singles(fiber={"enable": 0},
                             spi=[{"t": self.CHANGE, "op": "write", "addr": 0x3802, "data": 1}])
        self.assertEqual(outcomes(model, "400"), {"SENT"})
        self.assertEqual(outcomes(model, "490"), {"FILTER", "SENT"})
        self.assertEqual(outcomes(model, "560"), {"FILTER"})

    def test_window_change(self):
        hits = []
        for tick in (400, 490, 560):
            hits.append({"t": 8 * (tick + 20), "ts": tick, "channel": 10, "label": f"{tick} a"})
            hits.append({"t": 8 * (tick + 20), "ts": tick + 2, "channel": 11, "label": f"{tick} b"})
        model = model_of({33: {"hits": hits}}, duration_ns=9000,
                         spi=[{"t": self.CHANGE, "op": "write", "addr": 0x3801, "data": 0}])
        for name, expected in (("400", {"SENT"}), ("490", {"SENT", "FILTER"}), ("560", {"FILTER"})):
            self.assertEqual(outcomes(model, f"{name} a"), expected, name)
            self.assertEqual(outcomes(model, f"{name} b"), expected, name)
        self.assertEqual(final(model)["sort.FILTER_B"], (2, 4))

    def test_window_write_above_two(self):
        model = model_of({}, spi=[{"t": 100, "op": "write", "addr": 0x3801, "data": 7}])
        self.assertEqual(model.fiber_setting(reg.ADDR_FIBER_WINDOW, 9000, 9000), {2})

    def test_setup_values_read_back(self):
        model = model_of({}, fiber={"window": 1, "enable": 0},
                         spi=[{"t": 100, "op": "read", "addr": 0x3801}, {"t": 100, "op": "read", "addr": 0x3802}])
        result = acc.expectations(model)
        self.assertEqual([(r.outcomes[0].low, r.outcomes[0].high) for r in result], [(1, 1), (0, 0)])


class HistogramTest(unittest.TestCase):
    def setUp(self):
        pixel = [{"t": 1500, "ts": 150, "tot": 5, "label": f"tot 5 {n}"} for n in range(6)]
        pixel.append({"t": 2500, "age": 20, "tot": 9, "label": "tot 9"})
        fiber = [{"t": 1500, "ts": 150, "channel": 4, "energy": 0x123},
                 {"t": 1500, "ts": 150, "channel": 5, "energy": 0x3E0}]
        self.model = model_of({6: {"hits": pixel}, 33: {"hits": fiber}})

    def test_bins(self):
        ranges = final(self.model)
        self.assertEqual(ranges["hist.6.5"], (4, 4))
        self.assertEqual(ranges["hist.6.9"], (1, 1))
        self.assertEqual(ranges["hist.33.3"], (1, 1))
        self.assertEqual(ranges["hist.33.0"], (1, 1))
        self.assertNotIn("hist.6.0", ranges)

    def test_addresses(self):
        self.assertEqual(reg.decode(0x5000 + 32 * 6 + 5), ("counter", "hist.6.5"))
        self.assertEqual(reg.decode(0x5800 + 32 * 35 + 31), ("snapshot", "hist.35.31"))
        self.assertEqual(reg.decode(0x5000 + 32 * 36), (None, None))
        self.assertEqual(reg.decode(0x5800 + 32 * 36), (None, None))
        self.assertEqual(reg.decode(0x5020), ("counter", "hist.1.0"))
        self.assertEqual(reg.counter_domain("hist.6.5"), "sort")

    def test_clear_and_snapshot(self):
        bin_address = 0x5000 + 32 * 6 + 5
        model = model_of({6: {"hits": [{"t": 1500, "ts": 150, "tot": 5}, {"t": 1600, "ts": 160, "tot": 5}]}},
                         duration_ns=30000,
                         spi=[{"t": 9000, "op": "read", "addr": bin_address},
                              {"t": 9000, "op": "write", "addr": 0x007, "data": 1},
                              {"t": 9000, "op": "write", "addr": 0x3800, "data": 1},
                              {"t": 9000, "op": "read", "addr": bin_address},
                              {"t": 9000, "op": "read", "addr": bin_address + 0x800}])
        result = acc.expectations(model)
        values = [(r.outcomes[0].low, r.outcomes[0].high) for r in result[:5]]
        self.assertEqual(values[0], (2, 2))
        self.assertEqual(values[3], (0, 0))
        self.assertEqual(values[4], (2, 2))


class ResetTest(unittest.TestCase):
    def test_hits_from_before_a_reset(self):
        model = model_of({8: {"hits": [{"t": 11300, "ts": 1300, "label": "old"},
                                       {"t": 14000, "age": 20, "label": "new"}]}},
                         run_control=[{"t": 10960, "cmd": "RESET"}], duration_ns=18000)
        self.assertEqual(outcomes(model, "old"), {"PRE_RESET"})
        self.assertEqual(outcomes(model, "new"), {"SENT"})
        plan = [p for p in model.plans if p.hit.label == "new"][0]
        self.assertEqual(plan.epoch, 1)

    def test_resets_in_one_hold_start_one_run(self):
        run_control = [{"t": 10960, "cmd": "RESET"}, {"t": 11040, "cmd": "RESET"},
                       {"t": 17040, "cmd": "RESET"}, {"t": 17120, "cmd": "RESET"},
                       {"t": 21040, "cmd": "RESET"}, {"t": 21360, "cmd": "RESET"}]
        hits = [{"t": 12000, "age": 20, "label": "after the pair"},
                {"t": 14400, "ts": 386, "label": "due inside the next hold"}]
        model = model_of({8: {"hits": hits}}, run_control=run_control, duration_ns=26000)
        self.assertEqual(model.zeros, [0.0, 11040.0, 17120.0, 21040.0, 21360.0])
        self.assertEqual(model.hold_window(1), (10960.0 - 128.0, 11040.0 + 128.0))
        plan = [p for p in model.plans if p.hit.label == "after the pair"][0]
        self.assertEqual(plan.epoch, 1)
        self.assertEqual(outcomes(model, "after the pair"), {"SENT"})
        self.assertEqual(plan.hit.ts, model.tick(plan.hit.arrival_ps / 1000.0) - 20)

        # The sort time stands still from the first RESET of a pair, so a
        # bucket due between that and the end of the hold is flushed
        plan = [p for p in model.plans if p.hit.label == "due inside the next hold"][0]
        due = model._bucket_time(plan, c.SORT_R + 1)
        self.assertTrue(model.hold_window(2)[0] < due < model.hold_window(2)[1])
        self.assertEqual(outcomes(model, "due inside the next hold"), {"FLUSH"})

    def test_sort_reset_refuses_fifo_writes(self):
        model = model_of({1: {"hits": [{"t": 8000, "age": 20, "label": "during"},
                                       {"t": 30000, "age": 20, "label": "after"}]}},
                         soft_resets=[{"domain": "sort", "set": 0, "clear": 12000}], duration_ns=33000)
        self.assertEqual(outcomes(model, "during"), {"LOST"})
        self.assertEqual(outcomes(model, "after"), {"SENT"})
        self.assertEqual(final(model)["rx.1.LOST"], (1, 1))

    def test_rx_reset_loses_link(self):
        model = model_of({1: {"hits": [{"t": 9000, "age": 20, "label": "during"}]}},
                         soft_resets=[{"domain": "rx_l", "set": 0, "clear": 12000}], duration_ns=20000)
        self.assertEqual(outcomes(model, "during"), {"NOT_RECEIVED"})


class LinkLossTest(unittest.TestCase):
    def test_wander_costs_one_sync_loss(self):
        model = model_of({5: {"hits": [{"t": 3900, "age": 20, "label": "training"},
                                       {"t": 22000, "age": 20, "label": "rejoined"}],
                              "events": [{"t": 1500, "kind": "wander", "duration_ns": 500}]}},
                         duration_ns=23000)
        self.assertEqual(outcomes(model, "training"), {"NOT_RECEIVED"})
        self.assertEqual(outcomes(model, "rejoined"), {"SENT"})
        ranges = final(model)
        self.assertEqual(ranges["rx.5.SYNC_LOSSES"], (1, 1))
        self.assertEqual(ranges["rx.5.HITS"], (1, 1))
        self.assertNotIn("rx.5.LOST", ranges)

    def test_dead_line_costs_one_sync_loss(self):
        model = model_of({7: {"events": [{"t": 1000, "kind": "dead", "duration_ns": 3000}]}},
                         duration_ns=30000)
        self.assertEqual(final(model)["rx.7.SYNC_LOSSES"], (1, 1))


class LostFramesTest(unittest.TestCase):
    def lost(self, model, link):
        return final(model).get(f"rx.{link}.LOST_FRAMES", (0, 0))

    def test_skips_on_a_synchronized_link(self):
        model = model_of({3: {"hits": [{"t": 500, "age": 10}, {"t": 5000, "age": 10}],
                              "events": [{"t": 1500, "kind": "fc_skip"}, {"t": 3000, "kind": "fc_skip", "skip": 6}]}})
        self.assertEqual(self.lost(model, 3), (7, 7))
        self.assertEqual(final(model)["rx.3.PROTOCOL_ERRORS"], (2, 2))

    def test_first_frame_sets_the_expected_value(self):
        model = model_of({3: {"frame_counter": 0x1234, "events": [{"t": 1500, "kind": "fc_skip", "skip": 9}]}})
        self.assertEqual(model.scenario.links[3].frames[0]["fc"], 0x1234 + 9)
        self.assertEqual(self.lost(model, 3), (0, 0))

    def test_wrap_without_loss(self):
        model = model_of({30: {"frame_counter": 0xFFFE, "hits": [{"t": 500 + 800 * n, "age": 10} for n in range(4)]}})
        self.assertEqual([f["fc"] for f in model.scenario.links[30].frames], [0xFFFE, 0xFFFF, 0, 1])
        self.assertEqual(self.lost(model, 30), (0, 0))

    def test_skip_across_the_wrap(self):
        model = model_of({31: {"frame_counter": 0xFFFD, "hits": [{"t": 500, "age": 10}, {"t": 1300, "age": 10}],
                               "events": [{"t": 2500, "kind": "fc_skip", "skip": 3}]}})
        self.assertEqual(model.scenario.links[31].frames[-1]["fc"], 0x0002)
        self.assertEqual(self.lost(model, 31), (3, 3))

    def test_step_back_adds_the_rest_of_the_turn(self):
        # A counter s below the expected value adds 2^16 - s, and the count
        # is 32 bits wide, not the 16 of the other receive counters.
        hits = [{"t": 500, "age": 10}, {"t": 6000, "age": 10}]
        events = [{"t": 1500, "kind": "fc_skip", "skip": -1}, {"t": 3000, "kind": "fc_skip", "skip": -5}]
        model = model_of({12: {"hits": hits, "events": events}})
        self.assertEqual(self.lost(model, 12), ((1 << 16) - 1 + (1 << 16) - 5,) * 2)
        self.assertEqual(reg.counter_width("rx.12.LOST_FRAMES"), (32, True))
        self.assertEqual(reg.counter_width("rx.12.LOST"), (16, True))

    def test_unread_counter_takes_one_frame(self):
        # A frame closed before its counter leaves E, and the next counter
        # read adds one less than its difference, unchecked for a skip.
        events = [{"t": 1500, "kind": "counter_cut"}, {"t": 3000, "kind": "fc_skip", "skip": 2}]
        model = model_of({4: {"hits": [{"t": 500, "age": 10}, {"t": 5000, "age": 10}], "events": events}})
        self.assertEqual([f["kind"] for f in model.scenario.links[4].frames],
                         ["normal", "counter_cut", "fc_skip", "normal"])
        self.assertEqual(self.lost(model, 4), (2, 2))
        self.assertEqual(final(model)["rx.4.PROTOCOL_ERRORS"], (1, 1))
        self.assertEqual(final(model)["rx.4.FRAMES"], (4, 4))
        events = [{"t": 1500, "kind": "counter_cut"}, {"t": 2200, "kind": "counter_cut"}]
        model = model_of({4: {"hits": [{"t": 500, "age": 10}, {"t": 5000, "age": 10}], "events": events}})
        self.assertEqual(self.lost(model, 4), (1, 1))

    def test_dead_line_wraps_modulo_two_to_the_sixteen(self):
        # 2^16 + 3 frames into a dead line add 3, and exactly 2^16 add nothing
        for frames, expected in ((3, 3), ((1 << 16) + 3, 3), (1 << 16, 0), (70000, 70000 - (1 << 16))):
            model = model_of({7: {"hits": [{"t": 500, "age": 10}, {"t": 38000, "age": 10}],
                                  "events": [{"t": 1000, "kind": "dead", "duration_ns": 3000, "frames": frames}]}},
                             duration_ns=40000)
            self.assertEqual(self.lost(model, 7), (expected, expected), frames)

    def test_frames_sent_while_training(self):
        # The sync loss lies within 1.5 us of the ramp's end and training
        # takes at least one dwell per setting, so the two frames between
        # are surely lost, and the first frame after train_max_ns counts them.
        hits = [{"t": 300, "age": 20}] + [{"t": 3800 + 100 * n, "age": 20} for n in range(3)]
        hits += [{"t": 4300, "age": 20}, {"t": 21000, "age": 20}]
        model = model_of({5: {"hits": hits, "events": [{"t": 1500, "kind": "wander", "duration_ns": 500}]}},
                         duration_ns=23000)
        self.assertEqual(self.lost(model, 5), (2, 2))

        # A frame while training may end adds one frame of doubt, never a
        # received frame followed by a missed one.
        hits.insert(-1, {"t": 9000, "age": 20})
        hits.insert(-1, {"t": 9800, "age": 20})
        model = model_of({5: {"hits": hits, "events": [{"t": 1500, "kind": "wander", "duration_ns": 500}]}},
                         duration_ns=23000)
        self.assertEqual(self.lost(model, 5), (2, 4))

    def test_rx_reset_and_disable_forget_the_expected_value(self):
        hits = [{"t": 500, "age": 10}, {"t": 30000, "age": 10}]
        events = [{"t": 29000, "kind": "fc_skip", "skip": 4}]
        model = model_of({2: {"hits": hits, "events": events}},
                         soft_resets=[{"domain": "rx_l", "set": 2000, "clear": 6000}], duration_ns=32000)
        self.assertEqual(self.lost(model, 2), (0, 0))
        control = reg.link_control_address(2)
        model = model_of({2: {"hits": hits, "events": events}}, duration_ns=32000,
                         spi=[{"t": 2000, "op": "write", "addr": control, "data": 0},
                              {"t": 2000, "op": "write", "addr": control, "data": 1}])
        self.assertEqual(self.lost(model, 2), (0, 0))
        model = model_of({2: {"hits": hits, "events": events}}, duration_ns=32000,
                         spi=[{"t": 2000, "op": "write", "addr": control, "data": 3}])
        self.assertEqual(self.lost(model, 2), (4, 4))

    def test_snapshot_and_clear(self):
        address = reg.counter_address("rx.3.LOST_FRAMES")
        self.assertEqual(address, 0x1193)
        self.assertEqual(reg.decode(address + reg.SNAPSHOT_OFFSET), ("snapshot", "rx.3.LOST_FRAMES"))
        model = model_of({3: {"hits": [{"t": 500, "age": 10}, {"t": 40000, "age": 10}],
                              "events": [{"t": 1500, "kind": "fc_skip", "skip": 2},
                                         {"t": 39000, "kind": "fc_skip", "skip": 5}]}},
                         duration_ns=42000,
                         spi=[{"t": 3000, "op": "write", "addr": 0x007, "data": 1},
                              {"t": 3000, "op": "write", "addr": 0x1F83, "data": 1},
                              {"t": 3000, "op": "read", "addr": address},
                              {"t": 45000, "op": "read", "addr": address},
                              {"t": 45000, "op": "read", "addr": address + reg.SNAPSHOT_OFFSET}])
        result = acc.expectations(model)
        values = [(r.outcomes[0].low, r.outcomes[0].high) for r in result[2:5]]
        self.assertEqual(values, [(0, 0), (5, 5), (2, 2)])


class LockLossTest(unittest.TestCase):
    def test_core_lock_resets_sort_and_tx(self):
        model = model_of({1: {"hits": [{"t": 8000, "age": 20, "label": "during"},
                                       {"t": 30000, "age": 20, "label": "after"}]}},
                         lock_losses=[{"pll": "PLL_CORE", "drop": 5000, "restore": 12000}], duration_ns=33000)
        self.assertEqual(outcomes(model, "during"), {"LOST"})
        self.assertEqual(outcomes(model, "after"), {"SENT"})
        self.assertEqual(model.timeline.reset_state("sort", 6000, 11000), "in")
        self.assertEqual(model.timeline.reset_state("tx", 6000, 12300), "in")
        self.assertEqual(model.timeline.reset_state("tx", 13000, 14000), "out")
        self.assertEqual(model.timeline.reset_state("rx_l", 6000, 11000), "out")

    def test_rx_lock_loss_loses_link_until_trained(self):
        model = model_of({1: {"hits": [{"t": 9000, "age": 20, "label": "during"}]},
                          20: {"hits": [{"t": 9000, "age": 20, "label": "other side"}]}},
                         lock_losses=[{"pll": "PLL_RX_L", "drop": 8000, "restore": 10000}], duration_ns=40000)
        self.assertEqual(outcomes(model, "during"), {"NOT_RECEIVED"})
        self.assertEqual(outcomes(model, "other side"), {"SENT"})
        train_max = model.scenario.setup["train_max_ns"]
        self.assertEqual(model.timeline.link_state(1, 9000, 10000), "no")
        self.assertEqual(model.timeline.link_state(1, 10000 + c.LOCK_RELEASE_NS["rx_l"][1] + train_max + 1,
                                                   40000), "yes")

    def test_access_across_the_release(self):
        release = 12000 + c.LOCK_RELEASE_NS["rx_r"][0]
        spi = [{"t": 100, "op": "read", "addr": 0x002},
               {"t": 5000, "op": "read", "addr": 0x2F82},
               {"t": release - 1260, "op": "read", "addr": 0x2F82},
               {"t": 20000, "op": "read", "addr": 0x002},
               {"t": 25000, "op": "read", "addr": 0x2F82}]
        model = model_of({}, spi=spi, lock_losses=[{"pll": "PLL_RX_R", "drop": 5000, "restore": 12000}],
                         duration_ns=30000)
        result = acc.expectations(model)
        status = [{s for o in r.outcomes for s in o.status} for r in result]
        self.assertEqual(status[1], {reg.STATUS_OK | reg.STATUS_IN_RESET})
        self.assertIn(reg.STATUS_OK, status[2])
        self.assertIn(reg.STATUS_OK | reg.STATUS_IN_RESET, status[2])
        self.assertEqual(status[4], {reg.STATUS_OK})
        self.assertEqual(result[0].outcomes[0].low & 0x27, 0x07)
        self.assertEqual(result[3].outcomes[0].low & 0x27, 0x07)

    def test_status_during_the_loss(self):
        model = model_of({}, spi=[{"t": 6000, "op": "read", "addr": 0x002}],
                         lock_losses=[{"pll": "PLL_RX_R", "drop": 5000, "restore": 12000}], duration_ns=20000)
        outcome = acc.expectations(model)[0].outcomes[0]
        self.assertEqual(outcome.mask & 0x27, 0x27)
        self.assertEqual(outcome.low & 0x27, 0x25)

    def test_unknown_write_reads_back_either_value(self):
        spi = [{"t": 100, "op": "write", "addr": 0x2F82, "data": 20},
               {"t": 20000, "op": "read", "addr": 0x2F82}]
        model = model_of({}, spi=spi, lock_losses=[{"pll": "PLL_RX_R", "drop": 1000, "restore": 3500}],
                         duration_ns=30000)
        result = acc.expectations(model, decide=lambda access: None)
        self.assertEqual(sorted(o.low for o in result[1].outcomes), [16, 20])
        result = acc.expectations(model, decide=lambda access: False)
        self.assertEqual([o.low for o in result[1].outcomes], [16])

    def test_bad_lock_loss(self):
        with self.assertRaises(sc.ScenarioError):
            model_of({}, lock_losses=[{"pll": "PLL_TX", "drop": 0, "restore": 10}])
        with self.assertRaises(sc.ScenarioError):
            model_of({}, lock_losses=[{"pll": "PLL_CORE", "drop": 10, "restore": 10}])


class AccessTest(unittest.TestCase):
    def test_outcomes(self):
        model = model_of({0: {"hits": [{"t": 500, "age": 10}]}},
                         spi=[{"t": 100, "op": "read", "addr": 0x6000},
                              {"t": 100, "op": "write", "addr": 0x000, "data": 1},
                              {"t": 100, "op": "read", "addr": 0x000},
                              {"t": 100, "op": "write", "addr": 0x003, "data": 8},
                              {"t": 100, "op": "write", "addr": 0x3801, "data": 0},
                              {"t": 100, "op": "write", "addr": 0x003, "data": 0},
                              {"t": 100, "op": "read", "addr": 0x3801},
                              {"t": 100, "op": "read", "addr": 0x1012}],
                         duration_ns=60000)
        result = acc.expectations(model)
        self.assertEqual(result[0].outcomes[0].status, {reg.STATUS_OK | reg.STATUS_DECODE})
        self.assertEqual(result[1].outcomes[0].status, {reg.STATUS_OK | reg.STATUS_DECODE})
        self.assertEqual((result[2].outcomes[0].low, result[2].outcomes[0].high), (reg.ID_VALUE, reg.ID_VALUE))
        self.assertEqual(result[4].outcomes[0].status, {reg.STATUS_OK | reg.STATUS_IN_RESET})
        self.assertEqual((result[6].outcomes[0].low, result[6].outcomes[0].high), (2, 2))
        self.assertEqual((result[7].outcomes[0].low, result[7].outcomes[0].high), (1, 1))
        starts = [a.start_ps for a in model.accesses]
        self.assertTrue(all(b - a >= 5_240_000 for a, b in zip(starts, starts[1:])))


if __name__ == "__main__":
    unittest.main()
