#!/usr/bin/env python3
"""Regeneration time constant tau and aperture T0 of the synchronizer flip-flops, from ngspice sweeps."""

import argparse
import math
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor, as_completed

VDD = 0.63
TEMPERATURE = 100
CORNER = "SS"
RAMP = 20e-12

# the clock edge at 60 ps sets the old state, and the edge at 260 ps is the one swept against
CAPTURE_EDGE = 260e-12
STOP = 700.3e-12
SETTLED = 690e-12
SOURCE_END = "1n"
BRACKET = (-60e-12, 40e-12)
BALANCE_STEP = 1e-19

# t_cq0 is read at NOMINAL_DT, and the line is fitted over FIT_DTS, where the small-signal tau governs
NOMINAL_DT = 3e-11
FIT_DTS = (3e-14, 1e-14, 3e-15, 1e-15, 3e-16)
SWEEP_DTS = (NOMINAL_DT, 1e-11, 3e-12, 1e-12, 3e-13, 1e-13) + FIT_DTS + (1e-16, 3e-17, 1e-17)

# fit acceptance
RMS_LIMIT_PS = 1.5
HALF_SLOPE_SPREAD = 0.15
SATURATED_STEP = 0.05e-12

# swept pin, its edge, levels of other pins, output edge of a capture
EVENTS = {
    "data_rise": ("D", "rise", {}, "fall"),
    "data_fall": ("D", "fall", {}, "rise"),
    "release": ("RESETN", "rise", {"D": VDD}, "fall"),
}

# stage 1 masters of the synchronizers and the events that reach them asynchronously
CASES = (
    ("SDFHx1_ASAP7_75t_L", "data_rise"),
    ("SDFHx1_ASAP7_75t_L", "data_fall"),
    ("DFFHQNx1_ASAP7_75t_L", "data_rise"),
    ("DFFHQNx1_ASAP7_75t_L", "data_fall"),
    ("DFFHQNx2_ASAP7_75t_L", "data_rise"),
    ("DFFHQNx2_ASAP7_75t_L", "data_fall"),
    ("DFFASRHQNx1_ASAP7_75t_L", "release"),
)

FAILURE = re.compile(r"could not find|unknown subckt|error on line|unable to find|no such", re.IGNORECASE)


class Failed(Exception):
    pass


def cell_netlist(library, cell):
    """The cell's extracted subcircuit and its parasitic blocks, with devices renamed for OSDI."""
    blocks, keep = [], False
    with open(library) as handle:
        for line in handle:
            if line.lower().startswith(".subckt "):
                name = line.split()[1]
                keep = name == cell or name.startswith(f"PM_{cell}%")
            if not keep:
                continue
            line = re.sub(r"\s\$.*$", "", line.rstrip("\n"))
            if line.strip() == "+":
                continue
            if line[:1] in ("M", "m"):
                # BSIM-CMG takes the width from nfin, and OSDI instances must start with N
                line = "N" + re.sub(r"\s[Ww]=\S+", "", line)
            blocks.append(line)
            if line.lower().startswith(".ends"):
                keep = False
    if not any(line.lower().startswith(f".subckt {cell.lower()} ") for line in blocks):
        raise Failed(f"{cell} not in {library}")
    return "\n".join(blocks) + "\n"


def pins(library, cell):
    with open(library) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) > 2 and fields[0].lower() == ".subckt" and fields[1] == cell:
                return fields[2:]
    raise Failed(f"{cell} not in {library}")


def ramp(rising, start):
    if rising:
        return f"pwl(0 0 {start!r} 0 {start + RAMP!r} {VDD} {SOURCE_END} {VDD})"
    # A falling input starts low and rises before the first clock edge, because the operating point with
    # the input high came out of gmin stepping near a balance and made the run several times slower.
    return f"pwl(0 0 10p 0 30p {VDD} {start!r} {VDD} {start + RAMP!r} 0 {SOURCE_END} 0)"


