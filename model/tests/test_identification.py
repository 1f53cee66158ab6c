# ============================================================================
# test_identification.py
# VERSION, BUILD_ID and BUILD_STATE against the build's JSON file
# ============================================================================

import json
import os
import tempfile
import unittest

from readout_model import compare
from readout_model import identification
from readout_model import ideal
from readout_model import record
from readout_model import registers as reg
from readout_model import scenario as sc
from readout_model.model import Model

SCENARIO = {
    "duration_ns": 6000,
    "links": {5: {"hits": [{"t": 2000, "age": 20}]}},
    "spi": [{"t": 300.0, "op": "read", "addr": reg.ADDR_VERSION, "label": "VERSION"},
            {"t": 5700.0, "op": "read", "addr": reg.ADDR_BUILD_ID, "label": "BUILD_ID"},
            {"t": 11100.0, "op": "read", "addr": reg.ADDR_BUILD_STATE, "label": "BUILD_STATE"}],
}
BUILT = {"version": reg.VERSION_VALUE, "build_id": 0xA5C30F96, "build_state": 1,
         "rtl_tree": "a5c30f96" + "0" * 32, "commit": ""}


class IdentificationTest(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        cls.folder = tempfile.TemporaryDirectory()
        cls.model = Model(sc.normalize(SCENARIO))
        cls.built = cls.write("built.json", BUILT)
        saved = os.environ.get(identification.VARIABLE)
        os.environ[identification.VARIABLE] = cls.built
        try:
            cls.lines = ideal.build(cls.model)
        finally:
            cls.restore(saved)

    @classmethod
    def tearDownClass(cls):
        cls.folder.cleanup()

    @classmethod
    def write(cls, name, data):
        path = os.path.join(cls.folder.name, name)
        with open(path, "w") as handle:
            handle.write(data if isinstance(data, str) else json.dumps(data))
        return path

    @staticmethod
    def restore(saved):
        if saved is None:
            os.environ.pop(identification.VARIABLE, None)
        else:
            os.environ[identification.VARIABLE] = saved

    def run_with(self, path, lines=None):
        saved = os.environ.get(identification.VARIABLE)
        if path is None:
            os.environ.pop(identification.VARIABLE, None)
        else:
            os.environ[identification.VARIABLE] = path
        record_path = self.write("record.txt", "\n".join(lines or self.lines) + "\n")
        try:
            messages = []
            report = compare.compare(self.model, record.parse(record_path), out=messages.append)
        finally:
            self.restore(saved)
        return report, [m for m in messages if m.startswith("FAIL")]

    def read_data(self, address):
        for line in self.lines:
            fields = line.split()
            if fields[0] == "A" and int(fields[4], 16) == address:
                return int(fields[6], 16)
        raise AssertionError(f"no access to 0x{address:03x}")

    def test_ideal_record_carries_the_file(self):
        self.assertEqual(self.read_data(reg.ADDR_VERSION), 0x00020006)
        self.assertEqual(self.read_data(reg.ADDR_BUILD_ID), 0xA5C30F96)
        self.assertEqual(self.read_data(reg.ADDR_BUILD_STATE), 1)

    def test_same_file_passes(self):
        report, failures = self.run_with(self.built)
        self.assertEqual(failures, [])

    def test_other_build_id_fails(self):
        path = self.write("other_id.json", dict(BUILT, build_id=0xA5C30F97))
        report, failures = self.run_with(path)
        self.assertTrue(any(f.startswith("FAIL registers.accesses") and "0x0009" in f for f in failures), failures)

    def test_other_build_state_fails(self):
        path = self.write("other_state.json", dict(BUILT, build_state=2))
        report, failures = self.run_with(path)
        self.assertTrue(any(f.startswith("FAIL registers.accesses") and "0x000a" in f for f in failures), failures)

    def test_wrong_version_fails(self):
        lines = [line.replace(" 20006 80", " 10000 80") if line.split()[4:5] == ["1"] else line
                 for line in self.lines]
        self.assertNotEqual(lines, self.lines)
        report, failures = self.run_with(self.built, lines)
        self.assertTrue(any(f.startswith("FAIL registers.accesses") and "0x0001" in f for f in failures), failures)

    def test_no_variable_fails(self):
        report, failures = self.run_with(None)
        self.assertTrue(any(f.startswith("FAIL registers.build_identification") for f in failures), failures)
        self.assertTrue(any(f.startswith("FAIL registers.accesses") for f in failures), failures)

    def test_missing_file_fails(self):
        report, failures = self.run_with(os.path.join(self.folder.name, "no_such_file.json"))
        self.assertTrue(any(f.startswith("FAIL registers.build_identification") for f in failures), failures)

    def test_bad_file_fails(self):
        for name, text in (("not_json.json", "build_id: 1"), ("no_state.json", json.dumps({"build_id": 1})),
                           ("text_id.json", json.dumps(dict(BUILT, build_id="a5c30f96"))),
                           ("state_3.json", json.dumps(dict(BUILT, build_state=3)))):
            with self.subTest(name):
                report, failures = self.run_with(self.write(name, text))
                self.assertTrue(any(f.startswith("FAIL registers.build_identification") for f in failures),
                                failures)


if __name__ == "__main__":
    unittest.main()
