"""The floorplan check passes the placed design and fails each deliberately broken copy of it."""
import os
import re
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLACED = os.path.join(ROOT, os.environ.get("DCAL_PLACED_DEF", "build/flow/6_place.def"))
SETTINGS = os.path.join(ROOT, "flow/settings.tcl")
CHECK = os.path.join(ROOT, "scripts/check_floorplan.py")


def read(path):
    with open(path) as file:
        return file.read()


def run_check(def_file, settings=SETTINGS):
    result = subprocess.run([sys.executable, CHECK, "--def", def_file, "--settings", settings],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


class CheckFloorplan(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        if not os.path.exists(PLACED):
            raise AssertionError(f"{PLACED} is missing: run make place first")
        cls.text = read(PLACED)
        cls.folder = tempfile.TemporaryDirectory()

    @classmethod
    def tearDownClass(cls):
        cls.folder.cleanup()

    def broken(self, name, old, new, count=1):
        self.assertIn(old, self.text, f"the placed DEF has no {old!r} to break")
        path = os.path.join(self.folder.name, name + ".def")
        with open(path, "w") as file:
            file.write(self.text.replace(old, new, count))
        return path

    def assert_fails(self, path, message, settings=SETTINGS):
        code, output = run_check(path, settings)
        self.assertEqual(code, 1, output)
        self.assertRegex(output, message)

    def test_placed_design_passes(self):
        code, output = run_check(PLACED)
        self.assertEqual(code, 0, output)

    def test_turned_macro_fails(self):
        line = re.search(r"- u_est1\.u_macro \S+ \+ FIXED \( \d+ \d+ \) FS ;", self.text).group(0)
        path = self.broken("turned", line, line.replace(" FS ;", " N ;"))
        self.assert_fails(path, r"FAIL  macro u_est1/u_macro .* MX")

    def test_moved_macro_fails(self):
        line = re.search(r"- u_est2\.u_macro \S+ \+ FIXED \( (\d+) \d+ \) N ;", self.text)
        path = self.broken("moved", line.group(0), line.group(0).replace(line.group(1), str(int(line.group(1)) + 20000)))
        self.assert_fails(path, r"FAIL  macro u_est2/u_macro")

    def test_pin_on_wrong_edge_fails(self):
        entry = re.search(r"- drv_valid .*?\+ (?:FIXED|PLACED) \( (\d+) (\d+) \) (\w+) ;", self.text, re.S)
        old = entry.group(0)
        new = old.replace(f"( {entry.group(1)} {entry.group(2)} )", f"( 400000 1745640 )")
        path = self.broken("pin", old, new)
        self.assert_fails(path, r"FAIL  pin drv_valid on the west edge|FAIL  the north edge west of 800")

    def test_missing_keepout_fails(self):
        line = re.search(r"    - PLACEMENT \+ COMPONENT u_lane3\.u_acc_q\.u_macro RECT .*\n", self.text).group(0)
        path = self.broken("keepout", line, "")
        path2 = os.path.join(self.folder.name, "keepout2.def")
        text = read(path)
        count = int(re.search(r"^BLOCKAGES (\d+) ;", text, re.M).group(1))
        with open(path2, "w") as file:
            file.write(text.replace(f"BLOCKAGES {count} ;", f"BLOCKAGES {count - 1} ;"))
        self.assert_fails(path2, r"FAIL  macro u_lane3/u_acc_q/u_macro has a keep-out")

    def test_short_keepout_fails(self):
        # a keep-out may end up to a row height short of its macro's halo, where the core's last row ends; 4.5 um is more
        match = re.search(r"(    - PLACEMENT \+ COMPONENT u_lane3\.u_acc_q\.u_macro RECT \( \d+ \d+ \) \( \d+ )(\d+)( \) ;)", self.text)
        path = self.broken("short_keepout", match.group(0), match.group(1) + str(int(match.group(2)) - 4500) + match.group(3))
        self.assert_fails(path, r"FAIL  macro u_lane3/u_acc_q/u_macro has a keep-out")

    def test_broken_chain_fails(self):
        match = re.search(r"\( (\S+) SCD \)", self.text)
        path = self.broken("chain", match.group(0), "")
        self.assert_fails(path, r"FAIL  chain \d runs from scan_in")

    def test_topmetal2_fails(self):
        path = self.broken("topmetal2", "+ LAYER Metal2 ( -100 -360 ) ( 100 360 )", "+ LAYER TopMetal2 ( -100 -360 ) ( 100 360 )")
        self.assert_fails(path, r"FAIL  nothing on TopMetal2|FAIL  \d+ pins")

    def test_wrong_layers_in_settings_fail(self):
        settings = os.path.join(self.folder.name, "settings.tcl")
        text = read(SETTINGS)
        self.assertIn("set signal_layers Metal1-TopMetal1", text)
        with open(settings, "w") as file:
            file.write(text.replace("set signal_layers Metal1-TopMetal1", "set signal_layers Metal1-TopMetal2"))
        self.assert_fails(PLACED, r"FAIL  signal layers", settings)

    def test_lower_utilization_target_fails(self):
        settings = os.path.join(self.folder.name, "settings_utilization.tcl")
        text = read(SETTINGS)
        with open(settings, "w") as file:
            file.write(re.sub(r"set target_utilization \d+", "set target_utilization 40", text))
        self.assert_fails(PLACED, r"FAIL  utilization over the core", settings)


if __name__ == "__main__":
    unittest.main()