class Case:
    def __init__(self, master, event, kit, out):
        self.master, self.event = master, event
        self.name = f"{master}_{event}"
        self.folder = out
        self.library = f"{kit}/netlist/asap7sc7p5t_28_{master.rsplit('_', 1)[1]}.sp"
        self.pins = pins(self.library, master)
        self.swept, edge, self.levels, self.output_edge = EVENTS[event]
        self.rising = edge == "rise"
        self.negative = "DFFL" in master
        self.runs = 0
        self.options = ""

    def deck(self, offset):
        clock_edge = "fall" if self.negative else "rise"
        if self.negative:
            clock = f"pwl(0 {VDD} 50p {VDD} 70p 0 150p 0 170p {VDD} 250p {VDD} 270p 0 {SOURCE_END} 0)"
        else:
            clock = f"pwl(0 0 50p 0 70p {VDD} 150p {VDD} 170p 0 250p 0 270p {VDD} {SOURCE_END} {VDD})"
        start = CAPTURE_EDGE + offset - RAMP / 2
        sources = [f"vclk clk 0 {clock}", f"vswept swept 0 {ramp(self.rising, start)}"]
        nodes = []
        for pin in self.pins:
            if pin == "VSS":
                nodes.append("0")
            elif pin == "VDD":
                nodes.append("vdd")
            elif pin == "CLK":
                nodes.append("clk")
            elif pin == self.swept:
                nodes.append("swept")
            elif pin == "QN":
                nodes.append("qn")
            elif pin in self.levels:
                nodes.append("vdd" if self.levels[pin] else "0")
            elif pin in ("RESETN", "SETN"):
                nodes.append("vdd")
            else:
                nodes.append("0")
        half = VDD / 2
        return "\n".join([
            f"* {self.master} clock to output against {self.swept} {'rise' if self.rising else 'fall'}, "
            f"{CORNER} {VDD} V {TEMPERATURE} C",
            f".include {self.models}",
            ".include cells.sp",
            f".temp {TEMPERATURE}",
            self.options,
            f"vdd vdd 0 {VDD}",
            *sources,
            f"x1 {' '.join(nodes)} {self.master}",
            f"x2 0 vdd qn load INVx1_ASAP7_75t_L",
            f".tran 0.05p {STOP!r} 0 0.2p",
            ".control",
            "run",
            f"meas tran tcq trig v(clk) val={half} {clock_edge}=2 targ v(qn) val={half} {self.output_edge}=last",
            f"meas tran final find v(qn) at={SETTLED!r}",
            "let last = time[length(time) - 1]",
            "echo \"reached $&last\"",
            ".endc",
            ".end",
            "",
        ])

    def run(self, offset, tag=""):
        """Clock to QN in seconds, or None when stage 1 keeps its old state."""
        self.runs += 1
        deck = f"{self.name}{tag}.sp"
        with open(f"{self.folder}/{deck}", "w") as handle:
            handle.write(self.deck(offset))
        try:
            result = subprocess.run(["ngspice", "-b", deck], cwd=self.folder, capture_output=True,
                                    text=True, timeout=120)
        except subprocess.TimeoutExpired:
            raise Failed(f"{self.name}: ngspice ran over 120 s at offset {offset:.4e}")
        output = result.stdout + result.stderr
        # Some runs end in "timestep too small" a rounding error short of the stop time, with exit code 1.
        # The waveform is then complete, so a run counts as converged when it reached the stop time.
        reached = re.search(r"^reached[ \t]+([-+\d.eE]+)$", output, re.MULTILINE)
        problem = FAILURE.search(output)
        stopped = reached is None or float(reached.group(1)) < STOP - 1e-15
        if problem or stopped:
            with open(f"{self.folder}/{self.name}.failed.log", "w") as handle:
                handle.write(output)
            if stopped and reached:
                reason = f"stopped at {float(reached.group(1)) * 1e12:.3f} ps of {STOP * 1e12:.1f} ps"
            elif stopped:
                reason = "did not start the transient or reach its stop time"
            else:
                reason = problem.group(0)
            raise Failed(f"{self.name}: ngspice {reason} at offset {offset:.4e} s, see {self.name}.failed.log")
        # Capture is judged by the state QN settles in, because a release just after the clock edge leaves a
        # runt on QN that a threshold crossing alone would count as a capture.
        final = re.search(r"^final\s*=\s*([-+\d.eE]+)", output, re.MULTILINE)
        if not final:
            raise Failed(f"{self.name}: no final QN level in the ngspice output at offset {offset:.4e}")
        level = float(final.group(1)) / VDD
        if 0.1 < level < 0.9:
            raise Failed(f"{self.name}: QN unresolved at {SETTLED * 1e12:.0f} ps, offset {offset:.4e}")
        if (level < 0.5) != (self.output_edge == "fall"):
            return None
        match = re.search(r"^tcq\s*=\s*([-+\d.eE]+)", output, re.MULTILINE)
        if not match:
            raise Failed(f"{self.name}: QN changed state without a tcq measurement at offset {offset:.4e}")
        return float(match.group(1))

    def bisect(self):
        early, late = BRACKET
        if self.run(early) is None:
            raise Failed(f"{self.name}: no capture with the edge {-early * 1e12:.0f} ps ahead of the clock")
        if self.run(late) is not None:
            raise Failed(f"{self.name}: capture with the edge {late * 1e12:.0f} ps after the clock")
        while late - early > BALANCE_STEP:
            middle = (early + late) / 2
            if self.run(middle) is None:
                late = middle
            else:
                early = middle
        self.balance = early
        return self

    def point(self, dt):
        delay = self.run(self.balance - dt, f"_{dt:.0e}")
        if delay is None:
            raise Failed(f"{self.name}: no capture {dt:.0e} s ahead of the balance point")
        return delay

    def record(self, delays):
        self.sweep = list(zip(SWEEP_DTS, delays))
        with open(f"{self.folder}/{self.name}.tsv", "w") as handle:
            handle.write("dt_s\ttcq_ps\n")
            for dt, delay in self.sweep:
                handle.write(f"{dt:.1e}\t{delay * 1e12:.4f}\n")
        self.fit()

    def fit(self):
        # t_cq = t_cq0 + tau ln(T0'/dt): a straight line in ln(dt) through the deep points
        points = [(math.log(dt), delay) for dt, delay in self.sweep if dt in FIT_DTS]
        slope, intercept, rms = line(points)
        self.tau = -slope
        self.rms = rms
        self.tcq0 = dict(self.sweep)[NOMINAL_DT]
        self.t0 = math.exp((intercept - self.tcq0) / self.tau)
        half = len(points) // 2 + 1
        self.shallow = -line(points[:half])[0]
        self.deep = -line(points[half - 1:])[0]
        delays = [delay for _, delay in self.sweep]
        problems = []
        if any(later <= earlier for earlier, later in zip(delays, delays[1:])):
            problems.append("clock to QN does not grow as the edge nears the balance point")
        if rms * 1e12 > RMS_LIMIT_PS:
            problems.append(f"rms residual {rms * 1e12:.2f} ps over {RMS_LIMIT_PS} ps")
        if abs(self.deep - self.shallow) > HALF_SLOPE_SPREAD * self.tau:
            problems.append(f"half-range slopes {self.shallow * 1e12:.2f} and {self.deep * 1e12:.2f} ps differ "
                            f"by more than {HALF_SLOPE_SPREAD:.0%}")
        self.problems = problems

        # A release just after the clock edge has shown no regeneration down to the smallest step: the delay
        # levels off. Such a sweep is kept as a bound on T0 at the smallest step, not as a fit.
        self.status = "fit"
        self.dt_min, self.tcq_min = self.sweep[-1]
        if self.event == "release" and problems and len(problems) == 1 and "half-range" in problems[0] \
                and self.tcq_min - self.sweep[-2][1] < SATURATED_STEP:
            self.status = "saturated"
            self.tau = self.t0 = math.nan
            self.problems = []


