#!/usr/bin/env python3
# Rate loop sweeps

import argparse
import concurrent.futures
import hashlib
import math
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
BUILD = ROOT / "build" / "loop_sweep"
BENCH = ROOT / "scripts" / "loop_sweep" / "loop_tb.sv"
PACKAGE = ROOT / "tb" / "rob_tb_pkg.sv"

RESET_GAINS = (0x6000, 0x0400)
LARGEST_GAINS = (0xFFFF, 0xFFFF)
GAIN_NAMES = {RESET_GAINS: "reset", LARGEST_GAINS: "largest"}
LINEAR_BOUND = {RESET_GAINS: 0.0373, LARGEST_GAINS: 0.1463}
SETPOINTS = (8, 9, 10, 11, 12)

# Lowest RATIO of usable playback that the documents state, by gains and lanes
STATED_BOUND = {(RESET_GAINS, 1): 0.089, (RESET_GAINS, 2): 0.069,
                (LARGEST_GAINS, 1): 0.38, (LARGEST_GAINS, 2): 0.32}
SETTLE = 8000
MEASURE = 30000
INVALID = []


def rtl_digest():
    digest = hashlib.sha256()
    for path in sorted((ROOT / "rtl").glob("*.sv")):
        digest.update(path.read_bytes())
    return digest.hexdigest()[:12]


# Build
def write_models(models):
    if "PDK_ROOT" not in os.environ:
        sys.exit("loop_sweep: PDK_ROOT is not set")
    pdk = Path(os.environ["PDK_ROOT"]) / "sky130A" / "libs.ref"
    models.mkdir(parents=True, exist_ok=True)

    # Silence the macro models' per-access printing
    for name in ("sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"):
        text = (pdk / "sky130_sram_macros" / "verilog" / f"{name}.v").read_text()
        (models / f"{name}.v").write_text(text.replace("parameter VERBOSE = 1", "parameter VERBOSE = 0"))

    # Take only the clock gate's functional model and its latch
    cells = pdk / "sky130_fd_sc_hd" / "verilog"
    latch = re.search(r"^primitive sky130_fd_sc_hd__udp_dlatch\$P \(.*?^endprimitive",
                      (cells / "primitives.v").read_text(), re.S | re.M)
    gate = re.search(r"SKY130_FD_SC_HD__SDLCLKP_4_FUNCTIONAL_V\n.*?(^`celldefine.*?^`endcelldefine)",
                     (cells / "sky130_fd_sc_hd.v").read_text(), re.S | re.M)
    if not latch or not gate:
        sys.exit("loop_sweep: clock gate model not found in the PDK")
    (models / "sky130_fd_sc_hd__sdlclkp_4.v").write_text(latch.group(0) + "\n" + gate.group(1) + "\n")


def build(lanes, threads):
    folder = BUILD / f"lanes{lanes}"
    binary = folder / "obj" / "loop_tb"
    sources = sorted((ROOT / "rtl").glob("*.sv")) + [PACKAGE, BENCH]
    if binary.exists() and binary.stat().st_mtime > max(path.stat().st_mtime for path in sources):
        print(f"loop_sweep: {lanes} lane(s) up to date in {folder.relative_to(ROOT)}", flush=True)
        return
    models = folder / "models"
    write_models(models)
    print(f"loop_sweep: building {lanes} lane(s) in {folder.relative_to(ROOT)}", flush=True)
    command = ["verilator", "--binary", "--timing", "-O3", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--timescale", "1ns/1ps", "-j", str(threads), "--top-module", "loop_tb",
               "-Mdir", str(folder / "obj"), "-o", "loop_tb",
               "+define+FUNCTIONAL", "+define+UNIT_DELAY=#1", f"+define+ROB_LANES={lanes}",
               str(models / "sky130_fd_sc_hd__sdlclkp_4.v"),
               str(models / "sky130_sram_2kbyte_1rw1r_32x512_8.v"),
               str(models / "sky130_sram_1kbyte_1rw1r_32x256_8.v")]
    command += [str(path) for path in sources]
    start = time.time()
    with open(folder / "build.log", "w") as log:
        result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        sys.exit(f"loop_sweep: build of {lanes} lane(s) failed, see {folder / 'build.log'}")
    print(f"loop_sweep: built {lanes} lane(s) in {time.time() - start:.0f} s", flush=True)


