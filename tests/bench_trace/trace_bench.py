#!/usr/bin/env python3
"""Copy a source folder with the locked testbench made ready for a cycle-by-cycle comparison of two simulators."""

import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

DUMP = """  initial begin
    string dump_file;
    if ($value$plusargs("dump=%s", dump_file)) begin
      $dumpfile(dump_file);
      $dumpvars(0, dut);
    end
  end

"""

STREAMS = """package dcal_model_pkg;

  int unsigned bench_state [3] = '{32'd1, 32'd7, 32'd13};
  int bench_stream = 0;

  function automatic int unsigned bench_urandom();
    int unsigned x;
    x = bench_state[bench_stream];
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    bench_state[bench_stream] = x;
    return x;
  endfunction

  function automatic int unsigned bench_seed(int unsigned seed);
    bench_state[0] = seed == 0 ? 32'd1 : seed;
    bench_state[1] = seed * 32'd3 + 32'd7;
    bench_state[2] = seed * 32'd5 + 32'd13;
    return 0;
  endfunction

  function automatic int unsigned bench_urandom_range(int unsigned a, int unsigned b = 0);
    int unsigned low;
    int unsigned high;
    low = a < b ? a : b;
    high = a < b ? b : a;
    return low + bench_urandom() % (high - low + 1);
  endfunction
"""

STEPS = {
    "bench.clk_step(pins.prb_en, pins.prb_data);": 1,
    "bench.ring_step(pins.ring_out_valid, pins.ring_out_data, pins.ring_rst_n);": 2,
}

SOURCE_READ = "      source = cycle >= tx_delay ? applied[5'(cycle - tx_delay)] : '0;\n"
SOURCE_IN_RANGE = "      source = cycle >= tx_delay && int'(5'(cycle - tx_delay)) >= 0 ? applied[5'(cycle - tx_delay)] : '0;\n"


def replace_once(text, old, new, path):
    if text.count(old) != 1:
        sys.exit(f"FAIL {path}: expected one '{old.strip()[:60]}', found {text.count(old)}")
    return text.replace(old, new)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--src", required=True, type=Path, help="folder with rtl/ and tb/")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--patch", type=Path, help="bench patch applied first, -p1 with --fuzz=0")
    parser.add_argument("--same-random", action="store_true",
                        help="one random stream each for the main thread, the clk step and the ring step")
    parser.add_argument("--source-in-range", action="store_true",
                        help="read an out-of-range source slot as '0 explicitly, as the language gives it")
    args = parser.parse_args()

    if args.out.exists():
        shutil.rmtree(args.out)
    args.out.mkdir(parents=True)
    for folder in ("rtl", "tb"):
        if not (args.src / folder).is_dir():
            sys.exit(f"FAIL {args.src}: no {folder}/")
        shutil.copytree(args.src / folder, args.out / folder)
    if args.patch:
        result = subprocess.run(["patch", "-p1", "--fuzz=0", "--no-backup-if-mismatch", "-i", str(args.patch.resolve())],
                                cwd=args.out, capture_output=True, text=True)
        if result.returncode != 0:
            sys.exit(f"FAIL {args.patch} does not apply:\n{result.stdout}{result.stderr}")

    bench = args.out / "tb/dcal_tb.sv"
    text = bench.read_text()
    text = replace_once(text, "  always @(negedge pins.clk) begin\n", DUMP + "  always @(negedge pins.clk) begin\n", bench)
    if args.source_in_range:
        text = replace_once(text, SOURCE_READ, SOURCE_IN_RANGE, bench)
    if args.same_random:
        # both simulators take the clk and ring steps of one time step in their own order, so each has a stream
        for call, stream in STEPS.items():
            text = replace_once(text, call, f"dcal_model_pkg::bench_stream = {stream};\n      {call}\n"
                                f"      dcal_model_pkg::bench_stream = 0;", bench)
    bench.write_text(text)

    if args.same_random:
        model = args.out / "tb/dcal_model.sv"
        model.write_text(replace_once(model.read_text(), "package dcal_model_pkg;\n", STREAMS, model))
        for path in (bench, args.out / "tb/dcal_tb_runs.svh"):
            text = path.read_text()
            text = text.replace("$urandom_range", "bench_urandom_range")
            text = re.sub(r"\$urandom\(([^()]*)\)", r"bench_seed(\1)", text)
            text = re.sub(r"\$urandom\b", "bench_urandom()", text)
            if "$urandom" in text or "$random" in text or "randomize" in text:
                sys.exit(f"FAIL {path}: a random call is left")
            path.write_text(text)


if __name__ == "__main__":
    main()
