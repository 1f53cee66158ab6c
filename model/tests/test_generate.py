# ============================================================================
# test_generate.py
# Committed cases match the generator and agree with the model
# ============================================================================

import filecmp
import json
import os
import subprocess
import sys
import tempfile
import unittest
from unittest import mock

from readout_model import compare
from readout_model import identification
from readout_model import ideal
from readout_model import record
from readout_model import scenario as sc
from readout_model.model import Model

MODEL = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(os.path.dirname(MODEL), "tests", "cases", "top")
SLOW = {"burst_all_links.yaml"}


class GenerateTest(unittest.TestCase):
    def test_committed_cases_are_current(self):
        with tempfile.TemporaryDirectory() as out:
            subprocess.run([sys.executable, os.path.join(MODEL, "generate.py"), "--out", out],
                           check=True, capture_output=True)
            names = sorted(os.listdir(out))
            self.assertEqual(names, sorted(n for n in os.listdir(CASES) if not n.startswith(".")))
            for name in names:
                self.assertTrue(filecmp.cmp(os.path.join(out, name), os.path.join(CASES, name), shallow=False),
                                f"{name} differs from the generator output")

    # The cases that read BUILD_ID need the build's file, so one is made up.
    def test_every_case_against_its_ideal_record(self):
        with tempfile.TemporaryDirectory() as folder:
            path = os.path.join(folder, "build_id.json")
            with open(path, "w") as handle:
                json.dump({"version": 0x00020001, "build_id": 0x12345678, "build_state": 2,
                           "rtl_tree": "12345678" + "0" * 32, "commit": ""}, handle)
            with mock.patch.dict(os.environ, {identification.VARIABLE: path}):
                self.compare_every_case()

    def compare_every_case(self):
        for name in sorted(os.listdir(CASES)):
            if not name.endswith(".yaml") or name in SLOW:
                continue
            with self.subTest(case=name):
                model = Model(sc.load(os.path.join(CASES, name)))
                with tempfile.NamedTemporaryFile("w", suffix=".txt", delete=False) as handle:
                    handle.write("\n".join(ideal.build(model)) + "\n")
                    path = handle.name
                try:
                    messages = []
                    report = compare.compare(model, record.parse(path), out=messages.append)
                finally:
                    os.unlink(path)
                self.assertEqual(report.failed, 0, [m for m in messages if m.startswith("FAIL")])


if __name__ == "__main__":
    unittest.main()