# Runs
def run(lanes, ratio, gains, setpoint, ppm=0.0, seed=0, settle=SETTLE, measure=MEASURE, drop=0):
    name = (f"l{lanes}_r{ratio:.6f}_kp{gains[0]:04x}_ki{gains[1]:04x}_s{setpoint}"
            f"_p{ppm:+.0f}_seed{seed}_m{measure}" + (f"_drop{drop}" if drop else ""))
    log = BUILD / "logs" / f"{name}.log"
    command = [str(BUILD / f"lanes{lanes}" / "obj" / "loop_tb"), f"+RATIO={ratio:.9f}",
               f"+KP={gains[0]:x}", f"+KI={gains[1]:x}", f"+SETPOINT={setpoint}", f"+PPM={ppm}",
               f"+SETTLE={settle}", f"+MEASURE={measure}", f"+SEED={seed}"]
    if drop:
        command.append(f"+DROP={drop}")
    start = time.time()
    output = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=600)
    seconds = time.time() - start
    log.write_text(" ".join(command) + "\n" + output.stdout + output.stderr)
    line = next((text for text in output.stdout.splitlines() if text.startswith("LOOP lanes=")), None)
    if line is None:
        # A run without its result line counts as a failure, never as a pass
        return {"lanes": lanes, "ratio": ratio, "setpoint": setpoint, "ppm": ppm, "seed": seed,
                "kp": gains[0], "ki": gains[1], "verdict": "NO_RESULT", "seconds": seconds,
                "underflow": -1, "dac_gaps": -1, "log": str(log)}
    result = dict(field.split("=", 1) for field in line.split()[1:])
    for key, value in result.items():
        if re.fullmatch(r"-?\d+", value):
            result[key] = int(value)
        elif re.fullmatch(r"0x[0-9a-fA-F]+", value):
            result[key] = int(value, 16)
        elif re.fullmatch(r"-?\d+\.\d+", value):
            result[key] = float(value)
    result["ratio"] = ratio
    result["seconds"] = seconds
    result["log"] = str(log)
    return result


def run_all(points, settings):
    print(f"loop_sweep: {len(points)} runs", flush=True)
    with concurrent.futures.ThreadPoolExecutor(max_workers=settings.jobs) as pool:
        results = list(pool.map(lambda point: run(**point, measure=settings.measure, drop=settings.drop), points))
    for result in results:
        if result["verdict"] in ("NO_RESULT", "MISSING", "NOT_PLAYING"):
            print(f"loop_sweep: run failed ({result['verdict']}), log {result['log']}", flush=True)
            INVALID.append(result)
    return results


def clean(result):
    return result["verdict"] == "CLEAN" and result["underflow"] == 0 and result["dac_gaps"] == 0


# Tables
COLUMNS = [("lanes", "{}"), ("gains", "{}"), ("RATIO", "{:.4f}"), ("SETPOINT", "{}"), ("ppm", "{:+.0f}"),
           ("seed", "{}"), ("underflow", "{}"), ("dac gaps", "{}"), ("overflow", "{}"),
           ("fill min", "{}"), ("fill max", "{}"), ("fill mean", "{:.2f}"),
           ("cycle fill", "{}"), ("INC mean", "{:.6f}"), ("INC cycles", "{:.6f}"),
           ("INC expected", "{:.6f}"), ("missing", "{}"), ("verdict", "{}"), ("s", "{:.2f}")]


