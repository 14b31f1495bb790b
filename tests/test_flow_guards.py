"""The floorplan stage stops on a constraint that names nothing, an unconstrained endpoint,
an illegal macro and an unconnected supply, and passes the unchanged design."""
import os
import re
import shutil
import subprocess
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BUILD = os.environ.get("DCAL_BUILD_FLOW", "build/flow")
NETLIST = os.path.join(ROOT, BUILD, "synth/dcal.v")
SETTINGS = os.path.join(ROOT, "flow/settings.tcl")
FUNC_SDC = "constraints/dcal_func.sdc"


def read(path):
    with open(path) as file:
        return file.read()


class FlowGuards(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        if not os.path.exists(NETLIST):
            raise AssertionError(f"{NETLIST} is missing: run make synth first")
        cls.folder = tempfile.TemporaryDirectory()

    @classmethod
    def tearDownClass(cls):
        cls.folder.cleanup()

    def floorplan(self, case, settings=SETTINGS, sdc=FUNC_SDC):
        build = os.path.join(BUILD, "guards", case)
        shutil.rmtree(os.path.join(ROOT, build), ignore_errors=True)
        os.makedirs(os.path.join(ROOT, build, "synth"))
        shutil.copy(NETLIST, os.path.join(ROOT, build, "synth/dcal.v"))
        result = subprocess.run(
            ["make", "-s", "-o", f"{build}/synth/dcal.v", f"{build}/2_floorplan.odb",
             f"B={build}", f"SETTINGS={settings}", f"FLOW_SDC={sdc}"],
            cwd=ROOT, capture_output=True, text=True)
        output = result.stdout + result.stderr
        log = os.path.join(ROOT, build, "logs/2_floorplan.log")
        if os.path.exists(log):
            output += read(log)
        return result.returncode, output

    def write(self, name, text):
        path = os.path.join(self.folder.name, name)
        with open(path, "w") as file:
            file.write(text)
        return path

    def changed_settings(self, name, old, new):
        text = read(SETTINGS)
        self.assertIn(old, text)
        return self.write(name, text.replace(old, new, 1))

    def test_unchanged_design_passes(self):
        code, output = self.floorplan("clean")
        self.assertEqual(code, 0, output[-3000:])

    def test_constraint_naming_nothing_stops(self):
        sdc = self.write("nothing.sdc", "# a register that the design lacks\n"
                                        "set_false_path -to [get_cells {u_nowhere.flag*}]\n")
        code, output = self.floorplan("nothing", sdc=f"{FUNC_SDC} {sdc}")
        self.assertNotEqual(code, 0)
        self.assertRegex(output, r"does not read cleanly")

    def test_unconstrained_endpoint_stops(self):
        text = read(os.path.join(ROOT, FUNC_SDC))
        text = text.replace("[file join [file dirname [info script]] dcal_crossings.sdc]",
                            os.path.join(ROOT, "constraints/dcal_crossings.sdc"))
        text, count = re.subn(r"^set_output_delay .*\$probe\n", "", text, flags=re.M)
        self.assertEqual(count, 2)
        sdc = self.write("open.sdc", text)
        code, output = self.floorplan("open", sdc=sdc)
        self.assertNotEqual(code, 0)
        self.assertRegex(output, r"constraints leave gaps")

    def test_overlapping_macro_stops(self):
        row = re.search(r"\{u_est0/u_macro\s+\S+\s+40\s+897\s+R0\}", read(SETTINGS)).group(0)
        settings = self.changed_settings("overlap.tcl", row, row.replace(" 897 ", " 300 "))
        code, output = self.floorplan("overlap", settings=settings)
        self.assertNotEqual(code, 0)
        self.assertRegex(output, r"overlap")

    def test_unconnected_supply_stops(self):
        settings = self.changed_settings("supply.tcl", "{VSS ^VSS!$}", "")
        code, output = self.floorplan("supply", settings=settings)
        self.assertNotEqual(code, 0)
        self.assertRegex(output, r"supply \S+ is not connected|is not connected")


if __name__ == "__main__":
    unittest.main()
