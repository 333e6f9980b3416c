#!/usr/bin/env python3
"""Faults that the extra benches must catch, and the arm window probe.

Each fault is one changed line of the RTL that the locked top-level bench does not catch. The
script copies rtl/, tb/ and tests/ into a folder of build/bench_faults/, changes the line there,
builds the extra benches with Verilator and runs the named runs as the sign-off's bench check
runs them (+test=NAME, then the first clock's +period_ns). A fault is caught when each named run fails. The same runs on the
unchanged RTL, built the same way, must pass. A variant at SRC_WINDOW 64 changes the default of
frm_lane, which frm_top instantiates without an override.

  tests/bench_faults.py              the faults and their clean references
  tests/bench_faults.py --self-test  a run that misses its fault and a fault whose line has
                                     changed must each be reported as a failure
  tests/bench_faults.py --probe      the arm window: the capture's delay after the enable write
                                     and the delay from the line port to the write outputs, in a
                                     copy of the top-level bench (12 runs, seeds 1 to 30) and of
                                     the top's extra bench (arm_skew)

The probe reads signals inside the design, which a bench may not do, so it patches copies of
the benches. The RTL and the benches in the repository are never changed.
"""

import argparse
import concurrent.futures
import glob
import json
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
BUILD = os.path.join(ROOT, "build", "bench_faults")
BUILD_TIMEOUT = 900
RUN_TIMEOUT = 600

WINDOW_64 = ("rtl/frm_lane.sv", 3, "parameter int SRC_WINDOW = 32", "parameter int SRC_WINDOW = 64")
ALIGN_AHEAD = ("rtl/frm_align_ctrl.sv", 102, "ahead_any  <= |ahead;", ";")
STATUS_A_MASK = (
    "rtl/frm_lane_ring.sv", 278,
    "STATUS_A:    reg_read_data = {6'd0, fas_held_a & {14{in_frame_seen[0]}}, 2'd0, mf_lock_sync[0], in_frame_seen[0]};",
    "STATUS_A:    reg_read_data = {6'd0, fas_held_a & {14{in_frame_seen[1]}}, 2'd0, mf_lock_sync[0], in_frame_seen[0]};")

TOP_RUNS = [("top", "arm_skew"), ("top", "status_split")]
LANE_RUNS = [("lane", "slice_a_only"), ("lane", "loss_a")]

# name, [(file, line, old text, new text)], [(bench, run)]: clean variants must pass their runs
CLEAN = [
    ("clean", [], TOP_RUNS + LANE_RUNS),
    ("clean_window64", [WINDOW_64], [("top", "status_split")] + LANE_RUNS),
]

# name, edits, runs that must each fail
FAULTS = [
    ("align_ahead_lost", [ALIGN_AHEAD], [("top", "arm_skew")]),
    ("status_a_mask_b", [STATUS_A_MASK], [("top", "status_split")] + LANE_RUNS),
    ("status_a_mask_b_window64", [WINDOW_64, STATUS_A_MASK], [("top", "status_split")] + LANE_RUNS),
]

# Self-test: the first fault with a run that does not reach it, and a fault whose line no longer
# holds its old text. Both must be reported as failures.
SELF_TEST = [
    ("self_test_missed", [ALIGN_AHEAD], [("top", "status_split")]),
    ("self_test_stale", [("rtl/frm_align_ctrl.sv", 101, "ahead_any  <= |ahead;", ";")], [("top", "arm_skew")]),
]

# The probe is inserted into copies: after the line that records the enable write's time, and
# before the bench's MAIN section.
PROBE_BENCHES = [
    ("locked", "tb/frm_tb.sv", "    posted = $realtime;\n", "    probe_posted = posted;\n"),
    ("extra", "tests/frm_top_extra_tb.sv", "    arm_posted = $realtime;\n", "    probe_posted = arm_posted;\n"),
]
PROBE_BEFORE = "  // MAIN\n"
PROBE_CODE = """
  // ARM WINDOW PROBE (inserted into a copy by tests/bench_faults.py --probe)
  realtime probe_posted = -1.0;
  logic [7:0] probe_last [SLICES];
  realtime probe_lat_min = 1.0e9;
  realtime probe_lat_max = -1.0;
  always @(posedge dut.u_align_ctrl.clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (dut.wr_valid[s] && dut.wr_mfas[8*s +: 8] != probe_last[s]) begin
        probe_last[s] = dut.wr_mfas[8*s +: 8];
        if (fas_count[s] > 0 && fas_mfas[s] == dut.wr_mfas[8*s +: 8]) begin
          if ($realtime - fas_time[s] < probe_lat_min) probe_lat_min = $realtime - fas_time[s];
          if ($realtime - fas_time[s] > probe_lat_max) probe_lat_max = $realtime - fas_time[s];
        end
      end
    end
    if (dut.u_align_ctrl.capture && probe_posted >= 0.0 && $realtime - probe_posted < 100.0)
      $display("PROBE capture %0.3f", $realtime - probe_posted);
  end
  final if (probe_lat_max >= 0.0) $display("PROBE latency %0.3f %0.3f", probe_lat_min, probe_lat_max);
"""