def row(result):
    if result["verdict"] == "NO_RESULT":
        return [str(result["lanes"]), GAIN_NAMES.get((result["kp"], result["ki"]), "?"),
                f"{result['ratio']:.4f}", str(result["setpoint"]), f"{result['ppm']:+.0f}",
                str(result["seed"])] + ["-"] * 11 + ["NO_RESULT", f"{result['seconds']:.2f}"]
    values = [result["lanes"], GAIN_NAMES.get((result["kp"], result["ki"]), f"{result['kp']:x}/{result['ki']:x}"),
              result["ratio"], result["setpoint_stored"], result["ppm"], result["seed"], result["underflow"],
              result["dac_gaps"], result["overflow"], result["fill_min"], result["fill_max"], result["fill_mean"],
              f"{result['cycle_fill_min']}-{result['cycle_fill_max']}", result["inc_mean"],
              result["cycle_inc_mean"], result["inc_expected"], result["missing"], result["verdict"],
              result["seconds"]]
    return [form.format(value) for (_, form), value in zip(COLUMNS, values)]


def print_table(title, results, out):
    rows = [[name for name, _ in COLUMNS]] + [row(result) for result in results]
    widths = [max(len(line[i]) for line in rows) for i in range(len(COLUMNS))]
    text = [f"\n{title}"]
    for number, line in enumerate(rows):
        text.append("  ".join(cell.rjust(width) for cell, width in zip(line, widths)))
        if number == 0:
            text.append("  ".join("-" * width for width in widths))
    print("\n".join(text), flush=True)
    out.write("\n".join(text) + "\n")


def wall_times(results):
    seconds = [result["seconds"] for result in results]
    return f"{len(seconds)} runs, {min(seconds):.2f} to {max(seconds):.2f} s, mean {sum(seconds) / len(seconds):.2f} s"


# Sweep 1: set points against clk_dac offsets
def sweep_setpoints(settings, out):
    points = []
    for lanes in (1, 2):
        for setpoint in SETPOINTS:
            for ppm in (-820, -300, 0, 300, 820):
                points.append(dict(lanes=lanes, ratio=1.0, gains=RESET_GAINS, setpoint=setpoint, ppm=ppm))
    for lanes in (1, 2):
        for setpoint in SETPOINTS:
            for ppm in (-820, 820):
                points.append(dict(lanes=lanes, ratio=0.5275, gains=LARGEST_GAINS, setpoint=setpoint, ppm=ppm))

    # Check the clamp of the stored set point at both ends
    for setpoint in (7, 13, 15):
        points.append(dict(lanes=1, ratio=1.0, gains=RESET_GAINS, setpoint=setpoint))
    results = run_all(points, settings)
    print_table("Set points, reset gains at RATIO 1.0 and largest gains at RATIO 0.5275", results[:-3], out)
    for result in results[-3:]:
        text = f"SETPOINT written {result['setpoint']}, stored {result.get('setpoint_stored', '-')}"
        print(text)
        out.write(text + "\n")
    out.write(f"wall time: {wall_times(results)}\n")
    print(f"wall time: {wall_times(results)}")
    return results


# Sweep 2: lowest usable RATIO at 0 ppm
def setpoint_runs(lanes, gains, ratio, ppm=0.0):
    return [dict(lanes=lanes, ratio=ratio, gains=gains, setpoint=setpoint, ppm=ppm) for setpoint in SETPOINTS]


