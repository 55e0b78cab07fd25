import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import irc_model as model

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
NAME = re.compile(r"^[A-Za-z0-9_-]+$")
STEP_KEYS = {
    "write": {"reg", "value", "index"},
    "frame": {"pattern", "level", "seed", "check"},
    "overrun": {"pattern", "level", "seed", "check"},
    "start": {"pattern", "level", "seed", "check", "line", "beat"},
    "sync": set(),
    "reset": set(),
    "bist": set(),
}

# Bits that the interface defines for each writable register. A value with
# other bits set has no defined outcome, so a scenario may not rely on it.
REGISTER_BITS = {
    "CTRL": 0x31,
    "FRAME_SIZE": 0x0FFF0FFF,
    "LIMITS": 0x7FF,
    "FLAGS": 0x1,
}
CFG_WIDTHS = [10] * 24 + [8] * 24 + [12] * 24 + [10] * 24 + [8, 16, 16]


class ScenarioError(Exception):
    pass


# VALIDATION

def integer(step, key, low, high, default=None):
    value = step.get(key, default)
    if value is None:
        raise ScenarioError(f"missing {key!r}")
    if isinstance(value, str):
        try:
            value = int(value, 0)
        except ValueError:
            raise ScenarioError(f"{key!r} is not an integer: {value!r}") from None
    if isinstance(value, bool) or not isinstance(value, int):
        raise ScenarioError(f"{key!r} is not an integer: {value!r}")
    if not low <= value <= high:
        raise ScenarioError(f"{key!r} = {value} outside {low} to {high}")
    return value


def frame_arguments(step):
    pattern = step.get("pattern")
    if pattern not in model.PATTERNS:
        raise ScenarioError(f"pattern {pattern!r} is not one of {', '.join(model.PATTERNS)}")
    if pattern == "grey" and "level" not in step:
        raise ScenarioError("grey frame without 'level'")
    level = integer(step, "level", 0, 1023, 0)
    seed = integer(step, "seed", 0, model.MASK32, 0)
    check = step.get("check", False)
    if not isinstance(check, bool):
        raise ScenarioError(f"'check' is not true or false: {check!r}")
    return model.Stimulus(pattern, level, seed), check


def write_arguments(step):
    register = step.get("reg")
    value = integer(step, "value", 0, model.MASK32)
    if register == "CFG":
        index = integer(step, "index", 0, model.CFG_THRESH)
        if value >> CFG_WIDTHS[index]:
            raise ScenarioError(f"value {value:#x} wider than the {CFG_WIDTHS[index]} bits of CFG[{index:#x}]")
        return register, value, index
    if register not in REGISTER_BITS:
        raise ScenarioError(f"register {register!r} is not one of CTRL, FRAME_SIZE, LIMITS, FLAGS, CFG")
    if value & ~REGISTER_BITS[register]:
        raise ScenarioError(f"value {value:#x} sets bits outside the fields of {register}")
    return register, value, None


# SCENARIO RUN

class Run:
    def __init__(self):
        self.engine = model.Engine()
        self.signatures = []
        self.gains = []
        self.solves = []

    def step(self, index, step):
        engine = self.engine
        op = step.get("op")
        if not isinstance(op, str) or op not in STEP_KEYS:
            raise ScenarioError(f"unknown op {op!r}")
        unknown = set(step) - STEP_KEYS[op] - {"op", "comment"}
        if unknown:
            raise ScenarioError(f"unknown keys {', '.join(sorted(unknown))} for op {op}")
        known = len(engine.solves)
        if op == "write":
            if not engine.write(*write_arguments(step)):
                print(f"note: step {index} writes {step['value']} to {step['reg']}, which answers with ERROR "
                      "and changes nothing", file=sys.stderr)
        elif op in ("frame", "overrun", "start"):
            stimulus, check = frame_arguments(step)
            if op == "frame":
                (valid, gains), signatures = engine.step_frame(stimulus, check)
            elif op == "start":
                line = integer(step, "line", 0, 2175)
                beat = integer(step, "beat", 0, 479)
                try:
                    (valid, gains), signatures = engine.step_start(stimulus, check, line, beat)
                except ValueError as error:
                    raise ScenarioError(str(error)) from None
            else:
                try:
                    (valid, gains), signatures = engine.step_overrun(stimulus, check)
                except RuntimeError as error:
                    raise ScenarioError(str(error)) from None
            for part in range(model.PARTS):
                self.gains.append(int(valid))
                self.gains.extend(gains[part])
                if check:
                    self.signatures.extend(signatures[part])
        elif op == "sync":
            engine.step_sync()
        elif op == "reset":
            engine.reset()
        else:
            engine.memory_test()
        for record in engine.solves[known:]:
            self.solves.append((index, op, record))