def load(path):
    with open(os.path.join(ROOT, path)) as handle:
        return json.load(handle)


def benches():
    """Top module and file list of each bench, and the period the sign-off's bench check adds."""
    top = load("design.json")
    lane = load("designs/frm_lane.json")
    macro = ["rtl/fakeregfile_64x64.sv"]
    found = {
        "top": ("frm_top_extra_tb", top["files"] + macro + ["tests/frm_extra_pkg.sv", "tests/frm_top_extra_tb.sv"]),
        "lane": ("frm_lane_extra_tb", lane["files"] + ["tests/frm_extra_pkg.sv", "tests/frm_lane_extra_tb.sv"]),
        "locked": (top["bench"]["top"], top["files"] + macro + top["bench"]["files"]),
    }
    runs = [entry.split("=", 1)[1] for entry in top["bench"]["plusargs"]]
    return found, top["clocks"][0]["period_ns"], runs


def cells():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    found = sorted(glob.glob(os.path.join(flow_home, "platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v")))
    if not found:
        raise RuntimeError(f"no ASAP7 cell models under {flow_home}/platforms/asap7/verilog/stdcell")
    return found


def prepare(name, edits):
    """Copy the sources and apply the edits; raise when an edit's line does not hold its old text."""
    folder = os.path.join(BUILD, name)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    for sub in ("rtl", "tb", "tests"):
        shutil.copytree(os.path.join(ROOT, sub), os.path.join(folder, sub),
                        ignore=shutil.ignore_patterns("cases", "__pycache__"))
    for path, line, old, new in edits:
        target = os.path.join(folder, path)
        with open(target) as handle:
            lines = handle.readlines()
        if line > len(lines) or lines[line - 1].strip() != old:
            raise RuntimeError(f"{path} line {line} does not hold '{old}'")
        indent = lines[line - 1][: len(lines[line - 1]) - len(lines[line - 1].lstrip())]
        lines[line - 1] = indent + new + "\n"
        with open(target, "w") as handle:
            handle.writelines(lines)
    return folder


def build(folder, bench, top, files, jobs):
    obj = os.path.join(folder, "obj_" + bench)
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-j", str(jobs),
               "-CFLAGS", "-O0", "--top-module", top, "-Mdir", obj, "-o", "sim"] + files
    for model in cells():
        command += ["-v", model]
    log_path = os.path.join(folder, f"build_{bench}.log")
    with open(log_path, "w") as log:
        result = subprocess.run(command, cwd=folder, stdout=log, stderr=subprocess.STDOUT, timeout=BUILD_TIMEOUT)
    if result.returncode != 0 or not os.path.exists(os.path.join(obj, "sim")):
        raise RuntimeError(f"Verilator build of the {bench} bench failed (log: {os.path.relpath(log_path, ROOT)})")
    return os.path.join(obj, "sim")


def run(binary, folder, test, period, extra=()):
    """Return (passed, first failure line, output). Raises on a time-out or an end without a verdict."""
    name = "_".join([os.path.basename(os.path.dirname(binary)), test] + [a.strip("+").replace("=", "") for a in extra])
    command = [binary, f"+test={test}"] + list(extra) + [f"+period_ns={period}"]
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=RUN_TIMEOUT)
    except subprocess.TimeoutExpired:
        raise RuntimeError(f"run {test} timed out after {RUN_TIMEOUT} s")
    output = result.stdout + result.stderr
    with open(os.path.join(folder, f"run_{name}.log"), "w") as handle:
        handle.write(output)
    lines = [line.strip() for line in output.splitlines()]
    failure = next((l for l in lines if "BENCH FAIL" in l or "%Error" in l or "ssertion failed" in l), None)
    verdict = "BENCH PASS" in lines
    if failure is None and not verdict:
        raise RuntimeError(f"run {test} ended without a verdict (exit {result.returncode})")
    passed = verdict and failure is None and result.returncode == 0
    return passed, failure, output


def check_variant(name, edits, runs, expect_pass, found, period, jobs):
    """Return a list of (ok, message)."""
    results = []
    try:
        folder = prepare(name, edits)
        binaries = {}
        for bench, test in runs:
            if bench not in binaries:
                top, files = found[bench]
                binaries[bench] = build(folder, bench, top, files, jobs)
            passed, failure, _ = run(binaries[bench], folder, test, period)
            label = f"{name}: {bench} bench run {test}"
            if expect_pass:
                results.append((passed, label + (" passes" if passed else f" fails: {failure}")))
            else:
                results.append((not passed, label + (f" catches the fault: {failure}" if not passed
                                                     else " passes, fault NOT caught")))
    except (RuntimeError, OSError, subprocess.SubprocessError) as error:
        results.append((False, f"{name}: cannot run: {error}"))
    return results