def sweep_lowest(settings, out):
    summary = []
    for gains in (RESET_GAINS, LARGEST_GAINS):
        for lanes in (1, 2):
            bound = LINEAR_BOUND[gains]

            # Step up from the linear bound in steps of 10% to RATIO 1.0
            grid = [bound * 1.1 ** step for step in range(int(math.log(1.0 / bound) / math.log(1.1)) + 1)] + [1.0]
            points = [point for ratio in grid for point in setpoint_runs(lanes, gains, ratio)]
            results = run_all(points, settings)
            scan = {ratio: results[index * len(SETPOINTS):(index + 1) * len(SETPOINTS)]
                    for index, ratio in enumerate(grid)}
            lines = [f"\nScan, {GAIN_NAMES[gains]} gains, {lanes} lane(s): RATIO, underflows at SETPOINT 8 to 12"]
            for ratio, runs in scan.items():
                counts = " ".join(f"{run_result['underflow']:>6}" for run_result in runs)
                lines.append(f"  {ratio:.4f}  {counts}  {'pass' if all(map(clean, runs)) else 'fail'}")
            print("\n".join(lines), flush=True)
            out.write("\n".join(lines) + "\n")

            # Refine between the highest failing and the next passing point to 2%
            failing = [ratio for ratio, runs in scan.items() if not all(map(clean, runs))]
            if not failing:
                low, high = None, grid[0]
                low_runs, high_runs = [], scan[grid[0]]
            elif failing[-1] == grid[-1]:
                text = f"no passing RATIO up to 1.0 for {GAIN_NAMES[gains]} gains, {lanes} lane(s)"
                print(text)
                out.write(text + "\n")
                summary.append((gains, lanes, None, None))
                continue
            else:
                low = failing[-1]
                high = grid[grid.index(low) + 1]
                low_runs, high_runs = scan[low], scan[high]
                while high / low > 1.02:
                    middle = math.sqrt(low * high)
                    runs = run_all(setpoint_runs(lanes, gains, middle), settings)
                    if all(map(clean, runs)):
                        high, high_runs = middle, runs
                    else:
                        low, low_runs = middle, runs
            passes_below = [ratio for ratio, runs in scan.items() if all(map(clean, runs)) and low and ratio < low]

            # Try the clk_dac offsets at the answer, and all three offsets 10% above it
            above = min(1.0, high * 1.1)
            offsets = run_all(setpoint_runs(lanes, gains, high, -300) + setpoint_runs(lanes, gains, high, 300),
                              settings)
            margin = run_all([point for ppm in (-300, 0, 300) for point in setpoint_runs(lanes, gains, above, ppm)],
                             settings)
            print_table(f"Lowest RATIO, {GAIN_NAMES[gains]} gains, {lanes} lane(s): last failing and first passing "
                        f"at 0 ppm, the first passing at -300 and +300 ppm, and 10% above it",
                        low_runs + high_runs + offsets + margin, out)
            if passes_below:
                text = "passing points below the last failing one: " + ", ".join(f"{r:.4f}" for r in passes_below)
                print(text)
                out.write(text + "\n")
            summary.append((gains, lanes, low, high, all(map(clean, offsets)), above, all(map(clean, margin))))

    lines = ["\nLowest usable RATIO at 0 ppm (no underflow at SETPOINT 8 to 12)",
             "gains    lanes  linear bound  last failing  first passing  clean at +-300 ppm  10% above  clean at 0, +-300"]
    for gains, lanes, low, high, *checks in summary:
        low_text = "-" if low is None else f"{low:.4f}"
        high_text = "-" if high is None else f"{high:.4f}"
        offset_text, above_text, margin_text = ("-", "-", "-") if not checks else (
            "yes" if checks[0] else "no", f"{checks[1]:.4f}", "yes" if checks[2] else "no")
        lines.append(f"{GAIN_NAMES[gains]:8} {lanes:>5}  {LINEAR_BOUND[gains]:>12.4f}  {low_text:>12}  "
                     f"{high_text:>13}  {offset_text:>18}  {above_text:>9}  {margin_text:>17}")
    print("\n".join(lines), flush=True)
    out.write("\n".join(lines) + "\n")
    return summary