def run_scenario(name, scenario):
    if not NAME.match(name):
        raise ScenarioError(f"scenario name {name!r} is not a plain file name")
    if not isinstance(scenario, dict) or not isinstance(scenario.get("steps"), list):
        raise ScenarioError(f"scenario {name} has no list of steps")
    run = Run()
    for index, step in enumerate(scenario["steps"]):
        if not isinstance(step, dict):
            raise ScenarioError(f"scenario {name} step {index} is not an object")
        try:
            run.step(index, step)
        except ScenarioError as error:
            raise ScenarioError(f"scenario {name} step {index}: {error}") from None
    return run


def file_texts(run):
    sig = "".join(f"{value:08x}\n" for value in run.signatures)
    gain = "".join(f"{value:03x}\n" for value in run.gains)
    return sig, gain


# DEBUG LISTING

def print_solves(name, run):
    print(f"scenario {name}: {len(run.solves)} completed solves")
    for index, op, record in run.solves:
        geometry = record.geometry
        result = record.result
        largest = max(max(max(line) for line in grid) for grid in record.drops)
        print()
        print(f"step {index} ({op}): u_blk{record.sram}, {geometry.width}x{geometry.height}, "
              f"{geometry.ncols * model.PARTS}x{geometry.nrows} nodes, omega {record.omega}, "
              f"rscale {record.rscale}, thresh {record.thresh}, limits {record.sweep_limit}/{record.pass_limit}")
        print("sweeps per pass: " + " ".join(
            f"{count}{'' if converged else '*'}" for count, converged in zip(result.sweeps, result.converged))
            + f"  (total {result.total_sweeps}, * = limit reached)")
        print(f"largest drop: {largest} ({largest / 64:.2f} codes)")
        for title, grids, form in (("gains (hex)", record.gains, "03x"), ("drops", record.drops, "5d")):
            print(f"{title} by row, stripes 0 to 3 left to right:")
            for row in range(geometry.nrows):
                cells = [" ".join(format(value, form) for value in grids[part][row])
                         for part in range(model.PARTS)]
                print(f"  {row:2d}: " + " | ".join(cells))


# MAIN

def main(argv=None):
    parser = argparse.ArgumentParser(description="Expected signatures and gains from the reference model")
    parser.add_argument("--scenarios", type=Path, default=CASES / "scenarios.json")
    parser.add_argument("--out", type=Path, default=CASES)
    parser.add_argument("--only", action="append", metavar="NAME", help="generate this scenario only")
    parser.add_argument("--check", action="store_true", help="compare with the files in --out, write nothing")
    parser.add_argument("--debug", metavar="NAME",
                        help="print sweeps, gains and drops of each solve, write nothing")
    args = parser.parse_args(argv)

    try:
        scenarios = json.loads(args.scenarios.read_text())
    except (OSError, json.JSONDecodeError) as error:
        print(f"error: cannot read {args.scenarios}: {error}", file=sys.stderr)
        return 2
    if not isinstance(scenarios, dict):
        print(f"error: {args.scenarios} is not an object of scenarios", file=sys.stderr)
        return 2

    names = [args.debug] if args.debug else (args.only or sorted(scenarios))
    missing = [name for name in names if name not in scenarios]
    if missing:
        print(f"error: no scenario {', '.join(missing)} in {args.scenarios}", file=sys.stderr)
        return 2

    stale = []
    for name in names:
        try:
            run = run_scenario(name, scenarios[name])
        except ScenarioError as error:
            print(f"error: {error}", file=sys.stderr)
            return 2
        if args.debug:
            print_solves(name, run)
            continue
        for suffix, text in zip((".sig", ".gain"), file_texts(run)):
            path = args.out / (name + suffix)
            if args.check:
                if not path.exists() or path.read_text() != text:
                    stale.append(path)
            else:
                path.write_text(text)
        if not args.check:
            print(f"{name}: {len(run.signatures)} signatures, {len(run.solves)} solves")

    if stale:
        for path in stale:
            print(f"out of date: {path}", file=sys.stderr)
        return 1
    if args.check:
        print(f"{len(names)} scenarios up to date")
    return 0


if __name__ == "__main__":
    sys.exit(main())