def line(points):
    count = len(points)
    mean_x = sum(x for x, _ in points) / count
    mean_y = sum(y for _, y in points) / count
    sxx = sum((x - mean_x) ** 2 for x, _ in points)
    slope = sum((x - mean_x) * (y - mean_y) for x, y in points) / sxx
    intercept = mean_y - slope * mean_x
    rms = math.sqrt(sum((y - intercept - slope * x) ** 2 for x, y in points) / count)
    return slope, intercept, rms


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", default=f"{os.environ.get('PDK_ROOT', '/opt/pdk')}/asap7")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--case", action="append", help="MASTER:EVENT, repeatable; default the synchronizer masters")
    parser.add_argument("--options", default="", help="a .options line for every deck")
    args = parser.parse_args()

    try:
        subprocess.run(["ngspice", "-v"], capture_output=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired):
        print("FAIL metastability: ngspice not found on PATH")
        return 1
    models = f"{args.kit}/models/ngspice/7nm_{CORNER}.pm"
    osdi = f"{args.kit}/models/osdi/bsimcmg.osdi"
    for path in (models, osdi):
        if not os.path.isfile(path):
            print(f"FAIL metastability: kit file {path} missing")
            return 1

    cases = [tuple(case.split(":")) for case in args.case] if args.case else list(CASES)
    os.makedirs(args.out, exist_ok=True)
    # one thread per ngspice, the parallelism comes from running cases side by side
    with open(f"{args.out}/.spiceinit", "w") as handle:
        handle.write(f"set num_threads=1\nosdi {osdi}\n")
    try:
        masters = sorted({master for master, _ in cases} | {"INVx1_ASAP7_75t_L"})
        with open(f"{args.out}/cells.sp", "w") as handle:
            for master in masters:
                handle.write(cell_netlist(f"{args.kit}/netlist/asap7sc7p5t_28_{master.rsplit('_', 1)[1]}.sp", master))
        jobs = []
        for master, event in cases:
            if event not in EVENTS:
                raise Failed(f"unknown event {event}")
            case = Case(master, event, args.kit, args.out)
            case.models = models
            case.options = args.options
            jobs.append(case)
        # The bisection of a case is serial, so each case's sweep points are queued as soon as its balance
        # point is known, behind the bisections still waiting.
        pool = ThreadPoolExecutor(max_workers=args.threads)
        try:
            points = {}
            for future in as_completed([pool.submit(case.bisect) for case in jobs]):
                case = future.result()
                points[case.name] = [pool.submit(case.point, dt) for dt in SWEEP_DTS]
            for case in jobs:
                case.record([future.result() for future in points[case.name]])
        finally:
            pool.shutdown(cancel_futures=True)
        done = jobs
    except Failed as error:
        print(f"FAIL metastability: {error}")
        return 1

    with open(f"{args.out}/tau.tsv", "w") as handle:
        handle.write("master\tevent\tstatus\ttau_ps\tt0_ps\ttcq0_ps\trms_ps\ttau_shallow_ps\ttau_deep_ps\t"
                     "dt_min_ps\ttcq_min_ps\tbalance_ps\truns\n")
        for case in done:
            handle.write(f"{case.master}\t{case.event}\t{case.status}\t{case.tau * 1e12:.3f}\t{case.t0 * 1e12:.4f}\t"
                         f"{case.tcq0 * 1e12:.2f}\t{case.rms * 1e12:.3f}\t{case.shallow * 1e12:.3f}\t"
                         f"{case.deep * 1e12:.3f}\t{case.dt_min * 1e12:.1e}\t{case.tcq_min * 1e12:.3f}\t"
                         f"{case.balance * 1e12:.5f}\t{case.runs}\n")
    print(f"{'master':26s} {'event':10s} {'tau ps':>7s} {'T0 ps':>8s} {'tcq0 ps':>8s} {'rms ps':>7s}  half-range tau ps")
    for case in done:
        print(f"{case.master:26s} {case.event:10s} {case.tau * 1e12:7.2f} {case.t0 * 1e12:8.3f} "
              f"{case.tcq0 * 1e12:8.2f} {case.rms * 1e12:7.2f}  {case.shallow * 1e12:.2f} / {case.deep * 1e12:.2f}"
              + (f"  saturated at {case.tcq_min * 1e12:.2f} ps, {case.dt_min:.0e} s" if case.status == "saturated" else ""))
    failed = [case for case in done if case.problems]
    for case in failed:
        print(f"FAIL metastability: {case.name} fit: {'; '.join(case.problems)}")
    if failed:
        return 1
    print(f"metastability: {len(done)} fits at {CORNER} {VDD} V {TEMPERATURE} C written to {args.out}/tau.tsv")
    return 0


if __name__ == "__main__":
    sys.exit(main())