# Sweep 4: SETPOINT 8 alone in steps of 2%, where the 10% steps skip pockets of underflow
def sweep_fine(settings, out):
    lines = ["\nSETPOINT 8 at 0 ppm in steps of 2% from the linear bound to RATIO 0.6"]
    for gains in (RESET_GAINS, LARGEST_GAINS):
        for lanes in (1, 2):
            bound = LINEAR_BOUND[gains]
            grid = [bound * 1.02 ** step for step in range(int(math.log(0.6 / bound) / math.log(1.02)) + 1)]
            results = run_all([dict(lanes=lanes, ratio=ratio, gains=gains, setpoint=8) for ratio in grid], settings)
            failing = [result for result in results if not clean(result)]
            highest = f"{failing[-1]['ratio']:.4f}" if failing else "none"
            lines.append(f"{GAIN_NAMES[gains]} gains, {lanes} lane(s): {len(grid)} points from {grid[0]:.4f} "
                         f"to {grid[-1]:.4f}, {len(failing)} with underflow, the highest at {highest}")
            lines.append("  underflows: " + ", ".join(f"{result['ratio']:.4f} {result['underflow']}"
                                                       for result in failing))
            print("\n".join(lines[-2:]), flush=True)
    out.write("\n".join(lines) + "\n")


# Sweep 6: SETPOINT 8 on dense grids, to find the highest RATIO that underflows.
# Steps of 0.5% cover each case up to RATIO 0.6, and steps of 0.1% the range
# above the highest underflow that the coarser grid found.
DENSE_GRIDS = {(RESET_GAINS, 1): [(0.07, 0.6, 0.005), (0.075, 0.12, 0.001)],
               (RESET_GAINS, 2): [(0.05, 0.6, 0.005), (0.06, 0.10, 0.001)],
               (LARGEST_GAINS, 1): [(0.25, 0.6, 0.005), (0.30, 0.6, 0.001)],
               (LARGEST_GAINS, 2): [(0.20, 0.6, 0.005), (0.28, 0.45, 0.001)]}


def sweep_dense(settings, out):
    lines = ["\nSETPOINT 8 at 0 ppm on dense grids"]
    for (gains, lanes), grids in DENSE_GRIDS.items():
        ratios = []
        for low, high, step in grids:
            ratio = low
            while ratio <= high:
                ratios.append(ratio)
                ratio *= 1 + step
        results = run_all([dict(lanes=lanes, ratio=ratio, gains=gains, setpoint=8) for ratio in ratios], settings)
        failing = sorted((result for result in results if not clean(result)), key=lambda result: result["ratio"])
        highest = f"{failing[-1]['ratio']:.4f}" if failing else "none"
        lines.append(f"{GAIN_NAMES[gains]} gains, {lanes} lane(s): {len(results)} runs on "
                     + ", ".join(f"{low} to {high} in steps of {step:.1%}" for low, high, step in grids)
                     + f", {len(failing)} with underflow, the highest at {highest}")
        lines.append("  underflows: " + ", ".join(f"{result['ratio']:.4f} {result['underflow']}" for result in failing))
        print("\n".join(lines[-2:]), flush=True)
    out.write("\n".join(lines) + "\n")


# Sweep 5: the stated bounds, which fail the sweep on any underflow.
# Every stored SETPOINT at 0 and +-300 ppm with three start phases runs at
# the bound, and SETPOINT 8, the one that underflows first, in steps of 0.5%
# from the bound to RATIO 0.6, since the underflows come in narrow bands.
def sweep_bounds(settings, out):
    lines = ["\nStated bounds: every SETPOINT at the bound, SETPOINT 8 in steps of 0.5% above it"]
    failed = 0
    for (gains, lanes), bound in STATED_BOUND.items():
        grid = [bound * 1.005 ** step for step in range(1, int(math.log(0.6 / bound) / math.log(1.005)) + 1)]
        points = [dict(lanes=lanes, ratio=bound, gains=gains, setpoint=setpoint, ppm=ppm, seed=seed)
                  for setpoint in SETPOINTS for ppm in (-300.0, 0.0, 300.0) for seed in (0, 1, 2)]
        points += [dict(lanes=lanes, ratio=ratio, gains=gains, setpoint=8) for ratio in grid]
        results = run_all(points, settings)
        failing = [result for result in results if not clean(result)]
        failed += len(failing)
        lines.append(f"{GAIN_NAMES[gains]} gains, {lanes} lane(s), bound {bound}: {len(results)} runs, "
                     f"{len(failing)} with underflow"
                     + "".join(f"; {result['ratio']:.4f} SETPOINT {result['setpoint']} {result['ppm']:+.0f} ppm "
                               f"seed {result['seed']}: {result['underflow']}" for result in failing))
        print(lines[-1], flush=True)
    out.write("\n".join(lines) + "\n")
    if failed:
        INVALID.append({"verdict": "UNDERFLOW ABOVE A STATED BOUND"})


