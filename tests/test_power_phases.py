"""The phase energies pass a finished power split and fail each broken copy of its inputs."""
import glob
import json
import os
import re
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FOLDER = os.path.join(ROOT, os.environ.get("DCAL_POWER_SPLIT", "build/power/lp"))
NETLIST = os.path.join(ROOT, os.environ.get("DCAL_POWER_NETLIST", "build/lp/final/dcal.v"))
LIBERTY = os.environ.get("DCAL_POWER_LIBERTY", "").split()
SCRIPT = os.path.join(ROOT, "scripts/power_phases.py")


def read(path):
    with open(path) as file:
        return file.read()


def write(path, text):
    with open(path, "w") as file:
        file.write(text)


class PowerPhases(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        if not os.path.exists(os.path.join(FOLDER, "split.txt")) or not LIBERTY:
            raise AssertionError(f"{FOLDER} holds no finished split, or DCAL_POWER_LIBERTY is empty")
        cls.temporary = tempfile.TemporaryDirectory()

    @classmethod
    def tearDownClass(cls):
        cls.temporary.cleanup()

    def copy(self, name, changes=None):
        """A folder of links to the split's files, with the files named in changes written anew."""
        folder = os.path.join(self.temporary.name, name)
        os.makedirs(folder)
        for path in glob.glob(os.path.join(FOLDER, "*")):
            os.symlink(path, os.path.join(folder, os.path.basename(path)))
        for relative, change in (changes or {}).items():
            target = os.path.join(folder, relative)
            top = os.path.join(folder, relative.split("/")[0])
            if os.path.islink(top) and os.path.isdir(top):
                os.unlink(top)
                os.makedirs(top)
                for path in glob.glob(os.path.join(FOLDER, relative.split("/")[0], "*")):
                    os.symlink(path, os.path.join(top, os.path.basename(path)))
            original = read(os.path.join(FOLDER, relative))
            os.unlink(target)
            changed = change(original)
            self.assertNotEqual(changed, original, f"{name}: the change left {relative} as it was")
            write(target, changed)
        return folder

    def run_script(self, folder):
        command = [sys.executable, SCRIPT, "--folder", folder, "--netlist", NETLIST]
        for path in LIBERTY:
            command += ["--liberty", path]
        result = subprocess.run(command, capture_output=True, text=True)
        return result.returncode, result.stdout + result.stderr

    def fails(self, name, changes, message):
        status, output = self.run_script(self.copy(name, changes))
        self.assertNotEqual(status, 0, f"{name}: passed\n{output}")
        self.assertIn(message, output)

    def test_split_passes(self):
        status, output = self.run_script(FOLDER)
        self.assertEqual(status, 0, output)
        self.assertIn("phases against the whole run", output)

    def test_gap_between_windows(self):
        def shift(text):
            lines = text.splitlines()
            phase, start, end = lines[1].split()
            lines[1] = f"{phase} {float(start) + 8.7:.1f} {end}"
            return "\n".join(lines) + "\n"
        self.fails("gap", {"windows.txt": shift}, "ends at")

    def test_toggles_lost(self):
        def lose(text):
            return re.sub(r"\(TC (\d{3,})\)", lambda match: f"(TC {int(match.group(1)) // 2})", text, count=1)
        self.fails("toggles", {"readback.saif": lose}, "toggles in the windows differ")

    def test_edge_counts_differ(self):
        def change(text):
            return re.sub(r"^(macro edges \S+ \d+)", lambda match: match.group(1) + "1", text, count=1, flags=re.M)
        self.fails("edges", {"updates.log": change}, "other macro edge counts")

    def test_energy_does_not_add_up(self):
        def grow(text):
            rows = json.loads(text)
            for row in rows:
                if row["name"].endswith("u_lane0.u_acc_i.u_macro"):
                    row["total"] *= 40.0
            return json.dumps(rows)
        self.fails("energy", {"captures/still_clocks.json": grow, "captures/cells.json": grow}, "miss the whole run's")


if __name__ == "__main__":
    unittest.main()