def check_all(cases, found, period, threads):
    jobs = max(1, threads // max(1, len(cases)))
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, min(threads, len(cases)))) as pool:
        futures = [pool.submit(check_variant, name, edits, runs, expect, found, period, jobs)
                   for name, edits, runs, expect in cases]
        results = []
        for future in futures:
            results.extend(future.result())
    return results


def probe(found, period, locked_runs, threads, seeds):
    status = 0
    for label, path, after, line in PROBE_BENCHES:
        folder = prepare("probe_" + label, [])
        bench_file = os.path.join(folder, path)
        with open(bench_file) as handle:
            text = handle.read()
        if text.count(after) != 1 or text.count(PROBE_BEFORE) != 1:
            print(f"probe {label}: FAIL, {path} no longer has the places the probe is inserted at")
            status = 1
            continue
        text = text.replace(after, after + line).replace(PROBE_BEFORE, PROBE_CODE + "\n" + PROBE_BEFORE)
        with open(bench_file, "w") as handle:
            handle.write(text)
        top, files = found["locked" if label == "locked" else "top"]
        try:
            binary = build(folder, label, top, files, min(8, threads))
        except (RuntimeError, subprocess.SubprocessError) as error:
            print(f"probe {label}: FAIL, {error}")
            status = 1
            continue
        if label == "locked":
            jobs = [(test, (f"+seed={seed}",)) for seed in range(1, seeds + 1) for test in locked_runs]
        else:
            jobs = [("arm_skew", ())]
        captures = []
        latencies = []
        failed = []
        with concurrent.futures.ThreadPoolExecutor(max_workers=threads) as pool:
            futures = {pool.submit(run, binary, folder, test, period, extra): (test, extra) for test, extra in jobs}
            for future in concurrent.futures.as_completed(futures):
                test, extra = futures[future]
                try:
                    passed, failure, output = future.result()
                except RuntimeError as error:
                    failed.append(f"{test} {' '.join(extra)}: {error}")
                    continue
                if not passed:
                    failed.append(f"{test} {' '.join(extra)}: {failure}")
                for text_line in output.splitlines():
                    match = re.match(r"PROBE capture (\S+)", text_line)
                    if match:
                        captures.append(float(match.group(1)))
                    match = re.match(r"PROBE latency (\S+) (\S+)", text_line)
                    if match:
                        latencies += [float(match.group(1)), float(match.group(2))]
        print(f"probe {label} ({path}): {len(jobs)} runs, {len(failed)} failed")
        for text_line in failed[:20]:
            print(f"  FAIL {text_line}")
        if not captures or not latencies:
            print(f"probe {label}: FAIL, no capture or latency was seen")
            status = 1
            continue
        print(f"  capture after the enable write: {min(captures):.3f} to {max(captures):.3f} ns over "
              f"{len(captures)} arms")
        print(f"  line port to write outputs: {min(latencies):.3f} to {max(latencies):.3f} ns")
        print(f"  line window seen by the capture: {min(captures) - max(latencies):.3f} to "
              f"{max(captures) - min(latencies):.3f} ns after the enable write")
        if failed:
            status = 1
    print("bench_faults probe: " + ("PASS" if status == 0 else "FAIL"))
    return status


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--probe", action="store_true")
    parser.add_argument("--seeds", type=int, default=30)
    args = parser.parse_args()
    threads = int(os.environ.get("THREADS", "4"))
    os.makedirs(BUILD, exist_ok=True)
    try:
        found, period, locked_runs = benches()
        cells()
        if shutil.which("verilator") is None:
            raise RuntimeError("verilator not found")
    except (RuntimeError, OSError, KeyError, ValueError) as error:
        print(f"bench_faults: FAIL, {error}")
        return 1

    if args.probe:
        return probe(found, period, locked_runs, threads, args.seeds)

    if args.self_test:
        results = check_all([(name, edits, runs, False) for name, edits, runs in SELF_TEST], found, period, threads)
        for ok, message in results:
            print(("PASS " if ok else "FAIL ") + message)
        missed = [m for ok, m in results if not ok and m.startswith("self_test_missed") and "NOT caught" in m]
        stale = [m for ok, m in results if not ok and m.startswith("self_test_stale") and "does not hold" in m]
        good = len(missed) == 1 and len(stale) == 1 and len(results) == 2
        print("bench_faults self-test: " + ("PASS, the missed fault and the stale fault are both reported"
                                             if good else "FAIL, a bad input was not reported as a failure"))
        return 0 if good else 1

    cases = [(name, edits, runs, True) for name, edits, runs in CLEAN]
    cases += [(name, edits, runs, False) for name, edits, runs in FAULTS]
    results = check_all(cases, found, period, threads)
    for ok, message in results:
        print(("PASS " if ok else "FAIL ") + message)
    failed = sum(1 for ok, _ in results if not ok)
    print(f"bench_faults: {len(results) - failed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
