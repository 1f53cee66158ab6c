# ============================================================================
# test_compare.py
# The comparison passes an ideal record and fails each corrupted one
# ============================================================================

import os
import tempfile
import unittest

from readout_model import compare
from readout_model import ideal
from readout_model import record
from readout_model import scenario as sc
from readout_model.model import Model

SCENARIO = {
    "duration_ns": 9000,
    "links": {
        3: {"hits": [{"t": 1500, "ts": 150, "tot": n, "label": f"b{n}"} for n in range(6)]},
        12: {"hits": [{"t": 2000 + 600 * n, "age": 20} for n in range(5)]},
        20: {"hits": [{"t": 3000, "age": 300, "label": "late"}]},
    },
}


class CompareTest(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        cls.model = Model(sc.normalize(SCENARIO))
        cls.lines = ideal.build(cls.model)

    def run_lines(self, lines):
        with tempfile.NamedTemporaryFile("w", suffix=".txt", delete=False) as handle:
            handle.write("\n".join(lines) + "\n")
            path = handle.name
        try:
            messages = []
            report = compare.compare(self.model, record.parse(path), out=messages.append)
        finally:
            os.unlink(path)
        return report, [m for m in messages if m.startswith("FAIL")]

    def assert_fails(self, lines, check):
        report, failures = self.run_lines(lines)
        self.assertTrue(any(f.startswith(f"FAIL {check}") for f in failures), failures)

    def hit_lines(self):
        return [n for n, line in enumerate(self.lines) if line.startswith("H ")]

    def test_ideal_record_passes(self):
        report, failures = self.run_lines(self.lines)
        self.assertEqual(failures, [])
        self.assertGreater(report.passed, 15)

    def test_missing_end(self):
        self.assert_fails([l for l in self.lines if not l.startswith("END")], "record.complete")

    def test_unparsed_line(self):
        self.assert_fails(self.lines + ["garbage line"], "record.parsed")

    def test_missing_hit(self):
        first = self.hit_lines()[0]
        self.assert_fails(self.lines[:first] + self.lines[first + 1:], "hits.required")

    def test_duplicate_hit(self):
        first = self.hit_lines()[0]
        self.assert_fails(self.lines[:first + 1] + [self.lines[first]] + self.lines[first + 1:], "hits.unique")

    def test_swapped_hits(self):
        lines = list(self.lines)
        a, b = self.hit_lines()[:2]
        lines[a], lines[b] = lines[b].replace(lines[b].split()[1], lines[a].split()[1]), \
            lines[a].replace(lines[a].split()[1], lines[b].split()[1])
        self.assert_fails(lines, "hits.order")

    def test_wrong_timestamp(self):
        lines = list(self.lines)
        n = self.hit_lines()[0]
        tag, time, sub, word = lines[n].split()
        lines[n] = f"{tag} {time} {sub} {int(word, 16) ^ (1 << 22):08x}"
        self.assert_fails(lines, "hits.timestamp")

    def test_hit_too_late(self):
        lines = list(self.lines)
        n = self.hit_lines()[-1]
        tag, time, sub, word = lines[n].split()
        lines[n] = f"{tag} {int(time) + 6_000_000} {sub} {word}"
        self.assert_fails(lines, "hits.deadline")

    def test_fifth_hit_of_a_bucket_sent(self):
        lines = list(self.lines)
        n = self.hit_lines()[3]
        plan = [p for p in self.model.plans if p.hit.label == "b5"][0]
        lines.insert(n + 1, f"H {lines[n].split()[1]} {lines[n].split()[2]} {plan.word:08x}")
        self.assert_fails(lines, "hits.allowed")

    def test_unknown_hit(self):
        lines = list(self.lines)
        n = self.hit_lines()[0]
        lines.insert(n, f"H {lines[n].split()[1]} 0 {(33 << 26) | 0x123:08x}")
        self.assert_fails(lines, "hits.known")

    def test_joined_word(self):
        lines = list(self.lines)
        a = self.hit_lines()[0]
        head = int(lines[a].split()[3], 16)
        b = [n for n in self.hit_lines() if int(lines[n].split()[3], 16) >> 26 != head >> 26][0]
        tail = int(lines[b].split()[3], 16)
        tag, time, sub, _ = lines[b].split()
        lines[b] = f"{tag} {time} {sub} {(head & 0xFFFF0000) | (tail & 0xFFFF):08x}"
        self.assert_fails(lines[:a] + lines[a + 1:], "hits.known")

    def test_cut_without_line_stop(self):
        lines = list(self.lines)
        n = self.hit_lines()[0]
        tag, time, sub, word = lines[n].split()
        lines[n] = f"C {time} hit 2 {int(word, 16) >> 16:x}"
        self.assert_fails(lines, "output.cuts")

    def test_bad_cut_line(self):
        self.assert_fails(self.lines[:-1] + [f"C {self.lines[-1].split()[1]} tail 2 1234", self.lines[-1]],
                          "record.parsed")

    def test_frame_order(self):
        lines = list(self.lines)
        headers = [n for n, l in enumerate(lines) if l.startswith("FH")]
        lines[headers[3]] = lines[headers[3]].rsplit(" ", 1)[0] + " 80"
        self.assert_fails(lines, "frames.order")

    def test_missing_frame(self):
        headers = [n for n, l in enumerate(self.lines) if l.startswith("FH")]
        lines = self.lines[:headers[-1]] + [l for l in self.lines[headers[-1]:]
                                            if not l.startswith(("FH", "FT", "H "))]
        self.assert_fails(lines, "frames.present")

    def test_frame_off_its_period(self):
        lines = list(self.lines)
        n = [n for n, l in enumerate(lines) if l.startswith("FH")][2]
        tag, time, stamp = lines[n].split()
        lines[n] = f"{tag} {int(time) - 200000} {stamp}"
        self.assert_fails(lines, "frames.period")

    def test_trailer_count(self):
        lines = list(self.lines)
        n = [n for n, l in enumerate(lines) if l.startswith("FT") and l.split()[2] != "0"][0]
        tag, time, sent, dropped = lines[n].split()
        lines[n] = f"{tag} {time} {int(sent, 16) + 1:x} {dropped}"
        self.assert_fails(lines, "frames.trailers")

    def test_decoder_error(self):
        self.assert_fails(self.lines[:-1] + [f"E {self.lines[0].split()[1]}0 output lane 1 code error 0x03d",
                                             self.lines[-1]], "output.decoder")

    def _access_line(self, predicate):
        for n, line in enumerate(self.lines):
            if line.startswith("A ") and predicate(line.split()):
                return n
        raise AssertionError("no such access")

    def test_wrong_counter(self):
        lines = list(self.lines)
        n = self._access_line(lambda f: f[4] == "3005")
        f = lines[n].split()
        f[6] = "0"
        lines[n] = " ".join(f)
        self.assert_fails(lines, "registers.counters")

    def test_identity_broken(self):
        lines = list(self.lines)
        n = self._access_line(lambda f: f[4] == "4001")
        f = lines[n].split()
        f[6] = "1"
        lines[n] = " ".join(f)
        self.assert_fails(lines, "identity.tx")

    def test_bad_status(self):
        lines = list(self.lines)
        n = self._access_line(lambda f: f[4] == "3400")
        f = lines[n].split()
        f[7] = "81"
        lines[n] = " ".join(f)
        self.assert_fails(lines, "registers.accesses")

    def test_setup_failure(self):
        self.assert_fails(["E 100 setup: link 4 not synchronized"] + self.lines, "setup.links_synchronized")

    def test_short_gap_after_tx_release(self):
        lines = [f"GAP {l.split()[1]} 12" if l.startswith("GAP") else l for l in self.lines]
        self.assert_fails(lines, "output.release_gap")

    def test_no_tx_release(self):
        self.assert_fails([l for l in self.lines if not l.startswith(("TXR", "GAP"))], "output.release_gap")


class DeadlineDropTest(unittest.TestCase):
    """Nine links of lane 0 with three frames each, so hits are dropped at the deadline."""

    @classmethod
    def setUpClass(cls):
        links = {link: {"hits": [{"t": 500.0, "age": 8 + 4 * link, "repeat": 36}]} for link in range(9)}
        cls.model = Model(sc.normalize({"duration_ns": 12000, "links": links}))
        cls.lines = ideal.build(cls.model)

    run_lines = CompareTest.run_lines
    assert_fails = CompareTest.assert_fails

    def test_ideal_record_passes(self):
        report, failures = self.run_lines(self.lines)
        self.assertEqual(failures, [])

    def test_hits_behind_a_drop_too_early(self):
        lines = []
        for line in self.lines:
            fields = line.split()
            if fields[0] in ("H", "FT"):
                fields[1] = str(int(fields[1]) - 400_000)
            lines.append(" ".join(fields))
        self.assert_fails(lines, "hits.deadline_drops")


if __name__ == "__main__":
    unittest.main()