# Sweep 3: repeat points with other start phases
def sweep_repeat(settings, out, lowest):
    points = [dict(lanes=1, ratio=1.0, gains=RESET_GAINS, setpoint=8, ppm=820),
              dict(lanes=2, ratio=1.0, gains=RESET_GAINS, setpoint=8, ppm=-820),
              dict(lanes=1, ratio=0.5275, gains=LARGEST_GAINS, setpoint=12, ppm=820),
              dict(lanes=2, ratio=0.5275, gains=LARGEST_GAINS, setpoint=8, ppm=-820)]
    for gains, lanes, low, high, *_ in lowest:
        for ratio in (low, high):
            if ratio is not None:
                points.append(dict(lanes=lanes, ratio=ratio, gains=gains, setpoint=8))
    results = run_all([dict(point, seed=seed) for point in points for seed in (0, 1, 2)], settings)
    print_table("Repeats with start phases from seeds 0, 1 and 2", results, out)
    out.write(f"wall time: {wall_times(results)}\n")
    print(f"wall time: {wall_times(results)}")


def main():
    parser = argparse.ArgumentParser(description="Rate loop sweeps on the RTL")
    parser.add_argument("sweeps", nargs="*", help="setpoints, lowest, repeat, fine, dense or bounds, the first four if none is named")
    parser.add_argument("--jobs", type=int, default=6, help="runs and build threads at once")
    parser.add_argument("--measure", type=int, default=MEASURE, help="core cycles measured in each run")
    parser.add_argument("--drop", type=int, default=0, help="block left out of every stream, to see the check fail")
    arguments = parser.parse_args()
    arguments.sweeps = arguments.sweeps or ["setpoints", "lowest", "repeat", "fine"]
    if not set(arguments.sweeps) <= {"setpoints", "lowest", "repeat", "fine", "dense", "bounds"}:
        parser.error(f"unknown sweep in {' '.join(arguments.sweeps)}")

    # Build both lane counts side by side
    (BUILD / "logs").mkdir(parents=True, exist_ok=True)
    threads = max(1, arguments.jobs // 2)
    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        list(pool.map(lambda lanes: build(lanes, threads), (1, 2)))

    start = time.time()
    report = BUILD / (f"results_{'_'.join(arguments.sweeps)}_m{arguments.measure}"
                      + (f"_drop{arguments.drop}" if arguments.drop else "") + ".txt")
    with open(report, "w") as out:
        out.write(f"rtl digest {rtl_digest()}, settle {SETTLE} and measure {arguments.measure} core cycles\n")
        print(f"loop_sweep: rtl digest {rtl_digest()}, results in {report.relative_to(ROOT)}", flush=True)
        lowest = []
        if "setpoints" in arguments.sweeps:
            sweep_setpoints(arguments, out)
        if "lowest" in arguments.sweeps or "repeat" in arguments.sweeps:
            lowest = sweep_lowest(arguments, out)
        if "repeat" in arguments.sweeps:
            sweep_repeat(arguments, out, lowest)
        if "fine" in arguments.sweeps:
            sweep_fine(arguments, out)
        if "dense" in arguments.sweeps:
            sweep_dense(arguments, out)
        if "bounds" in arguments.sweeps:
            sweep_bounds(arguments, out)
        out.write(f"sweeps took {time.time() - start:.0f} s\n")
    print(f"loop_sweep: sweeps took {time.time() - start:.0f} s")

    # A run that lost a block or gave no result line makes the sweep fail
    if INVALID:
        sys.exit(f"loop_sweep: {len(INVALID)} run(s) lost a block, stopped playing, gave no result "
                 "or underflowed above a stated bound")


if __name__ == "__main__":
    main()
